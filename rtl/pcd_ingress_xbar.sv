// Ingress crossbar

module pcd_ingress_xbar (
  input  logic              clk,
  input  logic              reset,
  input  logic [3:0][7:0]   port_valid,
  input  logic [3:0]        port_last,
  input  logic [3:0]        port_error,
  input  logic [3:0][127:0] port_data,
  input  logic              decision_valid,
  input  logic [1:0]        decision_port,
  input  logic [1:0]        decision_action,
  input  logic [2:0]        decision_engine,
  input  logic [7:0]        in_credit,
  output logic [7:0]        in_valid,
  output logic [7:0]        in_last,
  output logic [7:0]        in_error,
  output logic [7:0][127:0] in_data,
  output logic [31:0]       credit_count,
  output logic [7:0]        credit_return,
  output logic [7:0]        slice_done
);

  localparam logic [1:0] ACTION_STREAM = 2'd0;

  localparam int FIFO_DEPTH = 8;

  logic route;

  assign route = decision_valid && decision_action == ACTION_STREAM;

  for (genvar engine = 0; engine < 8; engine++) begin : g_slice
    logic [3:0]   select;
    logic [3:0]   valid;
    logic [127:0] data;
    logic [3:0]   credits;
    logic [3:0]   credits_next;
    logic         returned;
    logic         done;

    // Hold the port of the packet being routed
    always_ff @(posedge clk) begin
      if (reset) begin
        select <= '0;
      end else if (route && decision_engine == 3'(engine)) begin
        select <= 4'd1 << decision_port;
      end
    end

    // Select the beat of that port
    always_comb begin
      data = '0;
      for (int port = 0; port < 4; port++) begin
        valid[port] = select[port] && port_valid[port][engine];
        data = data | (port_data[port] & {128{select[port]}});
      end
    end

    assign in_valid[engine] = |valid;
    assign in_last[engine] = |(valid & port_last);
    assign in_error[engine] = |(valid & port_error);
    assign in_data[engine] = data;

    // Count the free entries of the engine's input FIFO, and pass each return on
    assign credits_next = credits + {3'd0, in_credit[engine]} - {3'd0, in_valid[engine]};

    always_ff @(posedge clk) begin
      if (reset) begin
        credits <= 4'(FIFO_DEPTH);
        returned <= 1'b0;
        done <= 1'b0;
      end else begin
        credits <= credits_next;
        returned <= in_credit[engine];
        done <= in_valid[engine] && in_last[engine];
      end
    end

    assign credit_count[4*engine +: 4] = credits;
    assign credit_return[engine] = returned;
    assign slice_done[engine] = done;
  end

endmodule
