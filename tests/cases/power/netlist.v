// Small flat netlist for the power table script's own check: one free register, one gated
// register behind a clock gate, a clock buffer and a logic cell.
module tiny (clk, enable, scan_en, d, q0, q1);
  input clk, enable, scan_en, d;
  output q0, q1;
  wire clknet_0_clk, gated_clock, n1;
  sg13g2_buf_8 clkbuf_0_clk (.X(clknet_0_clk), .A(clk));
  sg13g2_slgcp_1 \u_unit.u_gate.u_cell  (.GATE(enable), .SCE(scan_en), .CLK(clknet_0_clk), .GCLK(gated_clock));
  sg13g2_sdfrbpq_1 \u_unit.count[0]$_DFF_PN0_  (.Q(q0), .CLK(clknet_0_clk), .RESET_B(n1), .SCD(d), .SCE(scan_en), .D(d));
  sg13g2_sdfrbpq_1 \u_unit.limit[0]$_DFFE_PN0P_  (.Q(q1), .CLK(gated_clock), .RESET_B(n1), .SCD(q0), .SCE(scan_en), .D(d));
  sg13g2_tiehi \u_unit.tie  (.L_HI(n1));
  sg13g2_nand2_1 \u_other.logic  (.Y(), .A(q0), .B(q1));
endmodule
