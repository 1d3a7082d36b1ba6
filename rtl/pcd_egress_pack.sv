// Egress packer

module pcd_egress_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         egr_req,
  output logic         egr_long,
  input  logic         egr_credit,
  output logic         egr_valid,
  output logic         egr_last,
  output logic [255:0] egr_data,
  input  logic         send,
  input  logic         send_long,
  input  logic [35:0]  send_header,
  output logic         packet_done,
  output logic         payload_go,
  output logic         payload_credit,
  input  logic         payload_take,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [5:0]   word_index
);

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    PAYLOAD,
    FLUSH
  } state_t;

  state_t       state;
  logic         credit;
  logic [5:0]   available;
  logic         take_header;
  logic [35:0]  header;
  logic [15:0]  chunk [16];
  logic [15:0]  rotated [16];
  logic [15:0]  held [16];
  logic [3:0]   first_slot;
  logic         beat_ready;
  logic [255:0] beat;
  logic [255:0] flush_beat;
  logic         load_beat;
  logic [255:0] next_data;
  logic         next_last;
  logic         held_clk;
  logic         data_clk;

  // Register the credit pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= egr_credit;
    end
  end

  assign take_header = state == HEADER && available != 6'd0;
  assign payload_go = state == PAYLOAD;
  assign payload_credit = available != 6'd0;

  // Split the word's 240 payload bits into chunks and rotate them into beat slots
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      chunk[index] = word_data[16*index +: 16];
    end
    chunk[7][15:8] = word_data[135:128];
    for (int index = 8; index < 15; index++) begin
      chunk[index] = word_data[128 + 16*index - 120 +: 16];
    end
    chunk[15] = '0;

    // Rotate by the word index in four steps of 1, 2, 4 and 8 chunks
    rotated = chunk;
    for (int step = 0; step < 4; step++) begin
      logic [15:0] previous [16];
      previous = rotated;
      if (word_index[step]) begin
        for (int slot = 0; slot < 16; slot++) begin
          rotated[slot] = previous[(slot + (1 << step)) % 16];
        end
      end
    end
  end

  assign first_slot = 4'd0 - word_index[3:0];
  assign beat_ready = word_valid && payload_go && first_slot != 4'd0;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      beat[16*slot +: 16] = 4'(slot) >= first_slot ? rotated[slot] : held[slot];
      flush_beat[16*slot +: 16] = slot < 4 ? held[slot] : 16'd0;
    end
  end

  pcd_clock_gate u_held_gate (
    .clk(clk),
    .enable(word_valid && payload_go),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= rotated;
  end

  // Load the output register
  assign load_beat = take_header || beat_ready || state == FLUSH;
  assign next_data = take_header ? {220'd0, header} : state == FLUSH ? flush_beat : beat;
  assign next_last = take_header ? !egr_long : state == FLUSH;

  pcd_clock_gate u_data_gate (
    .clk(clk),
    .enable(load_beat),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    egr_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      available <= '0;
      header <= '0;
      egr_req <= 1'b0;
      egr_long <= 1'b0;
      egr_valid <= 1'b0;
      egr_last <= 1'b0;
      packet_done <= 1'b0;
    end else begin
      available <= available + {5'd0, credit} - {5'd0, take_header} - {5'd0, payload_take};
      egr_valid <= load_beat;
      egr_last <= load_beat && next_last;
      packet_done <= load_beat && next_last;
      if (credit) begin
        egr_req <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (send) begin
            state <= HEADER;
            header <= send_header;
            egr_req <= 1'b1;
            egr_long <= send_long;
          end
        end
        HEADER: begin
          if (take_header) begin
            state <= egr_long ? PAYLOAD : IDLE;
          end
        end
        PAYLOAD: begin
          if (word_valid && word_index == 6'd59) begin
            state <= FLUSH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
