// Engine unit testbench

`timescale 1ns / 1ps

module pcd_engine_tb #(
  parameter int CHASE_POSITIONS = 16
);

  localparam int MAX_BEATS = 8 * 129;
  localparam int MAX_PACKETS = 16;
  localparam int TIMEOUT = 40000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_last = 1'b0;
  logic         in_error = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_credit;
  logic         cfg_valid = 1'b0;
  logic         cfg_last = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [63:0]  cfg_data = '0;
  logic         egr_req;
  logic         egr_long;
  logic         egr_credit = 1'b0;
  logic         egr_valid;
  logic         egr_last;
  logic [255:0] egr_data;
  logic         ctl_fail_req;
  logic         ctl_wait_ok = 1'b0;
  logic         ctl_wait_no = 1'b0;
  logic         ctl_close_req;
  logic         ctl_close_ack = 1'b0;
  logic         ctl_release = 1'b0;
  logic         ctl_free;
  logic [26:0]  scan_out;

  pcd_engine #(
    .CHASE_POSITIONS(CHASE_POSITIONS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(27'd0),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_error(in_error),
    .in_data(in_data),
    .in_credit(in_credit),
    .cfg_valid(cfg_valid),
    .cfg_last(cfg_last),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .egr_req(egr_req),
    .egr_long(egr_long),
    .egr_credit(egr_credit),
    .egr_valid(egr_valid),
    .egr_last(egr_last),
    .egr_data(egr_data),
    .ctl_fail_req(ctl_fail_req),
    .ctl_wait_ok(ctl_wait_ok),
    .ctl_wait_no(ctl_wait_no),
    .ctl_close_req(ctl_close_req),
    .ctl_close_ack(ctl_close_ack),
    .ctl_release(ctl_release),
    .ctl_free(ctl_free)
  );

  always #5 clk = !clk;

  // Drive and sample at the falling edge. A value that the testbench drives at
  // a rising edge reaches the gated-clock flops at that same edge in Verilator.

  // Test case contents
  string        name;
  int           cap_ok;
  int           release_wait;
  int           config_count;
  logic [7:0]   config_addr [16];
  logic [63:0]  config_data [16];
  int           late_count;
  logic [7:0]   late_addr [16];
  logic [63:0]  late_data [16];
  int           segment_count;
  int           segment_start [8];
  int           beat_count;
  logic         beat_last [MAX_BEATS];
  logic         beat_error [MAX_BEATS];
  logic [127:0] beat_data [MAX_BEATS];
  int           packet_count;
  logic [255:0] packet_header [MAX_PACKETS];
  logic         packet_long [MAX_PACKETS];
  logic [255:0] payload [MAX_PACKETS][57];

  // Run state
  int           credits;
  int           send_index;
  int           send_end;
  int           egress_credits;
  logic         granted;
  int           received;
  int           beat_in_packet;
  int           errors;
  int           cycle;
  int           first_beat_cycle;
  int           free_cycle;
  int           retry_seen;
  int           fail_seen;
  int           close_seen;
  int           released;
  int           pass_cycle [16];
  int           pass_count;
  logic         jitter;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // Parse one case, returning 0 at the end of the file
  function automatic int read_case(int file);
    string keyword;
    int    status;
    int    last;
    int    error;
    logic [255:0] value;
    config_count = 0;
    late_count = 0;
    segment_count = 0;
    beat_count = 0;
    packet_count = 0;
    forever begin
      status = $fscanf(file, "%s", keyword);
      if (status != 1) begin
        return 0;
      end
      if (keyword == "#") begin
        void'($fgets(keyword, file));
      end else if (keyword == "test") begin
        void'($fscanf(file, "%s %d %d", name, cap_ok, release_wait));
      end else if (keyword == "config") begin
        void'($fscanf(file, "%h %h", config_addr[config_count], config_data[config_count]));
        config_count++;
      end else if (keyword == "late") begin
        void'($fscanf(file, "%h %h", late_addr[late_count], late_data[late_count]));
        late_count++;
      end else if (keyword == "segment") begin
        segment_start[segment_count] = beat_count;
        segment_count++;
      end else if (keyword == "beat") begin
        void'($fscanf(file, "%d %d %h", last, error, value));
        beat_last[beat_count] = last[0];
        beat_error[beat_count] = error[0];
        beat_data[beat_count] = value[127:0];
        beat_count++;
      end else if (keyword == "expect") begin
        void'($fscanf(file, "%h %d", value, last));
        packet_header[packet_count] = value;
        packet_long[packet_count] = last[0];
        packet_count++;
        beat_in_packet = 0;
      end else if (keyword == "payload") begin
        void'($fscanf(file, "%h", value));
        payload[packet_count - 1][beat_in_packet] = value;
        beat_in_packet++;
      end else if (keyword == "end") begin
        segment_start[segment_count] = beat_count;
        return 1;
      end
    end
  endfunction

  // Drive ingress beats against the credits
  always @(negedge clk) begin
    if (in_credit) begin
      credits = credits + 1;
    end
    if (send_index < send_end && credits > 0 && (!jitter || $urandom_range(3) != 0)) begin
      in_valid <= 1'b1;
      in_last <= beat_last[send_index];
      in_error <= beat_error[send_index];
      in_data <= beat_data[send_index];
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      send_index = send_index + 1;
      credits = credits - 1;
    end else begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_error <= 1'b0;
    end
  end

  // Grant egress requests and issue one credit a cycle
  always @(negedge clk) begin
    egr_credit <= 1'b0;
    if (egr_req && !granted) begin
      granted = 1'b1;
      egress_credits = egr_long ? 58 : 1;
    end
    if (egress_credits > 0 && (!jitter || $urandom_range(2) == 0)) begin
      egr_credit <= 1'b1;
      egress_credits = egress_credits - 1;
    end
  end

  // Check egress beats
  always @(negedge clk) begin
    if (egr_valid) begin
      if (received >= packet_count) begin
        $display("  %s: unexpected egress beat %h", name, egr_data);
        errors++;
      end else if (beat_in_packet == 0) begin
        if (egr_data !== packet_header[received]) begin
          $display("  %s: header %h, expected %h", name, egr_data[35:0], packet_header[received][35:0]);
          errors++;
        end
        if (egr_last !== !packet_long[received]) begin
          $display("  %s: header last %b", name, egr_last);
          errors++;
        end
      end else if (egr_data !== payload[received][beat_in_packet - 1]) begin
        $display("  %s: packet %0d beat %0d differs", name, received, beat_in_packet);
        errors++;
      end
      if (egr_last) begin
        if (packet_header[received][19:16] == 4'd2) begin
          retry_seen++;
        end
        received++;
        beat_in_packet = 0;
        granted = 1'b0;
      end else begin
        beat_in_packet++;
      end
    end
  end

  // Answer the cap and close requests
  always @(negedge clk) begin
    ctl_wait_ok <= 1'b0;
    ctl_wait_no <= 1'b0;
    ctl_close_ack <= 1'b0;
    if (ctl_fail_req && fail_seen == 0) begin
      fail_seen = 1;
      ctl_wait_ok <= cap_ok != 0;
      ctl_wait_no <= cap_ok == 0;
    end else if (!ctl_fail_req) begin
      fail_seen = 0;
    end
    if (ctl_close_req && close_seen == 0) begin
      close_seen = 1;
      ctl_close_ack <= 1'b1;
    end else if (!ctl_close_req) begin
      close_seen = 0;
    end
    if (ctl_free) begin
      free_cycle = cycle;
    end
  end

  // Record the end of every pass, and print it with +trace
  always @(negedge clk) begin
    if (dut.u_pass.done && pass_count < 16) begin
      pass_cycle[pass_count] = cycle;
      pass_count++;
    end
    if ($test$plusargs("trace") && dut.u_pass.done) begin
      $display("    cycle %0d: pass %0d done, mode %0d, converged %b, hard limit %0d", cycle,
               dut.u_ctrl.passes, dut.u_ctrl.pass_mode, dut.u_pass.converged, dut.u_cfg.hard_limit);
    end
  end

  always @(negedge clk) begin
    if ($test$plusargs("chase_trace")) begin
      if (dut.chase_row_valid && dut.chase_row_ready) $display("    cycle %0d: row %0d to Chase", cycle, dut.chase_row_index);
      if (dut.chase_result_valid) $display("    cycle %0d: row %0d from Chase, corrected %b", cycle, dut.chase_result_index, dut.chase_result_corrected);
      if (dut.chase_start) $display("    cycle %0d: Chase pass starts", cycle);
      if (dut.fusion_start) $display("    cycle %0d: merge starts", cycle);
      if (dut.fusion_done) $display("    cycle %0d: merge done", cycle);
    end
  end

  // Broadcast configuration writes in consecutive cycles
  task automatic broadcast(int count, logic [7:0] address [16], logic [63:0] data [16]);
    for (int index = 0; index < count; index++) begin
      cfg_valid <= 1'b1;
      cfg_last <= index == count - 1;
      cfg_addr <= address[index];
      cfg_data <= data[index];
      @(negedge clk);
    end
    cfg_valid <= 1'b0;
    cfg_last <= 1'b0;
  endtask

  initial begin
    int file;
    int passed;
    int failed;
    int segment;
    int timer;
    int case_errors;
    string vectors;
    passed = 0;
    failed = 0;
    jitter = $test$plusargs("jitter");
    if (jitter) begin
      $display("ingress beats and egress credits arrive with random gaps");
    end
    credits = 0;
    cycle = 0;
    send_index = 0;
    send_end = 0;
    egress_credits = 0;
    granted = 1'b0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/engine/engine_vectors.txt";
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $display("cannot open %s", vectors);
      $display("0 passed, 1 failed");
      $finish;
    end

    // Reset, then return the initial credits
    repeat (10) @(negedge clk);
    rst_n <= 1'b1;
    repeat (16) @(negedge clk);
    credits = 8;

    while (read_case(file) != 0) begin
      errors = 0;
      received = 0;
      beat_in_packet = 0;
      retry_seen = 0;
      released = 0;
      free_cycle = -1;
      first_beat_cycle = -1;
      pass_count = 0;

      broadcast(config_count, config_addr, config_data);

      // Send the page read, then a plane for each retry request
      segment = 0;
      send_index = segment_start[0];
      send_end = segment_start[1];
      timer = 0;
      while (free_cycle < 0 && timer < TIMEOUT) begin
        @(negedge clk);
        timer++;
        if (late_count > 0 && send_index == segment_start[0] + 20) begin
          broadcast(late_count, late_addr, late_data);
          late_count = 0;
        end
        if (retry_seen > segment && segment + 1 < segment_count) begin
          segment++;
          send_index = segment_start[segment];
          send_end = segment_start[segment + 1];
        end else if (retry_seen > 0 && release_wait != 0 && released == 0 && received == 1) begin
          released = 1;
          repeat (20) @(negedge clk);
          ctl_release <= 1'b1;
          @(negedge clk);
          ctl_release <= 1'b0;
        end
      end
      repeat (4) @(negedge clk);

      case_errors = errors;
      if (free_cycle < 0) begin
        $display("  %s: timed out, %0d of %0d packets", name, received, packet_count);
        case_errors++;
      end else if (received != packet_count) begin
        $display("  %s: %0d of %0d packets", name, received, packet_count);
        case_errors++;
      end
      if (case_errors == 0) begin
        passed++;
        $display("PASS %s (%0d cycles from first beat to ctl_free)", name, free_cycle - first_beat_cycle);
        if (packet_count == 1 && packet_header[0][19:16] == 4'd0 && pass_count == 3) begin
          $display("  pass 1 ends at %0d, pass 2 takes %0d, output pass and close take %0d",
                   pass_cycle[0] - first_beat_cycle, pass_cycle[1] - pass_cycle[0], free_cycle - pass_cycle[1]);
        end
      end else begin
        failed++;
        $display("FAIL %s", name);
      end
      repeat (5) @(negedge clk);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
