// Merge of two sorted fives

module pcd_chase_merge #(
  parameter int INDEX_BITS = 7
) (
  input  logic                    replace,
  input  logic [44:0]             a_costs,
  input  logic [5*INDEX_BITS-1:0] a_indices,
  input  logic [44:0]             b_costs,
  input  logic [5*INDEX_BITS-1:0] b_indices,
  output logic [44:0]             out_costs,
  output logic [5*INDEX_BITS-1:0] out_indices
);

  // Entries of a come from lower positions than those of b, so a wins a
  // cost tie and each comparison needs the cost alone.
  logic b_first [5][5];
  logic b_ahead [5][6];
  logic a_ahead [5][6];

  // Compare every b entry with every a entry
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        b_first[i][j] = replace || ($signed(b_costs[9*j +: 9]) < $signed(a_costs[9*i +: 9]));
      end
    end
  end

  // Count the entries of the other list ahead of each entry
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      b_ahead[i][0] = 1'b1;
      a_ahead[i][0] = 1'b1;
      for (int n = 1; n < 6; n++) begin
        b_ahead[i][n] = b_first[i][n-1];
        a_ahead[i][n] = !b_first[n-1][i];
      end
    end
  end

  // Route each entry to its rank
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic [8:0] cost;
      logic [INDEX_BITS-1:0] index;

      cost = '0;
      index = '0;
      for (int i = 0; i <= k; i++) begin
        if (b_ahead[i][k-i] && !b_ahead[i][k-i+1]) begin
          cost |= a_costs[9*i +: 9];
          index |= a_indices[INDEX_BITS*i +: INDEX_BITS];
        end
        if (a_ahead[i][k-i] && !a_ahead[i][k-i+1]) begin
          cost |= b_costs[9*i +: 9];
          index |= b_indices[INDEX_BITS*i +: INDEX_BITS];
        end
      end
      out_costs[9*k +: 9] = cost;
      out_indices[INDEX_BITS*k +: INDEX_BITS] = index;
    end
  end

endmodule
