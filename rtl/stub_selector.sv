module stub_selector (
  input  logic          clk,
  input  logic          clk_s6,
  input  logic          clk_s7,
  input  logic          rst_n,
  input  logic          fall_rst_n,
  input  logic          test_mode,
  input  logic [1:0]    phase,
  input  logic [253:0]  found,
  input  logic [1015:0] bend,
  input  logic          match_valid,
  output logic          gate_enable_s6,
  output logic          gate_enable_s7,
  output logic [35:0]   stub_word,
  output logic [17:0]   stub_data,
  output logic          out_clk
);

  logic [1:0] unit_phase;
  logic       gate_enable;
  localparam int POSITIONS = 254;
  localparam int REGIONS = 16;
  localparam int REGION_WIDTH = 16;
  localparam int BLOCKS = 64;
  localparam int BLOCK_LEVELS = 6;
  localparam int STUBS = 3;
  localparam logic [11:0] EMPTY_STUB = 12'hFFF;
  localparam logic [17:0] IDLE_LINES = {EMPTY_STUB[5:0], EMPTY_STUB};

  logic [4*BLOCKS-1:0] found_padded;
  logic [2:0]          within_block [4*BLOCKS];
  logic [2:0]          block_total [BLOCKS];
  logic [2:0]          block_prefix [BLOCK_LEVELS+1][BLOCKS];
  logic [2*POSITIONS-1:0] rank_next;
  logic [REGIONS-1:0]     found_region;

  logic [2*POSITIONS-1:0] rank_q;
  logic [REGIONS-1:0]     rank_region_q;
  logic [2:0]             found_count_q;
  logic                   rank_valid_q;

  logic [7:0]  stub_position [STUBS];
  logic [3:0]  stub_bend [STUBS];
  logic [3:0]  bend_at [256];
  logic [35:0] stub_word_next;

  logic [STUBS-1:0] stub_hit_q;
  logic [7:0]       stub_position_q [STUBS];
  logic [3:0]       stub_bend_q [STUBS];

  logic [17:0] stub_rise_q;
  logic [17:0] stub_fall_q;
  logic        div_rise_q;
  logic        div_fall_q;
  logic        out_clk_divided;

  // saturating sum of two counts, each held as at least 1, 2 and 3
  function automatic logic [2:0] count_sum(input logic [2:0] low, input logic [2:0] high);
    logic [2:0] sum;
    sum[0] = low[0] || high[0];
    sum[1] = low[1] || high[1] || (low[0] && high[0]);
    sum[2] = low[2] || high[2] || (low[1] && high[0]) || (low[0] && high[1]);
    return sum;
  endfunction

  // root gates, one for S6 and one for S7
  // S7 is cleared only while it holds a stub, because stubs fill from the first and an S7 without one is
  // already empty.
  assign gate_enable_s6 = (phase == 2'd2 && (match_valid || rank_valid_q));
  assign gate_enable_s7 = (phase == 2'd0 && (rank_valid_q || stub_hit_q[0]));
  assign gate_enable = gate_enable_s6 || gate_enable_s7;

  // The registers below see the phase only while one of the two stage gates is open, so that the phase decode of
  // every region stays still in crossings that do not reach the unit.
  assign unit_phase = gate_enable ? phase : 2'd3;

  // counts within blocks of four
  assign found_padded = {2'b00, found};

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    localparam int BASE = 4 * block;

    logic [2:0] low_pair;
    logic [2:0] high_pair;

    assign low_pair = count_sum({2'b00, found_padded[BASE]}, {2'b00, found_padded[BASE + 1]});
    assign high_pair = count_sum({2'b00, found_padded[BASE + 2]}, {2'b00, found_padded[BASE + 3]});
    assign within_block[BASE] = 3'b000;
    assign within_block[BASE + 1] = {2'b00, found_padded[BASE]};
    assign within_block[BASE + 2] = low_pair;
    assign within_block[BASE + 3] = count_sum(low_pair, {2'b00, found_padded[BASE + 2]});
    assign block_total[block] = count_sum(low_pair, high_pair);
  end

  // block prefix, sklansky
  always_comb begin
    block_prefix[0] = block_total;
    for (int level = 0; level < BLOCK_LEVELS; level++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        if (block[level]) begin
          block_prefix[level + 1][block] = count_sum(block_prefix[level][((block >> (level + 1)) << (level + 1)) + 2 ** level - 1], block_prefix[level][block]);
        end else begin
          block_prefix[level + 1][block] = block_prefix[level][block];
        end
      end
    end
  end

  // rank: 1, 2 or 3 for the first three found positions
  for (genvar position = 0; position < POSITIONS; position++) begin : g_rank
    localparam int BLOCK = position / 4;

    logic [2:0] earlier;

    if (BLOCK == 0) begin : g_first_block
      assign earlier = within_block[position];
    end else begin : g_later_block
      assign earlier = count_sum(block_prefix[BLOCK_LEVELS][BLOCK - 1], within_block[position]);
    end

    assign rank_next[2 * position] = found[position] && (!earlier[0] || (earlier[1] && !earlier[2]));
    assign rank_next[2 * position + 1] = found[position] && earlier[0] && !earlier[2];
  end

  // stage s6, each region gated on its found bits
  always_ff @(posedge clk_s6 or negedge rst_n) begin
    if (!rst_n) begin
      found_count_q <= '0;
      rank_valid_q <= 1'b0;
    end else if (unit_phase == 2'd2) begin
      found_count_q <= block_prefix[BLOCK_LEVELS][BLOCKS - 1];
      rank_valid_q <= match_valid;
    end
  end

  for (genvar region = 0; region < REGIONS; region++) begin : g_rank_region
    localparam int LOW = REGION_WIDTH * region;
    localparam int WIDTH = (region == REGIONS - 1) ? POSITIONS - LOW : REGION_WIDTH;

    assign found_region[region] = |found[LOW +: WIDTH];

    always_ff @(posedge clk_s6 or negedge rst_n) begin
      if (!rst_n) begin
        rank_region_q[region] <= 1'b0;
        rank_q[2 * LOW +: 2 * WIDTH] <= '0;
      end else if (unit_phase == 2'd2 && (found_region[region] || rank_region_q[region])) begin
        rank_region_q[region] <= found_region[region];
        rank_q[2 * LOW +: 2 * WIDTH] <= rank_next[2 * LOW +: 2 * WIDTH];
      end
    end
  end

  // stub encoding
  always_comb begin
    for (int position = 0; position < 256; position++) begin
      bend_at[position] = (position < POSITIONS) ? bend[4 * position +: 4] : 4'd0;
    end
  end

  always_comb begin
    for (int stub = 0; stub < STUBS; stub++) begin
      stub_position[stub] = '0;
      for (int position = 0; position < POSITIONS; position++) begin
        if (rank_q[2 * position +: 2] == 2'(stub + 1)) begin
          stub_position[stub] = stub_position[stub] | 8'(position);
        end
      end
      stub_bend[stub] = found_count_q[stub] ? bend_at[stub_position[stub]] : 4'd0;
    end
  end

  for (genvar stub = 0; stub < STUBS; stub++) begin : g_stub
    localparam int HIGH = 35 - 12 * stub;

    assign stub_word_next[HIGH -: 12] = found_count_q[stub] ? {stub_position[stub], stub_bend[stub]} : EMPTY_STUB;
    assign stub_word[HIGH -: 12] = stub_hit_q[stub] ? {stub_position_q[stub], stub_bend_q[stub]} : EMPTY_STUB;

    // stage s7, each stub gated on its contents
    always_ff @(posedge clk_s7 or negedge rst_n) begin
      if (!rst_n) begin
        stub_hit_q[stub] <= 1'b0;
        stub_position_q[stub] <= '0;
        stub_bend_q[stub] <= '0;
      end else if (unit_phase == 2'd0 && (found_count_q[stub] || stub_hit_q[stub])) begin
        stub_hit_q[stub] <= found_count_q[stub];
        stub_position_q[stub] <= stub_position[stub];
        stub_bend_q[stub] <= stub_bend[stub];
      end
    end
  end

  // ddr output stage
  // Each line is the exclusive or of a rising and a falling register, so only one register changes at each
  // output edge. Both reset to zero and are kept relative to the idle lower half. The rising register takes
  // the word that s7 loads on the same edge. While the s7 gate is shut, s6 and s7 are both empty, so the two agree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_rise_q <= '0;
    end else if (phase == 2'd0) begin
      stub_rise_q <= stub_word_next[35:18] ^ stub_fall_q ^ IDLE_LINES;
    end
  end

  always_ff @(negedge clk or negedge fall_rst_n) begin
    if (!fall_rst_n) begin
      stub_fall_q <= '0;
    end else if (phase == 2'd2) begin
      stub_fall_q <= stub_word[17:0] ^ stub_rise_q ^ IDLE_LINES;
    end
  end

  assign stub_data = stub_rise_q ^ stub_fall_q ^ IDLE_LINES;

  // out_clk divider
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_rise_q <= 1'b0;
    end else begin
      div_rise_q <= phase == 2'd1;
    end
  end

  always_ff @(negedge clk or negedge fall_rst_n) begin
    if (!fall_rst_n) begin
      div_fall_q <= 1'b0;
    end else begin
      div_fall_q <= div_rise_q;
    end
  end

  clock_or u_out_clk_or (
    .clk_a   (div_rise_q),
    .clk_b   (div_fall_q),
    .clk_out (out_clk_divided)
  );

  clock_mux u_out_clk_mux (
    .clk0    (out_clk_divided),
    .clk1    (1'b0),
    .select  (test_mode),
    .clk_out (out_clk)
  );

  // checks
  stubs_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    (!stub_hit_q[1] || (stub_hit_q[0] && stub_position_q[0] < stub_position_q[1]))
    && (!stub_hit_q[2] || (stub_hit_q[1] && stub_position_q[1] < stub_position_q[2])));

  closed_gate_holds_word : assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(phase == 2'd0 && !gate_enable) || stub_word_next == stub_word);

  found_stubs_are_found : assert property (@(posedge clk) disable iff (!rst_n)
    !(phase == 2'd0 && found_count_q[0]) || found[stub_position[0]]);

endmodule
