// Engine input FIFO

module pcd_eng_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic         in_error,
  input  logic [127:0] in_data,
  output logic         in_credit,
  output logic         header_valid,
  output logic [3:0]   header_type,
  output logic [15:0]  header_tag,
  output logic         header_end,
  input  logic         header_pop,
  input  logic         header_drain,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic         word_end,
  output logic         word_error,
  input  logic         word_pop,
  output logic [3:0]   beat_count
);

  localparam int DEPTH = 8;

  logic         pin_valid;
  logic         pin_last;
  logic         pin_error;
  logic [127:0] pin_data;
  logic [129:0] entry [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic [129:0] head;
  logic         head_valid;
  logic         head_last;
  logic         in_packet;
  logic         draining;
  logic [6:0]   row;
  logic         hold_valid;
  logic         hold_last;
  logic [127:0] hold_data;
  logic         hold_load;
  logic         pop;
  logic         row_pop;

  // Register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_last <= 1'b0;
      pin_error <= 1'b0;
    end else begin
      pin_valid <= in_valid;
      pin_last <= in_last;
      pin_error <= in_error;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= in_data;
  end

  // Store beats, one gated clock per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    pcd_clock_gate u_gate (
      .clk(clk),
      .enable(pin_valid && write_pointer == 3'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [129:0] value;

    always_ff @(posedge entry_clk) begin
      value <= {pin_error, pin_last, pin_data};
    end

    assign entry[index] = value;
  end

  assign head = entry[read_pointer];
  assign head_valid = count != 4'd0;
  assign head_last = head[128];

  // Classify the head beat
  assign header_valid = head_valid && !in_packet;
  assign header_type = head[19:16];
  assign header_tag = head[15:0];
  assign header_end = head_last;

  // Pair row beats into a word
  assign hold_load = in_packet && !draining && head_valid && !hold_valid;
  assign word_valid = hold_valid && (hold_last || (head_valid && in_packet));
  assign word_data = {head[127:0], hold_data};
  assign word_end = hold_last || head_last;
  assign word_error = hold_last || (head_last && (head[129] || row != 7'd127));
  assign row_pop = hold_load || (word_pop && word_valid && !hold_last) || (in_packet && draining && head_valid);
  assign pop = (header_pop && header_valid) || row_pop;
  assign beat_count = count + {3'd0, hold_valid};

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data <= head[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_packet <= 1'b0;
      draining <= 1'b0;
      row <= '0;
      hold_valid <= 1'b0;
      hold_last <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      in_credit <= pop;
      if (pin_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, pin_valid} - {3'd0, pop};

      // Track the packet
      if (header_pop && header_valid) begin
        in_packet <= !head_last;
        draining <= header_drain;
        row <= '0;
      end else if (row_pop) begin
        row <= row + 7'd1;
        if (head_last) begin
          in_packet <= 1'b0;
          draining <= 1'b0;
        end
      end

      // Hold the first row of a word
      if (hold_load) begin
        hold_valid <= 1'b1;
        hold_last <= head_last;
      end else if (word_pop && word_valid) begin
        hold_valid <= 1'b0;
        hold_last <= 1'b0;
      end
    end
  end

endmodule
