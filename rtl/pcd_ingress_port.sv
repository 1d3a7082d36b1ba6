// Ingress port

module pcd_ingress_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         pin_valid,
  input  logic         pin_last,
  input  logic [127:0] pin_data,
  output logic         pin_credit,
  output logic         request_valid,
  output logic [1:0]   request_kind,
  output logic [15:0]  request_tag,
  output logic [3:0]   request_reason,
  input  logic         decision_valid,
  input  logic [1:0]   decision_action,
  input  logic [2:0]   decision_engine,
  input  logic [31:0]  engine_credits,
  input  logic [7:0]   engine_credit_return,
  output logic [7:0]   beat_valid,
  output logic         beat_config,
  output logic         beat_last,
  output logic         beat_error,
  output logic [127:0] beat_data
);

  localparam int DEPTH = 8;

  localparam logic [1:0] KIND_PAGE = 2'd0;
  localparam logic [1:0] KIND_PLANE = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_DROP = 2'd3;

  localparam logic [1:0] ACTION_STREAM = 2'd0;
  localparam logic [1:0] ACTION_CONFIG = 2'd1;

  localparam logic [3:0] REASON_TYPE = 4'd1;
  localparam logic [3:0] REASON_LENGTH = 4'd4;

  // The startup count before edge E is E - 3, behind the synchroniser and the port's reset copy
  localparam logic [4:0] CREDIT_LOAD_COUNT = 5'd12;
  localparam logic [4:0] ACCEPT_COUNT = 5'd16;

  typedef enum logic [1:0] {
    STATE_HEAD,
    STATE_STREAM,
    STATE_CONFIG,
    STATE_DRAIN
  } state_t;

  logic         pin_valid_q;
  logic         pin_last_q;
  logic [127:0] pin_data_q;
  logic [4:0]   startup_count;
  logic         accepting;
  logic         write;
  logic [127:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic         head_present;
  logic [127:0] head_data;
  logic         head_last;
  logic [3:0]   head_type;
  logic         config_complete;
  logic         config_overlong;
  logic         next_request_valid;
  logic [1:0]   next_request_kind;
  logic [3:0]   next_request_reason;
  state_t       state;
  logic [2:0]   engine;
  logic [7:0]   engine_select;
  logic [7:0]   beat_index;
  logic [7:0]   credit_return_q;
  logic [3:0]   credits;
  logic         credits_loaded;
  logic         returns_counted;
  logic         credit_ok;
  logic         stream_pop;
  logic         config_pop;
  logic         drain_pop;
  logic         pop;
  logic         stream_end;
  logic         stream_cut;
  logic         pop_q;
  logic [3:0]   credit_debt;
  logic         credit_send;
  logic         beat_clk;

  // Capture the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_last_q <= pin_last;
    pin_data_q <= pin_data;
  end

  // Count the edges after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      startup_count <= '0;
    end else if (startup_count != 5'd31) begin
      startup_count <= startup_count + 5'd1;
    end
  end

  // Ignore beats captured before the first credit could have been seen
  assign accepting = startup_count >= ACCEPT_COUNT;
  assign write = pin_valid_q && accepting;

  // Store beats, one gated clock per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data_q;
    logic         last_q;

    pcd_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_pointer == 3'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= pin_data_q;
      last_q <= pin_last_q;
    end

    assign entry_data[index] = data_q;
    assign entry_last[index] = last_q;
  end

  // Read the head beat
  assign head_present = count != 4'd0;
  assign head_data = entry_data[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_type = head_data[19:16];

  // Look for the end of a configuration packet in the buffer
  always_comb begin
    config_complete = 1'b0;
    for (int offset = 1; offset < DEPTH; offset++) begin
      if (count > 4'(offset) && entry_last[read_pointer + 3'(offset)]) begin
        config_complete = 1'b1;
      end
    end
  end

  assign config_overlong = count == 4'(DEPTH) && !config_complete;

  // Classify the header at the head
  always_comb begin
    next_request_valid = state == STATE_HEAD && head_present && !decision_valid;
    next_request_kind = KIND_DROP;
    next_request_reason = REASON_LENGTH;
    case (head_type)
      4'd1: begin
        if (!head_last) begin
          next_request_kind = KIND_PAGE;
        end
      end
      4'd2: begin
        if (!head_last) begin
          next_request_kind = KIND_PLANE;
        end
      end
      4'd3: begin
        if (!head_last && config_complete) begin
          next_request_kind = KIND_CONFIG;
        end else if (!head_last && !config_overlong) begin
          next_request_valid = 1'b0;
        end
      end
      default: begin
        next_request_reason = REASON_TYPE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= next_request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_kind <= next_request_kind;
    request_tag <= head_data[15:0];
    request_reason <= next_request_reason;
  end

  // Pop the head
  assign engine_select = 8'd1 << engine;
  assign credit_ok = credits_loaded && credits != 4'd0;
  assign stream_pop = state == STATE_STREAM && head_present && credit_ok;
  assign config_pop = state == STATE_CONFIG && head_present;
  assign drain_pop = state == STATE_DRAIN && head_present;
  assign pop = stream_pop || config_pop || drain_pop;

  // Cut a page read or plane at data beat 128
  assign stream_end = head_last || beat_index == 8'd128;
  assign stream_cut = !head_last && beat_index == 8'd128;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_HEAD;
      engine <= '0;
      beat_index <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
        beat_index <= beat_index + 8'd1;
      end
      count <= count + {3'd0, write} - {3'd0, pop};

      // Follow the packet at the head
      case (state)
        STATE_HEAD: begin
          beat_index <= '0;
          if (decision_valid) begin
            engine <= decision_engine;
            case (decision_action)
              ACTION_STREAM: state <= STATE_STREAM;
              ACTION_CONFIG: state <= STATE_CONFIG;
              default: state <= STATE_DRAIN;
            endcase
          end
        end
        STATE_STREAM: begin
          if (stream_pop && stream_cut) begin
            state <= STATE_DRAIN;
          end else if (stream_pop && head_last) begin
            state <= STATE_HEAD;
          end
        end
        default: begin
          if (pop && head_last) begin
            state <= STATE_HEAD;
          end
        end
      endcase
    end
  end

  // Count the engine's credits here while the port owns its slice, so that no
  // path crosses the spine into the pop. The slice's count is loaded one cycle
  // into the packet. Its returns reach the port two cycles after the engine's
  // pulse, one cycle behind the count, so the first one after the load is
  // already in it and is skipped. The count never runs ahead of the FIFO.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= engine_credit_return;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_loaded <= 1'b0;
      returns_counted <= 1'b0;
      credits <= '0;
    end else if (state != STATE_STREAM) begin
      credits_loaded <= 1'b0;
      returns_counted <= 1'b0;
    end else if (!credits_loaded) begin
      credits_loaded <= 1'b1;
      credits <= engine_credits[4*engine +: 4];
    end else begin
      returns_counted <= 1'b1;
      credits <= credits + {3'd0, returns_counted && credit_return_q[engine]} - {3'd0, stream_pop};
    end
  end

  // Drive the beat towards the slices and the broadcast
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= '0;
      beat_config <= 1'b0;
    end else begin
      beat_valid <= stream_pop ? engine_select : 8'd0;
      beat_config <= config_pop && beat_index != 8'd0;
    end
  end

  pcd_clock_gate u_beat_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_last <= stream_end;
    beat_error <= stream_cut || (head_last && beat_index != 8'd128);
    beat_data <= head_data;
  end

  // Return a credit for every beat that leaves, after the initial eight
  assign credit_send = credit_debt != 4'd0 || pop_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_q <= 1'b0;
      credit_debt <= '0;
      pin_credit <= 1'b0;
    end else begin
      pop_q <= pop;
      pin_credit <= credit_send;
      if (startup_count == CREDIT_LOAD_COUNT) begin
        credit_debt <= 4'(DEPTH);
      end else begin
        credit_debt <= credit_debt + {3'd0, pop_q} - {3'd0, credit_send};
      end
    end
  end

endmodule
