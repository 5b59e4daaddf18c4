module link_receiver (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        test_mode,
  input  logic [39:0] hit_data,
  input  logic        hit_cmd,
  input  logic        clk,
  input  logic        clk_read,
  input  logic        rst_n,
  input  logic        core_running,
  input  logic [1:0]  phase,
  input  logic        read_phase_override_enable,
  input  logic [1:0]  read_phase_override,
  output logic        gate_enable,
  output logic [79:0] word_data,
  output logic [1:0]  word_cmd,
  output logic        word_empty,
  output logic        link_error,
  output logic        link_running,
  output logic [1:0]  measured_read_phase,
  output logic [3:0]  restart_count
);

  localparam int unsigned ENTRIES = 8;
  // with the two-edge reset release this drops the words of the first 18 hit_clk edges after rst_n
  localparam logic [4:0] DISCARD_WORDS = 5'd17;

  // write side
  logic        stage_clk;
  logic        stage_cmd_q;
  logic [4:0]  stage_low_q;
  logic [4:0]  stage_slot_empty_q;
  logic [4:0]  stage_slot_clk;
  logic [4:0]  half_empty;
  logic [34:0] stage_high_q;
  logic [39:0] stage_data;
  logic [3:0]  write_pointer_q;
  logic [4:0]  discard_count_q;

  logic [79:0] entry_data [ENTRIES];
  logic [9:0]  entry_slot_empty [ENTRIES];
  logic [1:0]  entry_cmd [ENTRIES];
  logic        entry_empty [ENTRIES];
  logic        entry_valid [ENTRIES];

  logic [79:0] write_data;
  logic [9:0]  write_slot_empty;
  logic [1:0]  write_cmd;
  logic        write_empty;
  logic        write_valid;
  logic [3:0]  write_count;
  logic [3:0]  write_count_next;
  logic [ENTRIES-1:0] write_select;

  // read side
  logic [3:0]  write_pointer_sync;
  logic        pointer_parity_q;
  logic        measuring_q;
  logic        reading_q;
  logic [2:0]  move_count_q;
  logic [2:0]  seen_phase_q;
  logic [1:0]  measured_read_phase_q;
  logic [3:0]  read_pointer_q;
  logic        commit_word_q;
  logic        commit_data_q;
  logic [1:0]  commit_cmd_q;
  logic [2:0]  commit_index_q;
  logic        link_error_q;
  logic [3:0]  restart_count_q;
  logic        link_running_q;

  logic [69:0] word_high_q;
  logic [9:0]  word_low_q;
  logic [9:0]  word_slot_empty_q;
  logic [1:0]  word_cmd_q;
  logic        word_empty_q;

  logic [3:0]  synced_count;
  logic [3:0]  level;
  logic        moved;
  logic [2:0]  phase_bit;
  logic [2:0]  seen_phase;
  logic        seen_valid;
  logic [1:0]  seen_read_phase;
  logic [1:0]  read_phase;
  logic        read_slot;
  logic        read_start;
  logic        read_next;
  logic        read_fail;
  logic        read_commit;
  logic [2:0]  read_index;

  // a slot of 254 or 255 holds no hit
  function automatic logic [4:0] half_slots_empty(input logic [39:0] half);
    logic [4:0] empty;
    for (int slot = 0; slot < 5; slot++) begin
      empty[slot] = (half[8*slot+1 +: 7] == 7'h7f);
    end
    return empty;
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // first half on the falling edge
  // The command and bit 0 of each slot load at every falling edge. The stage gate opens for a half with a
  // hit, and also for the first half without one, so that the slot flags never keep a hit that has gone.
  // The upper seven bits of a slot load only for a slot with a hit.
  assign half_empty = half_slots_empty(hit_data);

  always_ff @(negedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      stage_cmd_q <= 1'b0;
      stage_low_q <= '1;
    end else begin
      stage_cmd_q <= hit_cmd;
      for (int slot = 0; slot < 5; slot++) begin
        stage_low_q[slot] <= hit_data[8*slot];
      end
    end
  end

  clock_gate_fall u_stage_gate (
    .clk_in      (link_clk),
    .enable      (!(&half_empty) || !(&stage_slot_empty_q)),
    .test_enable (test_mode),
    .clk_out     (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      stage_slot_empty_q <= '1;
    end else begin
      stage_slot_empty_q <= half_empty;
    end
  end

  for (genvar slot = 0; slot < 5; slot++) begin : g_stage_slot
    clock_gate u_stage_slot_gate (
      .clk_in      (stage_clk),
      .enable      (!half_empty[slot]),
      .test_enable (test_mode),
      .clk_out     (stage_slot_clk[slot])
    );

    always_ff @(posedge stage_slot_clk[slot] or negedge link_rst_n) begin
      if (!link_rst_n) begin
        stage_high_q[7*slot +: 7] <= '1;
      end else begin
        stage_high_q[7*slot +: 7] <= hit_data[8*slot+1 +: 7];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      stage_data[8*slot +: 8] = {stage_slot_empty_q[slot] ? 7'h7f : stage_high_q[7*slot +: 7], stage_low_q[slot]};
    end
  end

  // word at the end of the crossing
  assign write_data = {stage_data, hit_data};
  assign write_cmd = {stage_cmd_q, hit_cmd};
  assign write_slot_empty = {stage_slot_empty_q, half_empty};
  assign write_empty = &write_slot_empty;
  assign write_valid = (discard_count_q == DISCARD_WORDS);

  assign write_count = gray_to_binary(write_pointer_q);
  assign write_count_next = write_count + 4'd1;

  always_comb begin
    write_select = '0;
    write_select[write_count[2:0]] = 1'b1;
  end

  // gray write pointer
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_pointer_q <= 4'd0;
    end else begin
      write_pointer_q <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // start-up discard
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      discard_count_q <= 5'd0;
    end else if (discard_count_q != DISCARD_WORDS) begin
      discard_count_q <= discard_count_q + 5'd1;
    end
  end

  // fifo entries
  // Each entry has its own gates, because the synthesis infers none behind the test-mode clock mux. An
  // empty or discarded word loads only its flags and command. A word with hits loads the empty flag and
  // bit 0 of every slot, and the upper seven bits only of the slots that hold a hit.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        flag_clk;
    logic        data_clk;
    logic [9:0]  slot_clk;
    logic [69:0] high_q;
    logic [9:0]  low_q;
    logic [9:0]  slot_empty_q;
    logic [1:0]  cmd_q;
    logic        empty_q;
    logic        valid_q;

    clock_gate u_flag_gate (
      .clk_in      (link_clk),
      .enable      (write_select[entry]),
      .test_enable (test_mode),
      .clk_out     (flag_clk)
    );

    clock_gate u_data_gate (
      .clk_in      (link_clk),
      .enable      (write_select[entry] && write_valid && !write_empty),
      .test_enable (test_mode),
      .clk_out     (data_clk)
    );

    always_ff @(posedge flag_clk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        cmd_q <= 2'b00;
        empty_q <= 1'b1;
        valid_q <= 1'b0;
      end else begin
        cmd_q <= write_cmd;
        empty_q <= write_empty;
        valid_q <= write_valid;
      end
    end

    always_ff @(posedge data_clk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        low_q <= '0;
        slot_empty_q <= '1;
      end else begin
        slot_empty_q <= write_slot_empty;
        for (int slot = 0; slot < 10; slot++) begin
          low_q[slot] <= write_data[8*slot];
        end
      end
    end

    for (genvar slot = 0; slot < 10; slot++) begin : g_slot
      clock_gate u_slot_gate (
        .clk_in      (data_clk),
        .enable      (!write_slot_empty[slot]),
        .test_enable (test_mode),
        .clk_out     (slot_clk[slot])
      );

      always_ff @(posedge slot_clk[slot] or negedge link_rst_n) begin
        if (!link_rst_n) begin
          high_q[7*slot +: 7] <= '0;
        end else begin
          high_q[7*slot +: 7] <= write_data[8*slot+1 +: 7];
        end
      end

    end

    always_comb begin
      for (int slot = 0; slot < 10; slot++) begin
        entry_data[entry][8*slot +: 8] = {high_q[7*slot +: 7], low_q[slot]};
      end
    end

    assign entry_slot_empty[entry] = slot_empty_q;
    assign entry_cmd[entry] = cmd_q;
    assign entry_empty[entry] = empty_q;
    assign entry_valid[entry] = valid_q;
  end

  // pointer synchronizers
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_pointer_q[bit_index]),
      .q     (write_pointer_sync[bit_index])
    );
  end

  assign synced_count = gray_to_binary(write_pointer_sync);
  assign level = synced_count - read_pointer_q;

  // the gray parity flips at every write
  assign moved = (^write_pointer_sync) != pointer_parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_parity_q <= 1'b0;
    end else begin
      pointer_parity_q <= ^write_pointer_sync;
    end
  end

  // write phase measurement
  always_comb begin
    case (phase)
      2'd0: phase_bit = {2'b00, moved};
      2'd1: phase_bit = {1'b0, moved, 1'b0};
      default: phase_bit = {moved, 2'b00};
    endcase
  end

  assign seen_phase = seen_phase_q | phase_bit;

  // read one phase after the latest phase seen, 2 being followed by 0
  always_comb begin
    seen_valid = 1'b1;
    seen_read_phase = 2'd0;
    if (seen_phase[0] && !seen_phase[1]) begin
      seen_read_phase = 2'd1;
    end else if (seen_phase[1] && !seen_phase[2]) begin
      seen_read_phase = 2'd2;
    end else if (seen_phase[2] && !seen_phase[0]) begin
      seen_read_phase = 2'd0;
    end else begin
      seen_valid = 1'b0;
    end
  end

  always_comb begin
    if (!read_phase_override_enable) begin
      read_phase = measured_read_phase_q;
    end else if (read_phase_override == 2'd3) begin
      read_phase = 2'd2;
    end else begin
      read_phase = read_phase_override;
    end
  end

  assign read_slot = !measuring_q && (phase == read_phase);
  assign read_start = read_slot && !reading_q;
  assign read_next = read_slot && reading_q && (level == 4'd1);
  assign read_fail = read_slot && reading_q && (level != 4'd1);

  // read control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring_q <= 1'b1;
      reading_q <= 1'b0;
      move_count_q <= 3'd0;
      seen_phase_q <= 3'b000;
      measured_read_phase_q <= 2'd0;
    end else if (read_fail) begin
      measuring_q <= 1'b1;
      reading_q <= 1'b0;
      move_count_q <= 3'd0;
      seen_phase_q <= 3'b000;
    end else if (read_start) begin
      reading_q <= 1'b1;
    end else if (measuring_q && moved) begin
      move_count_q <= move_count_q + 3'd1;
      if (move_count_q != 3'd7) begin
        seen_phase_q <= seen_phase;
      end else if (seen_valid) begin
        measuring_q <= 1'b0;
        seen_phase_q <= 3'b000;
        measured_read_phase_q <= seen_read_phase;
      end else begin
        seen_phase_q <= 3'b000;
      end
    end
  end

  // read pointer and commit
  // The first read after a measurement takes the newest word.
  assign read_commit = read_start || read_next;
  assign read_index = read_start ? (synced_count[2:0] - 3'd1) : read_pointer_q[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= 4'd0;
      commit_index_q <= 3'd0;
    end else if (read_start) begin
      read_pointer_q <= synced_count;
      commit_index_q <= read_index;
    end else if (read_next) begin
      read_pointer_q <= read_pointer_q + 4'd1;
      commit_index_q <= read_index;
    end
  end

  // The flags and command are taken at the read, so the S1 gate depends on clk registers alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_word_q <= 1'b0;
      commit_data_q <= 1'b0;
      commit_cmd_q <= 2'b00;
    end else if (read_slot) begin
      commit_word_q <= read_commit && entry_valid[read_index];
      commit_data_q <= read_commit && entry_valid[read_index] && !entry_empty[read_index];
      commit_cmd_q <= (read_commit && entry_valid[read_index]) ? entry_cmd[read_index] : 2'b00;
    end else if (phase == 2'd0) begin
      commit_word_q <= 1'b0;
      commit_data_q <= 1'b0;
      commit_cmd_q <= 2'b00;
    end
  end

  // link status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_error_q <= 1'b0;
      restart_count_q <= 4'd0;
    end else if (read_fail) begin
      link_error_q <= 1'b1;
      if (restart_count_q != 4'hf) begin
        restart_count_q <= restart_count_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_running_q <= 1'b0;
    end else if (read_fail) begin
      link_running_q <= 1'b0;
    end else if ((phase == 2'd0) && commit_word_q) begin
      link_running_q <= 1'b1;
    end
  end

  // stage S1
  // The gate opens only where S1 changes, so idle crossings leave it shut. It is also open while the
  // synchronized reset level is low, so that a simulation starting in reset still clears the S1 registers.
  assign gate_enable = !core_running || ((phase == 2'd0) && (commit_data_q || !word_empty_q || (commit_cmd_q != 2'b00)
                                                     || (word_cmd_q != 2'b00)));

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      word_cmd_q <= 2'b00;
      word_empty_q <= 1'b1;
    end else if (phase == 2'd0) begin
      word_cmd_q <= commit_cmd_q;
      word_empty_q <= !commit_data_q;
    end
  end

  // The slot flags and bit 0 of each slot load with every word that has hits, the upper seven bits only
  // for the slots that hold one.
  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      word_low_q <= '0;
      word_slot_empty_q <= '1;
    end else if ((phase == 2'd0) && commit_data_q) begin
      word_slot_empty_q <= entry_slot_empty[commit_index_q];
      for (int slot = 0; slot < 10; slot++) begin
        word_low_q[slot] <= entry_data[commit_index_q][8*slot];
      end
    end
  end

  // Synthesis infers no gate on an enable that the FIFO crossing reaches, so each slot has one of its own.
  for (genvar slot = 0; slot < 10; slot++) begin : g_word_slot
    logic word_slot_clk;

    clock_gate u_word_slot_gate (
      .clk_in      (clk_read),
      .enable      ((phase == 2'd0) && commit_data_q && !entry_slot_empty[commit_index_q][slot]),
      .test_enable (test_mode),
      .clk_out     (word_slot_clk)
    );

    always_ff @(posedge word_slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_high_q[7*slot +: 7] <= '0;
      end else begin
        word_high_q[7*slot +: 7] <= entry_data[commit_index_q][8*slot+1 +: 7];
      end
    end
  end

  // the flops keep older data, so the empty pattern is restored here
  always_comb begin
    for (int slot = 0; slot < 10; slot++) begin
      word_data[8*slot +: 8] = word_empty_q ? 8'hff
                             : {word_slot_empty_q[slot] ? 7'h7f : word_high_q[7*slot +: 7], word_low_q[slot]};
    end
  end
  assign word_cmd = word_cmd_q;
  assign word_empty = word_empty_q;

  assign link_error = link_error_q;
  assign link_running = link_running_q;
  assign measured_read_phase = measured_read_phase_q;
  assign restart_count = restart_count_q;

  // checks
  gray_single_step : assert property (@(posedge link_clk) disable iff (!link_rst_n)
    $countones(write_pointer_q ^ $past(write_pointer_q)) <= 1);

  fifo_level_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    reading_q |-> (level <= 4'd8));

endmodule
