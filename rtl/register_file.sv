// =============================================================================
// register_file.sv
// Core-side registers, table access, flags and counters
// =============================================================================

module register_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        apb_alive,
    input  logic        apb_alive_held,
    input  logic        commit_seen,
    input  logic        req_toggle,
    input  logic        req_write,
    input  logic [11:0] req_addr,
    input  logic [31:0] req_wdata,
    input  logic [3:0]  req_strb,
    output logic        ack_toggle,
    output logic [31:0] ack_rdata,
    output logic        ack_error,
    output logic        ack_commit,

    output logic        run,
    output logic [15:0] drop_period,
    output logic [31:0] edges_per_row,
    output logic [15:0] page_rows,
    output logic [15:0] gap_rows,
    output logic [15:0] band_base,
    output logic [3:0]  band_shift,
    output logic [15:0] exercise_interval,
    output logic [31:0] xt_this,
    output logic [31:0] xt_last,

    input  logic [1:0]  state,
    input  logic        sweep_active,
    input  logic        moving,
    input  logic        band_valid,
    input  logic [5:0]  current_band,
    input  logic [15:0] edge_period,

    input  logic        start,
    input  logic        drop_start,
    input  logic        print_period,
    input  logic        late,
    input  logic        skipped,
    input  logic        underrun,
    input  logic        discarded,
    input  logic        double_row_plan,
    input  logic        double_row_queue,
    input  logic        out_of_band,
    input  logic        encoder_error,
    input  logic        splice,
    input  logic        frame_error,

    output logic        tbl_request,
    output logic        tbl_write,
    output logic [1:0]  tbl_table,
    output logic [8:0]  tbl_word,
    output logic [31:0] tbl_wdata,
    output logic [3:0]  tbl_mask,
    input  logic        tbl_done,
    input  logic [31:0] waveform_dout0,
    input  logic [31:0] trim_low_dout0,
    input  logic [31:0] trim_high_dout0
);

    localparam logic [1:0] STOPPED  = 2'd0;
    localparam logic [1:0] STOPPING = 2'd2;

    localparam logic [4:0] CONTROL           = 5'h00;
    localparam logic [4:0] STATUS            = 5'h01;
    localparam logic [4:0] FLAGS             = 5'h02;
    localparam logic [4:0] DROP_PERIOD       = 5'h03;
    localparam logic [4:0] EDGES_PER_ROW     = 5'h04;
    localparam logic [4:0] PAGE_ROWS         = 5'h05;
    localparam logic [4:0] GAP_ROWS          = 5'h06;
    localparam logic [4:0] BAND_CONFIG       = 5'h07;
    localparam logic [4:0] EXERCISE_INTERVAL = 5'h08;
    localparam logic [4:0] XT_THIS           = 5'h09;
    localparam logic [4:0] XT_LAST           = 5'h0A;
    localparam logic [4:0] TABLE_ADDR        = 5'h0C;
    localparam logic [4:0] TABLE_DATA        = 5'h0D;
    localparam logic [4:0] DROP_COUNT        = 5'h10;
    localparam logic [4:0] PRINT_COUNT       = 5'h11;
    localparam logic [4:0] LATE_SKIP_COUNT   = 5'h12;
    localparam logic [4:0] DISCARD_COUNT     = 5'h13;
    localparam logic [4:0] EDGE_PERIOD       = 5'h14;

    localparam int FIRST_CONFIG = 3;
    localparam int LAST_CONFIG  = 10;

    localparam logic [31:0] CONFIG_MASK [FIRST_CONFIG:LAST_CONFIG] = '{
        32'h0000FFFF,
        32'hFFFFFFFF,
        32'h0000FFFF,
        32'h0000FFFF,
        32'h000FFFFF,
        32'h0000FFFF,
        32'h3F3F3F3F,
        32'h3F3F3F3F
    };

    localparam logic [31:0] CONFIG_RESET [FIRST_CONFIG:LAST_CONFIG] = '{
        32'h00000108,
        32'h00010000,
        32'h00000000,
        32'h00000000,
        32'h00000000,
        32'h00000000,
        32'h00000000,
        32'h00000000
    };

    localparam logic [15:0] PERIOD_FLOOR = 16'd264;
    localparam logic [31:0] ONE_EDGE     = 32'h00010000;
    localparam logic [15:0] PERIOD_RESET = (CONFIG_RESET[DROP_PERIOD][15:0] < PERIOD_FLOOR)
                                         ? PERIOD_FLOOR
                                         : CONFIG_RESET[DROP_PERIOD][15:0];
    localparam logic [31:0] SCALE_RESET  = (CONFIG_RESET[EDGES_PER_ROW][31:16] == 16'd0)
                                         ? ONE_EDGE
                                         : CONFIG_RESET[EDGES_PER_ROW];

    // -----------------------------------------------------------------------------
    // Request handshake
    // -----------------------------------------------------------------------------

    logic req_seen;
    logic busy;
    logic write_owed;
    logic table_commit;
    logic request;

    // Three stages against the two of the APB reset level beside it
    synchronizer #(
        .STAGES      (3),
        .RESET_VALUE (1'b0)
    ) u_req_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .clear   (!apb_alive),
        .d       (req_toggle),
        .q       (req_seen)
    );

    assign request = apb_alive & (req_seen != ack_toggle) & !busy & !write_owed & !table_commit;

    // -----------------------------------------------------------------------------
    // Address decode
    // -----------------------------------------------------------------------------

    logic [4:0]  word;
    logic        aligned;
    logic        stopped;
    logic        is_config;
    logic        is_readable;
    logic        is_table_data;
    logic [10:0] table_addr;
    logic        table_ok;
    logic        control_refused;
    logic        write_refused;
    logic        access_error;
    logic        table_start;
    logic        table_arm;
    logic        config_write;
    logic        flags_write;
    logic        control_write;

    assign word    = req_addr[6:2];
    assign aligned = (req_addr[1:0] == 2'd0) & (req_addr[11:7] == 5'd0);
    assign stopped = (state == STOPPED);

    assign is_config = aligned
                     & (((word >= DROP_PERIOD) & (word <= XT_LAST)) | (word == TABLE_ADDR));

    assign is_table_data = aligned & (word == TABLE_DATA);

    always_comb begin
        case (word)
            CONTROL, STATUS, FLAGS, TABLE_ADDR, TABLE_DATA,
            DROP_COUNT, PRINT_COUNT, LATE_SKIP_COUNT, DISCARD_COUNT, EDGE_PERIOD: begin
                is_readable = aligned;
            end
            default: begin
                is_readable = is_config;
            end
        endcase
    end

    assign table_ok = stopped & (table_addr[10:9] != 2'd3);

    assign control_refused = (word == CONTROL) & req_strb[0] & req_wdata[0] & (state == STOPPING);

    always_comb begin
        if (is_config) begin
            write_refused = !stopped;
        end else if (is_table_data) begin
            write_refused = !table_ok;
        end else begin
            write_refused = !aligned | control_refused | ((word != CONTROL) & (word != FLAGS));
        end
    end

    assign access_error = req_write ? write_refused : (!is_readable | (is_table_data & !table_ok));

    assign table_start   = request & is_table_data & table_ok & !req_write;
    assign table_arm     = request & is_table_data & table_ok & req_write;
    assign config_write  = request & req_write & is_config & stopped;
    assign flags_write   = request & req_write & aligned & (word == FLAGS);
    assign control_write = request & req_write & aligned & (word == CONTROL) & !control_refused;

    // -----------------------------------------------------------------------------
    // Configuration banks
    // -----------------------------------------------------------------------------

    logic [31:0] config_value [FIRST_CONFIG:LAST_CONFIG];
    logic        in_reset;

    // The gates open during reset, so a simulation that starts with the reset
    // already low still loads the reset values through a clock edge
    assign in_reset = !rst_n;

    for (genvar w = FIRST_CONFIG; w <= LAST_CONFIG; w++) begin : gen_config
        for (genvar b = 0; b < 4; b++) begin : gen_byte
            if (CONFIG_MASK[w][8*b +: 8] != 8'd0) begin : gen_bank
                logic       gated_clk;
                logic [7:0] value;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (in_reset | (config_write & (word == 5'(w)) & req_strb[b])),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always_ff @(posedge gated_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        value <= CONFIG_RESET[w][8*b +: 8];
                    end else begin
                        value <= req_wdata[8*b +: 8] & CONFIG_MASK[w][8*b +: 8];
                    end
                end

                assign config_value[w][8*b +: 8] = value;
            end else begin : gen_empty
                assign config_value[w][8*b +: 8] = 8'd0;
            end
        end
    end

    // The limited period and scale are registered, because their compares
    // otherwise open a path across the die into the scheduler's remainder
    // chain. Both change only while stopped, so the extra cycle is not seen.
    logic [15:0] period_limited;
    logic [31:0] scale_limited;

    assign period_limited = (config_value[DROP_PERIOD][15:0] < PERIOD_FLOOR)
                          ? PERIOD_FLOOR
                          : config_value[DROP_PERIOD][15:0];
    assign scale_limited  = (config_value[EDGES_PER_ROW][31:16] == 16'd0)
                          ? ONE_EDGE
                          : config_value[EDGES_PER_ROW];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_period   <= PERIOD_RESET;
            edges_per_row <= SCALE_RESET;
        end else begin
            drop_period   <= period_limited;
            edges_per_row <= scale_limited;
        end
    end

    assign page_rows         = config_value[PAGE_ROWS][15:0];
    assign gap_rows          = config_value[GAP_ROWS][15:0];
    assign band_base         = config_value[BAND_CONFIG][15:0];
    assign band_shift        = config_value[BAND_CONFIG][19:16];
    assign exercise_interval = config_value[EXERCISE_INTERVAL][15:0];
    assign xt_this           = config_value[XT_THIS];
    assign xt_last           = config_value[XT_LAST];

    // -----------------------------------------------------------------------------
    // Table address with auto-increment
    // -----------------------------------------------------------------------------

    logic [10:0] table_next;

    assign table_next = tbl_done ? (table_addr + 11'd1) : req_wdata[10:0];

    for (genvar b = 0; b < 2; b++) begin : gen_table_addr
        localparam int LOW   = 8 * b;
        localparam int WIDTH = (b == 0) ? 8 : 3;

        logic             gated_clk;
        logic [WIDTH-1:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (in_reset | tbl_done | (config_write & (word == TABLE_ADDR) & req_strb[b])),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= table_next[LOW +: WIDTH];
            end
        end

        assign table_addr[LOW +: WIDTH] = value;
    end

    // -----------------------------------------------------------------------------
    // Control
    // -----------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
        end else if (control_write & req_strb[0]) begin
            run <= req_wdata[0];
        end
    end

    // -----------------------------------------------------------------------------
    // Flags, set wins over clear
    // -----------------------------------------------------------------------------

    logic [8:0] flags;
    logic [8:0] flags_set;
    logic [8:0] flags_clear;

    assign flags_set = {
        frame_error,
        splice,
        encoder_error,
        out_of_band,
        double_row_plan | double_row_queue,
        discarded,
        underrun,
        skipped,
        late
    };

    assign flags_clear = flags_write ? (req_wdata[8:0] & {{1{req_strb[1]}}, {8{req_strb[0]}}}) : 9'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= 9'd0;
        end else begin
            flags <= (flags & ~flags_clear) | flags_set;
        end
    end

    // -----------------------------------------------------------------------------
    // Saturating counters, cleared at start
    // -----------------------------------------------------------------------------

    logic [31:0] drop_count;
    logic [31:0] print_count;
    logic [15:0] late_count;
    logic [15:0] skip_count;
    logic [15:0] discard_count;
    logic [15:0] underrun_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count     <= 32'd0;
            print_count    <= 32'd0;
            late_count     <= 16'd0;
            skip_count     <= 16'd0;
            discard_count  <= 16'd0;
            underrun_count <= 16'd0;
        end else if (start) begin
            drop_count     <= 32'd0;
            print_count    <= 32'd0;
            late_count     <= 16'd0;
            skip_count     <= 16'd0;
            discard_count  <= 16'd0;
            underrun_count <= 16'd0;
        end else begin
            if (drop_start & (drop_count != '1)) begin
                drop_count <= drop_count + 32'd1;
            end
            if (print_period & (print_count != '1)) begin
                print_count <= print_count + 32'd1;
            end
            if (late & (late_count != '1)) begin
                late_count <= late_count + 16'd1;
            end
            if (skipped & (skip_count != '1)) begin
                skip_count <= skip_count + 16'd1;
            end
            if (discarded & (discard_count != '1)) begin
                discard_count <= discard_count + 16'd1;
            end
            if (underrun & (underrun_count != '1)) begin
                underrun_count <= underrun_count + 16'd1;
            end
        end
    end

    // -----------------------------------------------------------------------------
    // Register read
    // -----------------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        case (word)
            CONTROL:         read_value = {31'd0, run};
            STATUS:          read_value = {21'd0, sweep_active, current_band, band_valid, moving, state};
            FLAGS:           read_value = {23'd0, flags};
            TABLE_ADDR:      read_value = {21'd0, table_addr};
            DROP_COUNT:      read_value = drop_count;
            PRINT_COUNT:     read_value = print_count;
            LATE_SKIP_COUNT: read_value = {skip_count, late_count};
            DISCARD_COUNT:   read_value = {underrun_count, discard_count};
            EDGE_PERIOD:     read_value = {16'd0, edge_period};
            default: begin
                if ((word >= DROP_PERIOD) & (word <= XT_LAST)) begin
                    read_value = config_value[word];
                end else begin
                    read_value = 32'd0;
                end
            end
        endcase
    end

    // -----------------------------------------------------------------------------
    // Table port
    // -----------------------------------------------------------------------------

    logic [31:0] waveform_capture;
    logic [31:0] trim_low_capture;
    logic [31:0] trim_high_capture;
    logic [1:0]  table_which;
    logic [31:0] table_value;

    always_ff @(posedge clk) begin
        waveform_capture  <= waveform_dout0;
        trim_low_capture  <= trim_low_dout0;
        trim_high_capture <= trim_high_dout0;
    end

    // A table write is acknowledged first and carried out once the APB side
    // has completed it without error. The armed write and its commit are kept
    // through rst_n, so a completed write is never lost and a refused one is
    // never made.
    logic        table_armed;
    logic        commit_last;
    logic [1:0]  write_table;
    logic [8:0]  write_word;
    logic [31:0] write_data;
    logic [3:0]  write_mask;

    always_ff @(posedge clk) begin
        if (!apb_alive_held) begin
            table_armed <= 1'b0;
            commit_last <= 1'b0;
        end else begin
            table_armed <= table_arm | (table_armed & !table_commit);
            commit_last <= commit_seen;
        end
    end

    always_ff @(posedge clk) begin
        if (table_arm) begin
            write_table <= table_addr[10:9];
            write_word  <= table_addr[8:0];
            write_data  <= req_wdata;
            write_mask  <= req_strb;
        end
    end

    assign table_commit = table_armed & (commit_seen != commit_last);

    assign tbl_request = table_start | table_commit;
    assign tbl_write   = table_commit;
    assign tbl_table   = table_commit ? write_table : table_addr[10:9];
    assign tbl_word    = table_commit ? write_word : table_addr[8:0];
    assign tbl_wdata   = write_data;
    assign tbl_mask    = write_mask;

    // An access already begun completes even if the APB reset level falls meanwhile
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (table_start) begin
            busy <= 1'b1;
        end else if (tbl_done) begin
            busy <= 1'b0;
        end
    end

    // The next access waits for the write and its TABLE_ADDR increment
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_owed <= 1'b0;
        end else if (!apb_alive) begin
            write_owed <= 1'b0;
        end else if (table_arm) begin
            write_owed <= 1'b1;
        end else if (tbl_done) begin
            write_owed <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (table_start) begin
            table_which <= table_addr[10:9];
        end
    end

    always_comb begin
        case (table_which)
            2'd1:    table_value = trim_low_capture;
            2'd2:    table_value = trim_high_capture;
            default: table_value = waveform_capture;
        endcase
    end

    // -----------------------------------------------------------------------------
    // Acknowledge
    // -----------------------------------------------------------------------------

    logic complete;
    logic read_done;

    assign read_done = tbl_done & busy;
    assign complete  = (request & !table_start) | read_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_toggle <= 1'b0;
        end else if (!apb_alive) begin
            ack_toggle <= 1'b0;
        end else if (complete) begin
            ack_toggle <= !ack_toggle;
        end
    end

    // Held without reset so that a core reset never disturbs an APB capture
    always_ff @(posedge clk) begin
        if (read_done) begin
            ack_rdata  <= table_value;
            ack_error  <= 1'b0;
            ack_commit <= 1'b0;
        end else if (request) begin
            ack_rdata  <= (req_write | access_error) ? 32'd0 : read_value;
            ack_error  <= access_error;
            ack_commit <= table_arm;
        end
    end

endmodule
