// IPv4 and TCP field extraction from the captured header.
module synp_extract
  import synp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              advance,

  // CAPTURED HEADER, c1
  input  logic              capture_valid,
  input  logic [1023:0]     capture_data,
  input  logic [7:0]        capture_l3_off,
  input  logic [7:3]        capture_l4_off,

  // HEADER REGISTER, c2 and c3
  input  logic              header_valid,
  input  logic [19:0]       header_meta,
  input  logic              header_framing_err,
  input  logic              fields_valid,

  // TCP WINDOW, c3 and c4
  output logic [39:0][7:0]  option_bytes,
  output logic [3:0]        option_doff,

  // FIELDS, c4 and c5
  output early_t            early,
  output logic              framing_err,
  output logic              mgr_return,
  output logic [7:0]        flags,
  output logic [15:0]       window,
  output logic [15:0]       tcp_csum,
  output logic [7:0]        l3_off,
  output logic [7:0]        l4_off,
  output logic [3:0]        ihl,
  output logic [3:0]        ihl_c3,
  output logic [3:0]        doff,
  output logic [7:0]        ttl,
  output logic [15:0]       ip_len,
  output logic [15:0]       ip_csum,
  output logic              ecn,
  output logic              malformed
);

  logic [7:0]        header_byte [256];  // bytes past 127 read as zero
  logic [7:0]        l4_by64 [123];
  logic [7:0]        l4_by32 [91];
  logic [7:0]        l4_by16 [75];
  logic [7:0]        l4_coarse [67];
  logic [7:0]        l3_by64 [83];
  logic [7:0]        l3_by32 [51];
  logic [7:0]        l3_by16 [35];
  logic [7:0]        l3_by8 [27];
  logic [7:0]        l3_by4 [23];
  logic [7:0]        l3_by2 [21];
  logic [7:0]        l3_window [20];
  logic [7:0]        fine_by4 [63];
  logic [7:0]        fine_by2 [61];
  logic [7:0]        tcp_window [60];
  logic [66:0][7:0]  coarse_q;
  logic [3:0]        ihl_q;
  logic [15:0]       ip_len_q;
  logic [7:0]        ttl_q;
  logic [15:0]       ip_csum_q;
  logic [31:0]       src_ip_q;
  logic [31:0]       dst_ip_q;
  logic [15:0]       src_port_q;
  logic [15:0]       dst_port_q;
  logic [31:0]       seq_q;
  logic [31:0]       ack_q;
  logic [7:0]        flags_q;
  logic [15:0]       window_q;
  logic [15:0]       tcp_csum_q;
  logic [2:0]        fine_offset;
  logic              is_tcp;
  logic              from_server;
  logic              syn_flag;
  logic              ack_flag;
  tcp_class_e        tcp_class;
  flow_key_t         flow_key;
  logic [8:0]        tcp_end;
  logic              header_malformed;

  // C1: COARSE SHIFTS
  // The L4 window is cut in two steps: offset bits 7 to 3 here, bits 2 to 0 in c2.
  // The IPv4 fields are few, so their whole shift fits in c1.
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      header_byte[i] = (i < 128) ? capture_data[8*(i%128) +: 8] : 8'h00;
    end

    for (int i = 0; i < 123; i++) begin
      l4_by64[i] = capture_l4_off[7] ? 8'h00 : (capture_l4_off[6] ? header_byte[i+64] : header_byte[i]);
    end
    for (int i = 0; i < 91; i++) begin
      l4_by32[i] = capture_l4_off[5] ? l4_by64[i+32] : l4_by64[i];
    end
    for (int i = 0; i < 75; i++) begin
      l4_by16[i] = capture_l4_off[4] ? l4_by32[i+16] : l4_by32[i];
    end
    for (int i = 0; i < 67; i++) begin
      l4_coarse[i] = capture_l4_off[3] ? l4_by16[i+8] : l4_by16[i];
    end

    for (int i = 0; i < 83; i++) begin
      l3_by64[i] = capture_l3_off[7] ? 8'h00 : (capture_l3_off[6] ? header_byte[i+64] : header_byte[i]);
    end
    for (int i = 0; i < 51; i++) begin
      l3_by32[i] = capture_l3_off[5] ? l3_by64[i+32] : l3_by64[i];
    end
    for (int i = 0; i < 35; i++) begin
      l3_by16[i] = capture_l3_off[4] ? l3_by32[i+16] : l3_by32[i];
    end
    for (int i = 0; i < 27; i++) begin
      l3_by8[i] = capture_l3_off[3] ? l3_by16[i+8] : l3_by16[i];
    end
    for (int i = 0; i < 23; i++) begin
      l3_by4[i] = capture_l3_off[2] ? l3_by8[i+4] : l3_by8[i];
    end
    for (int i = 0; i < 21; i++) begin
      l3_by2[i] = capture_l3_off[1] ? l3_by4[i+2] : l3_by4[i];
    end
    for (int i = 0; i < 20; i++) begin
      l3_window[i] = capture_l3_off[0] ? l3_by2[i+1] : l3_by2[i];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && capture_valid) begin
      for (int i = 0; i < 67; i++) begin
        coarse_q[i] <= l4_coarse[i];
      end
      ihl_q <= l3_window[0][3:0];
      ip_len_q <= {l3_window[2], l3_window[3]};
      ttl_q <= l3_window[8];
      ip_csum_q <= {l3_window[10], l3_window[11]};
      src_ip_q <= {l3_window[12], l3_window[13], l3_window[14], l3_window[15]};
      dst_ip_q <= {l3_window[16], l3_window[17], l3_window[18], l3_window[19]};
    end
  end

  // The IHL is loaded with the delay line's write data, for the IPv4 sum at c3.
  assign ihl_c3 = ihl_q;

  // C2: FINE SHIFT
  assign fine_offset = header_meta[10:8];

  always_comb begin
    for (int i = 0; i < 63; i++) begin
      fine_by4[i] = fine_offset[2] ? coarse_q[i+4] : coarse_q[i];
    end
    for (int i = 0; i < 61; i++) begin
      fine_by2[i] = fine_offset[1] ? fine_by4[i+2] : fine_by4[i];
    end
    for (int i = 0; i < 60; i++) begin
      tcp_window[i] = fine_offset[0] ? fine_by2[i+1] : fine_by2[i];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && header_valid) begin
      src_port_q <= {tcp_window[0], tcp_window[1]};
      dst_port_q <= {tcp_window[2], tcp_window[3]};
      seq_q <= {tcp_window[4], tcp_window[5], tcp_window[6], tcp_window[7]};
      ack_q <= {tcp_window[8], tcp_window[9], tcp_window[10], tcp_window[11]};
      option_doff <= tcp_window[12][7:4];
      flags_q <= tcp_window[13];
      window_q <= {tcp_window[14], tcp_window[15]};
      tcp_csum_q <= {tcp_window[16], tcp_window[17]};
      for (int i = 0; i < 40; i++) begin
        option_bytes[i] <= tcp_window[20+i];
      end
    end
  end

  // C3: FIELDS
  assign is_tcp = header_meta[16] & header_meta[17];
  assign from_server = header_meta[18];
  assign syn_flag = flags_q[1];
  assign ack_flag = flags_q[4];
  assign tcp_class = tcp_class_e'({ack_flag, syn_flag ^ ack_flag});

  always_comb begin
    if (from_server) begin
      flow_key = '{client_ip: dst_ip_q, server_ip: src_ip_q, client_port: dst_port_q, server_port: src_port_q};
    end else begin
      flow_key = '{client_ip: src_ip_q, server_ip: dst_ip_q, client_port: src_port_q, server_port: dst_port_q};
    end
  end

  // The TCP header must end within the 128 header bytes.
  assign tcp_end = {1'b0, header_meta[15:8]} + {3'b000, option_doff, 2'b00};
  assign header_malformed = is_tcp & ((option_doff < 4'd5) | (tcp_end > 9'd128));

  always_ff @(posedge clk) begin
    if (rst) begin
      early.valid <= 1'b0;
    end else if (advance) begin
      early.valid <= fields_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && fields_valid) begin
      early.tcp <= is_tcp;
      early.dir <= from_server;
      early.cls <= tcp_class;
      early.key <= flow_key;
      early.seq <= seq_q;
      early.ack <= ack_q;
      framing_err <= header_framing_err;
      mgr_return <= header_meta[19];
      flags <= flags_q;
      window <= window_q;
      tcp_csum <= tcp_csum_q;
      l3_off <= header_meta[7:0];
      l4_off <= header_meta[15:8];
      ihl <= ihl_q;
      doff <= option_doff;
      ttl <= ttl_q;
      ip_len <= ip_len_q;
      ip_csum <= ip_csum_q;
      ecn <= (tcp_class == CLS_SYN) & flags_q[7] & flags_q[6];
      malformed <= header_malformed;
    end
  end

endmodule
