// Egress output stage

module pcd_egress_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic         beat_first,
  input  logic [255:0] beat_data,
  output logic         moved,
  output logic         left_valid,
  output logic [3:0]   left_source,
  output logic         retry_sent,
  output logic [3:0]   retry_source,
  output logic         pin_valid,
  output logic         pin_last,
  output logic [255:0] pin_data,
  input  logic         pin_ready
);

  localparam logic [3:0] STATUS_RETRY = 4'd2;
  localparam logic [3:0] SOURCE_SPINE = 4'd15;

  logic [1:0][255:0] skid_data;
  logic [1:0]        skid_last;
  logic [1:0]        skid_first;
  logic [1:0]        skid_count;
  logic              skid_read;
  logic              skid_write;
  logic              pin_first;
  logic              load;
  logic              move;
  logic              from_skid;
  logic              bypass;
  logic              push;
  logic              pop;
  logic [3:0]        packet_source;

  // Load the pin register when it is empty or its beat moves
  // pin_ready is used only here, beside the north pins, so it drives no wire back to the spine buffer.
  assign load = !pin_valid || pin_ready;
  assign move = pin_valid && pin_ready;
  assign from_skid = skid_count != 2'd0;
  assign bypass = load && !from_skid && beat_valid;
  assign pop = load && from_skid;
  assign push = beat_valid && !bypass;

  // Hold beats that arrive while the pin register is full
  for (genvar index = 0; index < 2; index++) begin : g_skid
    logic skid_clk;

    pcd_clock_gate u_gate (
      .clk(clk),
      .enable(push && skid_write == 1'(index)),
      .test_enable(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data[index] <= beat_data;
      skid_last[index] <= beat_last;
      skid_first[index] <= beat_first;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      skid_count <= '0;
      pin_valid <= 1'b0;
      pin_last <= 1'b0;
      moved <= 1'b0;
    end else begin
      skid_read <= skid_read ^ pop;
      skid_write <= skid_write ^ push;
      skid_count <= skid_count + 2'(push) - 2'(pop);
      pin_valid <= load ? from_skid || beat_valid : pin_valid;
      pin_last <= pop || bypass ? (from_skid ? skid_last[skid_read] : beat_last) : pin_last;
      moved <= move;
    end
  end

  // Fill the pin register from the oldest skid entry, or straight from the spine
  logic pin_clk;

  pcd_clock_gate u_pin_gate (
    .clk(clk),
    .enable(pop || bypass),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= from_skid ? skid_data[skid_read] : beat_data;
    pin_first <= from_skid ? skid_first[skid_read] : beat_first;
  end

  // Report packets leaving, and retry requests for the wait timers
  always_ff @(posedge clk) begin
    if (reset) begin
      left_valid <= 1'b0;
      retry_sent <= 1'b0;
    end else begin
      left_valid <= move && pin_last;
      retry_sent <= move && pin_first && pin_data[19:16] == STATUS_RETRY && pin_data[35:32] != SOURCE_SPINE;
    end
  end

  always_ff @(posedge clk) begin
    if (move && pin_first) begin
      packet_source <= pin_data[35:32];
    end
    left_source <= pin_first ? pin_data[35:32] : packet_source;
    retry_source <= pin_data[35:32];
  end

endmodule
