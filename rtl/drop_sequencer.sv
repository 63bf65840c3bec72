// =============================================================================
// drop_sequencer.sv
// Run state, drop timer, period fate and group issue
// =============================================================================

module drop_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        run,
    input  logic [15:0] drop_period,
    output logic [1:0]  state,
    output logic        running,
    output logic        not_stopped,
    output logic        start,
    output logic        sweep_active,

    output logic        plan_cycle,
    output logic        drop_start,
    input  logic        plan_print,
    input  logic [23:0] plan_tag,
    input  logic [3:0]  plan_offset,
    input  logic        plan_exercise,

    input  logic        head_valid,
    input  logic [23:0] head_tag,
    input  logic [3:0]  head_slot,
    output logic        claim,
    output logic        release_slot,
    output logic        waiting_print_valid,
    output logic [23:0] waiting_print_tag,

    input  logic        shadow_ready,
    input  logic        descriptor_busy,
    output logic        swap_claim,

    input  logic        pop,
    input  logic        beat_queue_empty,

    output logic        late,
    output logic        skipped,
    output logic        underrun,
    output logic        print_period,

    output logic        s2_valid,
    output logic [7:0]  s2_group,
    output logic        s2_first,
    output logic        s2_last,
    output logic        s2_print,
    output logic        s2_exercise,
    output logic        s2_swap,
    output logic [3:0]  s2_offset,

    input  logic        wb_valid,
    input  logic [7:0]  wb_group,
    input  logic [31:0] wb_data,

    input  logic        tbl_request,
    input  logic        tbl_write,
    input  logic [1:0]  tbl_table,
    input  logic [8:0]  tbl_word,
    input  logic [31:0] tbl_wdata,
    input  logic [3:0]  tbl_mask,
    output logic        tbl_done,

    output logic        row_csb1,
    output logic [8:0]  row_addr1,

    output logic        history_csb0,
    output logic        history_web0,
    output logic [3:0]  history_wmask0,
    output logic [7:0]  history_addr0,
    output logic [31:0] history_din0,
    output logic        history_csb1,
    output logic [7:0]  history_addr1,

    output logic        waveform_csb0,
    output logic        trim_low_csb0,
    output logic        trim_high_csb0,
    output logic        table_web0,
    output logic [3:0]  table_wmask0,
    output logic [8:0]  table_addr0,
    output logic [31:0] table_din0,
    output logic        trim_csb1,
    output logic [8:0]  trim_addr1
);

    localparam logic [1:0] STOPPED  = 2'd0;
    localparam logic [1:0] RUNNING  = 2'd1;
    localparam logic [1:0] STOPPING = 2'd2;

    // Start to first drop start is 264 cycles
    localparam logic [15:0] START_COUNT = 16'd262;

    localparam logic [15:0] PLAN_LEAD = 16'd4;

    // -----------------------------------------------------------------------------
    // Run state
    // -----------------------------------------------------------------------------

    logic [1:0]  state_q;
    logic        start_now;
    logic        stop_done;
    logic        timer_active;
    logic        active;
    logic        waiting;
    logic [3:0]  occupancy;

    assign start_now = (state_q == STOPPED) & run;

    assign stop_done = !timer_active
                     & !active
                     & !waiting
                     & (occupancy == 4'd0)
                     & beat_queue_empty
                     & !descriptor_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= STOPPED;
        end else begin
            case (state_q)
                STOPPED: begin
                    if (run) begin
                        state_q <= RUNNING;
                    end
                end
                RUNNING: begin
                    if (!run) begin
                        state_q <= STOPPING;
                    end
                end
                default: begin
                    if (stop_done) begin
                        state_q <= STOPPED;
                    end
                end
            endcase
        end
    end

    assign state       = state_q;
    assign running     = (state_q == RUNNING);
    assign not_stopped = (state_q != STOPPED);
    assign start       = start_now;

    // -----------------------------------------------------------------------------
    // Drop timer
    // -----------------------------------------------------------------------------

    logic [15:0] countdown;
    logic        timer_zero;
    logic        timer_plan;
    logic        cancel;
    logic        plan_cycle_q;
    logic        drop_start_q;

    assign timer_zero = (countdown == 16'd0);
    assign timer_plan = (countdown == PLAN_LEAD);

    // A stop cancels the plan and the drop start that it reaches first
    assign cancel = timer_active & (timer_zero | timer_plan) & (state_q != RUNNING);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            countdown <= 16'd0;
        end else if (start_now) begin
            countdown <= START_COUNT;
        end else if (timer_zero) begin
            countdown <= drop_period - 16'd1;
        end else begin
            countdown <= countdown - 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer_active <= 1'b0;
        end else if (start_now) begin
            timer_active <= 1'b1;
        end else if (cancel) begin
            timer_active <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_cycle_q <= 1'b0;
            drop_start_q <= 1'b0;
        end else begin
            plan_cycle_q <= timer_active & timer_plan & (state_q == RUNNING);
            drop_start_q <= timer_active & timer_zero & (state_q == RUNNING);
        end
    end

    assign plan_cycle = plan_cycle_q;
    assign drop_start = drop_start_q;

    // -----------------------------------------------------------------------------
    // Period fate
    // -----------------------------------------------------------------------------

    logic [1:0]  tail;
    logic        free;
    logic        skip_now;
    logic        new_begin;
    logic        new_wait;
    logic        wait_begin;
    logic        begin_now;

    logic        wait_print;
    logic [23:0] wait_tag;
    logic [3:0]  wait_offset;
    logic        wait_exercise;
    logic        wait_swap;

    logic        source_print;
    logic [23:0] source_tag;
    logic [3:0]  source_offset;
    logic        source_exercise;
    logic        source_swap;
    logic        wait_match;
    logic        plan_match;
    logic        head_match;
    logic        claim_now;

    // Group 255 issued in cycle x frees the issue engine for a begin decided in x+3
    assign free = !active & !tail[1];

    assign skip_now   = drop_start_q & waiting;
    assign new_begin  = drop_start_q & !waiting & free;
    assign new_wait   = drop_start_q & !waiting & !free;
    assign wait_begin = waiting & free;
    assign begin_now  = new_begin | wait_begin;

    assign source_print    = wait_begin ? wait_print    : plan_print;
    assign source_tag      = wait_begin ? wait_tag      : plan_tag;
    assign source_offset   = wait_begin ? wait_offset   : plan_offset;
    assign source_exercise = wait_begin ? wait_exercise : plan_exercise;
    assign source_swap     = wait_begin ? wait_swap     : shadow_ready;

    // Both sources are compared with the head tag ahead of the choice between
    // them, which waits on the run state
    assign wait_match = head_valid & (head_tag == wait_tag);
    assign plan_match = head_valid & (head_tag == plan_tag);
    assign head_match = wait_begin ? wait_match : plan_match;
    assign claim_now  = begin_now & (wait_begin ? wait_print & wait_match : plan_print & plan_match);

    assign claim      = claim_now;
    assign swap_claim = drop_start_q & !waiting & shadow_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
        end else if (new_wait) begin
            waiting <= 1'b1;
        end else if (wait_begin) begin
            waiting <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (new_wait) begin
            wait_print    <= plan_print;
            wait_tag      <= plan_tag;
            wait_offset   <= plan_offset;
            wait_exercise <= plan_exercise;
            wait_swap     <= shadow_ready;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late         <= 1'b0;
            skipped      <= 1'b0;
            underrun     <= 1'b0;
            print_period <= 1'b0;
        end else begin
            late         <= new_wait;
            skipped      <= skip_now;
            underrun     <= begin_now & source_print & !head_match;
            print_period <= claim_now;
        end
    end

    // -----------------------------------------------------------------------------
    // Open plan for the stale-row rule
    // -----------------------------------------------------------------------------

    logic forming;

    // A plan is open from the cycle after its plan cycle to its drop start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forming <= 1'b0;
        end else if (plan_cycle_q) begin
            forming <= 1'b1;
        end else if (drop_start_q | cancel) begin
            forming <= 1'b0;
        end
    end

    assign waiting_print_valid = (waiting & wait_print) | (forming & plan_print);
    assign waiting_print_tag   = (waiting & wait_print) ? wait_tag : plan_tag;

    // -----------------------------------------------------------------------------
    // Issuing period
    // -----------------------------------------------------------------------------

    logic        period_print;
    logic [3:0]  period_slot;
    logic [3:0]  period_offset;
    logic        period_exercise;
    logic        period_swap;

    always_ff @(posedge clk) begin
        if (begin_now) begin
            period_print    <= claim_now;
            period_slot     <= head_slot;
            period_offset   <= claim_now ? source_offset : 4'd0;
            period_exercise <= source_exercise;
            period_swap     <= source_swap;
        end
    end

    // -----------------------------------------------------------------------------
    // Group issue with beat credit
    // -----------------------------------------------------------------------------

    logic [7:0]  group;
    logic        issue;
    logic        issue_last;
    logic        active_next;
    logic [7:0]  group_next;
    logic [7:0]  ahead_next;
    logic        print_next;
    logic [3:0]  slot_next;

    // The address registers hold the next group every cycle, so a group issues
    // in the cycle its addresses reach the macros and a refused one is read again.
    assign issue      = active & !occupancy[3];
    assign issue_last = issue & (group == 8'd255);

    assign active_next = begin_now | (active & !issue_last);
    assign ahead_next  = group_next + 8'd1;
    assign print_next  = begin_now ? claim_now : period_print;
    assign slot_next   = begin_now ? head_slot : period_slot;

    always_comb begin
        if (begin_now) begin
            group_next = 8'd0;
        end else if (issue) begin
            group_next = group + 8'd1;
        end else begin
            group_next = group;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            group  <= 8'd0;
        end else begin
            active <= active_next;
            group  <= group_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail <= 2'd0;
        end else if (issue_last) begin
            tail <= 2'd3;
        end else if (tail != 2'd0) begin
            tail <= tail - 2'd1;
        end
    end

    // The print slot is released three cycles after group 255 was issued, in
    // the first cycle that can claim the next slot, because the ingress keeps
    // a single print slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_slot <= 1'b0;
        end else begin
            release_slot <= (tail == 2'd2) & period_print;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupancy <= 4'd0;
        end else begin
            occupancy <= occupancy + {3'd0, issue} - {3'd0, pop};
        end
    end

    // -----------------------------------------------------------------------------
    // Row buffer and history read addresses
    // -----------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_csb1     <= 1'b1;
            history_csb1 <= 1'b1;
        end else begin
            row_csb1     <= !(active_next & print_next);
            history_csb1 <= !active_next;
        end
    end

    always_ff @(posedge clk) begin
        row_addr1     <= {slot_next, ahead_next[7:3]};
        history_addr1 <= ahead_next;
    end

    // -----------------------------------------------------------------------------
    // History port 0: sweep, write-back, group 0 read
    // -----------------------------------------------------------------------------

    logic sweep_next;
    logic read_first;

    assign sweep_next = start_now | (sweep_active & (history_addr0 != 8'd255));
    assign read_first = active_next & (group_next == 8'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b0;
            history_csb0 <= 1'b1;
            history_web0 <= 1'b1;
        end else begin
            sweep_active <= sweep_next;
            history_csb0 <= !(sweep_next | wb_valid | read_first);
            history_web0 <= !(sweep_next | wb_valid);
        end
    end

    always_ff @(posedge clk) begin
        if (start_now) begin
            history_addr0 <= 8'd0;
        end else if (sweep_next) begin
            history_addr0 <= history_addr0 + 8'd1;
        end else if (wb_valid) begin
            history_addr0 <= wb_group;
        end else begin
            history_addr0 <= 8'd0;
        end
    end

    always_ff @(posedge clk) begin
        history_din0 <= sweep_next ? 32'd0 : wb_data;
    end

    assign history_wmask0 = 4'b1111;

    // -----------------------------------------------------------------------------
    // Trim reads and table access
    // -----------------------------------------------------------------------------

    logic       s1_valid;
    logic [7:0] s1_group;
    logic       s1_first;
    logic       s1_last;
    logic       s1_print;
    logic       s1_exercise;
    logic       s1_swap;
    logic [3:0] s1_offset;
    logic [2:0] table_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trim_csb1 <= 1'b1;
        end else begin
            trim_csb1 <= !s1_valid;
        end
    end

    // No reset on the port 0 controls, so rst_n cannot cut a table write
    // short near the edge at which the macro takes it. In reset they follow
    // the cleared read stage and the table write commit.
    always_ff @(posedge clk) begin
        trim_low_csb0  <= !(s1_valid | (tbl_request & (tbl_table == 2'd1)));
        trim_high_csb0 <= !(s1_valid | (tbl_request & (tbl_table == 2'd2)));
        waveform_csb0  <= !(tbl_request & (tbl_table == 2'd0));
        table_web0     <= !(tbl_request & tbl_write);
    end

    always_ff @(posedge clk) begin
        trim_addr1  <= {s1_group, 1'b1};
        table_addr0 <= tbl_request ? tbl_word : {s1_group, 1'b0};
    end

    always_ff @(posedge clk) begin
        if (tbl_request) begin
            table_din0   <= tbl_wdata;
            table_wmask0 <= tbl_mask;
        end
    end

    // Read data sits in the register file's capture flops three cycles on
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_pending <= 3'd0;
        end else begin
            table_pending <= {table_pending[1:0], tbl_request};
        end
    end

    assign tbl_done = table_pending[2];

    // -----------------------------------------------------------------------------
    // Group stages to the resolver
    // -----------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else begin
            s1_valid <= issue;
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        s1_group    <= group;
        s1_first    <= (group == 8'd0);
        s1_last     <= (group == 8'd255);
        s1_print    <= period_print;
        s1_exercise <= period_exercise;
        s1_swap     <= period_swap;
        s1_offset   <= period_offset;

        s2_group    <= s1_group;
        s2_first    <= s1_first;
        s2_last     <= s1_last;
        s2_print    <= s1_print;
        s2_exercise <= s1_exercise;
        s2_swap     <= s1_swap;
        s2_offset   <= s1_offset;
    end

endmodule
