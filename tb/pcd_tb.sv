// Top-level testbench of pcd_top

module pcd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pcd_tb_pkg::*;
  import pcd_tb_links::*;

  localparam int INGRESS_PORTS = 4;
  localparam int EGRESS_PORTS = 2;
  localparam int SCAN_CHAINS = 253;
  localparam int DRAIN_CYCLES = 400;
  localparam longint IDLE_LIMIT = 30000;
  localparam longint PROGRESS_CYCLES = 5000;
  localparam int INITIAL_RESET_CYCLES = 16;

  // Reset output checks, in edges after rst_n rises
  localparam int RESET_LATENCY = 1;
  localparam int FIRST_CREDIT_EDGE = 16;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.8888;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // Ingress ports
  logic         ing_valid [INGRESS_PORTS] = '{default: 1'b0};
  logic         ing_last [INGRESS_PORTS] = '{default: 1'b0};
  logic [127:0] ing_data [INGRESS_PORTS] = '{default: '0};
  logic         ing_credit [INGRESS_PORTS];

  // Egress ports
  logic         egr_valid [EGRESS_PORTS];
  logic         egr_last [EGRESS_PORTS];
  logic [255:0] egr_data [EGRESS_PORTS];
  logic         egr_ready [EGRESS_PORTS] = '{default: 1'b0};

  logic [SCAN_CHAINS-1:0] scan_out;

  pcd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing0_valid(ing_valid[0]),
    .ing0_last(ing_last[0]),
    .ing0_data(ing_data[0]),
    .ing0_credit(ing_credit[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_last(ing_last[1]),
    .ing1_data(ing_data[1]),
    .ing1_credit(ing_credit[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_last(ing_last[2]),
    .ing2_data(ing_data[2]),
    .ing2_credit(ing_credit[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_last(ing_last[3]),
    .ing3_data(ing_data[3]),
    .ing3_credit(ing_credit[3]),
    .egr0_valid(egr_valid[0]),
    .egr0_last(egr_last[0]),
    .egr0_data(egr_data[0]),
    .egr0_ready(egr_ready[0]),
    .egr1_valid(egr_valid[1]),
    .egr1_last(egr_last[1]),
    .egr1_data(egr_data[1]),
    .egr1_ready(egr_ready[1]),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // Generate the clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.4f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  scoreboard board;
  channel_model channel [INGRESS_PORTS];
  buffer_model buffer [EGRESS_PORTS];

  bit started = 0;
  bit control_done = 0;
  bit initial_reset_done = 0;
  longint cycle = 0;
  longint run_start = 0;
  longint last_activity = 0;
  longint ingress_done_cycle = -1;
  int phase = 0;
  int low_edges = 0;
  int edge_number = -1;
  int drain_count = 0;
  longint max_cycles = 100000;
  int settings = 0;
  int control_entries[$];
  bit first_beat_pending [INGRESS_PORTS] = '{default: 1'b0};
  bit beat_since_reset = 0;

  // Load the case tables
  task automatic load_case();
    string prefix;
    for (int index = 0; index < INGRESS_DEPTH; index++) begin
      ingress_beat[index] = '0;
    end
    for (int index = 0; index < EGRESS_DEPTH; index++) begin
      egress_beat[index] = '0;
    end
    for (int index = 0; index < SCRIPT_DEPTH; index++) begin
      script_entry[index] = '0;
    end
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expect_entry[index] = '0;
    end
    prefix = $sformatf("tests/cases/%s", test_name);
    $readmemh({prefix, "_ingress.hex"}, ingress_beat);
    $readmemh({prefix, "_egress.hex"}, egress_beat);
    $readmemh({prefix, "_script.hex"}, script_entry);
    $readmemh({prefix, "_expect.hex"}, expect_entry);
    if (field(script_entry[0], 0) != ENTRY_SETTINGS) begin
      $display("BENCH FAIL: %s_script.hex is missing or does not start with the run settings", prefix);
      $finish;
    end
    max_cycles = longint'(field(script_entry[0], 3));
    settings = field(script_entry[0], 4);
    for (int index = 1; index < SCRIPT_DEPTH; index++) begin
      if (field(script_entry[index], 0) == 0) begin
        break;
      end
      if (field(script_entry[index], 1) == CONTROL_PORT) begin
        control_entries.push_back(index);
      end
    end
  endtask

  // Stimulus and control
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("test %s, seed %0d", test_name, seed);
    load_case();

    // Build the scoreboard and the link partners
    board = new();
    board.load_phase(0);
    foreach (channel[port]) begin
      channel[port] = new(port, board);
    end
    foreach (buffer[port]) begin
      buffer[port] = new(port, board, seed);
      buffer[port].check_back_to_back = (settings & SETTING_BACK_TO_BACK) != 0;
    end
    started = 1;

    // Apply the first reset away from the clock edge
    #(period_ns / 4.0) rst_n = 1'b0;
    repeat (INITIAL_RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    initial_reset_done = 1;
    run_start = cycle;

    // Run the control entries in order
    foreach (control_entries[position]) begin
      logic [511:0] entry;
      entry = script_entry[control_entries[position]];
      while (!board.gate_passed(entry)) begin
        @(posedge clk);
      end
      repeat (field(entry, 10)) @(posedge clk);
      case (field(entry, 0))
        ENTRY_READY: begin
          foreach (buffer[port]) begin
            if ((field(entry, 3) & (1 << port)) != 0) begin
              buffer[port].set_mode(field(entry, 4), field(entry, 11), field(entry, 12), field(entry, 13));
            end
          end
        end
        ENTRY_RESET: begin
          $display("cycle %0d: reset for %0d cycles", cycle, field(entry, 4));
          @(negedge clk) rst_n = 1'b0;
          if (field(entry, 14) != 0) begin
            foreach (buffer[port]) begin
              buffer[port].set_mode(READY_INDEPENDENT, 1000, 1000, 0);
            end
          end
          repeat (field(entry, 4)) @(posedge clk);
          @(negedge clk) rst_n = 1'b1;
        end
        default: begin
          board.fail($sformatf("unknown control entry kind %0d", field(entry, 0)));
        end
      endcase
    end
    control_done = 1;
  end

  // Move to the next phase when a reset begins
  task automatic begin_phase();
    phase++;
    $display("cycle %0d: phase %0d begins, %0d expected packets of phase %0d dropped", cycle, phase,
             board.pending, phase - 1);
    board.load_phase(phase);
    foreach (channel[port]) begin
      channel[port].set_phase(phase);
    end
  endtask

  // Check the outputs that reset must hold low
  task automatic check_reset_outputs();
    if (!rst_n && low_edges > RESET_LATENCY) begin
      foreach (ing_credit[port]) begin
        if (ing_credit[port]) begin
          board.fail($sformatf("ingress %0d returns a credit in reset", port));
        end
      end
      foreach (egr_valid[port]) begin
        if (egr_valid[port]) begin
          board.fail($sformatf("egress %0d is valid in reset", port));
        end
      end
    end
    if (rst_n && initial_reset_done && edge_number <= FIRST_CREDIT_EDGE + 8) begin
      foreach (ing_credit[port]) begin
        if (ing_credit[port] != (edge_number > FIRST_CREDIT_EDGE)) begin
          board.fail($sformatf("ingress %0d: credit %0d launched by edge %0d after reset, expected credits on edges %0d to %0d",
                               port, ing_credit[port], edge_number - 1, FIRST_CREDIT_EDGE, FIRST_CREDIT_EDGE + 7));
        end
      end
    end
    if (rst_n && initial_reset_done && edge_number <= FIRST_CREDIT_EDGE + 1) begin
      foreach (egr_valid[port]) begin
        if (egr_valid[port]) begin
          board.fail($sformatf("egress %0d is valid on edge %0d after reset, before the first credit", port,
                               edge_number));
        end
      end
    end

    // Check that egress stays idle until a new ingress beat
    if (rst_n && initial_reset_done && edge_number > FIRST_CREDIT_EDGE + 1 && !beat_since_reset) begin
      foreach (egr_valid[port]) begin
        if (egr_valid[port]) begin
          board.fail($sformatf("egress %0d is valid on edge %0d after reset, before any ingress beat was taken",
                               port, edge_number));
        end
      end
    end
  endtask

  // Print the run's results and stop
  task automatic finish_run(string reason);
    int window_packets = 0;
    longint window_start;
    real throughput_gbps;
    $display("cycle %0d: %s", cycle, reason);
    foreach (channel[port]) begin
      $display("  ingress %0d: %0d packets, %0d beats sent", port, channel[port].packets_sent,
               channel[port].beats_sent);
    end
    foreach (buffer[port]) begin
      $display("  egress %0d: %0d beats taken", port, buffer[port].beats_taken);
    end
    $display("  %0d egress packets received, %0d payload packets", board.received, board.payload_cycles.size());
    if (board.config_settled + board.config_free > 0) begin
      $display("  %0d page reads bound to one configuration, %0d free to use either", board.config_settled,
               board.config_free);
    end
    if (board.pending != 0) begin
      board.fail($sformatf("%0d expected packets did not arrive", board.pending));
      board.report_pending();
    end
    foreach (buffer[port]) begin
      if (buffer[port].packet_open) begin
        board.fail($sformatf("egress %0d ends with an open packet", port));
      end
    end

    // Measure throughput over the steady state
    if ((settings & SETTING_THROUGHPUT) != 0) begin
      if (board.payload_cycles.size() > 8 && ingress_done_cycle > board.payload_cycles[7]) begin
        window_start = board.payload_cycles[7];
        foreach (board.payload_cycles[index]) begin
          if (board.payload_cycles[index] > window_start && board.payload_cycles[index] <= ingress_done_cycle) begin
            window_packets++;
          end
        end
        throughput_gbps = real'(window_packets) * PAYLOAD_BITS
                          / (real'(ingress_done_cycle - window_start) * period_ns);
        $display("steady state: %0d payload packets in %0d cycles", window_packets,
                 ingress_done_cycle - window_start);
        $display("FIGURE throughput_gbps %0.1f", throughput_gbps);
      end else begin
        $display("steady state too short to measure throughput");
        $display("FIGURE throughput_gbps 0.0");
      end
    end
    $display("FIGURE cycles %0d", cycle - run_start);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", board.errors);
    end
    $finish;
  endtask

  // Step the link partners and checks at every edge
  always @(posedge clk) begin
    if (started) begin
      bit valid;
      bit last;
      logic [127:0] data;
      bit all_open;
      bit all_finished;

      all_open = 1;
      all_finished = 1;
      cycle++;
      board.cycle = cycle;

      // Count edges in and after reset
      if (!rst_n) begin
        low_edges++;
        edge_number = -1;
        if (low_edges == 1 && initial_reset_done) begin
          begin_phase();
        end
      end else begin
        low_edges = 0;
        edge_number++;
      end
      check_reset_outputs();

      // Note the first ingress beat after a reset
      if (!rst_n) begin
        beat_since_reset = 0;
      end else begin
        foreach (ing_valid[port]) begin
          beat_since_reset |= ing_valid[port];
        end
      end

      // Step the channel controllers
      foreach (channel[port]) begin
        channel[port].step(!rst_n, edge_number, ing_credit[port], valid, last, data);
        ing_valid[port] <= valid;
        ing_last[port] <= last;
        ing_data[port] <= data;
        if (valid) begin
          last_activity = cycle;
          if (first_beat_pending[port]) begin
            $display("cycle %0d: ingress %0d sends its first beat after reset, sampled by edge %0d", cycle, port,
                     edge_number + 1);
            first_beat_pending[port] = 0;
          end
        end
        if (!rst_n) begin
          first_beat_pending[port] = 1;
        end else if (edge_number > FIRST_CREDIT_EDGE + 8) begin
          first_beat_pending[port] = 0;
        end
        all_open &= channel[port].packet_open;
        all_finished &= channel[port].finished();
      end

      // Step the buffer managers
      foreach (buffer[port]) begin
        if (egr_valid[port] && buffer[port].ready) begin
          last_activity = cycle;
        end
        egr_ready[port] <= buffer[port].step(!rst_n, egr_valid[port], egr_last[port], egr_data[port]);
        all_open &= buffer[port].packet_open;
      end
      board.all_open = all_open;

      // Report progress
      if (all_finished && control_done && ingress_done_cycle < 0) begin
        ingress_done_cycle = cycle;
      end
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("cycle %0d: phase %0d, %0d packets received, %0d expected, %0d errors", cycle, phase,
                 board.received, board.pending, board.errors);
      end

      // Finish, or stop on the watchdog
      if (control_done && all_finished && board.pending == 0 && rst_n) begin
        drain_count++;
        if (drain_count == DRAIN_CYCLES) begin
          finish_run("every expected packet has arrived");
        end
      end else begin
        drain_count = 0;
      end
      if (cycle >= max_cycles) begin
        board.fail($sformatf("watchdog: the run did not end within %0d cycles", max_cycles));
        finish_run("stopped by the watchdog");
      end
      if (cycle - last_activity > IDLE_LIMIT) begin
        board.fail($sformatf("watchdog: no beat moved for %0d cycles", IDLE_LIMIT));
        finish_run("stopped by the watchdog");
      end
    end
  end

endmodule
