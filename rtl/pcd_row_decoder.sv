// Row decoder

module pcd_row_decoder
  import pcd_gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [1:0]   out_corrected,
  output logic [1:0]   out_failing,
  output logic [13:0]  out_position,
  output logic [13:0]  out_syndrome
);

  localparam int GROUPS = 8;

  logic [7:0]  partial [2][GROUPS];
  logic [7:0]  partial_q [2][GROUPS];
  logic [7:0]  state [2];
  logic [7:0]  state_q [2];
  logic        valid_1;
  logic        valid_2;

  // Add up the syndrome and parity of each 16-bit group
  for (genvar half = 0; half < 2; half++) begin : g_row
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      always_comb begin
        partial[half][group] = '0;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          if (in_data[128*half + 16*group + bit_index]) begin
            partial[half][group] ^= {1'b1, gf_loc(7'(16*group + bit_index))};
          end
        end
      end
    end

    always_comb begin
      state[half] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        state[half] ^= partial_q[half][group];
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= partial;
    state_q <= state;
  end

  // Classify each row and locate a single error
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      out_corrected[half] <= state_q[half][7];
      out_failing[half] <= !state_q[half][7] && state_q[half][6:0] != 7'd0;
      out_position[7*half +: 7] <= gf_position(state_q[half][6:0]);
      out_syndrome[7*half +: 7] <= state_q[half][6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      out_valid <= valid_2;
    end
  end

endmodule
