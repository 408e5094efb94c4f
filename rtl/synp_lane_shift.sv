// Moves lanes up by a variable count, filling with zeros.
module synp_lane_shift #(
  parameter int IN_LANES = 4,
  parameter int OUT_LANES = 8,
  parameter int LANE_BITS = 9,
  parameter int AMOUNT_BITS = 3
) (
  input  logic [IN_LANES-1:0][LANE_BITS-1:0]  lanes_in,
  input  logic [AMOUNT_BITS-1:0]              amount,
  output logic [OUT_LANES-1:0][LANE_BITS-1:0] lanes_out
);

  logic [OUT_LANES*LANE_BITS-1:0] stage;

  always_comb begin
    stage = '0;
    stage[IN_LANES*LANE_BITS-1:0] = lanes_in;
    for (int step = 0; step < AMOUNT_BITS; step++) begin
      if (amount[step]) begin
        stage = stage << (LANE_BITS << step);
      end
    end
    lanes_out = stage;
  end

endmodule
