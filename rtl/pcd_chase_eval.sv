// Chase test pattern evaluation

module pcd_chase_eval #(
  parameter int POSITIONS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [44:0]  q_costs,
  input  logic [34:0]  q_positions,
  input  logic [6:0]   syndrome,
  input  logic [127:0] row_bits,
  input  logic [383:0] row_zone,
  input  logic [127:0] column_clean,
  input  logic [127:0] scaled,
  input  logic [5:0]   fallback,
  output logic         decision_valid,
  output logic         decision_corrected,
  output logic [13:0]  decision_positions,
  output logic [1:0]   decision_flipped
);

  import pcd_gf_pkg::*;

  localparam int LANES = POSITIONS / 8;
  localparam int STEPS = 16 / LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int LANE_LEVELS = $clog2(LANES);

  // Look up the field tables as decoders. A case table, or an index into a
  // constant array, fed straight from a register is inferred as a ROM, and
  // Yosys then moves the register behind it into the cycle before.
  function automatic logic [895:0] locator_table();
    logic [895:0] table_bits;
    for (int position = 0; position < 128; position++) begin
      table_bits[7*position +: 7] = gf_loc(7'(position));
    end
    return table_bits;
  endfunction

  function automatic logic [895:0] position_table();
    logic [895:0] table_bits;
    for (int value = 0; value < 128; value++) begin
      table_bits[7*value +: 7] = gf_position(7'(value));
    end
    return table_bits;
  endfunction

  localparam logic [895:0] LOCATORS = locator_table();
  localparam logic [895:0] ERROR_POSITIONS = position_table();

  function automatic logic [6:0] decode_table(input logic [895:0] table_bits, input logic [6:0] address);
    logic [6:0] value;
    value = '0;
    for (int entry = 0; entry < 128; entry++) begin
      value |= address == 7'(entry) ? table_bits[7*entry +: 7] : 7'd0;
    end
    return value;
  endfunction

  // Look up the members of a pattern
  function automatic logic [7:0] pattern_members(input logic [3:0] pattern);
    logic [7:0] members;
    case (pattern)
      4'd0:    members = {2'd0, 3'd0, 3'd0};
      4'd1:    members = {2'd1, 3'd0, 3'd0};
      4'd2:    members = {2'd1, 3'd1, 3'd0};
      4'd3:    members = {2'd1, 3'd2, 3'd0};
      4'd4:    members = {2'd1, 3'd3, 3'd0};
      4'd5:    members = {2'd1, 3'd4, 3'd0};
      4'd6:    members = {2'd2, 3'd0, 3'd1};
      4'd7:    members = {2'd2, 3'd0, 3'd2};
      4'd8:    members = {2'd2, 3'd0, 3'd3};
      4'd9:    members = {2'd2, 3'd0, 3'd4};
      4'd10:   members = {2'd2, 3'd1, 3'd2};
      4'd11:   members = {2'd2, 3'd1, 3'd3};
      4'd12:   members = {2'd2, 3'd1, 3'd4};
      4'd13:   members = {2'd2, 3'd2, 3'd3};
      4'd14:   members = {2'd2, 3'd2, 3'd4};
      default: members = {2'd2, 3'd3, 3'd4};
    endcase
    return members;
  endfunction

  // Capture the least reliable positions
  logic        start_clk;
  logic [8:0]  q_cost     [5];
  logic [6:0]  q_position [5];
  logic [6:0]  q_locator  [5];
  logic [6:0]  base_syndrome;

  pcd_clock_gate u_start_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (start_clk)
  );

  always_ff @(posedge start_clk) begin
    for (int m = 0; m < 5; m++) begin
      q_cost[m] <= q_costs[9*m +: 9];
      q_position[m] <= q_positions[7*m +: 7];
      q_locator[m] <= decode_table(LOCATORS, q_positions[7*m +: 7]);
    end
    base_syndrome <= syndrome;
  end

  // Step through the patterns, LANES of them a cycle
  logic                 eval_active;
  logic [STEP_BITS-1:0] eval_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_active <= 1'b0;
      eval_step <= '0;
    end else if (start) begin
      eval_active <= 1'b1;
      eval_step <= '0;
    end else if (eval_active) begin
      eval_step <= eval_step + 1'b1;
      if (eval_step == STEP_BITS'(STEPS - 1)) begin
        eval_active <= 1'b0;
      end
    end
  end

  // Pipeline the step tags
  localparam int STAGES = 5 + LANE_LEVELS;

  logic tag_valid [1:STAGES];
  logic tag_first [1:STAGES];
  logic tag_last  [1:STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= eval_active;
      for (int stage = 2; stage <= STAGES; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
      end
    end
    tag_first[1] <= eval_step == '0;
    tag_last[1] <= eval_step == STEP_BITS'(STEPS - 1);
    for (int stage = 2; stage <= STAGES; stage++) begin
      tag_first[stage] <= tag_first[stage-1];
      tag_last[stage] <= tag_last[stage-1];
    end
  end

  // Apply the pattern's flips to the syndrome
  logic       syndrome_odd        [LANES];
  logic [6:0] syndrome_value      [LANES];
  logic       syndrome_has_first  [LANES];
  logic       syndrome_has_second [LANES];
  logic [6:0] syndrome_first      [LANES];
  logic [6:0] syndrome_second     [LANES];
  logic [9:0] syndrome_metric     [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] pattern;
      logic [7:0] members;
      logic       has_first;
      logic       has_second;
      logic [6:0] new_syndrome;
      logic [9:0] first_cost;
      logic [9:0] second_cost;

      pattern = 4'(int'(eval_step) * LANES + lane);
      members = pattern_members(pattern);
      has_first = members[7:6] != 2'd0;
      has_second = members[7:6] == 2'd2;

      new_syndrome = base_syndrome;
      if (has_first) begin
        new_syndrome ^= q_locator[members[5:3]];
      end
      if (has_second) begin
        new_syndrome ^= q_locator[members[2:0]];
      end

      // Sum the costs of the pattern's own flips
      first_cost = has_first ? {q_cost[members[5:3]][8], q_cost[members[5:3]]} : 10'd0;
      second_cost = has_second ? {q_cost[members[2:0]][8], q_cost[members[2:0]]} : 10'd0;

      syndrome_odd[lane] <= members[6];
      syndrome_value[lane] <= new_syndrome;
      syndrome_has_first[lane] <= has_first;
      syndrome_has_second[lane] <= has_second;
      syndrome_first[lane] <= q_position[members[5:3]];
      syndrome_second[lane] <= q_position[members[2:0]];
      syndrome_metric[lane] <= first_cost + second_cost;
    end
  end

  // Locate the remaining error
  logic       pattern_valid      [LANES];
  logic       pattern_odd        [LANES];
  logic [6:0] pattern_error      [LANES];
  logic       pattern_has_first  [LANES];
  logic       pattern_has_second [LANES];
  logic [6:0] pattern_first      [LANES];
  logic [6:0] pattern_second     [LANES];
  logic [9:0] pattern_metric     [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      pattern_valid[lane] <= syndrome_odd[lane] || syndrome_value[lane] == 7'd0;
      pattern_odd[lane] <= syndrome_odd[lane];
      pattern_error[lane] <= decode_table(ERROR_POSITIONS, syndrome_value[lane]);
      pattern_has_first[lane] <= syndrome_has_first[lane];
      pattern_has_second[lane] <= syndrome_has_second[lane];
      pattern_first[lane] <= syndrome_first[lane];
      pattern_second[lane] <= syndrome_second[lane];
      pattern_metric[lane] <= syndrome_metric[lane];
    end
  end

  // Look up the bit and zone at the error
  logic [LANES-1:0]   lookup_bit;
  logic [3*LANES-1:0] lookup_zone;
  logic [LANES-1:0]   lookup_clean;
  logic        lookup_valid     [LANES];
  logic        lookup_add       [LANES];
  logic        lookup_subtract  [LANES];
  logic [9:0]  lookup_metric    [LANES];
  logic [13:0] lookup_positions [LANES];
  logic [1:0]  lookup_flipped   [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [6:0] error;
      logic       drop;

      error = pattern_error[lane];
      lookup_bit[lane] <= row_bits[error];
      lookup_zone[3*lane +: 3] <= row_zone[3*error +: 3];
      lookup_clean[lane] <= column_clean[error];

      // Cancel a single flip that the error position repeats
      drop = pattern_odd[lane] && error == pattern_first[lane];

      // Put a single flip's error position in the second slot. The row parity
      // is 0, so a pair leaves even parity and adds no error position.
      lookup_valid[lane] <= pattern_valid[lane];
      lookup_add[lane] <= pattern_odd[lane] && !drop;
      lookup_subtract[lane] <= drop;
      lookup_metric[lane] <= pattern_metric[lane];
      lookup_positions[lane] <= {pattern_odd[lane] ? error : pattern_second[lane], pattern_first[lane]};
      lookup_flipped[lane] <= {pattern_odd[lane] ? !drop : pattern_has_second[lane],
                               pattern_has_first[lane] && !drop};
    end
  end

  // Cost the error position
  logic [9*LANES-1:0] error_costs;
  logic [9*LANES-1:0] cost_error;
  logic        cost_valid     [LANES];
  logic        cost_add       [LANES];
  logic        cost_subtract  [LANES];
  logic [9:0]  cost_metric    [LANES];
  logic [13:0] cost_positions [LANES];
  logic [1:0]  cost_flipped   [LANES];

  pcd_chase_cost #(
    .COUNT(LANES)
  ) u_error_cost (
    .bits    (lookup_bit),
    .zones   (lookup_zone),
    .clean   (lookup_clean),
    .scaled  (scaled),
    .fallback(fallback),
    .costs   (error_costs)
  );

  always_ff @(posedge clk) begin
    cost_error <= error_costs;
    for (int lane = 0; lane < LANES; lane++) begin
      cost_valid[lane] <= lookup_valid[lane];
      cost_add[lane] <= lookup_add[lane];
      cost_subtract[lane] <= lookup_subtract[lane];
      cost_metric[lane] <= lookup_metric[lane];
      cost_positions[lane] <= lookup_positions[lane];
      cost_flipped[lane] <= lookup_flipped[lane];
    end
  end

  // Add or remove the error's cost
  logic        node_valid     [LANE_LEVELS+1][LANES];
  logic [10:0] node_metric    [LANE_LEVELS+1][LANES];
  logic [13:0] node_positions [LANE_LEVELS+1][LANES];
  logic [1:0]  node_flipped   [LANE_LEVELS+1][LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [10:0] base;
      logic [10:0] error_cost;

      base = {cost_metric[lane][9], cost_metric[lane]};
      error_cost = {{2{cost_error[9*lane+8]}}, cost_error[9*lane +: 9]};
      if (cost_add[lane]) begin
        node_metric[0][lane] <= base + error_cost;
      end else if (cost_subtract[lane]) begin
        node_metric[0][lane] <= base - error_cost;
      end else begin
        node_metric[0][lane] <= base;
      end
      node_valid[0][lane] <= cost_valid[lane];
      node_positions[0][lane] <= cost_positions[lane];
      node_flipped[0][lane] <= cost_flipped[lane];
    end
  end

  // Pick the best lane, the lower on a tie
  for (genvar level = 1; level <= LANE_LEVELS; level++) begin : g_lane
    for (genvar node = 0; node < (LANES >> level); node++) begin : g_node
      logic take_upper;

      assign take_upper = node_valid[level-1][2*node+1]
                          && (!node_valid[level-1][2*node]
                              || $signed(node_metric[level-1][2*node+1]) < $signed(node_metric[level-1][2*node]));

      always_ff @(posedge clk) begin
        node_valid[level][node] <= take_upper ? node_valid[level-1][2*node+1] : node_valid[level-1][2*node];
        node_metric[level][node] <= take_upper ? node_metric[level-1][2*node+1] : node_metric[level-1][2*node];
        node_positions[level][node] <= take_upper ? node_positions[level-1][2*node+1]
                                                  : node_positions[level-1][2*node];
        node_flipped[level][node] <= take_upper ? node_flipped[level-1][2*node+1] : node_flipped[level-1][2*node];
      end
    end
  end

  logic        lane_valid;
  logic [10:0] lane_metric;
  logic [13:0] lane_positions;
  logic [1:0]  lane_flipped;

  assign lane_valid = node_valid[LANE_LEVELS][0];
  assign lane_metric = node_metric[LANE_LEVELS][0];
  assign lane_positions = node_positions[LANE_LEVELS][0];
  assign lane_flipped = node_flipped[LANE_LEVELS][0];

  // Keep the best pattern of the row. A later pattern replaces it only with a
  // lower metric, so the lowest pattern number wins a tie.
  logic        best_valid;
  logic [10:0] best_metric;
  logic [13:0] best_positions;
  logic [1:0]  best_flipped;

  always_ff @(posedge clk) begin
    if (tag_valid[STAGES]
        && (tag_first[STAGES] || (lane_valid && (!best_valid || $signed(lane_metric) < $signed(best_metric))))) begin
      best_valid <= lane_valid;
      best_metric <= lane_metric;
      best_positions <= lane_positions;
      best_flipped <= lane_flipped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= tag_valid[STAGES] && tag_last[STAGES];
    end
  end

  assign decision_corrected = best_valid;
  assign decision_positions = best_positions;
  assign decision_flipped = best_valid ? best_flipped : 2'b00;

endmodule
