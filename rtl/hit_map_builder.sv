module hit_map_builder (
  input  logic         clk_s2,
  input  logic         clk_s3,
  input  logic         rst_n,
  input  logic [1:0]   phase,
  input  logic [79:0]  word_data,
  input  logic         word_empty,
  input  logic [31:0]  region_offset,
  input  logic [3:0]   window_half_width,
  output logic         gate_enable_s2,
  output logic         gate_enable_s3,
  output logic [253:0] seed_map,
  output logic [253:0] corr_map,
  output logic [3:0]   map_window,
  output logic         map_valid
);

  logic [1:0] unit_phase;
  logic       gate_enable;
  localparam int POSITIONS = 254;
  localparam int REGIONS = 8;
  localparam int GATE_REGIONS = 16;
  localparam int GATE_WIDTH = 16;
  localparam int SEEDS = 4;
  localparam int CORRELATIONS = 6;

  logic [7:0]              seed_centroid [SEEDS];
  logic [SEEDS-1:0]        seed_present;
  logic [7:0]              corr_centroid [CORRELATIONS];
  logic [7:0]              corr_corrected [CORRELATIONS];
  logic [CORRELATIONS-1:0] corr_present;
  logic [CORRELATIONS-1:0] corr_kept;

  logic [SEEDS-1:0]        seed_hit_q;
  logic [7:0]              seed_position_q [SEEDS];
  logic [CORRELATIONS-1:0] corr_hit_q;
  logic [7:0]              corr_position_q [CORRELATIONS];
  logic [2:0]              window_q;
  logic                    crossing_valid_q;

  logic [REGIONS-1:0] seed_region_select [SEEDS];
  logic [31:0]        seed_offset_select [SEEDS];
  logic [REGIONS-1:0] corr_region_select [CORRELATIONS];
  logic [31:0]        corr_offset_select [CORRELATIONS];
  logic [GATE_REGIONS-1:0] seed_gate_select [SEEDS];
  logic [GATE_REGIONS-1:0] corr_gate_select [CORRELATIONS];
  logic [GATE_REGIONS-1:0] seed_gate_new;
  logic [GATE_REGIONS-1:0] corr_gate_new;
  logic [POSITIONS-1:0] seed_map_next;
  logic [POSITIONS-1:0] corr_map_next;

  logic [POSITIONS-1:0] seed_map_q;
  logic [POSITIONS-1:0] corr_map_q;
  logic [2:0]           map_window_q;
  logic                 map_valid_q;

  // root gates
  // S2 and S3 load at different phases, so each has a root gate of its own and a region gate of either
  // takes one clock a crossing.
  assign gate_enable_s2 = (phase == 2'd1 && (!word_empty || crossing_valid_q));
  assign gate_enable_s3 = (phase == 2'd2 && (crossing_valid_q || map_valid_q));
  assign gate_enable = gate_enable_s2 || gate_enable_s3;

  // The registers below see the phase only while one of the two stage gates is open, so that the phase decode of
  // every region stays still in crossings that do not reach the unit.
  assign unit_phase = gate_enable ? phase : 2'd3;

  // seed centroids
  for (genvar slot = 0; slot < SEEDS; slot++) begin : g_seed
    assign seed_centroid[slot] = word_data[79 - 8 * slot -: 8];
    assign seed_present[slot] = seed_centroid[slot] < 8'd254;
  end

  // correlation centroids with region offset
  for (genvar slot = 0; slot < CORRELATIONS; slot++) begin : g_corr
    logic [3:0] offset;
    logic [8:0] corrected;

    assign corr_centroid[slot] = word_data[47 - 8 * slot -: 8];
    assign offset = region_offset[4 * corr_centroid[slot][7:5] +: 4];
    assign corrected = {1'b0, corr_centroid[slot]} + {{5{offset[3]}}, offset};
    assign corr_present[slot] = corr_centroid[slot] < 8'd254;

    // a negative sum wraps above 503, so one compare drops both ends
    assign corr_kept[slot] = corr_present[slot] && corrected <= 9'd253;
    assign corr_corrected[slot] = corrected[7:0];
  end

  // stage s2
  always_ff @(posedge clk_s2 or negedge rst_n) begin
    if (!rst_n) begin
      seed_hit_q <= '0;
      corr_hit_q <= '0;
      window_q <= '0;
      crossing_valid_q <= 1'b0;
    end else if (unit_phase == 2'd1) begin
      seed_hit_q <= seed_present;
      corr_hit_q <= corr_kept;
      window_q <= window_half_width[3] ? 3'd7 : window_half_width[2:0];
      crossing_valid_q <= !word_empty;
    end
  end

  // positions load only for a present centroid, the hit flags qualify them
  for (genvar slot = 0; slot < SEEDS; slot++) begin : g_seed_slot
    always_ff @(posedge clk_s2 or negedge rst_n) begin
      if (!rst_n) begin
        seed_position_q[slot] <= '0;
      end else if (unit_phase == 2'd1 && seed_present[slot]) begin
        seed_position_q[slot] <= seed_centroid[slot];
      end
    end
  end

  for (genvar slot = 0; slot < CORRELATIONS; slot++) begin : g_corr_slot
    always_ff @(posedge clk_s2 or negedge rst_n) begin
      if (!rst_n) begin
        corr_position_q[slot] <= '0;
      end else if (unit_phase == 2'd1 && corr_present[slot]) begin
        corr_position_q[slot] <= corr_corrected[slot];
      end
    end
  end

  // position predecode
  for (genvar slot = 0; slot < SEEDS; slot++) begin : g_seed_decode
    always_comb begin
      seed_region_select[slot] = '0;
      seed_region_select[slot][seed_position_q[slot][7:5]] = seed_hit_q[slot];
      seed_offset_select[slot] = '0;
      seed_offset_select[slot][seed_position_q[slot][4:0]] = 1'b1;
      seed_gate_select[slot] = '0;
      seed_gate_select[slot][seed_position_q[slot][7:4]] = seed_hit_q[slot];
    end
  end

  for (genvar slot = 0; slot < CORRELATIONS; slot++) begin : g_corr_decode
    always_comb begin
      corr_region_select[slot] = '0;
      corr_region_select[slot][corr_position_q[slot][7:5]] = corr_hit_q[slot];
      corr_offset_select[slot] = '0;
      corr_offset_select[slot][corr_position_q[slot][4:0]] = 1'b1;
      corr_gate_select[slot] = '0;
      corr_gate_select[slot][corr_position_q[slot][7:4]] = corr_hit_q[slot];
    end
  end

  // map expansion
  always_comb begin
    seed_gate_new = '0;
    seed_map_next = '0;
    for (int slot = 0; slot < SEEDS; slot++) begin
      seed_gate_new = seed_gate_new | seed_gate_select[slot];
      for (int position = 0; position < POSITIONS; position++) begin
        seed_map_next[position] = seed_map_next[position]
                                | (seed_region_select[slot][position / 32] && seed_offset_select[slot][position % 32]);
      end
    end
  end

  always_comb begin
    corr_gate_new = '0;
    corr_map_next = '0;
    for (int slot = 0; slot < CORRELATIONS; slot++) begin
      corr_gate_new = corr_gate_new | corr_gate_select[slot];
      for (int position = 0; position < POSITIONS; position++) begin
        corr_map_next[position] = corr_map_next[position]
                                | (corr_region_select[slot][position / 32] && corr_offset_select[slot][position % 32]);
      end
    end
  end

  // stage s3, each region gated on its contents
  always_ff @(posedge clk_s3 or negedge rst_n) begin
    if (!rst_n) begin
      map_window_q <= '0;
      map_valid_q <= 1'b0;
    end else if (unit_phase == 2'd2) begin
      map_window_q <= window_q;
      map_valid_q <= crossing_valid_q;
    end
  end

  // the maps are gated in regions of 16 positions, half a decode region each
  for (genvar region = 0; region < GATE_REGIONS; region++) begin : g_region
    localparam int LOW = GATE_WIDTH * region;
    localparam int WIDTH = (region == GATE_REGIONS - 1) ? POSITIONS - LOW : GATE_WIDTH;

    always_ff @(posedge clk_s3 or negedge rst_n) begin
      if (!rst_n) begin
        seed_map_q[LOW +: WIDTH] <= '0;
      end else if (unit_phase == 2'd2 && (seed_gate_new[region] || (|seed_map_q[LOW +: WIDTH]))) begin
        seed_map_q[LOW +: WIDTH] <= seed_map_next[LOW +: WIDTH];
      end
    end

    always_ff @(posedge clk_s3 or negedge rst_n) begin
      if (!rst_n) begin
        corr_map_q[LOW +: WIDTH] <= '0;
      end else if (unit_phase == 2'd2 && (corr_gate_new[region] || (|corr_map_q[LOW +: WIDTH]))) begin
        corr_map_q[LOW +: WIDTH] <= corr_map_next[LOW +: WIDTH];
      end
    end
  end

  assign seed_map = seed_map_q;
  assign corr_map = corr_map_q;
  assign map_window = {1'b0, map_window_q};
  assign map_valid = map_valid_q;

  // checks
  empty_word_reads_as_ones : assert property (@(posedge clk_s2) disable iff (!rst_n)
    !(phase == 2'd1 && word_empty) || (&word_data));

  invalid_maps_are_clear : assert property (@(posedge clk_s3) disable iff (!rst_n)
    map_valid_q || (seed_map_q == '0 && corr_map_q == '0));

endmodule
