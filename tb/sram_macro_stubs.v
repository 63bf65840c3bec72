// =============================================================================
// sram_macro_stubs.v
// Behavioural stand-ins for the SRAM macros in gate-level runs
// =============================================================================

// The kit's OpenRAM models name their memory array in $display before its
// declaration, which Icarus 13 rejects at elaboration. These stand-ins keep the
// ports and the cycle behaviour of those models without the messages. Inputs
// are latched at the rising edge, the output turns unknown one time unit later,
// and read data follows the falling edge after three time units.

`timescale 1ns / 1ps

module sram_stub_1rw1r #(
    parameter ADDR_WIDTH = 9
) (
    input                   clk0,
    input                   csb0,
    input                   web0,
    input  [3:0]            wmask0,
    input  [ADDR_WIDTH-1:0] addr0,
    input  [31:0]           din0,
    output reg [31:0]       dout0,
    input                   clk1,
    input                   csb1,
    input  [ADDR_WIDTH-1:0] addr1,
    output reg [31:0]       dout1
);

    localparam DELAY  = 3;
    localparam T_HOLD = 1;

    reg [31:0]           memory [0:(1 << ADDR_WIDTH) - 1];

    reg                  csb0_reg;
    reg                  web0_reg;
    reg [3:0]            wmask0_reg;
    reg [ADDR_WIDTH-1:0] addr0_reg;
    reg [31:0]           din0_reg;
    reg                  csb1_reg;
    reg [ADDR_WIDTH-1:0] addr1_reg;

    // -------------------------------------------------------------------------
    // Port 0, read and write
    // -------------------------------------------------------------------------

    always @(posedge clk0) begin
        csb0_reg   = csb0;
        web0_reg   = web0;
        wmask0_reg = wmask0;
        addr0_reg  = addr0;
        din0_reg   = din0;
        #(T_HOLD) dout0 = 32'bx;
    end

    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            if (wmask0_reg[0]) memory[addr0_reg][7:0]   = din0_reg[7:0];
            if (wmask0_reg[1]) memory[addr0_reg][15:8]  = din0_reg[15:8];
            if (wmask0_reg[2]) memory[addr0_reg][23:16] = din0_reg[23:16];
            if (wmask0_reg[3]) memory[addr0_reg][31:24] = din0_reg[31:24];
        end
    end

    always @(negedge clk0) begin
        if (!csb0_reg && web0_reg)
            dout0 <= #(DELAY) memory[addr0_reg];
    end

    // -------------------------------------------------------------------------
    // Port 1, read only
    // -------------------------------------------------------------------------

    always @(posedge clk1) begin
        csb1_reg  = csb1;
        addr1_reg = addr1;
        #(T_HOLD) dout1 = 32'bx;
    end

    always @(negedge clk1) begin
        if (!csb1_reg)
            dout1 <= #(DELAY) memory[addr1_reg];
    end

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [8:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [8:0]  addr1,
    output [31:0] dout1
);

    sram_stub_1rw1r #(.ADDR_WIDTH(9)) u_array (
        .clk0(clk0), .csb0(csb0), .web0(web0), .wmask0(wmask0), .addr0(addr0), .din0(din0), .dout0(dout0),
        .clk1(clk1), .csb1(csb1), .addr1(addr1), .dout1(dout1)
    );

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [7:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [7:0]  addr1,
    output [31:0] dout1
);

    sram_stub_1rw1r #(.ADDR_WIDTH(8)) u_array (
        .clk0(clk0), .csb0(csb0), .web0(web0), .wmask0(wmask0), .addr0(addr0), .din0(din0), .dout0(dout0),
        .clk1(clk1), .csb1(csb1), .addr1(addr1), .dout1(dout1)
    );

endmodule
