// Reset copy

module pcd_reset_copy (
  input  logic clk,
  input  logic rst_sync_n,
  output logic rst_copy_n
);

  // Assert with the synchronised reset, release one edge after it
  // Every copy has the same inputs, so opt_merge would fold them all back into one flop that reaches across the die.
  // keep on the block marks the flop, and opt_merge leaves marked cells alone (a keep on the signal does not).
  (* keep *)
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      rst_copy_n <= 1'b0;
    end else begin
      rst_copy_n <= 1'b1;
    end
  end

endmodule
