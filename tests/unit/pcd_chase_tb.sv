// Chase unit testbench

module pcd_chase_tb;

  parameter int POSITIONS = 16;

  localparam int STEPS = 128 / POSITIONS;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pass_start = 1'b0;
  logic [47:0]  zone_table = '0;
  logic [3:0]   scale = '0;
  logic [5:0]   fallback = '0;
  logic [127:0] column_clean = '0;
  logic         row_valid = 1'b0;
  logic         row_ready;
  logic [6:0]   row_index = '0;
  logic [127:0] row_bits = '0;
  logic [383:0] row_zone = '0;
  logic [6:0]   row_syndrome = '0;
  logic         result_valid;
  logic [6:0]   result_index;
  logic         result_corrected;
  logic [127:0] result_bits;
  logic [1:0]   result_flip_count;
  logic [13:0]  result_flip_positions;
  logic         busy;

  pcd_chase #(
    .POSITIONS(POSITIONS)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .pass_start           (pass_start),
    .zone_table           (zone_table),
    .scale                (scale),
    .fallback             (fallback),
    .column_clean         (column_clean),
    .row_valid            (row_valid),
    .row_ready            (row_ready),
    .row_index            (row_index),
    .row_bits             (row_bits),
    .row_zone             (row_zone),
    .row_syndrome         (row_syndrome),
    .result_valid         (result_valid),
    .result_index         (result_index),
    .result_corrected     (result_corrected),
    .result_bits          (result_bits),
    .result_flip_count    (result_flip_count),
    .result_flip_positions(result_flip_positions),
    .busy                 (busy)
  );

  always #444.4 clk = !clk;

  typedef struct {
    int           row;
    int           accepted;
    logic [6:0]   index;
    logic         corrected;
    logic [127:0] bits;
    logic [1:0]   count;
    logic [13:0]  positions;
  } expect_t;

  expect_t expected [$];
  longint  cycle = 0;
  int      test_errors = 0;
  int      rows_sent = 0;
  int      latency = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check each result against the oldest row sent
  always @(negedge clk) begin
    if (rst_n && result_valid) begin
      if (expected.size() == 0) begin
        $display("pcd_chase_tb: unexpected result at cycle %0d", cycle);
        test_errors++;
      end else begin
        expect_t want;

        want = expected.pop_front();
        if (latency < 0) begin
          latency = int'(cycle) - want.accepted;
        end else if (int'(cycle) - want.accepted != latency) begin
          $display("pcd_chase_tb: row %0d latency %0d, expected %0d", want.row, int'(cycle) - want.accepted, latency);
          test_errors++;
        end
        if (result_index !== want.index || result_corrected !== want.corrected || result_bits !== want.bits
            || result_flip_count !== want.count || result_flip_positions !== want.positions) begin
          $display("pcd_chase_tb: row %0d mismatch", want.row);
          $display("  index %h/%h corrected %b/%b count %0d/%0d positions %h/%h", result_index, want.index,
                   result_corrected, want.corrected, result_flip_count, want.count, result_flip_positions,
                   want.positions);
          $display("  bits %h", result_bits);
          $display("  want %h", want.bits);
          test_errors++;
        end
      end
    end
  end

  // Wait until the unit has returned every result
  task automatic drain();
    int waited;

    waited = 0;
    while ((busy || expected.size() != 0) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (busy || expected.size() != 0) begin
      $display("pcd_chase_tb: drain timed out with %0d results missing", expected.size());
      test_errors++;
      expected.delete();
    end
  endtask

  initial begin
    string   path;
    int      file;
    string   line;
    string   keyword;
    string   test_name;
    int      passed;
    int      failed;
    int      gap;
    logic [127:0] clean;
    logic [47:0]  table_value;
    int      scale_value;
    int      fallback_value;
    int      index_value;
    int      syndrome_value;
    logic [127:0] bits_value;
    logic [383:0] zone_value;
    int      corrected_value;
    logic [127:0] result_value;
    int      count_value;
    logic [13:0] positions_value;
    int      last_accept;
    int      first_of_pass;
    int      rate_checked;
    int      rate_errors;
    expect_t want;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/chase/rows.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("pcd_chase_tb: cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    $display("pcd_chase_tb: POSITIONS=%0d, vectors %s", POSITIONS, path);

    // Reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    passed = 0;
    failed = 0;
    test_name = "";
    last_accept = 0;
    first_of_pass = 1;
    rate_checked = 0;
    rate_errors = 0;

    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      void'($sscanf(line, "%s", keyword));

      if (keyword == "test") begin
        // Close the previous test
        if (test_name != "") begin
          if (test_errors == 0) passed++; else failed++;
          $display("pcd_chase_tb: test %s %s", test_name, test_errors == 0 ? "passed" : "FAILED");
        end
        void'($sscanf(line, "test %s", test_name));
        test_errors = 0;
        $display("pcd_chase_tb: test %s started at cycle %0d", test_name, cycle);

      end else if (keyword == "pass") begin
        // Load the settings and start a pass
        void'($sscanf(line, "pass %h %h %h %h", table_value, scale_value, fallback_value, clean));
        zone_table = table_value;
        scale = 4'(scale_value);
        fallback = 6'(fallback_value);
        column_clean = clean;
        @(negedge clk);
        pass_start = 1'b1;
        @(negedge clk);
        pass_start = 1'b0;
        first_of_pass = 1;

      end else if (keyword == "row") begin
        void'($sscanf(line, "row %d %h %h %h %h %h %h %h %h", gap, index_value, syndrome_value, bits_value,
                      zone_value, corrected_value, result_value, count_value, positions_value));

        // Offer the row after its gap and wait for the unit to take it
        if (gap > 0) begin
          row_valid = 1'b0;
          repeat (gap) @(negedge clk);
        end
        row_valid = 1'b1;
        row_index = 7'(index_value);
        row_syndrome = 7'(syndrome_value);
        row_bits = bits_value;
        row_zone = zone_value;
        while (!row_ready) begin
          @(negedge clk);
        end
        @(posedge clk);

        // Check the full rate of rows offered back to back
        if (gap == 0 && first_of_pass == 0) begin
          rate_checked++;
          if (int'(cycle) - last_accept != STEPS) begin
            $display("pcd_chase_tb: row %0d accepted %0d cycles after the one before", rows_sent,
                     int'(cycle) - last_accept);
            rate_errors++;
            test_errors++;
          end
        end
        last_accept = int'(cycle);
        first_of_pass = 0;

        want.row = rows_sent;
        want.accepted = int'(cycle);
        want.index = 7'(index_value);
        want.corrected = corrected_value[0];
        want.bits = result_value;
        want.count = 2'(count_value);
        want.positions = positions_value;
        expected.push_back(want);
        rows_sent++;
        @(negedge clk);

      end else if (keyword == "drain") begin
        row_valid = 1'b0;
        drain();
      end
    end
    $fclose(file);

    if (test_name != "") begin
      if (test_errors == 0) passed++; else failed++;
      $display("pcd_chase_tb: test %s %s", test_name, test_errors == 0 ? "passed" : "FAILED");
    end

    // Report the rate and latency seen
    test_errors = 0;
    if (rate_checked == 0) begin
      $display("pcd_chase_tb: no rows were offered back to back");
      test_errors++;
    end
    $display("pcd_chase_tb: %0d rows, %0d back-to-back accepts checked, %0d off rate, latency %0d cycles",
             rows_sent, rate_checked, rate_errors, latency);
    if (rows_sent == 0 || test_errors != 0) failed++; else passed++;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(888.8 * 200000);
    $display("pcd_chase_tb: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
