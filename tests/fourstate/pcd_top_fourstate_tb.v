// Four-state reset benches

`timescale 1ns/1ps

module pcd_top_fourstate_tb;

  localparam int RUN_EDGES = 48;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [3:0]   ing_valid = '0;
  logic [3:0]   ing_last = '0;
  logic [127:0] ing_data = '0;
  wire  [3:0]   ing_credit;
  wire  [1:0]   egr_valid;
  wire  [1:0]   egr_last;
  logic [1:0]   egr_ready = 2'b11;
  int           errors = 0;
  int           credits [0:3];
  int           first_credit [0:3];
  int           edge_count;
  logic         in_reset = 1'b0;

  pcd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing0_valid(ing_valid[0]),
    .ing0_last(ing_last[0]),
    .ing0_data(ing_data),
    .ing0_credit(ing_credit[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_last(ing_last[1]),
    .ing1_data(ing_data),
    .ing1_credit(ing_credit[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_last(ing_last[2]),
    .ing2_data(ing_data),
    .ing2_credit(ing_credit[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_last(ing_last[3]),
    .ing3_data(ing_data),
    .ing3_credit(ing_credit[3]),
    .egr0_valid(egr_valid[0]),
    .egr0_last(egr_last[0]),
    .egr0_data(),
    .egr0_ready(egr_ready[0]),
    .egr1_valid(egr_valid[1]),
    .egr1_last(egr_last[1]),
    .egr1_data(),
    .egr1_ready(egr_ready[1]),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  always #0.4444 clk = ~clk;

  // Check the control outputs after each rising edge
  task automatic check_outputs(input int edge_number, input logic after_release);
    for (int port = 0; port < 4; port++) begin
      if (ing_credit[port] === 1'bx || ing_credit[port] === 1'bz) begin
        errors++;
        $display("ERROR edge %0d: ing%0d_credit is %b", edge_number, port, ing_credit[port]);
      end else if (!after_release && ing_credit[port] !== 1'b0) begin
        errors++;
        $display("ERROR edge %0d: ing%0d_credit is high during reset", edge_number, port);
      end else if (after_release && ing_credit[port] === 1'b1) begin
        credits[port]++;
        if (first_credit[port] < 0) begin
          first_credit[port] = edge_number;
        end
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (egr_valid[port] !== 1'b0) begin
        errors++;
        $display("ERROR edge %0d: egr%0d_valid is %b with no traffic", edge_number, port, egr_valid[port]);
      end
      if (egr_last[port] === 1'bx || egr_last[port] === 1'bz) begin
        errors++;
        $display("ERROR edge %0d: egr%0d_last is %b", edge_number, port, egr_last[port]);
      end
    end
  endtask

  initial begin
    for (int port = 0; port < 4; port++) begin
      credits[port] = 0;
      first_credit[port] = -1;
    end
    $display("Start: every flop and macro word unknown, rst_n high for 2 cycles");
    repeat (2) @(posedge clk);

    // Drop rst_n between edges and hold it for 8 cycles
    #0.2 rst_n = 1'b0;
    $display("rst_n low, held for 8 cycles");
    for (int cycle = 1; cycle <= 8; cycle++) begin
      @(posedge clk);
      #0.1 check_outputs(-cycle, 1'b0);
    end

    // Release between edges and count from edge 0
    #0.1 rst_n = 1'b1;
    $display("rst_n high, checking %0d edges", RUN_EDGES);
    for (edge_count = 0; edge_count < RUN_EDGES; edge_count++) begin
      @(posedge clk);
      #0.1 check_outputs(edge_count, 1'b1);
    end

    // Each port returns its 8 credits from edge 16, or one edge later
    for (int port = 0; port < 4; port++) begin
      $display("ing%0d_credit: %0d pulses, the first at edge %0d", port, credits[port], first_credit[port]);
      if (credits[port] != 8 || first_credit[port] < 16 || first_credit[port] > 17) begin
        errors++;
        $display("ERROR ing%0d_credit: expected 8 pulses from edge 16 or 17", port);
      end
    end
    if (errors) begin
      $display("FAIL: pcd_top, %0d errors", errors);
    end else begin
      $display("PASS: pcd_top, no unknown control output after reset, %0d edges checked", RUN_EDGES + 8);
    end
    $finish;
  end

endmodule

module pcd_engine_fourstate_tb;

  localparam int RUN_EDGES = 48;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  wire  in_credit;
  wire  egr_req;
  wire  egr_long;
  wire  egr_valid;
  wire  egr_last;
  wire  ctl_fail_req;
  wire  ctl_close_req;
  wire  ctl_free;
  int   errors = 0;
  int   known_from [0:7];

  pcd_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .in_valid(1'b0),
    .in_last(1'b0),
    .in_error(1'b0),
    .in_data('0),
    .in_credit(in_credit),
    .cfg_valid(1'b0),
    .cfg_last(1'b0),
    .cfg_addr('0),
    .cfg_data('0),
    .egr_req(egr_req),
    .egr_long(egr_long),
    .egr_credit(1'b0),
    .egr_valid(egr_valid),
    .egr_last(egr_last),
    .egr_data(),
    .ctl_fail_req(ctl_fail_req),
    .ctl_wait_ok(1'b0),
    .ctl_wait_no(1'b0),
    .ctl_close_req(ctl_close_req),
    .ctl_close_ack(1'b0),
    .ctl_release(1'b0),
    .ctl_free(ctl_free)
  );

  always #0.4444 clk = ~clk;

  // Check the control outputs after each rising edge
  task automatic check_outputs(input int edge_number, input logic after_release);
    logic [7:0] outputs;
    string      names [0:7];
    names = '{"in_credit", "egr_req", "egr_long", "egr_valid", "egr_last", "ctl_fail_req", "ctl_close_req",
              "ctl_free"};
    outputs = {ctl_free, ctl_close_req, ctl_fail_req, egr_last, egr_valid, egr_long, egr_req, in_credit};
    for (int index = 0; index < 8; index++) begin
      if (outputs[index] !== 1'bx && outputs[index] !== 1'bz && known_from[index] == 999) begin
        known_from[index] = edge_number;
      end
      if (after_release && (outputs[index] === 1'bx || outputs[index] === 1'bz)) begin
        errors++;
        $display("ERROR edge %0d: %s is %b", edge_number, names[index], outputs[index]);
      end else if (after_release && outputs[index] !== 1'b0) begin
        errors++;
        $display("ERROR edge %0d: %s is high in an idle engine", edge_number, names[index]);
      end
    end
  endtask

  initial begin
    for (int index = 0; index < 8; index++) begin
      known_from[index] = 999;
    end
    $display("Start: every flop and macro word unknown, rst_n high for 2 cycles");
    repeat (2) @(posedge clk);

    // The engine samples rst_n, so change it between edges
    #0.2 rst_n = 1'b0;
    $display("rst_n low, held for 8 cycles");
    for (int cycle = 1; cycle <= 8; cycle++) begin
      @(posedge clk);
      #0.1 check_outputs(-cycle, 1'b0);
    end
    #0.1 rst_n = 1'b1;
    $display("rst_n high, checking %0d edges", RUN_EDGES);
    for (int edge_number = 0; edge_number < RUN_EDGES; edge_number++) begin
      @(posedge clk);
      #0.1 check_outputs(edge_number, 1'b1);
    end
    $display("First known edge (negative in reset): in_credit %0d, egr_req %0d, egr_long %0d, egr_valid %0d, egr_last %0d, ctl_fail_req %0d, ctl_close_req %0d, ctl_free %0d",
             known_from[0], known_from[1], known_from[2], known_from[3], known_from[4], known_from[5], known_from[6],
             known_from[7]);
    if (errors) begin
      $display("FAIL: pcd_engine, %0d errors", errors);
    end else begin
      $display("PASS: pcd_engine, no unknown control output after reset, %0d edges checked", RUN_EDGES);
    end
    $finish;
  end

endmodule
