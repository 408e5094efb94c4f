// Sequence, acknowledgment, SACK edge and timestamp translation of an established flow.
module synp_translate (
  input  logic             dir,            // 1 from the server side
  input  logic [31:0]      seq,
  input  logic [31:0]      ack,
  input  logic [31:0]      tsval,
  input  logic [31:0]      tsecr,
  input  logic [7:0][31:0] edges,
  input  logic [31:0]      seq_delta,
  input  logic [31:0]      ts_delta,
  output logic [39:0][7:0] payload,        // {edges, timestamp, sequence word} in header byte order
  output logic [31:0]      number_step,    // added to the sequence word
  output logic [31:0]      stamp_step,     // added to the timestamp
  output logic             number_wrap,    // carry out of the 32-bit sums
  output logic             stamp_wrap,
  output logic [7:0]       edge_wrap
);

  logic [31:0]      number;
  logic [31:0]      stamp;
  logic [7:0][31:0] new_edges;

  // NEW VALUES
  // The client side moves into the server's sequence space, the server side back.
  assign number_step = dir ? -seq_delta : seq_delta;
  assign stamp_step = dir ? -ts_delta : ts_delta;
  assign {number_wrap, number} = {1'b0, dir ? seq : ack} + {1'b0, number_step};
  assign {stamp_wrap, stamp} = {1'b0, dir ? tsval : tsecr} + {1'b0, stamp_step};

  for (genvar e = 0; e < 8; e++) begin : g_edge
    assign {edge_wrap[e], new_edges[e]} = {1'b0, edges[e]} + {1'b0, seq_delta};
  end

  // PAYLOAD BYTES
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      payload[b] = number[31-8*b -: 8];
      payload[4+b] = stamp[31-8*b -: 8];
      for (int e = 0; e < 8; e++) begin
        payload[8+4*e+b] = new_edges[e][31-8*b -: 8];
      end
    end
  end

endmodule
