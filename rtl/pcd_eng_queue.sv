// Pending word queue

module pcd_eng_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic [5:0]   push_word,
  input  logic [1:0]   push_wait,
  input  logic [13:0]  push_syndrome,
  output logic [2:0]   count,
  output logic         head_ready,
  output logic [255:0] head_data,
  output logic [5:0]   head_word,
  input  logic         pop,
  output logic         zone_request,
  output logic [5:0]   zone_word,
  input  logic         zone_grant,
  input  logic         zone_invalidate,
  input  logic [767:0] zone_rdata,
  input  logic         zone_rvalid,
  output logic         zone_busy,
  output logic         row_valid,
  input  logic         row_ready,
  output logic [6:0]   row_index,
  output logic [127:0] row_bits,
  output logic [383:0] row_zone,
  output logic [6:0]   row_syndrome,
  input  logic         result_valid,
  input  logic [6:0]   result_index,
  input  logic [127:0] result_bits
);

  localparam int POINTER = $clog2(DEPTH);

  logic [127:0]       data [DEPTH][2];
  logic [5:0]         word [DEPTH];
  logic [1:0]         waiting [DEPTH];
  logic [1:0]         offered [DEPTH];
  logic [6:0]         syndrome [DEPTH][2];
  logic [DEPTH-1:0]   valid;
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic               found;
  logic [POINTER-1:0] submit;
  logic               submit_half;
  logic               zone_loaded;
  logic               zone_reading;
  logic [5:0]         zone_loaded_word;
  logic               accept;
  logic               offer;
  logic               offer_valid;
  logic [POINTER-1:0] offer_entry;
  logic               offer_half;

  // Find the oldest word with a row still to submit
  always_comb begin
    found = 1'b0;
    submit = head;
    for (int offset = DEPTH - 1; offset >= 0; offset--) begin
      logic [POINTER-1:0] entry;
      entry = head + POINTER'(offset);
      if (valid[entry] && offered[entry] != 2'd0) begin
        found = 1'b1;
        submit = entry;
      end
    end
    submit_half = !offered[submit][0];
  end

  // Read the zone counts of that word again, so that the read path never
  // carries the 768 zone bits of every word
  assign zone_request = found && !zone_reading && !(zone_loaded && zone_loaded_word == word[submit]);
  assign zone_word = word[submit];
  assign zone_busy = zone_reading || offer_valid;

  // Offer its failing rows to the Chase unit from registers, a row at a time
  assign offer = found && zone_loaded && zone_loaded_word == word[submit] && !offer_valid;
  assign row_valid = offer_valid;
  assign row_index = {word[offer_entry], offer_half};
  assign row_bits = data[offer_entry][offer_half];
  assign row_syndrome = syndrome[offer_entry][offer_half];
  assign accept = offer_valid && row_ready;

  always_comb begin
    for (int column = 0; column < 128; column++) begin
      for (int macro = 0; macro < 3; macro++) begin
        row_zone[3*column + macro] = zone_rdata[256*macro + 128*offer_half + column];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_entry <= '0;
      offer_half <= 1'b0;
    end else if (accept || zone_invalidate) begin
      offer_valid <= 1'b0;
    end else if (offer) begin
      offer_valid <= 1'b1;
      offer_entry <= submit;
      offer_half <= submit_half;
    end
  end

  assign head_ready = valid[head] && waiting[head] == 2'd0;
  assign head_data = {data[head][1], data[head][0]};
  assign head_word = word[head];

  // Store words, one gated clock per row
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic row_clk;
      logic pushed;
      logic resolved;

      assign pushed = push && tail == POINTER'(entry);
      assign resolved = result_valid && valid[entry] && word[entry] == result_index[6:1]
                     && result_index[0] == half[0];

      pcd_clock_gate u_gate (
        .clk(clk),
        .enable(pushed || resolved),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      logic [127:0] value;

      always_ff @(posedge row_clk) begin
        value <= pushed ? push_data[128*half +: 128] : result_bits;
      end

      assign data[entry][half] = value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      zone_loaded <= 1'b0;
      zone_reading <= 1'b0;
      zone_loaded_word <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        word[entry] <= '0;
        waiting[entry] <= '0;
        offered[entry] <= '0;
        syndrome[entry][0] <= '0;
        syndrome[entry][1] <= '0;
      end
    end else begin
      count <= count + {2'd0, push} - {2'd0, pop};
      if (push) begin
        tail <= tail + POINTER'(1);
        valid[tail] <= 1'b1;
        word[tail] <= push_word;
        waiting[tail] <= push_wait;
        offered[tail] <= push_wait;
        syndrome[tail][0] <= push_syndrome[6:0];
        syndrome[tail][1] <= push_syndrome[13:7];
      end
      if (pop) begin
        head <= head + POINTER'(1);
        valid[head] <= 1'b0;
      end
      if (accept) begin
        offered[offer_entry][offer_half] <= 1'b0;
      end
      if (result_valid) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (valid[entry] && word[entry] == result_index[6:1]) begin
            waiting[entry][result_index[0]] <= 1'b0;
          end
        end
      end

      // Track the word held in the zone read registers
      if (zone_invalidate) begin
        zone_loaded <= 1'b0;
        zone_reading <= 1'b0;
      end else if (zone_request && zone_grant) begin
        zone_reading <= 1'b1;
        zone_loaded <= 1'b0;
        zone_loaded_word <= word[submit];
      end else if (zone_reading && zone_rvalid) begin
        zone_reading <= 1'b0;
        zone_loaded <= 1'b1;
      end
    end
  end

endmodule
