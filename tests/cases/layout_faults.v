// =============================================================================
// layout_faults.v
// Netlist that disagrees with its placed cells
// =============================================================================

module stim (clk, a, b, y);
  input clk, a, b;
  output y;
  wire clk_leaf, d, q, n1, n2, n3, n4;

  sky130_fd_sc_hd__clkbuf_16 clkbuf_0_clk (.A(clk), .X(clk_leaf));
  sky130_fd_sc_hd__sdfxtp_1 \u_core.state_reg  (.CLK(clk_leaf), .D(d), .SCD(1'b0), .SCE(1'b0), .Q(q));
  sky130_fd_sc_hd__nand2_1 \u_core._10_  (.A(a), .B(q), .Y(n1));
  sky130_fd_sc_hd__nor2_1 \u_core._11_  (.A(n1), .B(b), .Y(n2));
  sky130_fd_sc_hd__nand2_1 \u_core._13_  (.A(n2), .B(a), .Y(y));
  sky130_fd_sc_hd__dlygate4sd3_1 hold1 (.A(n2), .X(n3));
  sky130_fd_sc_hd__buf_2 hold2 (.A(n3), .X(n4));
  sky130_fd_sc_hd__buf_2 hold3 (.A(n4), .X(d));
  sky130_fd_sc_hd__buf_2 delay_fix_1 (.A(b), .X());
  stim_spare_1 \u_core.spare  (.A(a));
endmodule
