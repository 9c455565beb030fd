module sfs (clk, rst_n, d, q, rdata);
  input clk;
  input rst_n;
  input d;
  output q;
  output rdata;
  wire bit_low;
  wire bit_high;
  wire stored;
  sg13g2_sdfrbpq_1 \u_regs.cfg_avg_coup[0]$_DFFE_PN0P_  (.Q(stored),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(d),
    .D(d),
    .SCE(rst_n));
  sg13g2_sdfrbpq_1 \u_regs.cfg_avg_coup[1]$_DFFE_PN0P_  (.Q(q),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(stored),
    .D(stored),
    .SCE(rst_n));
  sg13g2_tiehi \u_regs.u_revision.g_bit[0].u_high  (.L_HI(bit_high));
  sg13g2_tielo \u_regs.u_revision.g_bit[0].u_low  (.L_LO(bit_low));
  sg13g2_and2_1 read_mux (.A(bit_low),
    .B(stored),
    .X(rdata));
endmodule
