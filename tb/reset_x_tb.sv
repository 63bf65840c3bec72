// =============================================================================
// reset_x_tb.sv
// Unknown outputs of the gate-level netlist around reset
// =============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CLK_NS        = 12.8;
    localparam real PCLK_NS       = 40.0;
    localparam real PCLK_OFFSET   = 3.0;
    localparam real RESET_NS      = 400.0;
    localparam real SETTLE_NS     = 4 * PCLK_NS;
    localparam int  AFTER_CYCLES  = 64;
    localparam int  OUTPUT_COUNT  = 10;

    // -------------------------------------------------------------------------
    // Ports, every input idle at a defined level
    // -------------------------------------------------------------------------

    reg          clk         = 1'b0;
    reg          pclk        = 1'b0;
    reg          rst_n       = 1'b0;
    reg          presetn     = 1'b0;
    reg  [63:0]  row_tdata   = 64'd0;
    reg          row_tvalid  = 1'b0;
    reg          row_tlast   = 1'b0;
    reg  [23:0]  row_tuser   = 24'd0;
    wire         row_tready;
    reg  [11:0]  apb_paddr   = 12'd0;
    reg          apb_psel    = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite  = 1'b0;
    reg  [31:0]  apb_pwdata  = 32'd0;
    reg  [3:0]   apb_pstrb   = 4'd0;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    reg  [127:0] rb_in       = 128'd0;
    wire [127:0] rb_out;
    wire [127:0] pat_data;
    wire         pat_valid;
    wire         pat_last;
    reg          pat_ready   = 1'b1;
    wire         pat_strobe;
    reg          web_enc_a   = 1'b0;
    reg          web_enc_b   = 1'b0;
    reg          web_splice  = 1'b0;
    reg          scan_en     = 1'b0;
    reg          scan_mode   = 1'b0;
    reg  [7:0]   scan_in     = 8'd0;
    wire [7:0]   scan_out;

    stim dut (
        .clk         (clk),
        .pclk        (pclk),
        .rst_n       (rst_n),
        .presetn     (presetn),
        .row_tdata   (row_tdata),
        .row_tvalid  (row_tvalid),
        .row_tlast   (row_tlast),
        .row_tuser   (row_tuser),
        .row_tready  (row_tready),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .rb_in       (rb_in),
        .rb_out      (rb_out),
        .pat_data    (pat_data),
        .pat_valid   (pat_valid),
        .pat_last    (pat_last),
        .pat_ready   (pat_ready),
        .pat_strobe  (pat_strobe),
        .web_enc_a   (web_enc_a),
        .web_enc_b   (web_enc_b),
        .web_splice  (web_splice),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // -------------------------------------------------------------------------
    // Functional clocks, asynchronous to each other
    // -------------------------------------------------------------------------

    always #(CLK_NS / 2) clk = !clk;

    initial begin
        #(PCLK_OFFSET);
        forever #(PCLK_NS / 2) pclk = !pclk;
    end

    // -------------------------------------------------------------------------
    // Unknown and floating bits per output
    // -------------------------------------------------------------------------

    // Phase 0 waits for the resets to take hold, phase 1 is in reset, phase 2
    // after release.
    integer phase = 0;
    integer samples     [0:2];
    integer bad_samples [0:OUTPUT_COUNT-1][0:2];
    integer last_x      [0:OUTPUT_COUNT-1];
    integer last_z      [0:OUTPUT_COUNT-1];
    real    first_bad   [0:OUTPUT_COUNT-1];

    task automatic observe(input integer index, input [127:0] value, input integer width);
        integer bit_index;
        integer x_bits;
        integer z_bits;
        begin
            x_bits = 0;
            z_bits = 0;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
                if (value[bit_index] === 1'bx)
                    x_bits = x_bits + 1;
                else if (value[bit_index] === 1'bz)
                    z_bits = z_bits + 1;
            end
            last_x[index] = x_bits;
            last_z[index] = z_bits;
            if (x_bits + z_bits > 0) begin
                bad_samples[index][phase] = bad_samples[index][phase] + 1;
                if (phase == 2 && first_bad[index] < 0.0)
                    first_bad[index] = $realtime;
            end
        end
    endtask

    integer index;
    integer slot;

    initial begin
        for (index = 0; index < OUTPUT_COUNT; index = index + 1) begin
            for (slot = 0; slot < 3; slot = slot + 1)
                bad_samples[index][slot] = 0;
            first_bad[index] = -1.0;
        end
        for (slot = 0; slot < 3; slot = slot + 1)
            samples[slot] = 0;
    end

    // Falling edges of either clock never meet a flop output change at these
    // periods, so every sample sees settled values.
    always @(negedge clk or negedge pclk) begin
        samples[phase] = samples[phase] + 1;
        observe(0, row_tready,  1);
        observe(1, pat_valid,   1);
        observe(2, pat_last,    1);
        observe(3, pat_strobe,  1);
        observe(4, apb_pready,  1);
        observe(5, apb_pslverr, 1);
        observe(6, apb_prdata,  32);
        observe(7, scan_out,    8);
        observe(8, pat_data,    128);
        observe(9, rb_out,      128);
    end

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    task automatic report(input integer index, input [8*16-1:0] name, input integer width);
        begin
            $display("OUTPUT %0s %0d %0d %0d %0d %0d %0.1f", name, width, bad_samples[index][1],
                     bad_samples[index][2], last_x[index], last_z[index], first_bad[index]);
        end
    endtask

    initial begin
        #(SETTLE_NS);
        phase = 1;

        // Releases fall between clock edges of both domains
        #(RESET_NS - SETTLE_NS + 1.3);
        rst_n = 1'b1;
        #(2.4);
        presetn = 1'b1;
        phase = 2;

        repeat (AFTER_CYCLES) @(posedge clk);
        #(CLK_NS / 4);

        $display("SAMPLES %0d %0d", samples[1], samples[2]);
        report(0, "row_tready",  1);
        report(1, "pat_valid",   1);
        report(2, "pat_last",    1);
        report(3, "pat_strobe",  1);
        report(4, "apb_pready",  1);
        report(5, "apb_pslverr", 1);
        report(6, "apb_prdata",  32);
        report(7, "scan_out",    8);
        report(8, "pat_data",    128);
        report(9, "rb_out",      128);
        $display("DONE %0.1f ns", $realtime);
        $finish;
    end

endmodule
