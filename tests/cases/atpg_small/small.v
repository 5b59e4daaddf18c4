// two scan chains with falling-edge heads, a clock gate and one redundant term:
// y = a.b + !a.c + b.c, where the consensus term b.c can never be observed
module small_circuit (clk, rst_n, scan_en, si0, si1, a, b, c, so0, so1, y, z);
  input clk, rst_n, scan_en, si0, si1, a, b, c;
  output so0, so1, y, z;
  wire ck, ckn, gck, rb, a_n, ab, anc, bc;
  wire f0_q, f0_qn, f1_q, f1_qn, f1_d, r0_q, r0_qn, r1_q, r1_qn, r2_q, r2_qn, r3_q, r3_qn;
  wire f0_d, r1_d, r2_d, r3_d, enable;

  sg13g2_buf_1 clock_buffer (.A(clk), .X(ck));
  sg13g2_inv_1 clock_inverter (.A(clk), .Y(ckn));
  sg13g2_buf_1 reset_buffer (.A(rst_n), .X(rb));
  sg13g2_or2_1 enable_gate (.A(r2_q), .B(b), .X(enable));
  sg13g2_slgcp_1 clock_gate (.CLK(ck), .GATE(enable), .SCE(scan_en), .GCLK(gck));

  sg13g2_inv_1 invert_a (.A(a), .Y(a_n));
  sg13g2_and2_1 term_ab (.A(a), .B(b), .X(ab));
  sg13g2_and2_1 term_anc (.A(a_n), .B(c), .X(anc));
  sg13g2_and2_1 term_bc (.A(b), .B(c), .X(bc));
  sg13g2_or3_1 consensus (.A(ab), .B(anc), .C(bc), .X(y));

  sg13g2_nand2_1 f0_logic (.A(r1_q), .B(a), .Y(f0_d));
  sg13g2_xor2_1 r1_logic (.A(r0_qn), .B(f0_q), .X(r1_d));
  sg13g2_nor3_1 r2_logic (.A(f0_qn), .B(c), .C(f1_qn), .Y(r2_d));
  sg13g2_xor2_1 f1_logic (.A(r3_q), .B(c), .X(f1_d));
  sg13g2_xnor2_1 r3_logic (.A(r1_qn), .B(r2_qn), .Y(r3_d));
  sg13g2_nand2_1 z_logic (.A(r3_qn), .B(a), .Y(z));

  sg13g2_sdfrbp_1 f0 (.CLK(ckn), .D(f0_d), .SCD(si0), .SCE(scan_en), .RESET_B(rb), .Q(f0_q), .Q_N(f0_qn));
  sg13g2_sdfrbp_1 r0 (.CLK(ck), .D(y), .SCD(f0_q), .SCE(scan_en), .RESET_B(rb), .Q(r0_q), .Q_N(r0_qn));
  sg13g2_sdfrbp_1 r1 (.CLK(ck), .D(r1_d), .SCD(r0_q), .SCE(scan_en), .RESET_B(rb), .Q(r1_q), .Q_N(r1_qn));
  sg13g2_sdfrbp_1 f1 (.CLK(ckn), .D(f1_d), .SCD(si1), .SCE(scan_en), .RESET_B(rb), .Q(f1_q), .Q_N(f1_qn));
  sg13g2_sdfrbp_1 r2 (.CLK(ck), .D(r2_d), .SCD(f1_q), .SCE(scan_en), .RESET_B(rb), .Q(r2_q), .Q_N(r2_qn));
  sg13g2_sdfrbp_1 r3 (.CLK(gck), .D(r3_d), .SCD(r2_q), .SCE(scan_en), .RESET_B(rb), .Q(r3_q), .Q_N(r3_qn));

  sg13g2_buf_1 out0 (.A(r1_q), .X(so0));
  sg13g2_buf_1 out1 (.A(r3_q), .X(so1));
endmodule
