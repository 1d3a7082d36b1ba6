// Column accumulators

module pcd_col_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         freeze,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [6:0]   word_loc_0,
  input  logic [6:0]   word_loc_1,
  input  logic         fix_valid,
  input  logic [6:0]   fix_loc_0,
  input  logic [6:0]   fix_loc_1,
  output logic [255:0] fix_mask,
  input  logic [1:0]   row_flip_valid,
  input  logic [13:0]  row_flip_position,
  input  logic [13:0]  row_flip_loc,
  input  logic         chase_fold,
  input  logic [1:0]   chase_flip_valid,
  input  logic [13:0]  chase_flip_position,
  input  logic [6:0]   chase_flip_loc,
  output logic [127:0] column_clean,
  output logic         all_clean
);

  logic [7:0]   accumulator [128];
  logic [7:0]   frozen [128];
  logic [127:0] row_hit [2];
  logic [127:0] chase_hit;
  logic [127:0] term [2];
  logic [6:0]   term_loc [2];
  logic         accumulator_clk;
  logic         frozen_clk;
  logic         mask_clk;

  // Decode the flip positions from their registers, and select them late
  always_comb begin
    for (int column = 0; column < 128; column++) begin
      row_hit[0][column] = row_flip_position[6:0] == 7'(column);
      row_hit[1][column] = row_flip_position[13:7] == 7'(column);
      chase_hit[column] = 1'b0;
      for (int flip = 0; flip < 2; flip++) begin
        chase_hit[column] |= chase_flip_valid[flip] && chase_flip_position[7*flip +: 7] == 7'(column);
      end
    end
  end

  // Fold two rows a cycle, the fan-out word or the flips in the cycles between
  always_comb begin
    for (int column = 0; column < 128; column++) begin
      term[0][column] = word_valid ? word_data[column]
                      : chase_fold ? chase_hit[column] : row_flip_valid[0] && row_hit[0][column];
      term[1][column] = word_valid ? word_data[128 + column] : row_flip_valid[1] && row_hit[1][column];
    end
    term_loc[0] = word_valid ? word_loc_0 : chase_fold ? chase_flip_loc : row_flip_loc[6:0];
    term_loc[1] = word_valid ? word_loc_1 : row_flip_loc[13:7];
  end

  pcd_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(!rst_n || clear || freeze || word_valid || chase_fold || |row_flip_valid),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int column = 0; column < 128; column++) begin
      if (!rst_n || clear || freeze) begin
        accumulator[column] <= '0;
      end else begin
        accumulator[column] <= accumulator[column]
          ^ ({8{term[0][column]}} & {1'b1, term_loc[0]})
          ^ ({8{term[1][column]}} & {1'b1, term_loc[1]});
      end
    end
  end

  // Freeze the column state at the end of a pass
  pcd_clock_gate u_frozen_gate (
    .clk(clk),
    .enable(!rst_n || clear || freeze),
    .test_enable(scan_en),
    .gated_clk(frozen_clk)
  );

  always_ff @(posedge frozen_clk) begin
    for (int column = 0; column < 128; column++) begin
      if (!rst_n || clear) begin
        frozen[column] <= '0;
      end else begin
        frozen[column] <= accumulator[column];
      end
    end
  end

  // Compute the fix mask of the next word a cycle ahead
  pcd_clock_gate u_mask_gate (
    .clk(clk),
    .enable(fix_valid),
    .test_enable(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    for (int column = 0; column < 128; column++) begin
      fix_mask[column] <= frozen[column][7] && frozen[column][6:0] == fix_loc_0;
      fix_mask[128 + column] <= frozen[column][7] && frozen[column][6:0] == fix_loc_1;
    end
  end

  always_comb begin
    for (int column = 0; column < 128; column++) begin
      column_clean[column] = frozen[column] == 8'd0;
    end
  end

  assign all_clean = &column_clean;

endmodule
