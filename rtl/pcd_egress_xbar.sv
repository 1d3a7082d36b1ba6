// Egress allocator and collection

module pcd_egress_xbar (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [7:0]        egr_req,
  input  logic [7:0]        egr_long,
  output logic [7:0]        egr_credit,
  input  logic [7:0]        egr_valid,
  input  logic [7:0]        egr_last,
  input  logic [7:0][255:0] egr_data,
  input  logic              status_req,
  output logic              status_credit,
  input  logic              status_valid,
  input  logic [31:0]       status_data,
  output logic [1:0]        grant_valid,
  output logic [1:0]        grant_new,
  output logic [1:0]        grant_long,
  output logic [1:0][3:0]   grant_source,
  input  logic [1:0]        port_credit,
  input  logic [1:0]        port_done,
  input  logic [1:0]        left_valid,
  input  logic [1:0][3:0]   left_source,
  output logic [1:0]        write_valid,
  output logic [1:0]        write_last,
  output logic [1:0][255:0] write_data
);

  localparam int SOURCES = 9;
  localparam int SPINE = 8;

  // Engines collected by the west stage, beside the east stage's four
  localparam logic [7:0] WEST_ENGINES = 8'b0011_0011;

  logic [1:0][SOURCES-1:0] grant;
  logic [SOURCES-1:0]      source_req;
  logic [SOURCES-1:0]      source_long;
  logic [SOURCES-1:0]      source_granted;
  logic [1:0][SOURCES-1:0] source_waiting;
  // A port can hold 16 buffered packets of one source, one shown and one in flight
  logic [1:0][SOURCES-1:0][4:0] outstanding;
  logic [1:0][3:0]         round_robin;
  logic                    turn;
  logic                    pick_found;
  logic                    pick_port;
  logic [3:0]              pick_source;
  logic [SOURCES-1:0]      eligible;
  logic [1:0][SOURCES-1:0] left_select;
  logic                    offer_valid;
  logic                    offer_port;
  logic [3:0]              offer_source;

  // Register the engines' requests where they arrive from across the spine
  always_ff @(posedge clk) begin
    if (reset) begin
      source_req <= '0;
      source_long <= '0;
    end else begin
      source_req <= {status_req, egr_req};
      source_long <= {1'b0, egr_long};
    end
  end

  assign source_granted = grant[0] | grant[1];

  // Keep a source's packets on one port until the other port has sent them
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int source = 0; source < SOURCES; source++) begin
        source_waiting[port][source] = outstanding[port][source] != 5'd0;
      end
    end
  end

  // Offer one idle port every other cycle, alternating when both are idle
  always_comb begin
    if (!grant_valid[0] && !grant_valid[1]) begin
      pick_port = turn;
    end else begin
      pick_port = grant_valid[0];
    end
  end

  assign eligible = source_req & ~source_granted & ~source_waiting[!pick_port] & {SOURCES{!grant_valid[pick_port] && !offer_valid}};

  // Pick a source round-robin from the port's pointer. The spine's status
  // packets go first, because they are single beats and a full status queue
  // holds up the ingress ports.
  always_comb begin
    pick_found = 1'b0;
    pick_source = '0;
    for (int step = 2 * SOURCES - 1; step >= 0; step--) begin
      if (step >= int'(round_robin[pick_port]) && eligible[step % SOURCES]) begin
        pick_found = 1'b1;
        pick_source = 4'(step % SOURCES);
      end
    end
    if (eligible[SPINE]) begin
      pick_source = 4'(SPINE);
    end
  end

  // Register the pick and grant it in the next cycle, when nothing else can grant
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= pick_found;
    end
  end

  always_ff @(posedge clk) begin
    offer_port <= pick_port;
    offer_source <= pick_source;
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int source = 0; source < SOURCES; source++) begin
        left_select[port][source] = left_valid[port] && (left_source[port] == 4'(source) || (source == SPINE && left_source[port] == 4'd15));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= '0;
      grant_valid <= '0;
      grant_new <= '0;
      grant_long <= '0;
      round_robin <= '0;
      turn <= 1'b0;
      outstanding <= '0;
    end else begin
      grant_new <= '0;
      for (int port = 0; port < 2; port++) begin
        if (port_done[port]) begin
          grant[port] <= '0;
          grant_valid[port] <= 1'b0;
        end else if (offer_valid && offer_port == 1'(port)) begin
          grant[port] <= SOURCES'(1) << offer_source;
          grant_valid[port] <= 1'b1;
          grant_new[port] <= 1'b1;
          grant_long[port] <= source_long[offer_source];
          round_robin[port] <= (offer_source == 4'(SOURCES - 1)) ? 4'd0 : offer_source + 4'd1;
        end
        for (int source = 0; source < SOURCES; source++) begin
          outstanding[port][source] <= outstanding[port][source] + {4'd0, offer_valid && offer_port == 1'(port) && offer_source == 4'(source)} - {4'd0, left_select[port][source]};
        end
      end
      if (offer_valid) begin
        turn <= !offer_port;
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      grant_source[port] = 4'd15;
      for (int source = 0; source < SPINE; source++) begin
        if (grant[port][source]) begin
          grant_source[port] = 4'(source);
        end
      end
    end
  end

  // Pass each credit to the granted source from a flop
  always_ff @(posedge clk) begin
    if (reset) begin
      egr_credit <= '0;
      status_credit <= 1'b0;
    end else begin
      egr_credit <= ({8{port_credit[0]}} & grant[0][7:0]) | ({8{port_credit[1]}} & grant[1][7:0]);
      status_credit <= (port_credit[0] && grant[0][SPINE]) || (port_credit[1] && grant[1][SPINE]);
    end
  end

  // Collect the engines' beats in a west and an east stage for each port
  logic [1:0][1:0]        stage_valid;
  logic [1:0][1:0]        stage_last;
  logic [1:0][1:0][255:0] stage_data;

  for (genvar port = 0; port < 2; port++) begin : g_port
    for (genvar side = 0; side < 2; side++) begin : g_side
      logic [7:0]   member;
      logic [7:0]   hit;
      logic [255:0] data;
      logic         side_clk;
      logic         valid_q;
      logic         last_q;
      logic [255:0] data_q;

      assign member = side == 0 ? WEST_ENGINES : ~WEST_ENGINES;
      assign hit = member & grant[port][7:0] & egr_valid;

      always_comb begin
        data = '0;
        for (int engine = 0; engine < 8; engine++) begin
          data = data | (egr_data[engine] & {256{member[engine] && grant[port][engine]}});
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= |hit;
        end
      end

      pcd_clock_gate u_gate (
        .clk(clk),
        .enable(|hit),
        .test_enable(scan_en),
        .gated_clk(side_clk)
      );

      always_ff @(posedge side_clk) begin
        last_q <= |(hit & egr_last);
        data_q <= data;
      end

      assign stage_valid[port][side] = valid_q;
      assign stage_last[port][side] = last_q;
      assign stage_data[port][side] = data_q;
    end

    // Merge the two stages and the spine's status beat at the port
    logic status_hit;

    assign status_hit = status_valid && grant[port][SPINE];
    assign write_valid[port] = stage_valid[port][0] || stage_valid[port][1] || status_hit;
    assign write_last[port] = (stage_valid[port][0] && stage_last[port][0]) || (stage_valid[port][1] && stage_last[port][1]) || status_hit;
    assign write_data[port] = (stage_data[port][0] & {256{stage_valid[port][0]}}) | (stage_data[port][1] & {256{stage_valid[port][1]}}) | ({224'd0, status_data} & {256{status_hit}});
  end

endmodule
