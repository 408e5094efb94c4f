// Places the rewritten fields in a 60-byte window that starts at the TCP header.
module synp_place (
  input  logic             built,
  input  logic             translate,
  input  logic             server_syn,     // ports and window stay as they were
  input  logic             dir,
  input  logic             a_enable,       // sequence or acknowledgment rewritten
  input  logic             b_enable,       // TSval or TSecr rewritten
  input  logic [5:0]       tcp_len,
  input  logic [5:0]       ts_shift,       // rewritten timestamp, bytes past byte 22
  input  logic [5:0]       sack_shift,     // first SACK edge, bytes past byte 22
  input  logic [5:0]       sack_bytes,
  input  logic [39:0][7:0] payload,
  input  logic [15:0]      checksum,
  output logic [59:0][7:0] window,
  output logic [59:0]      mask
);

  logic [3:0][8:0]   stamp_lanes;
  logic [31:0][8:0]  edge_lanes;
  logic [37:0][8:0]  stamp_placed;
  logic [37:0][8:0]  edges_placed;

  // OPTION FIELDS OF A TRANSLATED HEADER
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      stamp_lanes[b] = {b_enable, payload[4+b]};
    end
    for (int b = 0; b < 32; b++) begin
      edge_lanes[b] = {6'(b) < sack_bytes, payload[8+b]};
    end
  end

  synp_lane_shift #(
    .IN_LANES    (4),
    .OUT_LANES   (38),
    .LANE_BITS   (9),
    .AMOUNT_BITS (6)
  ) u_stamp_shift (
    .lanes_in  (stamp_lanes),
    .amount    (ts_shift),
    .lanes_out (stamp_placed)
  );

  synp_lane_shift #(
    .IN_LANES    (32),
    .OUT_LANES   (38),
    .LANE_BITS   (9),
    .AMOUNT_BITS (6)
  ) u_edge_shift (
    .lanes_in  (edge_lanes),
    .amount    (sack_shift),
    .lanes_out (edges_placed)
  );

  // WINDOW
  always_comb begin
    window = '0;
    mask = '0;
    if (built) begin
      for (int r = 0; r < 40; r++) begin
        window[r] = payload[r];
        mask[r] = 6'(r) < tcp_len;
      end
      mask[3:0] = {4{!server_syn}};
      mask[15:14] = {2{!server_syn}};
    end else if (translate) begin
      for (int b = 0; b < 4; b++) begin
        window[4+b] = payload[b];
        window[8+b] = payload[b];
        mask[4+b] = a_enable && dir;
        mask[8+b] = a_enable && !dir;
      end
      for (int r = 0; r < 38; r++) begin
        window[22+r] = stamp_placed[r][8] ? stamp_placed[r][7:0] : edges_placed[r][7:0];
        mask[22+r] = stamp_placed[r][8] || edges_placed[r][8];
      end
    end
    window[16] = checksum[15:8];
    window[17] = checksum[7:0];
    mask[16] = built || translate;
    mask[17] = built || translate;
  end

endmodule
