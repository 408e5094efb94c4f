// Three-stage reset synchronizer.
module synp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [2:0] stage;

  // No ASAP7 scan flop has an asynchronous reset, so the pin is sampled like data.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  assign rst = ~stage[2];

endmodule
