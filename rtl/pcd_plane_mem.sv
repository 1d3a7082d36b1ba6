// Plane memories

module pcd_plane_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hard_ce,
  input  logic         hard_we,
  input  logic [5:0]   hard_addr,
  input  logic [255:0] hard_wdata,
  input  logic         hard_wdata_load,
  output logic [255:0] hard_rdata,
  input  logic         zone_ce,
  input  logic         zone_we,
  input  logic [5:0]   zone_addr,
  input  logic [767:0] zone_wdata,
  input  logic         zone_wdata_load,
  output logic [767:0] zone_rdata,
  output logic         zone_rvalid
);

  logic zone_reading;

  for (genvar index = 0; index < 4; index++) begin : g_macro
    logic         ce_next;
    logic         we_next;
    logic [5:0]   addr_next;
    logic [255:0] wdata_next;
    logic         wdata_load;
    logic         macro_ce;
    logic         macro_we;
    logic [5:0]   macro_addr;
    logic [255:0] macro_wdata;
    logic [255:0] macro_rdata;
    logic         reading;
    logic         wdata_clk;
    logic         rdata_clk;

    if (index == 0) begin : g_hard
      assign ce_next = hard_ce;
      assign we_next = hard_we;
      assign addr_next = hard_addr;
      assign wdata_next = hard_wdata;
      assign wdata_load = hard_wdata_load;
    end else begin : g_zone
      assign ce_next = zone_ce;
      assign we_next = zone_we;
      assign addr_next = zone_addr;
      assign wdata_next = zone_wdata[256*(index-1) +: 256];
      assign wdata_load = zone_wdata_load;
    end

    // Register the macro inputs beside its pins
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_ce <= 1'b0;
        macro_we <= 1'b0;
        macro_addr <= '0;
        reading <= 1'b0;
      end else begin
        macro_ce <= ce_next;
        macro_we <= we_next;
        macro_addr <= addr_next;
        reading <= macro_ce && !macro_we;
      end
    end

    // Load the write data whenever a write may follow, which keeps the gate
    // enable off the read and write decisions
    pcd_clock_gate u_wdata_gate (
      .clk(clk),
      .enable(wdata_load),
      .test_enable(scan_en),
      .gated_clk(wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      macro_wdata <= wdata_next;
    end

    pcd_sram_64x256 u_sram (
      .clk(clk),
      .ce(macro_ce),
      .we(macro_we),
      .addr(macro_addr),
      .wdata(macro_wdata),
      .rdata(macro_rdata)
    );

    // Capture read data in the cycle after the read
    logic [255:0] read_register;

    pcd_clock_gate u_rdata_gate (
      .clk(clk),
      .enable(reading),
      .test_enable(scan_en),
      .gated_clk(rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      read_register <= macro_rdata;
    end

    if (index == 0) begin : g_hard_read
      assign hard_rdata = read_register;
    end else begin : g_zone_read
      assign zone_rdata[256*(index-1) +: 256] = read_register;
    end

    if (index == 1) begin : g_zone_reading
      assign zone_reading = reading;
    end
  end

  // Mark the cycle in which the zone read registers hold new data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zone_rvalid <= 1'b0;
    end else begin
      zone_rvalid <= zone_reading;
    end
  end

endmodule
