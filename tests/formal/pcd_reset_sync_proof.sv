// Reset synchroniser proof

module pcd_reset_sync_proof (
  input logic clk,
  input logic rst_n
);

  logic rst_sync_n;

  pcd_reset_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(rst_sync_n)
  );

  // Start in reset
  // Before the first reset the flops hold any value, and the block's state means nothing until rst_n has been low.
  always_comb begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  // Never fall on a clock edge
  // With rst_n high before and after an edge, the output does not go from high to low at that edge. It falls only
  // through its clear, which the constraints time from rst_n.
  always_ff @(posedge clk) begin
    if (!$initstate && $past(rst_n) && rst_n && $past(rst_sync_n)) begin
      assert (rst_sync_n);
    end
  end

endmodule
