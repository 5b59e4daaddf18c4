`timescale 1ps / 1ps

module patcheck_tb;
  import patcheck_design::*;

  localparam int WIDTH = INPUTS + OUTPUTS;

  logic [INPUTS-1:0] pins_in = 'x;
  wire [OUTPUTS-1:0] pins_out;

  patcheck_dut wrapper (.pins_in, .pins_out);

  string steps [$];
  int mismatches;
  int compared;
  int vectors;
  int shown;
  int show_limit = 100;
  bit dump;

  function automatic string next_line(int file);
    string line;
    if ($fgets(line, file) <= 0) return "";
    while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
      line = line.substr(0, line.len() - 2);
    return line;
  endfunction

  function automatic void mismatch(string text);
    mismatches++;
    if (shown < show_limit) begin
      $display("MISMATCH %s", text);
      shown++;
    end
  endfunction

  function automatic bit strobes(string data, int slot);
    for (int pin = 0; pin < OUTPUTS; pin++)
      if (data[slot * WIDTH + INPUTS + pin] != ".") return 1;
    return 0;
  endfunction

  // one tester cycle, whose strobes come ahead of the drives of the same slot
  task automatic apply_vector(int step, string line);
    int table_index;
    string data;
    longint elapsed;
    if ($sscanf(line, "V %d %s", table_index, data) != 2 || table_index < 0 || table_index >= TABLES)
      $fatal(1, "step %0d: bad vector", step);
    if (data.len() != SLOTS[table_index] * WIDTH) $fatal(1, "step %0d: vector of %0d characters", step, data.len());
    elapsed = 0;
    for (int slot = 0; slot < SLOTS[table_index]; slot++) begin
      #(SLOT_TIME[table_index][slot] - elapsed);
      elapsed = SLOT_TIME[table_index][slot];
      if (dump && strobes(data, slot)) $display("OUTS %0d %0d %b", step, slot, pins_out);
      for (int pin = 0; pin < OUTPUTS; pin++) begin
        byte expected;
        expected = data[slot * WIDTH + INPUTS + pin];
        if (expected == "L" || expected == "H") begin
          compared++;
          if (pins_out[pin] !== (expected == "H"))
            mismatch($sformatf("V %0d %0d %0d %c %b", step, slot, pin, expected, pins_out[pin]));
        end
      end
      for (int pin = 0; pin < INPUTS; pin++) begin
        case (data[slot * WIDTH + pin])
          "0": pins_in[pin] = 1'b0;
          "1": pins_in[pin] = 1'b1;
          "X": pins_in[pin] = 1'bx;
          "Z": pins_in[pin] = 1'bz;
          default: ;
        endcase
      end
    end
    #(PERIOD[table_index] - elapsed);
    vectors++;
  endtask

  task automatic load_flops(int step, string line);
    string data;
    logic [FLOPS-1:0] value;
    if ($sscanf(line, "F %s", data) != 1 || data.len() != FLOPS) $fatal(1, "step %0d: bad load", step);
    for (int flop = 0; flop < FLOPS; flop++)
      value[flop] = data[flop] == "1" ? 1'b1 : data[flop] == "0" ? 1'b0 : 1'bx;
    wrapper.patcheck_load_value = value;
    wrapper.patcheck_load_enable = 1'b1;
  endtask

  task automatic unload_flops(int step, string line);
    string data;
    logic [FLOPS-1:0] state;
    if ($sscanf(line, "U %s", data) != 1 || data.len() != FLOPS) $fatal(1, "step %0d: bad unload", step);
    state = wrapper.flop_q();
    if (dump) $display("STATE %0d %b", step, state);
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (data[flop] == "X") continue;
      compared++;
      if (state[flop] !== (data[flop] == "H"))
        mismatch($sformatf("U %0d %0d %c %b", step, flop, data[flop], state[flop]));
    end
  endtask

  task automatic run_step(int index, string line, inout int first_failure);
    int counted;
    counted = mismatches;
    case (line[0])
      "V": apply_vector(index, line);
      "F": load_flops(index, line);
      "R": wrapper.patcheck_load_enable = 1'b0;
      "U": unload_flops(index, line);
      default: $fatal(1, "step %0d: unknown kind", index);
    endcase
    if (mismatches != counted && first_failure < 0) first_failure = index;
  endtask

  initial begin
    string path;
    int file;
    int first_failure;
    int count;
    if (!$value$plusargs("steps=%s", path)) $fatal(1, "no +steps=FILE");
    void'($value$plusargs("show=%d", show_limit));
    dump = $test$plusargs("dump");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
`ifdef PATCHECK_FAULTS
    // every fault runs the steps from the start and stops at its first mismatch
    begin
      string line;
      string list;
      int site;
      int pin;
      int stuck;
      line = next_line(file);
      while (line.len() > 0) begin
        steps.push_back(line);
        line = next_line(file);
      end
      if (!$value$plusargs("controls=%s", list)) $fatal(1, "no +controls=FILE");
      $fclose(file);
      file = $fopen(list, "r");
      if (file == 0) $fatal(1, "cannot open %s", list);
      count = 0;
      while ($fscanf(file, "%d %d %d", site, pin, stuck) == 3) begin
        wrapper.patcheck_stuck0 = '0;
        wrapper.patcheck_stuck1 = '0;
        if (pin >= 0 && stuck == 0) wrapper.patcheck_stuck0[pin] = 1'b1;
        if (pin >= 0 && stuck == 1) wrapper.patcheck_stuck1[pin] = 1'b1;
        mismatches = 0;
        shown = 0;
        first_failure = -1;
        foreach (steps[index]) begin
          run_step(index, steps[index], first_failure);
          if (first_failure >= 0) break;
        end
        wrapper.patcheck_load_enable = 1'b0;
        if (first_failure >= 0) $display("FAULT %0d DETECTED %0d at %0t", site, first_failure, $time);
        else $display("FAULT %0d MISSED %0d at %0t", site, steps.size(), $time);
        count++;
      end
      $display("PATCHECK DONE sites %0d steps %0d", count, steps.size());
    end
`else
    begin
      string line;
      first_failure = -1;
      count = 0;
      line = next_line(file);
      while (line.len() > 0) begin
        run_step(count, line, first_failure);
        count++;
        line = next_line(file);
      end
      $display("PATCHECK DONE steps %0d vectors %0d compared %0d mismatches %0d", count, vectors, compared,
               mismatches);
    end
`endif
    $fclose(file);
    $finish;
  end
endmodule
