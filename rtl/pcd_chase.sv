// Chase decoder of failing rows

module pcd_chase #(
  parameter int POSITIONS = 16
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           pass_start,            // settings held until the pass drains
  input  logic [47:0]    zone_table,            // entry z signed at [6z+5:6z]
  input  logic [3:0]     scale,
  input  logic [5:0]     fallback,
  input  logic [127:0]   column_clean,          // frozen column state (0, 0)
  input  logic           row_valid,
  output logic           row_ready,
  input  logic [6:0]     row_index,
  input  logic [127:0]   row_bits,
  input  logic [383:0]   row_zone,              // zone of bit c at [3c+2:3c]
  input  logic [6:0]     row_syndrome,          // of a failing row, whose parity is 0
  output logic           result_valid,
  output logic [6:0]     result_index,
  output logic           result_corrected,
  output logic [127:0]   result_bits,
  output logic [1:0]     result_flip_count,
  output logic [13:0]    result_flip_positions, // lowest first, unused slots 0
  output logic           busy
);

  localparam int STEPS = 128 / POSITIONS;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int INDEX_BITS = $clog2(POSITIONS);
  localparam int LANE_LEVELS = $clog2(POSITIONS / 8);

  // Registers from a search step to the running five: slice, cost, the
  // presort's compare and rank stages and one per merge level.
  localparam int SEARCH_STAGES = 4 + LANE_LEVELS;

  // The running five is final in cycle F, SEARCH_STAGES + STEPS + 1 cycles
  // after the accept edge. The evaluation takes the syndrome from a hold stage
  // in cycle F and loads its buffer from a hold stage in cycle F + 2. Hold
  // stage h keeps a row in cycles h * STEPS + 1 to (h + 1) * STEPS.
  localparam int SYNDROME_HOLD = (STEPS + SEARCH_STAGES) / STEPS;
  localparam int BUFFER_HOLD = (STEPS + SEARCH_STAGES + 2) / STEPS;

  // The decision of a row is read in cycle F + 2 + DECISION_WAIT, so the row
  // bits pass from the evaluation buffer to keep stages that span that cycle.
  localparam int DECISION_WAIT = STEPS + 4 + LANE_LEVELS;
  localparam int KEEP_STAGES = DECISION_WAIT / STEPS > 1 ? DECISION_WAIT / STEPS : 1;
  localparam int KEEP_OFFSET = DECISION_WAIT - 1 - (KEEP_STAGES - 1) * STEPS < STEPS - 1
                               ? DECISION_WAIT - 1 - (KEEP_STAGES - 1) * STEPS : STEPS - 1;

  if (POSITIONS != 8 && POSITIONS != 16 && POSITIONS != 32) begin : g_positions_check
    $error("pcd_chase: POSITIONS must be 8, 16 or 32");
  end
  if (1 + KEEP_OFFSET + (KEEP_STAGES - 1) * STEPS > DECISION_WAIT
      || DECISION_WAIT > KEEP_OFFSET + KEEP_STAGES * STEPS || KEEP_OFFSET < 1) begin : g_keep_check
    $error("pcd_chase: keep stages do not span the decision");
  end

  typedef struct packed {
    logic [6:0]   syndrome;
    logic [6:0]   index;
    logic [383:0] zone;
    logic [127:0] bits;
  } row_t;

  // Scale the zone table at the start of a pass
  logic         settings_clk;
  logic [127:0] scaled;

  pcd_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (pass_start),
    .test_enable(scan_en),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    for (int zone = 0; zone < 8; zone++) begin
      logic signed [9:0] product;
      logic signed [9:0] negated;

      product = $signed({1'b0, scale}) * $signed(zone_table[6*zone +: 6]);
      negated = -product;
      scaled[8*(8+zone) +: 8] <= 8'(product >>> 2);
      scaled[8*zone +: 8] <= 8'(negated >>> 2);
    end
  end

  // Accept a row when the search is free or in its last step
  logic                 accept;
  logic                 scan_active;
  logic [STEP_BITS-1:0] scan_step;
  logic                 scan_end;

  assign row_ready = !scan_active || scan_step == STEP_BITS'(STEPS - 1);
  assign accept = row_valid && row_ready;
  assign scan_end = scan_active && scan_step == STEP_BITS'(STEPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_step <= '0;
    end else if (accept) begin
      scan_active <= 1'b1;
      scan_step <= '0;
    end else if (scan_active) begin
      scan_step <= scan_step + 1'b1;
      if (scan_end) begin
        scan_active <= 1'b0;
      end
    end
  end

  // Load the search buffer
  logic search_clk;
  row_t search_row;

  pcd_clock_gate u_search_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (search_clk)
  );

  always_ff @(posedge search_clk) begin
    search_row.syndrome <= row_syndrome;
    search_row.index <= row_index;
    search_row.zone <= row_zone;
    search_row.bits <= row_bits;
  end

  // Select the step's slice
  logic                   slice_valid;
  logic                   slice_first;
  logic                   slice_last;
  logic [STEP_BITS-1:0]   slice_step;
  logic [POSITIONS-1:0]   slice_bits;
  logic [3*POSITIONS-1:0] slice_zone;
  logic [POSITIONS-1:0]   slice_clean;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= scan_active;
    end
    slice_first <= scan_step == '0;
    slice_last <= scan_end;
    slice_step <= scan_step;
    slice_bits <= search_row.bits[int'(scan_step)*POSITIONS +: POSITIONS];
    slice_zone <= search_row.zone[3*int'(scan_step)*POSITIONS +: 3*POSITIONS];
    slice_clean <= column_clean[int'(scan_step)*POSITIONS +: POSITIONS];
  end

  // Cost the step's positions
  logic [9*POSITIONS-1:0] slice_costs;

  pcd_chase_cost #(
    .COUNT(POSITIONS)
  ) u_scan_cost (
    .bits    (slice_bits),
    .zones   (slice_zone),
    .clean   (slice_clean),
    .scaled  (scaled),
    .fallback(fallback),
    .costs   (slice_costs)
  );

  logic                   cost_valid;
  logic                   cost_first;
  logic                   cost_last;
  logic [STEP_BITS-1:0]   cost_step;
  logic [9*POSITIONS-1:0] cost_values;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= slice_valid;
    end
    cost_first <= slice_first;
    cost_last <= slice_last;
    cost_step <= slice_step;
    cost_values <= slice_costs;
  end

  // Presort the step's candidates to their best five
  logic                 sort_valid;
  logic                 sort_first;
  logic                 sort_last;
  logic [STEP_BITS-1:0] sort_step;
  logic [44:0]          sort_costs;
  logic [24:0]          sort_indices;

  pcd_chase_sort #(
    .POSITIONS(POSITIONS),
    .TAG_BITS (STEP_BITS + 2)
  ) u_sort (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (cost_valid),
    .in_tag     ({cost_first, cost_last, cost_step}),
    .in_costs   (cost_values),
    .out_valid  (sort_valid),
    .out_tag    ({sort_first, sort_last, sort_step}),
    .out_costs  (sort_costs),
    .out_indices(sort_indices)
  );

  // Merge into the running five
  logic [34:0] sort_positions;
  logic [44:0] running_costs;
  logic [34:0] running_positions;
  logic [44:0] merged_costs;
  logic [34:0] merged_positions;
  logic        merge_final;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      sort_positions[7*k +: 7] = {sort_step, sort_indices[5*k +: INDEX_BITS]};
    end
  end

  pcd_chase_merge #(
    .INDEX_BITS(7)
  ) u_merge (
    .replace    (sort_first),
    .a_costs    (running_costs),
    .a_indices  (running_positions),
    .b_costs    (sort_costs),
    .b_indices  (sort_positions),
    .out_costs  (merged_costs),
    .out_indices(merged_positions)
  );

  always_ff @(posedge clk) begin
    running_costs <= merged_costs;
    running_positions <= merged_positions;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_final <= 1'b0;
    end else begin
      merge_final <= sort_valid && sort_last;
    end
  end

  // Hold the row between search and evaluation
  row_t hold_row [1:BUFFER_HOLD];

  for (genvar stage = 1; stage <= BUFFER_HOLD; stage++) begin : g_hold
    logic hold_load;
    logic hold_clk;
    row_t stored;

    if (stage == 1) begin : g_first
      assign hold_load = scan_end;
    end else begin : g_later
      logic [STEPS-1:0] load_delay;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          load_delay <= '0;
        end else begin
          load_delay <= {load_delay[STEPS-2:0], g_hold[stage-1].hold_load};
        end
      end

      assign hold_load = load_delay[STEPS-1];
    end

    pcd_clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (hold_load),
      .test_enable(scan_en),
      .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      stored <= stage == 1 ? search_row : hold_row[stage == 1 ? 1 : stage-1];
    end

    assign hold_row[stage] = stored;
  end

  // Time the evaluation and keep buffers
  localparam int FINAL_DELAY = 2 + KEEP_OFFSET + (KEEP_STAGES - 1) * STEPS;

  logic [FINAL_DELAY:1] final_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_delay <= '0;
    end else begin
      final_delay <= {final_delay[FINAL_DELAY-1:1], merge_final};
    end
  end

  // Load the evaluation buffer
  logic         eval_clk;
  logic [127:0] eval_bits;
  logic [383:0] eval_zone;
  logic [6:0]   eval_index;

  pcd_clock_gate u_eval_gate (
    .clk        (clk),
    .enable     (final_delay[2]),
    .test_enable(scan_en),
    .gated_clk  (eval_clk)
  );

  always_ff @(posedge eval_clk) begin
    eval_bits <= hold_row[BUFFER_HOLD].bits;
    eval_zone <= hold_row[BUFFER_HOLD].zone;
    eval_index <= hold_row[BUFFER_HOLD].index;
  end

  // Evaluate the 16 test patterns
  logic        decision_valid;
  logic        decision_corrected;
  logic [13:0] decision_positions;
  logic [1:0]  decision_flipped;

  pcd_chase_eval #(
    .POSITIONS(POSITIONS)
  ) u_eval (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (merge_final),
    .q_costs           (running_costs),
    .q_positions       (running_positions),
    .syndrome          (hold_row[SYNDROME_HOLD].syndrome),
    .row_bits          (eval_bits),
    .row_zone          (eval_zone),
    .column_clean      (column_clean),
    .scaled            (scaled),
    .fallback          (fallback),
    .decision_valid    (decision_valid),
    .decision_corrected(decision_corrected),
    .decision_positions(decision_positions),
    .decision_flipped  (decision_flipped)
  );

  // Keep the row bits until the decision
  logic [134:0] keep_row [1:KEEP_STAGES];

  for (genvar stage = 1; stage <= KEEP_STAGES; stage++) begin : g_keep
    logic   keep_clk;
    logic [134:0] stored;

    pcd_clock_gate u_keep_gate (
      .clk        (clk),
      .enable     (final_delay[2 + KEEP_OFFSET + (stage - 1) * STEPS]),
      .test_enable(scan_en),
      .gated_clk  (keep_clk)
    );

    always_ff @(posedge keep_clk) begin
      stored <= stage == 1 ? {eval_index, eval_bits} : keep_row[stage == 1 ? 1 : stage-1];
    end

    assign keep_row[stage] = stored;
  end

  // Sort the winning flips, lowest position first
  logic         flip_swap;
  logic [6:0]   flip_position [2];
  logic [127:0] flip_mask;
  logic [1:0]   flip_count;
  logic [13:0]  flip_positions;

  // Put an unused flip behind every position
  assign flip_swap = {!decision_flipped[1], decision_positions[13:7]}
                     < {!decision_flipped[0], decision_positions[6:0]};

  always_comb begin
    flip_mask = '0;
    for (int f = 0; f < 2; f++) begin
      flip_position[f] = decision_flipped[f] ? decision_positions[7*f +: 7] : 7'd0;
      if (decision_flipped[f]) begin
        flip_mask[decision_positions[7*f +: 7]] = 1'b1;
      end
    end
    flip_positions = flip_swap ? {flip_position[0], flip_position[1]} : {flip_position[1], flip_position[0]};
    flip_count = 2'(decision_flipped[0]) + 2'(decision_flipped[1]);
  end

  // Register the result
  logic result_clk;

  pcd_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (decision_valid),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_index <= keep_row[KEEP_STAGES][134:128];
    result_corrected <= decision_corrected;
    result_bits <= keep_row[KEEP_STAGES][127:0] ^ flip_mask;
    result_flip_count <= flip_count;
    result_flip_positions <= flip_positions;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= decision_valid;
    end
  end

  // Count the rows inside the unit
  logic [2:0] rows_inside;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_inside <= '0;
    end else begin
      rows_inside <= rows_inside + 3'(accept) - 3'(decision_valid);
    end
  end

  assign busy = rows_inside != 3'd0;

endmodule
