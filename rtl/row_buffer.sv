// =============================================================================
// row_buffer.sv
// Two 512 x 32 macros used as one 64-bit row store
// =============================================================================

module row_buffer (
    input  logic        clk,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [63:0] din0,
    output logic [63:0] dout0,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [63:0] dout1
);

    // -------------------------------------------------------------------------
    // Bits 31:0
    // -------------------------------------------------------------------------

    sram_512x32 u_low (
        .clk0   (clk),
        .csb0   (csb0),
        .web0   (web0),
        .wmask0 (wmask0),
        .addr0  (addr0),
        .din0   (din0[31:0]),
        .dout0  (dout0[31:0]),
        .clk1   (clk),
        .csb1   (csb1),
        .addr1  (addr1),
        .dout1  (dout1[31:0])
    );

    // -------------------------------------------------------------------------
    // Bits 63:32
    // -------------------------------------------------------------------------

    sram_512x32 u_high (
        .clk0   (clk),
        .csb0   (csb0),
        .web0   (web0),
        .wmask0 (wmask0),
        .addr0  (addr0),
        .din0   (din0[63:32]),
        .dout0  (dout0[63:32]),
        .clk1   (clk),
        .csb1   (csb1),
        .addr1  (addr1),
        .dout1  (dout1[63:32])
    );

endmodule
