// f = a.b + !a.c + b.c with its consensus term b.c, a clock gate whose test enable is tied high, Q and Q_N of
// one flop compared, and a memory input tied low; faults.tsv names the redundant faults RE and the others DT
module redundant_case (clk, test_mode, scan_en, rst_n, din, dout);
  input clk;
  input test_mode;
  input scan_en;
  input rst_n;
  input din;
  output dout;

  wire clk_core, tm, se, rstn, din_core, dout_core;
  wire qa, qa_n, qb, qc, qc_n, qd;
  wire na, t1n, t2n, t3n, f;
  wire never, m0, m1, m2;
  wire lo, hi, gclk, gclk2, sram_din;
  wire [63:0] sram_dout;

  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(tm));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(se));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rstn));
  sg13g2_IOPadIn u_pad_din (.pad(din), .p2c(din_core));
  sg13g2_IOPadOut4mA u_pad_dout (.c2p(dout_core), .pad(dout));

  sg13g2_sdfrbp_1 u_a (.CLK(clk_core), .D(f), .SCD(din_core), .SCE(se), .RESET_B(rstn), .Q(qa), .Q_N(qa_n));
  sg13g2_sdfrbp_1 u_b (.CLK(clk_core), .D(m0), .SCD(qa), .SCE(se), .RESET_B(rstn), .Q(qb));
  sg13g2_sdfrbp_1 u_c (.CLK(gclk), .D(m1), .SCD(qb), .SCE(se), .RESET_B(rstn), .Q(qc), .Q_N(qc_n));
  sg13g2_sdfrbp_1 u_d (.CLK(gclk2), .D(m2), .SCD(qc), .SCE(se), .RESET_B(rstn), .Q(qd));

  sg13g2_inv_1 u_na (.A(qa), .Y(na));
  sg13g2_nand2_1 u_t1 (.A(qa), .B(qb), .Y(t1n));
  sg13g2_nand2_1 u_t2 (.A(na), .B(qc), .Y(t2n));
  sg13g2_nand2_1 u_t3 (.A(qb), .B(qc), .Y(t3n));
  sg13g2_nand3_1 u_f (.A(t1n), .B(t2n), .C(t3n), .Y(f));

  sg13g2_xnor2_1 u_same (.A(qc), .B(qc_n), .Y(never));
  sg13g2_and2_1 u_hold (.A(never), .B(sram_dout[0]), .X(m0));

  sg13g2_tielo u_lo (.L_LO(lo));
  sg13g2_tiehi u_hi (.L_HI(hi));
  sg13g2_nor2_1 u_m1 (.A(sram_dout[1]), .B(lo), .Y(m1));
  sg13g2_xor2_1 u_m2 (.A(qa_n), .B(qd), .X(m2));

  sg13g2_slgcp_1 u_cg (.CLK(clk_core), .GATE(qa), .SCE(tm), .GCLK(gclk));
  sg13g2_slgcp_1 u_cg2 (.CLK(clk_core), .GATE(qb), .SCE(hi), .GCLK(gclk2));

  sg13g2_inv_1 u_din_inv (.A(qb), .Y(sram_din));
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (.A_CLK(clk_core), .A_MEN(qd), .A_WEN(qc), .A_REN(qb),
    .A_ADDR({qa, qb, qc, qd, qa, qb}), .A_DIN({58'b0, lo, lo, lo, lo, sram_din, sram_din}),
    .A_BM({64{hi}}), .A_DOUT(sram_dout), .A_DLY(hi), .A_BIST_EN(lo));

  sg13g2_buf_1 u_dbuf (.A(qd), .X(dout_core));
  sg13g2_antennanp u_ant (.A(qa));
endmodule
