// Half of a SipRound: two additions, each followed by a rotation and an exclusive OR.
module synp_siphash_half #(
  parameter int ROTATE_B = 13,
  parameter int ROTATE_D = 16
) (
  input  logic [63:0] a_in,
  input  logic [63:0] b_in,
  input  logic [63:0] c_in,
  input  logic [63:0] d_in,
  output logic [63:0] a_out,
  output logic [63:0] b_out,
  output logic [63:0] c_out,
  output logic [63:0] d_out
);

  logic [63:0] a_sum;
  logic [63:0] c_sum;

  synp_prefix_adder #(.WIDTH(64)) u_add_ab (
    .a   (a_in),
    .b   (b_in),
    .sum (a_sum)
  );

  synp_prefix_adder #(.WIDTH(64)) u_add_cd (
    .a   (c_in),
    .b   (d_in),
    .sum (c_sum)
  );

  assign a_out = {a_sum[31:0], a_sum[63:32]};
  assign b_out = {b_in[63-ROTATE_B:0], b_in[63:64-ROTATE_B]} ^ a_sum;
  assign c_out = c_sum;
  assign d_out = {d_in[63-ROTATE_D:0], d_in[63:64-ROTATE_D]} ^ c_sum;

endmodule
