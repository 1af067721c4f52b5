// Bound into the top by scripts/power_up.sh alone, so that the bench keeps to the top's ports. Every
// lane's rst_n must be low at each clk edge that finds the rst_n pin low, from the first edge after
// power-up on; the first edge is seen only with random power-up state.
module lane_reset_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       test_mode,
  input logic [5:0] lane_rst_n
);

  int misses = 0;

  always @(posedge clk) begin
    if (!rst_n && !test_mode && lane_rst_n != 6'b0) begin
      misses++;
      $display("ERROR lane rst_n %b at a clk edge with rst_n low", lane_rst_n);
    end
  end

  final $display("power_up: %0d clk edges with a lane out of reset while rst_n was low", misses);

endmodule

bind bvh_builder lane_reset_monitor u_lane_reset_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .test_mode  (test_mode),
  .lane_rst_n (lane_rst_n)
);
