// Chase flip cost

module pcd_chase_cost #(
  parameter int COUNT = 8
) (
  input  logic [COUNT-1:0]   bits,
  input  logic [3*COUNT-1:0] zones,
  input  logic [COUNT-1:0]   clean,
  input  logic [127:0]       scaled,
  input  logic [5:0]         fallback,
  output logic [9*COUNT-1:0] costs
);

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      logic [3:0] select;
      logic [7:0] base;
      logic [8:0] bonus;

      // Pick the scaled entry by bit value and zone
      select = {bits[i], zones[3*i +: 3]};
      base = scaled[8*select +: 8];

      // Add the fallback where the column was clean
      bonus = clean[i] ? {3'b000, fallback} : 9'd0;
      costs[9*i +: 9] = {base[7], base} + bonus;
    end
  end

endmodule
