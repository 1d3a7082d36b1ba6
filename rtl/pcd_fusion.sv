// Retry plane fusion

module pcd_fusion (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [3:0]   beat_count,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic         word_end,
  input  logic         word_error,
  output logic         word_pop,
  output logic         zone_ce,
  output logic         zone_we,
  output logic [5:0]   zone_addr,
  output logic [767:0] zone_wdata,
  input  logic [767:0] zone_rdata,
  input  logic         zone_rvalid,
  output logic         active,
  output logic         done,
  output logic         error
);

  logic       state_clk;
  logic [6:0] read_word;
  logic [5:0] write_word;
  logic [1:0] outstanding;
  logic [2:0] history;
  logic       ended;
  logic       read;
  logic       consume;
  logic       cut_word;
  logic [4:0] beats_needed;

  // Issue zone reads ahead while the plane's beats are in the buffer
  assign beats_needed = {2'd0, outstanding, 1'b0} + 5'd2;
  assign read = active && !ended && !read_word[6] && {1'b0, beat_count} >= beats_needed
             && !history[0] && !history[2];
  assign consume = active && zone_rvalid && outstanding != 2'd0;
  assign cut_word = active && !ended && outstanding == 2'd0 && word_valid && word_error;
  assign word_pop = (consume && !ended) || cut_word;

  // Add the plane into the zone counts, saturating at 7
  always_comb begin
    for (int column = 0; column < 256; column++) begin
      logic [2:0] count;
      count = {zone_rdata[512 + column], zone_rdata[256 + column], zone_rdata[column]};
      if (word_data[column] && count != 3'd7) begin
        count = count + 3'd1;
      end
      zone_wdata[column] = count[0];
      zone_wdata[256 + column] = count[1];
      zone_wdata[512 + column] = count[2];
    end
  end

  assign zone_ce = read || (consume && !ended && word_valid);
  assign zone_we = !read;
  assign zone_addr = read ? read_word[5:0] : write_word;

  pcd_clock_gate u_state_gate (
    .clk(clk),
    .enable(!rst_n || start || active || done),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_word <= '0;
      write_word <= '0;
      outstanding <= '0;
      history <= '0;
      ended <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= 1'b0;
      history <= {history[1:0], read};
      outstanding <= outstanding + {1'b0, read} - {1'b0, consume};
      if (start) begin
        active <= 1'b1;
        read_word <= '0;
        write_word <= '0;
        ended <= 1'b0;
        error <= 1'b0;
      end else if (active) begin
        if (read) begin
          read_word <= read_word + 7'd1;
        end

        // Take the plane's word as its zone word returns
        if (consume && !ended) begin
          write_word <= write_word + 6'd1;
          if (!word_valid || word_end) begin
            ended <= 1'b1;
            error <= !word_valid || word_error;
          end
        end else if (cut_word) begin
          ended <= 1'b1;
          error <= 1'b1;
        end

        if (ended && outstanding == 2'd0 && !read) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
