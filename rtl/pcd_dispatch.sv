// Dispatch

module pcd_dispatch (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [3:0]        request_valid,
  input  logic [3:0][1:0]   request_kind,
  input  logic [3:0][15:0]  request_tag,
  input  logic [3:0][3:0]   request_reason,
  output logic              decision_valid,
  output logic [1:0]        decision_port,
  output logic [1:0]        decision_action,
  output logic [2:0]        decision_engine,
  input  logic [7:0]        slice_done,
  input  logic [3:0]        port_config,
  input  logic [3:0]        port_last,
  input  logic [3:0][71:0]  port_data,
  output logic              cfg_valid,
  output logic              cfg_last,
  output logic [7:0]        cfg_addr,
  output logic [63:0]       cfg_data,
  input  logic [7:0]        fail_req,
  input  logic [7:0]        close_req,
  input  logic [7:0]        engine_free,
  output logic [7:0]        wait_ok,
  output logic [7:0]        wait_no,
  output logic [7:0]        close_ack,
  output logic [7:0]        release_engine,
  input  logic [7:0]        retry_sent,
  output logic              status_req,
  input  logic              status_credit,
  output logic              status_valid,
  output logic [31:0]       status_data
);

  localparam logic [1:0] KIND_PAGE = 2'd0;
  localparam logic [1:0] KIND_PLANE = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  localparam logic [1:0] ACTION_STREAM = 2'd0;
  localparam logic [1:0] ACTION_CONFIG = 2'd1;
  localparam logic [1:0] ACTION_DRAIN = 2'd2;

  localparam logic [3:0] REASON_TAG = 4'd2;
  localparam logic [3:0] REASON_DUPLICATE = 4'd3;

  localparam logic [3:0] STATUS_DROPPED = 4'd5;
  localparam int STATUS_DEPTH = 4;

  localparam logic [7:0] ADDRESS_WAIT_LIMIT = 8'h0B;
  localparam logic [7:0] ADDRESS_HELD_CAP = 8'h0C;

  // Engine and tag state
  logic [7:0]        engine_busy;
  logic [7:0]        slice_busy;
  logic [7:0]        plane_busy;
  logic [7:0]        plane_tail_one;
  logic [7:0]        plane_tail_two;
  logic [7:0]        tag_valid;
  // The tags are packed registers, since each one is written and compared in its own place. An unpacked array is
  // read as a memory, whose eight ports synthesis widened into two 64-bit words (tag 1 became tag[0][31:16]).
  logic [7:0][15:0]  tag;
  logic [7:0]        held;
  logic [7:0]        fail_answered;
  logic [7:0]        close_answered;
  logic              config_busy;
  logic [23:0]       wait_limit;
  logic [2:0]        held_cap;
  logic [1:0]        round_robin;
  logic [2:0]        status_count;
  logic [1:0]        status_write;
  logic [1:0]        status_read;
  logic              status_full;
  logic              status_push;
  logic [15:0]       push_tag;
  logic [3:0]        push_reason;
  logic [15:0]       status_tag [STATUS_DEPTH];
  logic [3:0]        status_reason [STATUS_DEPTH];
  logic [15:0]       status_tag_out;
  logic [3:0]        status_reason_out;

  // Request evaluation
  logic [3:0]        request_seen;
  logic [3:0][1:0]   kind_seen;
  logic [3:0][15:0]  tag_seen;
  logic [3:0][3:0]   reason_seen;
  logic [3:0][7:0]   match_seen;
  logic [3:0]        decided_one;
  logic [3:0]        decided_two;
  logic              page_hold;
  logic [7:0]        plane_waiting;
  logic [3:0]        request_live;
  logic [3:0]        request_open;
  logic [3:0]        duplicate;
  logic [3:0][7:0]   tag_match;
  logic [3:0]        tag_hit;
  logic [7:0]        engine_idle;
  logic [7:0]        idle_select;
  logic              idle_found;
  logic [3:0]        port_ready;
  logic [3:0][1:0]   port_action;
  logic [3:0][7:0]   port_target;
  logic [3:0]        port_page;
  logic [3:0]        port_plane;
  logic [3:0][3:0]   port_reason;
  logic              winner_found;
  logic [1:0]        winner;
  logic              evaluate;
  logic              evaluated;
  logic [3:0]        ready_seen;
  logic [3:0][1:0]   action_seen;
  logic [3:0][7:0]   target_seen;
  logic [3:0]        page_seen;
  logic [3:0]        plane_seen;
  logic [3:0][3:0]   drop_reason_seen;
  logic [3:0]        winner_select;
  logic [2:0]        winner_engine;
  logic              route_page;
  logic              route_plane;
  logic [7:0]        plane_routed;
  logic [7:0]        page_routed;

  // Engine control evaluation
  logic [7:0]        timer_expired;
  logic [7:0]        timer_stop;
  logic [7:0]        timer_running;
  logic [7:0]        ack_next;
  logic [7:0]        release_next;
  logic [7:0]        fail_pending;
  logic [7:0]        fail_pick;
  logic [3:0]        held_count;
  logic              held_room;

  // Register the requests and their tag matches, one cycle ahead of the decision
  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= '0;
      decided_two <= '0;
      page_hold <= 1'b0;
    end else begin
      request_seen <= request_valid;
      decided_two <= decided_one;
      page_hold <= route_page;
    end
  end

  always_ff @(posedge clk) begin
    kind_seen <= request_kind;
    tag_seen <= request_tag;
    reason_seen <= request_reason;
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 8; index++) begin
        match_seen[port][index] <= tag_valid[index] && tag[index] == request_tag[port];
      end
    end
  end

  // Skip the requests of the two cycles after a port's decision, whose copies are stale
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      decided_one[port] = decision_valid && decision_port == 2'(port);
      request_live[port] = request_seen[port] && !decided_one[port] && !decided_two[port];
      request_open[port] = request_live[port] && !page_hold;
    end
  end

  // Drop matches whose tag was removed since
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      tag_match[port] = match_seen[port] & tag_valid;
      tag_hit[port] = |tag_match[port];
    end
  end

  // Remember a duplicate page read while it waits for room in the status queue,
  // so that it is still dropped if the resident codeword leaves meanwhile
  always_ff @(posedge clk) begin
    if (reset) begin
      duplicate <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        duplicate[port] <= request_live[port] && kind_seen[port] == KIND_PAGE && (duplicate[port] || tag_hit[port]);
      end
    end
  end

  // Note the planes waiting at port heads, which hold back a close or a release
  always_comb begin
    plane_waiting = '0;
    for (int port = 0; port < 4; port++) begin
      if (request_seen[port] && kind_seen[port] == KIND_PLANE) begin
        plane_waiting = plane_waiting | match_seen[port];
      end
    end
  end

  // Find the lowest free engine
  assign engine_idle = ~engine_busy & ~slice_busy;
  assign idle_select = engine_idle & -engine_idle;
  assign idle_found = |engine_idle;

  // Decide what each port's head packet can do now
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      port_ready[port] = 1'b0;
      port_action[port] = ACTION_DRAIN;
      port_target[port] = idle_select;
      port_page[port] = 1'b0;
      port_plane[port] = 1'b0;
      port_reason[port] = reason_seen[port];
      case (kind_seen[port])
        KIND_PAGE: begin
          if (tag_hit[port] || duplicate[port]) begin
            port_ready[port] = !status_full;
            port_reason[port] = REASON_DUPLICATE;
          end else begin
            port_ready[port] = idle_found;
            port_action[port] = ACTION_STREAM;
            port_page[port] = 1'b1;
          end
        end
        KIND_PLANE: begin
          if (tag_hit[port]) begin
            port_ready[port] = !(|(tag_match[port] & slice_busy));
            port_action[port] = ACTION_STREAM;
            port_target[port] = tag_match[port];
            port_plane[port] = 1'b1;
          end else begin
            port_ready[port] = !status_full;
            port_reason[port] = REASON_TAG;
          end
        end
        KIND_CONFIG: begin
          port_ready[port] = !config_busy;
          port_action[port] = ACTION_CONFIG;
        end
        default: begin
          port_ready[port] = !status_full;
        end
      endcase
      port_ready[port] = port_ready[port] && request_open[port];
    end
  end

  // Register the evaluation, and decide in the next cycle
  assign evaluate = !page_hold && !evaluated;

  always_ff @(posedge clk) begin
    if (reset) begin
      evaluated <= 1'b0;
      ready_seen <= '0;
    end else begin
      evaluated <= evaluate;
      ready_seen <= port_ready & {4{evaluate}};
    end
  end

  always_ff @(posedge clk) begin
    action_seen <= port_action;
    target_seen <= port_target;
    page_seen <= port_page;
    plane_seen <= port_plane;
    drop_reason_seen <= port_reason;
  end

  // Serve the ports round-robin
  always_comb begin
    winner_select = '0;
    for (int step = 3; step >= 0; step--) begin
      if (ready_seen[2'(round_robin + 2'(step))]) begin
        winner_select = 4'd1 << 2'(round_robin + 2'(step));
      end
    end
  end

  assign winner_found = |winner_select;

  always_comb begin
    winner = '0;
    route_page = 1'b0;
    route_plane = 1'b0;
    page_routed = '0;
    plane_routed = '0;
    for (int port = 0; port < 4; port++) begin
      if (winner_select[port]) begin
        winner = 2'(port);
      end
      route_page = route_page || (winner_select[port] && page_seen[port]);
      route_plane = route_plane || (winner_select[port] && plane_seen[port]);
      page_routed = page_routed | (target_seen[port] & {8{winner_select[port] && page_seen[port]}});
      plane_routed = plane_routed | (target_seen[port] & {8{winner_select[port] && plane_seen[port]}});
    end
  end

  always_comb begin
    winner_engine = '0;
    for (int index = 0; index < 8; index++) begin
      if (target_seen[winner][index]) begin
        winner_engine = 3'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      round_robin <= '0;
    end else begin
      decision_valid <= winner_found;
      if (winner_found) begin
        round_robin <= winner + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    decision_port <= winner;
    decision_action <= action_seen[winner];
    decision_engine <= winner_engine;
  end

  // Answer a failed codeword under the cap, one engine a cycle
  assign fail_pending = fail_req & ~fail_answered;
  assign fail_pick = fail_pending & -fail_pending;

  always_comb begin
    held_count = '0;
    for (int index = 0; index < 8; index++) begin
      held_count = held_count + {3'd0, held[index]};
    end
  end

  assign held_room = held_count < {1'b0, held_cap};

  // Acknowledge a close once no plane is waiting for the engine or on its way
  assign ack_next = close_req & ~close_answered & ~plane_waiting & ~plane_busy & ~plane_tail_one & ~plane_tail_two;

  // Release a waiting codeword at its limit, unless a plane for it has arrived
  assign release_next = timer_running & timer_expired & ~plane_waiting & ~plane_busy;
  assign timer_stop = plane_busy | ack_next | release_next | engine_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_busy <= '0;
      slice_busy <= '0;
      plane_busy <= '0;
      plane_tail_one <= '0;
      plane_tail_two <= '0;
      tag_valid <= '0;
      held <= '0;
      fail_answered <= '0;
      close_answered <= '0;
      wait_ok <= '0;
      wait_no <= '0;
      close_ack <= '0;
      release_engine <= '0;
    end else begin
      engine_busy <= (engine_busy | page_routed) & ~engine_free;
      slice_busy <= (slice_busy | page_routed | plane_routed) & ~slice_done;
      plane_busy <= (plane_busy | plane_routed) & ~slice_done;
      plane_tail_one <= plane_busy & slice_done;
      plane_tail_two <= plane_tail_one;
      tag_valid <= (tag_valid | page_routed) & ~ack_next & ~release_next & ~engine_free;
      held <= (held | (fail_pick & {8{held_room}})) & ~engine_free;
      fail_answered <= fail_req & (fail_answered | fail_pick);
      close_answered <= close_req & (close_answered | ack_next);
      wait_ok <= fail_pick & {8{held_room}};
      wait_no <= fail_pick & {8{!held_room}};
      close_ack <= ack_next;
      release_engine <= release_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (page_routed[index]) begin
        tag[index] <= tag_seen[winner];
      end
    end
  end

  // Time each retry request from its header leaving the block
  for (genvar index = 0; index < 8; index++) begin : g_timer
    logic        timer_clk;
    logic        timer_start;
    logic        running;
    logic        expired;
    logic        timer_full;
    logic [7:0]  timer_low;
    logic [15:0] timer_high;

    assign timer_start = retry_sent[index];
    assign timer_running[index] = running;
    assign timer_expired[index] = expired;
    assign timer_full = &{timer_high, timer_low};

    always_ff @(posedge clk) begin
      if (reset) begin
        running <= 1'b0;
        expired <= 1'b0;
      end else begin
        if (timer_stop[index]) begin
          running <= 1'b0;
        end else if (timer_start) begin
          running <= 1'b1;
        end
        expired <= !timer_start && {timer_high, timer_low} >= wait_limit;
      end
    end

    pcd_clock_gate u_timer_gate (
      .clk(clk),
      .enable(running || timer_start),
      .test_enable(scan_en),
      .gated_clk(timer_clk)
    );

    // Carry into the upper count from the full lower count, to keep the adder short
    always_ff @(posedge timer_clk) begin
      if (timer_start) begin
        timer_low <= '0;
        timer_high <= '0;
      end else if (!timer_full) begin
        timer_low <= timer_low + 8'd1;
        if (&timer_low) begin
          timer_high <= timer_high + 16'd1;
        end
      end
    end
  end

  // Broadcast the writes of one configuration packet at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      config_busy <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_last <= 1'b0;
    end else begin
      if (winner_found && action_seen[winner] == ACTION_CONFIG) begin
        config_busy <= 1'b1;
      end else if (cfg_valid && cfg_last) begin
        config_busy <= 1'b0;
      end
      cfg_valid <= |port_config;
      cfg_last <= |(port_config & port_last);
    end
  end

  logic        cfg_clk;
  logic [71:0] config_beat;

  always_comb begin
    config_beat = '0;
    for (int port = 0; port < 4; port++) begin
      config_beat = config_beat | (port_data[port] & {72{port_config[port]}});
    end
  end

  pcd_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(|port_config),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr <= config_beat[71:64];
    cfg_data <= config_beat[63:0];
  end

  // Take the spine's own registers from the broadcast
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_limit <= 24'd100_000;
      held_cap <= 3'd4;
    end else if (cfg_valid) begin
      if (cfg_addr == ADDRESS_WAIT_LIMIT) begin
        wait_limit <= cfg_data[23:0];
      end
      if (cfg_addr == ADDRESS_HELD_CAP) begin
        held_cap <= cfg_data[2:0];
      end
    end
  end

  // Queue the status of dropped packets until the egress takes them, so that a
  // drop is decided at once even while the egress ports are busy. The push is
  // registered first, and the room counts it. Every drained packet raises one,
  // so the drain action marks the push.
  assign status_full = status_count == 3'(STATUS_DEPTH) || (status_count == 3'(STATUS_DEPTH - 1) && status_push);
  assign status_req = status_count != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_push <= 1'b0;
      status_count <= '0;
      status_write <= '0;
      status_read <= '0;
      status_valid <= 1'b0;
    end else begin
      status_push <= winner_found && action_seen[winner] == ACTION_DRAIN;
      status_count <= status_count + {2'd0, status_push} - {2'd0, status_credit};
      if (status_push) begin
        status_write <= status_write + 2'd1;
      end
      if (status_credit) begin
        status_read <= status_read + 2'd1;
      end
      status_valid <= status_credit;
    end
  end

  always_ff @(posedge clk) begin
    push_tag <= tag_seen[winner];
    push_reason <= drop_reason_seen[winner];
    if (status_push) begin
      status_tag[status_write] <= push_tag;
      status_reason[status_write] <= push_reason;
    end
    // Register only the fields that vary
    if (status_credit) begin
      status_tag_out <= status_tag[status_read];
      status_reason_out <= status_reason[status_read];
    end
  end

  assign status_data = {status_reason_out, 8'd0, STATUS_DROPPED, status_tag_out};

endmodule
