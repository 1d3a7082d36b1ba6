// Chase candidate presort

module pcd_chase_sort #(
  parameter int POSITIONS = 16,
  parameter int TAG_BITS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [TAG_BITS-1:0]    in_tag,
  input  logic [9*POSITIONS-1:0] in_costs,
  output logic                   out_valid,
  output logic [TAG_BITS-1:0]    out_tag,
  output logic [44:0]            out_costs,
  output logic [24:0]            out_indices
);

  localparam int GROUPS = POSITIONS / 8;
  localparam int LEVELS = $clog2(GROUPS);

  // Sorted fives, one per group of eight at level 0
  logic [44:0]         level_costs   [LEVELS+1][GROUPS];
  logic [24:0]         level_indices [LEVELS+1][GROUPS];
  logic                level_valid   [LEVELS+1];
  logic [TAG_BITS-1:0] level_tag     [LEVELS+1];

  // Compare every pair of a group
  logic                compare_valid;
  logic [TAG_BITS-1:0] compare_tag;
  logic [8:0]          compare_cost  [GROUPS][8];
  logic                compare_order [GROUPS][8][8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= in_valid;
    end
    compare_tag <= in_tag;
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 8; i++) begin
        compare_cost[g][i] <= in_costs[9*(8*g+i) +: 9];
        for (int j = 0; j < 8; j++) begin
          if (j > i) begin
            compare_order[g][i][j] <= $signed(in_costs[9*(8*g+i) +: 9]) <= $signed(in_costs[9*(8*g+j) +: 9]);
          end else begin
            compare_order[g][i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // Rank the candidates and keep five
  logic [44:0] group_costs   [GROUPS];
  logic [24:0] group_indices [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [2:0] rank [8];

      for (int i = 0; i < 8; i++) begin
        rank[i] = '0;
        for (int j = 0; j < 8; j++) begin
          if (j < i && compare_order[g][j][i]) begin
            rank[i] += 3'd1;
          end
          if (j > i && !compare_order[g][i][j]) begin
            rank[i] += 3'd1;
          end
        end
      end

      group_costs[g] = '0;
      group_indices[g] = '0;
      for (int k = 0; k < 5; k++) begin
        for (int i = 0; i < 8; i++) begin
          if (rank[i] == 3'(k)) begin
            group_costs[g][9*k +: 9] |= compare_cost[g][i];
            group_indices[g][5*k +: 5] |= 5'(8*g + i);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid[0] <= 1'b0;
    end else begin
      level_valid[0] <= compare_valid;
    end
    level_tag[0] <= compare_tag;
    for (int g = 0; g < GROUPS; g++) begin
      level_costs[0][g] <= group_costs[g];
      level_indices[0][g] <= group_indices[g];
    end
  end

  // Merge pairs of fives, one register level at a time
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar pair = 0; pair < (GROUPS >> level); pair++) begin : g_pair
      logic [44:0] merged_costs;
      logic [24:0] merged_indices;

      pcd_chase_merge #(
        .INDEX_BITS(5)
      ) u_merge (
        .replace    (1'b0),
        .a_costs    (level_costs[level-1][2*pair]),
        .a_indices  (level_indices[level-1][2*pair]),
        .b_costs    (level_costs[level-1][2*pair+1]),
        .b_indices  (level_indices[level-1][2*pair+1]),
        .out_costs  (merged_costs),
        .out_indices(merged_indices)
      );

      always_ff @(posedge clk) begin
        level_costs[level][pair] <= merged_costs;
        level_indices[level][pair] <= merged_indices;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level_valid[level] <= 1'b0;
      end else begin
        level_valid[level] <= level_valid[level-1];
      end
      level_tag[level] <= level_tag[level-1];
    end
  end

  assign out_valid = level_valid[LEVELS];
  assign out_tag = level_tag[LEVELS];
  assign out_costs = level_costs[LEVELS][0];
  assign out_indices = level_indices[LEVELS][0];

endmodule
