// =============================================================================
// layout_faults_synth.v
// Synthesized netlist of the layout faults case
// =============================================================================

module stim (clk, a, b, y);
  input clk, a, b;
  output y;
  wire d, q, n1, n2;

  sky130_fd_sc_hd__sdfxtp_1 \u_core.state_reg  (.CLK(clk), .D(d), .SCD(1'b0), .SCE(1'b0), .Q(q));
  sky130_fd_sc_hd__nand2_1 \u_core._10_  (.A(a), .B(q), .Y(n1));
  sky130_fd_sc_hd__nor2_1 \u_core._11_  (.A(n1), .B(b), .Y(n2));
  sky130_fd_sc_hd__nand2_1 \u_core._13_  (.A(n2), .B(a), .Y(y));
  sky130_fd_sc_hd__inv_1 \u_core._12_  (.A(n2), .Y(d));
endmodule
