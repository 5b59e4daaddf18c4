module coincidence_array #(
  parameter int WINDOW_REACH = 7
) (
  input  logic          clk_s4,
  input  logic          clk_s5,
  input  logic          rst_n,
  input  logic [1:0]    phase,
  input  logic [253:0]  seed_map,
  input  logic [253:0]  corr_map,
  input  logic [3:0]    map_window,
  input  logic          map_valid,
  output logic          gate_enable_s4,
  output logic          gate_enable_s5,
  output logic [253:0]  found,
  output logic [1015:0] bend,
  output logic          match_valid
);

  logic [1:0] unit_phase;
  logic       gate_enable;
  localparam int POSITIONS = 254;
  localparam int REGIONS = 16;
  localparam int REGION_WIDTH = 16;
  localparam int DISTANCE_WIDTH = $clog2(WINDOW_REACH + 1);
  localparam int SPAN = 2 ** DISTANCE_WIDTH;
  localparam int PADDED = POSITIONS + 2 * SPAN;

  logic [PADDED-1:0] run_any [DISTANCE_WIDTH+1];

  logic [POSITIONS-1:0]                below_found_next;
  logic [DISTANCE_WIDTH*POSITIONS-1:0] below_distance_next;
  logic [DISTANCE_WIDTH*POSITIONS-1:0] above_distance_next;
  logic [REGIONS-1:0]                  seed_region_new;

  logic [POSITIONS-1:0]                near_below_found_q;
  logic [DISTANCE_WIDTH*POSITIONS-1:0] near_below_q;
  logic [DISTANCE_WIDTH*POSITIONS-1:0] near_above_q;
  logic [REGIONS-1:0]                  near_region_q;
  logic [DISTANCE_WIDTH-1:0]           window_limit;
  logic [DISTANCE_WIDTH-1:0]           near_limit_q;
  logic                                near_valid_q;

  logic [POSITIONS-1:0]   found_next;
  logic [4*POSITIONS-1:0] bend_next;

  logic [POSITIONS-1:0]   found_q;
  logic [4*POSITIONS-1:0] bend_q;
  logic                   match_valid_q;

  // walks the tree of half windows from the nearest half outward
  function automatic logic [DISTANCE_WIDTH-1:0] nearest_distance(input logic [SPAN-2:0] tree);
    logic [DISTANCE_WIDTH-1:0] distance;
    int node;
    node = 0;
    for (int level = DISTANCE_WIDTH - 1; level >= 0; level--) begin
      distance[level] = !tree[node];
      node = 2 * node + 1 + int'(distance[level]);
    end
    return distance;
  endfunction

  // root gates, one for S4 and one for S5
  assign gate_enable_s4 = (phase == 2'd0 && (map_valid || near_valid_q));
  assign gate_enable_s5 = (phase == 2'd1 && (near_valid_q || match_valid_q));
  assign gate_enable = gate_enable_s4 || gate_enable_s5;

  // The registers below see the phase only while one of the two stage gates is open, so that the phase decode of
  // every region stays still in crossings that do not reach the unit.
  assign unit_phase = gate_enable ? phase : 2'd3;

  // any hit in the run of 2**level positions that starts at each index
  always_comb begin
    run_any[0] = '0;
    run_any[0][SPAN +: POSITIONS] = corr_map;
    for (int level = 1; level <= DISTANCE_WIDTH; level++) begin
      run_any[level] = run_any[level - 1] | (run_any[level - 1] >> (2 ** (level - 1)));
    end
  end

  // nearest hit on each side
  for (genvar position = 0; position < POSITIONS; position++) begin : g_near
    localparam int CENTRE = position + SPAN;

    logic [SPAN-2:0]           below_tree;
    logic [SPAN-2:0]           above_tree;
    logic [DISTANCE_WIDTH:0]   above_close;
    logic [DISTANCE_WIDTH-1:0] above_distance;

    // the above side leaves out the seed position itself
    assign above_close[0] = 1'b0;
    for (genvar level = 1; level <= DISTANCE_WIDTH; level++) begin : g_close
      assign above_close[level] = above_close[level - 1] | run_any[level - 1][CENTRE + 2 ** (level - 1)];
    end

    // Each tree node asks whether one half of the remaining window holds a hit. The walk keeps the nearer
    // half when it does, so the path taken spells the distance.
    for (genvar level = 0; level < DISTANCE_WIDTH; level++) begin : g_level
      for (genvar choice = 0; choice < 2 ** (DISTANCE_WIDTH - 1 - level); choice++) begin : g_node
        localparam int NODE = 2 ** (DISTANCE_WIDTH - 1 - level) - 1 + choice;
        localparam int STEP = choice * 2 ** (level + 1);

        assign below_tree[NODE] = run_any[level][CENTRE - STEP - 2 ** level + 1];
        if (choice == 0) begin : g_first
          assign above_tree[NODE] = above_close[level];
        end else begin : g_far
          assign above_tree[NODE] = run_any[level][CENTRE + STEP];
        end
      end
    end

    assign above_distance = nearest_distance(above_tree);

    assign below_found_next[position] = seed_map[position] && run_any[DISTANCE_WIDTH][CENTRE - SPAN + 1];
    assign below_distance_next[DISTANCE_WIDTH * position +: DISTANCE_WIDTH] = nearest_distance(below_tree);
    assign above_distance_next[DISTANCE_WIDTH * position +: DISTANCE_WIDTH] = (seed_map[position] && above_close[DISTANCE_WIDTH]) ? above_distance : '0;
  end

  // stage s4, each region gated on its seeds
  assign window_limit = (int'(map_window) > WINDOW_REACH) ? DISTANCE_WIDTH'(WINDOW_REACH) : DISTANCE_WIDTH'(map_window);

  always_ff @(posedge clk_s4 or negedge rst_n) begin
    if (!rst_n) begin
      near_limit_q <= '0;
      near_valid_q <= 1'b0;
    end else if (unit_phase == 2'd0) begin
      near_limit_q <= window_limit;
      near_valid_q <= map_valid;
    end
  end

  for (genvar region = 0; region < REGIONS; region++) begin : g_near_region
    localparam int LOW = REGION_WIDTH * region;
    localparam int WIDTH = (region == REGIONS - 1) ? POSITIONS - LOW : REGION_WIDTH;

    assign seed_region_new[region] = |seed_map[LOW +: WIDTH];

    always_ff @(posedge clk_s4 or negedge rst_n) begin
      if (!rst_n) begin
        near_region_q[region] <= 1'b0;
        near_below_found_q[LOW +: WIDTH] <= '0;
        near_below_q[DISTANCE_WIDTH * LOW +: DISTANCE_WIDTH * WIDTH] <= '0;
        near_above_q[DISTANCE_WIDTH * LOW +: DISTANCE_WIDTH * WIDTH] <= '0;
      end else if (unit_phase == 2'd0 && (seed_region_new[region] || near_region_q[region])) begin
        near_region_q[region] <= seed_region_new[region];
        near_below_found_q[LOW +: WIDTH] <= below_found_next[LOW +: WIDTH];
        near_below_q[DISTANCE_WIDTH * LOW +: DISTANCE_WIDTH * WIDTH] <= below_distance_next[DISTANCE_WIDTH * LOW +: DISTANCE_WIDTH * WIDTH];
        near_above_q[DISTANCE_WIDTH * LOW +: DISTANCE_WIDTH * WIDTH] <= above_distance_next[DISTANCE_WIDTH * LOW +: DISTANCE_WIDTH * WIDTH];
      end
    end
  end

  // window, then pick a side with ties going below
  for (genvar position = 0; position < POSITIONS; position++) begin : g_pick
    logic [DISTANCE_WIDTH-1:0] below;
    logic [DISTANCE_WIDTH-1:0] above;
    logic                      below_inside;
    logic                      above_inside;
    logic                      take_below;
    logic [3:0]                below_bend;
    logic [3:0]                above_bend;

    assign below = near_below_q[DISTANCE_WIDTH * position +: DISTANCE_WIDTH];
    assign above = near_above_q[DISTANCE_WIDTH * position +: DISTANCE_WIDTH];
    assign below_inside = near_below_found_q[position] && below <= near_limit_q;
    assign above_inside = above != '0 && above <= near_limit_q;
    assign take_below = below_inside && (!above_inside || below <= above);

    if (DISTANCE_WIDTH <= 3) begin : g_direct
      assign below_bend = 4'd0 - 4'(below);
      assign above_bend = 4'(above);
    end else begin : g_saturated
      // reaches beyond 7 have no 4-bit code, so the bend saturates at -8 and +7
      assign below_bend = (below > 8) ? 4'd8 : 4'd0 - below[3:0];
      assign above_bend = (above > 7) ? 4'd7 : above[3:0];
    end

    assign found_next[position] = below_inside || above_inside;
    assign bend_next[4 * position +: 4] = take_below ? below_bend : (above_inside ? above_bend : 4'd0);
  end

  // stage s5, each region gated on its contents
  always_ff @(posedge clk_s5 or negedge rst_n) begin
    if (!rst_n) begin
      match_valid_q <= 1'b0;
    end else if (unit_phase == 2'd1) begin
      match_valid_q <= near_valid_q;
    end
  end

  for (genvar region = 0; region < REGIONS; region++) begin : g_match_region
    localparam int LOW = REGION_WIDTH * region;
    localparam int WIDTH = (region == REGIONS - 1) ? POSITIONS - LOW : REGION_WIDTH;

    always_ff @(posedge clk_s5 or negedge rst_n) begin
      if (!rst_n) begin
        found_q[LOW +: WIDTH] <= '0;
        bend_q[4 * LOW +: 4 * WIDTH] <= '0;
      end else if (unit_phase == 2'd1 && (near_region_q[region] || (|found_q[LOW +: WIDTH]))) begin
        found_q[LOW +: WIDTH] <= found_next[LOW +: WIDTH];
        bend_q[4 * LOW +: 4 * WIDTH] <= bend_next[4 * LOW +: 4 * WIDTH];
      end
    end
  end

  assign found = found_q;
  assign bend = bend_q;
  assign match_valid = match_valid_q;

  // checks
  invalid_match_is_clear : assert property (@(posedge clk_s5) disable iff (!rst_n)
    match_valid_q || (found_q == '0 && bend_q == '0));

endmodule
