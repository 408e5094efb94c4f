// Forms an output beat from the raw header and the rewritten bytes.
module synp_merge (
  input  logic             beat,           // 0 at c22, 1 at c23
  input  logic [1023:0]    raw,
  input  logic [59:0][7:0] tcp_bytes,
  input  logic [59:0]      tcp_mask,
  input  logic [7:0]       tcp_base,       // L4 offset
  input  logic [17:0][7:0] ip_bytes,
  input  logic [17:0]      ip_mask,
  input  logic [8:0]       ip_base,        // L3 offset plus 2
  input  logic             l2_swap,
  output logic [511:0]     data
);

  logic [63:0][8:0] tcp_lanes;
  logic [63:0][8:0] ip_lanes;
  logic [63:0][8:0] tcp_ring;
  logic [63:0][8:0] ip_ring;
  logic [63:0]      tcp_wrapped;
  logic [63:0]      ip_wrapped;
  logic [2:0]       tcp_half;
  logic [2:0]       ip_half;
  logic             take_tcp;
  logic             take_ip;
  logic             take_swap;
  logic             take_raw;

  // RINGS
  // A field window is shorter than a beat, so a 64-byte ring rotated by the base
  // holds it without overlap. Ring byte j belongs to beat base / 64, or to the
  // next beat where j is below base % 64.
  always_comb begin
    tcp_lanes = '0;
    ip_lanes = '0;
    for (int r = 0; r < 60; r++) begin
      tcp_lanes[r] = {tcp_mask[r], tcp_bytes[r]};
    end
    for (int r = 0; r < 18; r++) begin
      ip_lanes[r] = {ip_mask[r], ip_bytes[r]};
    end
  end

  synp_lane_rotate #(
    .LANES       (64),
    .LANE_BITS   (9),
    .AMOUNT_BITS (6)
  ) u_tcp_rotate (
    .lanes_in  (tcp_lanes),
    .amount    (tcp_base[5:0]),
    .lanes_out (tcp_ring)
  );

  synp_lane_rotate #(
    .LANES       (64),
    .LANE_BITS   (9),
    .AMOUNT_BITS (6)
  ) u_ip_rotate (
    .lanes_in  (ip_lanes),
    .amount    (ip_base[5:0]),
    .lanes_out (ip_ring)
  );

  // BYTES OF THE BEAT
  // The selects are one-hot, so the byte is a plain AND-OR of its sources.
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      tcp_wrapped[j] = 6'(j) < tcp_base[5:0];
      ip_wrapped[j] = 6'(j) < ip_base[5:0];
    end
    for (int j = 0; j < 64; j++) begin
      tcp_half = {1'b0, tcp_base[7:6]} + {2'b0, tcp_wrapped[j]};
      ip_half = ip_base[8:6] + {2'b0, ip_wrapped[j]};
      take_tcp = tcp_ring[j][8] && tcp_half == {2'b0, beat};
      take_ip = !take_tcp && ip_ring[j][8] && ip_half == {2'b0, beat};
      take_swap = !take_tcp && !take_ip && l2_swap && !beat && j < 12;
      take_raw = !take_tcp && !take_ip && !take_swap;
      data[8*j +: 8] = (tcp_ring[j][7:0] & {8{take_tcp}})
                     | (ip_ring[j][7:0] & {8{take_ip}})
                     | (raw[8*((j+6)%12) +: 8] & {8{take_swap}})
                     | (raw[512+8*j +: 8] & {8{take_raw && beat}})
                     | (raw[8*j +: 8] & {8{take_raw && !beat}});
    end
  end

endmodule
