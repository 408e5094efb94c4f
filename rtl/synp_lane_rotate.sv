// Rotates a ring of lanes up by a variable count.
module synp_lane_rotate #(
  parameter int LANES = 64,
  parameter int LANE_BITS = 9,
  parameter int AMOUNT_BITS = 6
) (
  input  logic [LANES-1:0][LANE_BITS-1:0] lanes_in,
  input  logic [AMOUNT_BITS-1:0]          amount,
  output logic [LANES-1:0][LANE_BITS-1:0] lanes_out
);

  localparam int BITS = LANES * LANE_BITS;

  logic [BITS-1:0] stage;

  always_comb begin
    stage = lanes_in;
    for (int step = 0; step < AMOUNT_BITS; step++) begin
      if (amount[step]) begin
        stage = (stage << (LANE_BITS << step)) | (stage >> (BITS - (LANE_BITS << step)));
      end
    end
    lanes_out = stage;
  end

endmodule
