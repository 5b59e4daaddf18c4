`timescale 1ns / 1ps

// Each receiving flop sits deeper in the clock tree than the flop that drives it. With zero-delay cell
// models a simulator that lets the driver update before the deep clock edge arrives shows the new value.
module race_tb;
  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg d = 1'b0;
  wire [20:0] tree;
  wire [3:0] path;
  wire first, direct, through, gated, behind_gate, gate_enable, gated_clk, enable_gated_clk;
  wire [5:0] unused;
  integer wrong = 0;

  assign tree[0] = clk;
  genvar stage;
  for (stage = 0; stage < 20; stage = stage + 1) begin : clock_tree
    sg13g2_buf_1 buffer (.A(tree[stage]), .X(tree[stage + 1]));
  end

  sg13g2_sdfrbp_1 launch (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(first), .Q_N(unused[0]));

  // straight into a flop ten buffers down
  sg13g2_sdfrbp_1 receive_direct (.CLK(tree[10]), .D(first), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0),
    .Q(direct), .Q_N(unused[1]));

  // through three gates into a flop twenty buffers down
  assign path[0] = first;
  sg13g2_inv_1 gate0 (.A(path[0]), .Y(path[1]));
  sg13g2_nand2_1 gate1 (.A(path[1]), .B(1'b1), .Y(path[2]));
  sg13g2_buf_1 gate2 (.A(path[2]), .X(path[3]));
  sg13g2_sdfrbp_1 receive_through (.CLK(tree[20]), .D(path[3]), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0),
    .Q(through), .Q_N(unused[2]));

  // behind a clock gate held open by its scan enable, as in test mode
  sg13g2_slgcp_1 test_gate (.GATE(1'b0), .SCE(1'b1), .CLK(tree[5]), .GCLK(gated_clk));
  sg13g2_sdfrbp_1 receive_gated (.CLK(gated_clk), .D(first), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0),
    .Q(gated), .Q_N(unused[3]));

  // a gate enable that falls at the same edge must still let that edge through
  sg13g2_slgcp_1 enable_gate (.GATE(first), .SCE(1'b0), .CLK(tree[3]), .GCLK(enable_gated_clk));
  sg13g2_sdfrbp_1 behind_enable (.CLK(enable_gated_clk), .D(1'b1), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0),
    .Q(behind_gate), .Q_N(unused[4]));

  task check_bit(input value, input expected, input [8*24-1:0] name);
    if (value !== expected) begin
      $display("race: %0s is %b after the edge, not %b", name, value, expected);
      wrong = wrong + 1;
    end
  endtask

  initial begin
    #1 rst_n = 1'b0;
    #4 rst_n = 1'b1;
    #5 d = 1'b1;
    #5 clk = 1'b1;
    #5 clk = 1'b0;
    check_bit(first, 1'b1, "launch");
    check_bit(direct, 1'b0, "receive_direct");
    check_bit(through, 1'b0, "receive_through");
    check_bit(gated, 1'b0, "receive_gated");
    check_bit(behind_gate, 1'b0, "behind_enable");
    #5 d = 1'b0;
    #5 clk = 1'b1;
    #5 clk = 1'b0;
    check_bit(first, 1'b0, "launch");
    check_bit(direct, 1'b1, "receive_direct");
    check_bit(through, 1'b1, "receive_through");
    check_bit(gated, 1'b1, "receive_gated");
    check_bit(behind_gate, 1'b1, "behind_enable");
    if (wrong == 0) $display("race: no bit raced through the clock tree");
    else $display("race: %0d bits raced through the clock tree", wrong);
    $finish;
  end
endmodule
