// =============================================================================
// banned_cells.v
// Netlist with cells outside the approved list
// =============================================================================

module banned_cells (a, b, c, d, s, y);
  input a, b, c, d;
  input [1:0] s;
  output [5:0] y;
  wire n1, n2;

  sky130_fd_sc_hd__nand2_1 u_good_1 (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__a21oi_1 u_good_2 (.A1(a), .A2(b), .B1(c), .Y(n2));
  sky130_fd_sc_hd__and4_1 u_and4 (.A(a), .B(b), .C(c), .D(d), .X(y[0]));
  sky130_fd_sc_hd__a2111oi_0 u_a2111oi (.A1(a), .A2(b), .B1(c), .C1(d), .D1(n1), .Y(y[1]));
  sky130_fd_sc_hd__mux4_1 u_mux4 (.A0(a), .A1(b), .A2(c), .A3(d), .S0(s[0]), .S1(s[1]), .X(y[2]));
  sky130_fd_sc_hd__dlygate4sd3_1 u_delay (.A(n2), .X(y[3]));
  sky130_fd_sc_hd__buf_16 u_strong (.A(n1), .X(y[4]));
  sky130_fd_sc_hd__o41ai_1 u_o41ai (.A1(a), .A2(b), .A3(c), .A4(d), .B1(n2), .Y(y[5]));
endmodule
