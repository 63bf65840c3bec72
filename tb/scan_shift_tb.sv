// =============================================================================
// scan_shift_tb.sv
// Scan shift of the gate-level netlist through all chains
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam real PERIOD_NS  = 50.0;
    localparam real STROBE_NS  = 45.0;
    localparam int  MAX_CYCLES = 8192;

    // -------------------------------------------------------------------------
    // Ports
    // -------------------------------------------------------------------------

    reg          clk         = 1'b0;
    reg          pclk        = 1'b0;
    reg          rst_n       = 1'b1;
    reg          presetn     = 1'b1;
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
    reg          scan_en     = 1'b1;
    reg          scan_mode   = 1'b1;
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
    // Shift clocks, in phase
    // -------------------------------------------------------------------------

    always #(PERIOD_NS / 2) begin
        clk  = !clk;
        pclk = !pclk;
    end

    // -------------------------------------------------------------------------
    // Pattern in, chain outputs sampled before each rising edge
    // -------------------------------------------------------------------------

    // Word k goes onto scan_in[7:0] for rising edge k, at the falling edge
    // before it. Line "SHIFT k in out" holds the outputs seen just before edge k.
    reg [7:0] pattern [0:MAX_CYCLES-1];
    integer   cycles;
    integer   cycle;
    reg [1023:0] pattern_file;

    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("ERROR plusargs +pattern=FILE and +cycles=N are required");
            $finish;
        end
        if (cycles > MAX_CYCLES) begin
            $display("ERROR %0d cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            scan_in = pattern[cycle];
            #(STROBE_NS - PERIOD_NS / 2);
            $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
            #(PERIOD_NS - STROBE_NS + PERIOD_NS / 2);
        end
        $display("DONE %0d cycles", cycles);
        $finish;
    end

endmodule
