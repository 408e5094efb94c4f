// One SipRound of SipHash on the state words v0 to v3.
module synp_siphash_round (
  input  logic [3:0][63:0] state_in,
  output logic [3:0][63:0] state_out
);

  logic [3:0][63:0] middle;

  synp_siphash_half #(.ROTATE_B(13), .ROTATE_D(16)) u_first (
    .a_in  (state_in[0]),
    .b_in  (state_in[1]),
    .c_in  (state_in[2]),
    .d_in  (state_in[3]),
    .a_out (middle[0]),
    .b_out (middle[1]),
    .c_out (middle[2]),
    .d_out (middle[3])
  );

  // The second half works on v2 and v1, then v0 and v3.
  synp_siphash_half #(.ROTATE_B(17), .ROTATE_D(21)) u_second (
    .a_in  (middle[2]),
    .b_in  (middle[1]),
    .c_in  (middle[0]),
    .d_in  (middle[3]),
    .a_out (state_out[2]),
    .b_out (state_out[1]),
    .c_out (state_out[0]),
    .d_out (state_out[3])
  );

endmodule
