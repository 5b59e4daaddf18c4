`timescale 1ns/1ps

module bist_final_tb;
  import watton_model_pkg::*;

  watton_sf_tb bench ();

  // status words as the bench shifts them out after a load
  status_t status;
  status_t last_status = 'x;
  real last_read = -1.0;
  int edges = 0;
  int shifts = -1;

  always @(posedge bench.ring_clk or negedge bench.ring_rst_n)
    if (!bench.ring_rst_n) begin
      edges = 0;
      shifts = -1;
    end
    else begin
      edges++;
      if (edges >= 4) begin
        if (bench.ring_load)
          shifts = 0;
        else if (shifts >= 0)
          shifts++;
      end
    end

  // ring_out moves on the rising edge, so the falling edge sees the bit that the next rising edge takes out
  always @(negedge bench.ring_clk)
    if (bench.ring_rst_n === 1'b1 && shifts >= 0 && shifts < $bits(status_t)) begin
      status[shifts] = bench.ring_out;
      if (shifts == $bits(status_t) - 1) begin
        last_status = status;
        last_read = $realtime;
      end
    end

  // scan_en and test_mode stay low throughout the bist test
  always @(bench.scan_en or bench.test_mode)
    if (bench.scan_en !== 1'b0 || bench.test_mode !== 1'b0)
      $display("test pins: scan_en %b test_mode %b at %0.3f ns", bench.scan_en, bench.test_mode, $realtime);

  // the bench counts a run once it has judged the last status read
  int runs = 0;

  always @(bench.bist_runs)
    while (runs < bench.bist_runs) begin
      runs++;
      $display("bist run %0d: status read at %0.3f ns, busy %b done %b fail %b", runs, last_read,
               last_status.bist_busy, last_status.bist_done, last_status.bist_fail);
    end

  final
    $display("bist runs: %0d", runs);

endmodule
