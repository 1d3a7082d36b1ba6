// Egress port

module pcd_egress_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         stage_reset,
  input  logic         scan_en,
  input  logic         grant_valid,
  input  logic         grant_new,
  input  logic         grant_long,
  input  logic [3:0]   grant_source,
  output logic         credit,
  input  logic         write_valid,
  input  logic         write_last,
  input  logic [255:0] write_data,
  output logic         done,
  output logic         left_valid,
  output logic [3:0]   left_source,
  output logic         retry_sent,
  output logic [3:0]   retry_source,
  output logic         pin_valid,
  output logic         pin_last,
  output logic [255:0] pin_data,
  input  logic         pin_ready
);

  // A credit returns as a data beat in the buffer about 12 cycles after it is
  // sent: the spine's credit flop, the engine's pin flop and credit count, the
  // engine's macro read and gearbox, its beat flop, the collection stage and
  // the buffer write. Four spare entries cover the three gearbox bubbles of a
  // long packet, so the depth is 12 + 4.
  localparam int DEPTH = 16;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int START_BEATS = 6;

  localparam logic [5:0] LENGTH_LONG = 6'd58;
  localparam logic [5:0] LENGTH_SHORT = 6'd1;

  logic [255:0]     entry_data [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_first;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]        read_select;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   reserved;
  logic [255:0]            head_data;
  logic                    head_last;
  logic                    head_first;
  logic [5:0]       remaining;
  logic [5:0]       remaining_now;
  logic             expect_first;
  logic [255:0]     stamped_data;
  logic             read;
  logic [DEPTH-1:0] next_select;
  logic [COUNT_BITS-1:0] next_count;
  logic             next_first;
  logic             next_last;
  logic             header_waits;
  logic             can_read;
  logic [1:0]       stage_credits;
  logic             stage_moved;

  // Send the packet's credits while the buffer has room
  assign remaining_now = grant_new ? (grant_long ? LENGTH_LONG : LENGTH_SHORT) : remaining;
  assign credit = grant_valid && remaining_now != 6'd0 && reserved < COUNT_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
    end else begin
      remaining <= remaining_now - {5'd0, credit};
    end
  end

  // Write the source field into each header
  assign done = write_valid && write_last;

  always_comb begin
    stamped_data = write_data;
    if (expect_first) begin
      stamped_data[35:32] = grant_source;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data_q;
    logic         last_q;
    logic         first_q;

    pcd_clock_gate u_gate (
      .clk(clk),
      .enable(write_valid && write_pointer == POINTER_BITS'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= stamped_data;
      last_q <= write_last;
      first_q <= expect_first;
    end

    assign entry_data[index] = data_q;
    assign entry_last[index] = last_q;
    assign entry_first[index] = first_q;
  end

  // Select the head entry by a one-hot pointer
  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    head_first = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data = head_data | (entry_data[index] & {256{read_select[index]}});
      head_last = head_last | (entry_last[index] && read_select[index]);
      head_first = head_first | (entry_first[index] && read_select[index]);
    end
  end

  // Send the head beat while the output stage has room
  // The stage sits beside the north pins and holds three beats, which covers its credit loop of three cycles
  // (read, pin move, returned move), so a packet still leaves at one beat a cycle. read crosses to the stage, so
  // it is taken from registers only.
  assign read = can_read && stage_credits != 2'd0;
  assign next_select = read ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;
  assign next_count = count + COUNT_BITS'(write_valid) - COUNT_BITS'(read);

  // Look ahead at the next head entry, which may be written in this cycle
  always_comb begin
    next_first = 1'b0;
    next_last = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      if (write_valid && write_pointer == POINTER_BITS'(index)) begin
        next_first = next_first | (expect_first && next_select[index]);
        next_last = next_last | (write_last && next_select[index]);
      end else begin
        next_first = next_first | (entry_first[index] && next_select[index]);
        next_last = next_last | (entry_last[index] && next_select[index]);
      end
    end
  end

  // Hold a long packet's header until START_BEATS of it are buffered, so the
  // gearbox bubbles behind it never show as idle cycles at the pins.
  assign header_waits = next_first && !next_last && next_count < COUNT_BITS'(START_BEATS);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
      reserved <= '0;
      expect_first <= 1'b1;
      stage_credits <= 2'd3;
      can_read <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
        expect_first <= write_last;
      end
      read_select <= next_select;
      count <= next_count;
      reserved <= reserved + COUNT_BITS'(credit) - COUNT_BITS'(read);
      stage_credits <= stage_credits - 2'(read) + 2'(stage_moved);
      can_read <= next_count != '0 && !header_waits;
    end
  end

  pcd_egress_stage u_stage (
    .clk(clk),
    .reset(stage_reset),
    .scan_en(scan_en),
    .beat_valid(read),
    .beat_last(head_last),
    .beat_first(head_first),
    .beat_data(head_data),
    .moved(stage_moved),
    .left_valid(left_valid),
    .left_source(left_source),
    .retry_sent(retry_sent),
    .retry_source(retry_source),
    .pin_valid(pin_valid),
    .pin_last(pin_last),
    .pin_data(pin_data),
    .pin_ready(pin_ready)
  );

endmodule
