// Engine configuration

module pcd_eng_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        cfg_last,
  input  logic [7:0]  cfg_addr,
  input  logic [63:0] cfg_data,
  input  logic        load,
  input  logic [2:0]  table_select,
  input  logic [2:0]  chase_step,
  output logic [47:0] zone_table,
  output logic [3:0]  scale,
  output logic [5:0]  fallback,
  output logic [3:0]  hard_limit,
  output logic [3:0]  chase_passes
);

  localparam int WIDTH = 7 * 48 + 32 + 48 + 8;
  localparam logic [47:0] RESET_TABLE [7] = '{
    48'h7df7df7df7e1,
    48'h7df7df7df021,
    48'h7df7df7cada1,
    48'h7df7df3c0c61,
    48'h7df7d21baba1,
    48'h7df50a036b21,
    48'h7d6344f33aa1
  };

  logic        write_valid;
  logic        write_last;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic        broadcast;
  logic        last_seen;
  logic        load_waiting;
  logic        load_now;
  logic [WIDTH-1:0] shadow;
  logic [WIDTH-1:0] active;
  logic [WIDTH-1:0] reset_value;
  logic [47:0] tables [7];
  logic [31:0] scales;
  logic [47:0] fallbacks;
  logic [7:0]  limits;

  // Register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
      write_last <= cfg_last;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_data;
  end

  // Reset values
  for (genvar index = 0; index < 7; index++) begin : g_reset_table
    assign reset_value[48*index +: 48] = RESET_TABLE[index];
  end
  assign reset_value[336 +: 32] = 32'h44444444;
  assign reset_value[368 +: 48] = 48'h208208208208;
  assign reset_value[416 +: 8] = 8'h44;

  // Write the shadow copy, one gated clock per register
  for (genvar address = 0; address < 11; address++) begin : g_shadow
    if (address != 7) begin : g_register
      localparam int LOW = address < 7 ? 48 * address : address == 8 ? 336 : address == 9 ? 368 : 416;
      localparam int SIZE = address < 7 ? 48 : address == 8 ? 32 : address == 9 ? 48 : 8;
      logic shadow_clk;

      pcd_clock_gate u_gate (
        .clk(clk),
        .enable(!rst_n || (write_valid && write_addr == 8'(address))),
        .test_enable(scan_en),
        .gated_clk(shadow_clk)
      );

      logic [SIZE-1:0] value;

      always_ff @(posedge shadow_clk) begin
        if (!rst_n) begin
          value <= reset_value[LOW +: SIZE];
        end else begin
          value <= write_data[SIZE-1:0];
        end
      end

      assign shadow[LOW +: SIZE] = value;
    end
  end

  // Defer a load to the cycle after the last write of a broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast <= 1'b0;
      last_seen <= 1'b0;
      load_waiting <= 1'b0;
    end else begin
      last_seen <= write_valid && write_last;
      if (write_valid) begin
        broadcast <= !write_last;
      end
      if (load && (broadcast || write_valid)) begin
        load_waiting <= 1'b1;
      end else if (last_seen) begin
        load_waiting <= 1'b0;
      end
    end
  end

  assign load_now = (load && !broadcast && !write_valid) || (load_waiting && last_seen);

  // Copy the shadow into the active copy
  logic active_clk;

  pcd_clock_gate u_active_gate (
    .clk(clk),
    .enable(load_now),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= shadow;
  end

  // Select the entries of a pass
  for (genvar index = 0; index < 7; index++) begin : g_table
    assign tables[index] = active[48*index +: 48];
  end
  assign scales = active[336 +: 32];
  assign fallbacks = active[368 +: 48];
  assign limits = active[416 +: 8];

  assign zone_table = tables[table_select == 3'd7 ? 3'd6 : table_select];
  assign scale = scales[4*chase_step +: 4];
  assign fallback = fallbacks[6*chase_step +: 6];
  assign hard_limit = limits[3:0] == 4'd0 ? 4'd1 : limits[3:0];
  assign chase_passes = limits[7:4] == 4'd0 ? 4'd1 : limits[7:4];

endmodule
