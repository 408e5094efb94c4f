package synp_ref;
  import synp_pkg::*;

  typedef bit [1023:0] header_t;         // byte k at [8k+7:8k]

  // TIME SAMPLE
  typedef struct packed {
    bit [31:0] ts;
    bit [1:0]  slot;
    bit [3:0]  epoch;
    bit [3:0]  slot_key;
    bit [31:0] slots;                    // slots since the core reset
  } time_t;

  // ONE HEADER'S RESULT
  typedef struct {
    header_t         data;
    bit [63:0]       meta;
    verdict_e        verdict;
    int              ip_csum_at;         // byte of a checksum compared up to the sign of zero, -1 none
    int              tcp_csum_at;
    int              msg_beats;          // 0, 1 or 2
    bit [1:0][127:0] msg;
    bit              msg_after_take;     // ESTABLISHED waits for the header at hdr_out
    bit              wr_valid;
    int              wr_index;
    entry_high_t     wr_high;
    entry_low_t      wr_low;
    bit              flt_valid;
    int              flt_index;
    bit [31:0]       flt_slot;           // slots since the core reset
    bit              framing;
    int              path;
  } outcome_t;

  // PATHS, for messages
  localparam int P_FRAMING = 1;
  localparam int P_NOT_TCP = 2;
  localparam int P_MALFORMED = 3;
  localparam int P_SERVER_SYN = 4;
  localparam int P_SYN_DISABLED = 5;
  localparam int P_REFLECT = 6;
  localparam int P_TRANSLATE = 7;
  localparam int P_SERVER_ACK = 8;
  localparam int P_HOLD = 9;
  localparam int P_SERVER_SYN_BUILT = 10;
  localparam int P_FILTERED = 11;
  localparam int P_MISS = 12;
  localparam int P_INSERT = 13;
  localparam int P_DELETE = 14;

  function automatic string path_name(int path);
    case (path)
      P_FRAMING: return "framing error";
      P_NOT_TCP: return "not TCP";
      P_MALFORMED: return "malformed";
      P_SERVER_SYN: return "server SYN passed";
      P_SYN_DISABLED: return "SYN with ENABLE clear";
      P_REFLECT: return "SYN reflected";
      P_TRANSLATE: return "translated";
      P_SERVER_ACK: return "server ACK built";
      P_HOLD: return "hold on pending";
      P_SERVER_SYN_BUILT: return "server SYN built";
      P_FILTERED: return "cookie filtered";
      P_MISS: return "miss";
      P_INSERT: return "manager INSERT";
      P_DELETE: return "manager DELETE";
      default: return "unknown";
    endcase
  endfunction

  // SETTINGS AT REGISTER RESET
  function automatic settings_t default_settings();
    settings_t s;
    s = '0;
    s.enable = 1'b0;
    s.wscale = 4'd7;
    s.key_ptr = 1'b0;
    s.slot_len = 16'h0400;
    s.ts_prescale = 24'h124F7F;
    s.mss[0] = 16'd536;
    s.mss[1] = 16'd1220;
    s.mss[2] = 16'd1360;
    s.mss[3] = 16'd1400;
    s.mss[4] = 16'd1440;
    s.mss[5] = 16'd1452;
    s.mss[6] = 16'd1460;
    s.mss[7] = 16'd8960;
    return s;
  endfunction

  // SIPHASH-2-4
  function automatic bit [63:0] rotl64(bit [63:0] value, int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic void sip_round(ref bit [63:0] v0, ref bit [63:0] v1, ref bit [63:0] v2, ref bit [63:0] v3);
    v0 = v0 + v1;
    v1 = rotl64(v1, 13);
    v1 = v1 ^ v0;
    v0 = rotl64(v0, 32);
    v2 = v2 + v3;
    v3 = rotl64(v3, 16);
    v3 = v3 ^ v2;
    v0 = v0 + v3;
    v3 = rotl64(v3, 21);
    v3 = v3 ^ v0;
    v2 = v2 + v1;
    v1 = rotl64(v1, 17);
    v1 = v1 ^ v2;
    v2 = rotl64(v2, 32);
  endfunction

  // Key byte j is key[8j+7:8j], and message byte j is msg[8j+7:8j].
  function automatic bit [63:0] siphash24(bit [127:0] key, bit [255:0] msg, int length);
    bit [63:0] v0;
    bit [63:0] v1;
    bit [63:0] v2;
    bit [63:0] v3;
    bit [63:0] word;
    int blocks;

    v0 = key[63:0] ^ 64'h736f6d6570736575;
    v1 = key[127:64] ^ 64'h646f72616e646f6d;
    v2 = key[63:0] ^ 64'h6c7967656e657261;
    v3 = key[127:64] ^ 64'h7465646279746573;

    blocks = length / 8;
    for (int block = 0; block < blocks; block++) begin
      word = msg[64*block +: 64];
      v3 ^= word;
      sip_round(v0, v1, v2, v3);
      sip_round(v0, v1, v2, v3);
      v0 ^= word;
    end

    word = '0;
    for (int j = 0; j < length % 8; j++) begin
      word[8*j +: 8] = msg[8*(8*blocks + j) +: 8];
    end
    word[63:56] = length[7:0];
    v3 ^= word;
    sip_round(v0, v1, v2, v3);
    sip_round(v0, v1, v2, v3);
    v0 ^= word;

    v2 ^= 64'hff;
    repeat (4) sip_round(v0, v1, v2, v3);
    return v0 ^ v1 ^ v2 ^ v3;
  endfunction

  // Test vector from SipHash: a fast short-input PRF, appendix A (key 00..0f, message 00..0e, result a129ca6149be45e5)
  function automatic bit siphash_selftest();
    bit [127:0] key;
    bit [255:0] msg;
    for (int j = 0; j < 16; j++) key[8*j +: 8] = j[7:0];
    msg = '0;
    for (int j = 0; j < 15; j++) msg[8*j +: 8] = j[7:0];
    return siphash24(key, msg, 15) == 64'ha129ca6149be45e5;
  endfunction

  // COOKIE
  function automatic bit [63:0] cookie_mac(bit [127:0] key, flow_key_t flow, bit [1:0] slot);
    bit [255:0] msg;
    msg = '0;
    for (int j = 0; j < 4; j++) begin
      msg[8*j +: 8] = flow.client_ip[31-8*j -: 8];
      msg[8*(4+j) +: 8] = flow.server_ip[31-8*j -: 8];
    end
    msg[8*8 +: 8] = flow.client_port[15:8];
    msg[8*9 +: 8] = flow.client_port[7:0];
    msg[8*10 +: 8] = flow.server_port[15:8];
    msg[8*11 +: 8] = flow.server_port[7:0];
    msg[8*12 +: 8] = {6'd0, slot};
    return siphash24(key, msg, 13);
  endfunction

  function automatic bit [127:0] slot_key_value(settings_t s, bit pointer);
    return pointer ? s.key1 : s.key0;
  endfunction

  function automatic bit [2:0] mss_index(settings_t s, bit present, bit [15:0] mss);
    bit [2:0] index;
    index = 3'd0;
    if (present) begin
      for (int i = 0; i < 8; i++) begin
        if (s.mss[i] <= mss) index = i[2:0];
      end
    end
    return index;
  endfunction

  function automatic bit [31:0] cookie_isn(bit [63:0] mac, bit [1:0] slot, bit [2:0] index, bit [31:0] client_isn);
    bit [29:0] sum;
    sum = {index ^ mac[29:27], mac[26:0]} + client_isn[29:0];
    return {slot, sum};
  endfunction

  // HEADER BYTES
  // A built TCP header that runs past byte 127 is cut there, but its checksum covers the bytes cut
  // off, so a build keeps them aside while it runs.
  bit [7:0] spill [128:255];
  bit       spilling = 1'b0;

  function automatic void spill_begin();
    for (int k = 128; k < 256; k++) spill[k] = 8'h00;
    spilling = 1'b1;
  endfunction

  function automatic bit [7:0] get8(header_t h, int k);
    if (k < 0 || k > 255) return 8'h00;
    if (k > 127) return spilling ? spill[k] : 8'h00;
    return h[8*k +: 8];
  endfunction

  function automatic bit [15:0] get16(header_t h, int k);
    return {get8(h, k), get8(h, k + 1)};
  endfunction

  function automatic bit [31:0] get32(header_t h, int k);
    return {get16(h, k), get16(h, k + 2)};
  endfunction

  function automatic void put8(ref header_t h, input int k, input bit [7:0] value);
    if (k >= 0 && k < 128) h[8*k +: 8] = value;
    else if (spilling && k >= 128 && k < 256) spill[k] = value;
  endfunction

  function automatic void put16(ref header_t h, input int k, input bit [15:0] value);
    put8(h, k, value[15:8]);
    put8(h, k + 1, value[7:0]);
  endfunction

  function automatic void put32(ref header_t h, input int k, input bit [31:0] value);
    put16(h, k, value[31:16]);
    put16(h, k + 2, value[15:0]);
  endfunction

  // CHECKSUMS
  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum;
    sum = a + b;
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  function automatic bit [15:0] ip_checksum(header_t h, int l3, int ihl);
    bit [15:0] sum;
    sum = 16'h0000;
    for (int k = 0; k < 4 * ihl; k += 2) begin
      if (k != 10) sum = ones_add(sum, get16(h, l3 + k));
    end
    return ~sum;
  endfunction

  function automatic bit [15:0] tcp_checksum(header_t h, int l3, int l4, int length);
    bit [15:0] sum;
    sum = 16'h0000;
    sum = ones_add(sum, get16(h, l3 + 12));
    sum = ones_add(sum, get16(h, l3 + 14));
    sum = ones_add(sum, get16(h, l3 + 16));
    sum = ones_add(sum, get16(h, l3 + 18));
    sum = ones_add(sum, 16'd6);
    sum = ones_add(sum, length[15:0]);
    for (int k = 0; k < length; k += 2) begin
      if (k != 16) sum = ones_add(sum, get16(h, l4 + k));
    end
    return ~sum;
  endfunction

  // One 16-bit word of a checksummed field changes from old to new.
  function automatic bit [15:0] checksum_update(bit [15:0] checksum, bit [15:0] old_word, bit [15:0] new_word);
    return ~ones_add(ones_add(~checksum, ~old_word), new_word);
  endfunction

  // The checksum sums words aligned to the TCP header, so a field at an odd offset touches three of them.
  function automatic void put32_update(ref header_t h, input int k, input bit [31:0] value, input int csum_at);
    header_t old;
    bit [15:0] checksum;
    int first;
    old = h;
    put32(h, k, value);
    checksum = get16(h, csum_at);
    first = (k % 2 == csum_at % 2) ? k : k - 1;
    for (int w = first; w < k + 4; w += 2) begin
      checksum = checksum_update(checksum, get16(old, w), get16(h, w));
    end
    put16(h, csum_at, checksum);
  endfunction

  // PARSING
  function automatic front_t parse(header_t h, bit [63:0] meta);
    front_t f;
    int l3;
    int l4;
    int length;
    int base;
    int i;
    int kind;
    int size;
    bit opt_error;
    bit sack_seen;
    bit [31:0] src_ip;
    bit [31:0] dst_ip;
    bit [15:0] src_port;
    bit [15:0] dst_port;

    f = '0;
    l3 = meta[7:0];
    l4 = meta[15:8];
    f.tcp = meta[16] & meta[17];
    f.dir = meta[18];
    f.mgr_return = meta[19];
    f.l3_off = meta[7:0];
    f.l4_off = meta[15:8];

    f.ihl = get8(h, l3)[3:0];
    f.ip_len = get16(h, l3 + 2);
    f.ttl = get8(h, l3 + 8);
    f.ip_csum = get16(h, l3 + 10);
    src_ip = get32(h, l3 + 12);
    dst_ip = get32(h, l3 + 16);

    src_port = get16(h, l4);
    dst_port = get16(h, l4 + 2);
    f.seq = get32(h, l4 + 4);
    f.ack = get32(h, l4 + 8);
    f.doff = get8(h, l4 + 12)[7:4];
    f.flags = get8(h, l4 + 13);
    f.window = get16(h, l4 + 14);
    f.tcp_csum = get16(h, l4 + 16);

    case ({f.flags[1], f.flags[4]})
      2'b10: f.cls = CLS_SYN;
      2'b11: f.cls = CLS_SYNACK;
      2'b01: f.cls = CLS_ACK;
      default: f.cls = CLS_OTHER;
    endcase
    f.ecn = (f.cls == CLS_SYN) && f.flags[6] && f.flags[7];

    if (f.dir == 1'b0) begin
      f.key = {src_ip, dst_ip, src_port, dst_port};
    end else begin
      f.key = {dst_ip, src_ip, dst_port, src_port};
    end

    if (f.doff < 4'd5 || l4 + 4 * int'(f.doff) > 128) begin
      f.malformed = 1'b1;
      return f;
    end

    // OPTION WALK
    length = 4 * int'(f.doff) - 20;
    base = l4 + 20;
    i = 0;
    opt_error = 1'b0;
    sack_seen = 1'b0;
    while (i < length) begin
      kind = get8(h, base + i);
      if (kind == 0) break;
      if (kind == 1) begin
        i++;
        continue;
      end
      if (i + 1 >= length) begin
        opt_error = 1'b1;
        break;
      end
      size = get8(h, base + i + 1);
      if (size < 2 || i + size > length) begin
        opt_error = 1'b1;
        break;
      end
      case (kind)
        2: if (size == 4 && !f.mss_ok) begin
          f.mss_ok = 1'b1;
          f.mss = get16(h, base + i + 2);
        end
        3: if (size == 3 && !f.ws_ok) begin
          f.ws_ok = 1'b1;
          f.ws = (get8(h, base + i + 2) > 14) ? 4'd14 : get8(h, base + i + 2)[3:0];
        end
        4: if (size == 2) begin
          f.sack_perm = 1'b1;
        end
        5: if ((size == 10 || size == 18 || size == 26 || size == 34) && !sack_seen) begin
          sack_seen = 1'b1;
          f.sack_n = 3'((size - 2) / 8);
          f.sack_off = 6'(20 + i + 2);
          for (int b = 0; b < (size - 2) / 8; b++) begin
            f.sack_edge[b][0] = get32(h, base + i + 2 + 8 * b);
            f.sack_edge[b][1] = get32(h, base + i + 6 + 8 * b);
          end
        end
        8: if (size == 10 && !f.ts_ok) begin
          f.ts_ok = 1'b1;
          f.ts_off = 6'(20 + i + 2);
          f.tsval = get32(h, base + i + 2);
          f.tsecr = get32(h, base + i + 6);
        end
        default: ;
      endcase
      i += size;
    end
    f.malformed = opt_error;
    return f;
  endfunction

  // LINK BEATS
  function automatic bit [127:0] head_beat(msg_type_e kind, bit [3:0] flags, bit [1:0] cls, bit dir, flow_key_t key);
    link_head_t head;
    head = '0;
    head.msg_type = kind;
    head.flags = flags;
    head.cls = cls;
    head.dir = dir;
    head.key = key;
    return head;
  endfunction

  function automatic bit [127:0] body_beat(entry_high_t high, entry_low_t low);
    link_body_t body;
    body = '0;
    body.seq_delta = high.seq_delta;
    body.low = low;
    return body;
  endfunction

  function automatic string msg_text(bit [1:0][127:0] msg, int beats);
    link_head_t head;
    link_body_t body;
    string text;
    head = msg[0];
    text = $sformatf("type %0d flags %h cls %0d dir %0d key %h", head.msg_type, head.flags, head.cls, head.dir, head.key);
    if (beats == 2) begin
      body = msg[1];
      text = {text, $sformatf(" seq_delta %h ts_delta %h window %h state %0d age %0d wsc %0d wss %0d sack %0d ts %0d",
                              body.seq_delta, body.low.ts_delta, body.low.window, body.low.state, body.low.age,
                              body.low.wscale_c, body.low.wscale_s, body.low.sack_ok, body.low.ts_ok)};
    end
    return text;
  endfunction

  // BUILT HEADERS
  function automatic void swap_l2(ref header_t h, input int l3);
    bit [7:0] keep;
    if (l3 < 14) return;
    for (int k = 0; k < 6; k++) begin
      keep = get8(h, k);
      put8(h, k, get8(h, k + 6));
      put8(h, k + 6, keep);
    end
  endfunction

  function automatic void swap_addresses(ref header_t h, input int l3, input int l4);
    bit [31:0] ip;
    bit [15:0] port;
    ip = get32(h, l3 + 12);
    put32(h, l3 + 12, get32(h, l3 + 16));
    put32(h, l3 + 16, ip);
    port = get16(h, l4);
    put16(h, l4, get16(h, l4 + 2));
    put16(h, l4 + 2, port);
  endfunction

  function automatic void finish_checksums(ref header_t h, input int l3, input int l4, input int ihl, input int tcp_length);
    put16(h, l3 + 10, ip_checksum(h, l3, ihl));
    put16(h, l4 + 16, tcp_checksum(h, l3, l4, tcp_length));
  endfunction

  function automatic void put_nops(ref header_t h, input int k, input int count);
    for (int j = 0; j < count; j++) put8(h, k + j, 8'h01);
  endfunction

  function automatic void put_ts_option(ref header_t h, input int k, input bit [31:0] tsval, input bit [31:0] tsecr);
    put8(h, k, 8'd8);
    put8(h, k + 1, 8'd10);
    put32(h, k + 2, tsval);
    put32(h, k + 6, tsecr);
  endfunction

  function automatic header_t build_synack(header_t h, front_t f, settings_t s, bit [31:0] isn, bit [15:0] mss,
                                            bit [31:0] tsval);
    header_t o;
    int l3;
    int l4;
    int opt;
    spill_begin();
    o = h;
    l3 = f.l3_off;
    l4 = f.l4_off;
    swap_l2(o, l3);
    swap_addresses(o, l3, l4);
    put8(o, l3 + 8, 8'd64);
    put16(o, l3 + 2, 16'(4 * int'(f.ihl) + 40));
    put32(o, l4 + 4, isn);
    put32(o, l4 + 8, f.seq + 32'd1);
    put8(o, l4 + 12, {4'd10, get8(h, l4 + 12)[3:0]});
    put8(o, l4 + 13, f.ecn ? 8'h52 : 8'h12);
    put16(o, l4 + 14, 16'hffff);
    put16(o, l4 + 18, 16'h0000);
    opt = l4 + 20;
    put8(o, opt, 8'd2);
    put8(o, opt + 1, 8'd4);
    put16(o, opt + 2, mss);
    if (f.ts_ok) begin
      if (f.sack_perm) begin
        put8(o, opt + 4, 8'd4);
        put8(o, opt + 5, 8'd2);
      end else begin
        put_nops(o, opt + 4, 2);
      end
      put_ts_option(o, opt + 6, tsval, f.tsval);
      if (f.ws_ok) begin
        put8(o, opt + 16, 8'd1);
        put8(o, opt + 17, 8'd3);
        put8(o, opt + 18, 8'd3);
        put8(o, opt + 19, {4'd0, s.wscale});
      end else begin
        put_nops(o, opt + 16, 4);
      end
    end else begin
      put_nops(o, opt + 4, 16);
    end
    finish_checksums(o, l3, l4, f.ihl, 40);
    spilling = 1'b0;
    return o;
  endfunction

  function automatic header_t build_server_syn(header_t h, front_t f, bit [15:0] mss, bit [3:0] wscale, bit sack, bit ecn);
    header_t o;
    int l3;
    int l4;
    int opt;
    spill_begin();
    o = h;
    l3 = f.l3_off;
    l4 = f.l4_off;
    put16(o, l3 + 2, 16'(4 * int'(f.ihl) + 40));
    put32(o, l4 + 4, f.seq - 32'd1);
    put32(o, l4 + 8, 32'd0);
    put8(o, l4 + 12, {4'd10, get8(h, l4 + 12)[3:0]});
    put8(o, l4 + 13, ecn ? 8'hc2 : 8'h02);
    put16(o, l4 + 18, 16'h0000);
    opt = l4 + 20;
    put8(o, opt, 8'd2);
    put8(o, opt + 1, 8'd4);
    put16(o, opt + 2, mss);
    if (f.ts_ok) begin
      if (sack) begin
        put8(o, opt + 4, 8'd4);
        put8(o, opt + 5, 8'd2);
      end else begin
        put_nops(o, opt + 4, 2);
      end
      put_ts_option(o, opt + 6, f.tsval, 32'd0);
      if (wscale != 4'd15) begin
        put8(o, opt + 16, 8'd1);
        put8(o, opt + 17, 8'd3);
        put8(o, opt + 18, 8'd3);
        put8(o, opt + 19, {4'd0, wscale});
      end else begin
        put_nops(o, opt + 16, 4);
      end
    end else begin
      put_nops(o, opt + 4, 16);
    end
    finish_checksums(o, l3, l4, f.ihl, 40);
    spilling = 1'b0;
    return o;
  endfunction

  function automatic header_t build_server_ack(header_t h, front_t f, bit [15:0] window);
    header_t o;
    int l3;
    int l4;
    int tcp_length;
    spill_begin();
    o = h;
    l3 = f.l3_off;
    l4 = f.l4_off;
    tcp_length = f.ts_ok ? 32 : 20;
    swap_l2(o, l3);
    swap_addresses(o, l3, l4);
    put8(o, l3 + 8, 8'd64);
    put16(o, l3 + 2, 16'(4 * int'(f.ihl) + tcp_length));
    put32(o, l4 + 4, f.ack);
    put32(o, l4 + 8, f.seq + 32'd1);
    put8(o, l4 + 12, {f.ts_ok ? 4'd8 : 4'd5, get8(h, l4 + 12)[3:0]});
    put8(o, l4 + 13, 8'h10);
    put16(o, l4 + 14, window);
    put16(o, l4 + 18, 16'h0000);
    if (f.ts_ok) begin
      put_nops(o, l4 + 20, 2);
      put_ts_option(o, l4 + 22, f.tsecr, f.tsval);
    end
    finish_checksums(o, l3, l4, f.ihl, tcp_length);
    spilling = 1'b0;
    return o;
  endfunction

  function automatic header_t build_translation(header_t h, front_t f, bit [31:0] seq_delta, bit [31:0] ts_delta);
    header_t o;
    int l4;
    int csum_at;
    int at;
    o = h;
    l4 = f.l4_off;
    csum_at = l4 + 16;
    if (f.dir == 1'b0) begin
      if (f.flags[4]) put32_update(o, l4 + 8, f.ack + seq_delta, csum_at);
      for (int b = 0; b < int'(f.sack_n); b++) begin
        at = l4 + int'(f.sack_off) + 8 * b;
        put32_update(o, at, get32(o, at) + seq_delta, csum_at);
        put32_update(o, at + 4, get32(o, at + 4) + seq_delta, csum_at);
      end
      if (f.ts_ok) put32_update(o, l4 + int'(f.ts_off) + 4, f.tsecr + ts_delta, csum_at);
    end else begin
      put32_update(o, l4 + 4, f.seq - seq_delta, csum_at);
      if (f.ts_ok) put32_update(o, l4 + int'(f.ts_off), f.tsval - ts_delta, csum_at);
    end
    return o;
  endfunction

  function automatic outcome_t blank_outcome(header_t h, bit [63:0] meta);
    outcome_t o;
    o.data = h;
    o.meta = meta;
    o.verdict = V_PASS;
    o.ip_csum_at = -1;
    o.tcp_csum_at = -1;
    o.msg_beats = 0;
    o.msg = '0;
    o.msg_after_take = 1'b0;
    o.wr_valid = 1'b0;
    o.wr_index = 0;
    o.wr_high = '0;
    o.wr_low = '0;
    o.flt_valid = 1'b0;
    o.flt_index = 0;
    o.flt_slot = '0;
    o.framing = 1'b0;
    o.path = 0;
    return o;
  endfunction

  // REFERENCE MODEL
  class synp_model;
    entry_high_t high [SETS*WAYS];
    entry_low_t  low [SETS*WAYS];
    bit          filter_valid [64];
    bit [31:0]   filter_slot [64];       // slots since the core reset
    bit [31:0]   counters [NUM_COUNTERS];

    function new();
      reset_core();
    endfunction

    function void reset_core();
      for (int i = 0; i < SETS*WAYS; i++) begin
        high[i] = '0;
        low[i] = '0;
      end
      for (int i = 0; i < 64; i++) begin
        filter_valid[i] = 1'b0;
        filter_slot[i] = '0;
      end
      for (int i = 0; i < NUM_COUNTERS; i++) counters[i] = '0;
    endfunction

    // The table clear stamps every filter entry, because the manager may hold flows of any set.
    function void mark_filter(bit [31:0] slot);
      for (int i = 0; i < 64; i++) begin
        filter_valid[i] = 1'b1;
        filter_slot[i] = slot;
      end
    endfunction

    function synp_model copy();
      synp_model twin;
      twin = new();
      twin.high = high;
      twin.low = low;
      twin.filter_valid = filter_valid;
      twin.filter_slot = filter_slot;
      twin.counters = counters;
      return twin;
    endfunction

    function int find(flow_key_t key);
      int set;
      set = key_hash(key);
      for (int way = 0; way < WAYS; way++) begin
        if (low[set*WAYS + way].state != ST_INVALID && high[set*WAYS + way].key == key) return set*WAYS + way;
      end
      return -1;
    endfunction

    function int victim(int set, bit [3:0] epoch);
      int best;
      bit [3:0] best_age;
      bit [3:0] age;
      for (int way = 0; way < WAYS; way++) begin
        if (low[set*WAYS + way].state == ST_INVALID) return set*WAYS + way;
      end
      best = set*WAYS;
      best_age = epoch - low[set*WAYS].age;
      for (int way = 1; way < WAYS; way++) begin
        age = epoch - low[set*WAYS + way].age;
        if (age > best_age) begin
          best = set*WAYS + way;
          best_age = age;
        end
      end
      return best;
    endfunction

    // A stamp filters in its own slot and the next, and never again.
    function bit filtered(flow_key_t key, bit [31:0] slot);
      int index;
      index = key_hash(key) % 64;
      return filter_valid[index] && slot - filter_slot[index] <= 32'd1;
    endfunction

    // The decision for one header, without side effects. commit() applies it.
    function outcome_t decide(header_t h, bit [63:0] meta, bit framing, time_t now, settings_t s);
      outcome_t o;
      front_t f;
      int index;
      int set;
      entry_high_t high_new;
      entry_low_t low_new;
      bit [63:0] mac;
      bit [2:0] index_mss;
      bit [31:0] isn;
      bit [31:0] tsval;
      bit [3:0] wscale;
      bit [31:0] cookie;
      bit [31:0] client_isn;
      bit [29:0] v;
      bit [1:0] cookie_slot;
      bit cookie_ok;

      o = blank_outcome(h, meta);
      o.framing = framing;

      if (framing) begin
        o.verdict = V_DROP;
        o.path = P_FRAMING;
        o.meta[63:60] = o.verdict;
        return o;
      end

      f = parse(h, meta);
      if (!f.tcp) begin
        o.verdict = V_PASS;
        o.path = P_NOT_TCP;
      end else if (f.malformed) begin
        o.verdict = V_DROP;
        o.path = P_MALFORMED;
      end else if (f.cls == CLS_SYN && f.dir) begin
        o.verdict = V_PASS;
        o.path = P_SERVER_SYN;
      end else if (f.cls == CLS_SYN && !s.enable) begin
        o.verdict = V_PUNT;
        o.path = P_SYN_DISABLED;
        o.msg_beats = 1;
        o.msg[0] = head_beat(MSG_MISS, 4'd0, f.cls, f.dir, f.key);
      end else if (f.cls == CLS_SYN) begin
        o.verdict = V_REFLECT;
        o.path = P_REFLECT;
        mac = cookie_mac(slot_key_value(s, now.slot_key[now.slot]), f.key, now.slot);
        index_mss = mss_index(s, f.mss_ok, f.mss);
        isn = cookie_isn(mac, now.slot, index_mss, f.seq);
        tsval = {now.ts[31:6], f.ws_ok ? f.ws : 4'd15, f.sack_perm, f.ecn};
        o.data = build_synack(h, f, s, isn, s.mss[index_mss], tsval);
        o.ip_csum_at = f.l3_off + 10;
        o.tcp_csum_at = f.l4_off + 16;
      end else begin
        index = find(f.key);
        set = key_hash(f.key);
        if (index >= 0 && low[index].state == ST_ESTABLISHED) begin
          o.verdict = V_TRANSLATED;
          o.path = P_TRANSLATE;
          o.data = build_translation(h, f, high[index].seq_delta, low[index].ts_delta);
          o.tcp_csum_at = f.l4_off + 16;
          if (f.flags[2]) begin
            o.wr_valid = 1'b1;
            o.wr_index = index;
            o.wr_high = high[index];
            o.wr_low = '0;
            o.msg_beats = 2;
            o.msg[0] = head_beat(MSG_EVICT, 4'b1000, 2'd0, 1'b0, f.key);
            o.msg[1] = body_beat(high[index], low[index]);
          end else if (low[index].age != now.epoch) begin
            o.wr_valid = 1'b1;
            o.wr_index = index;
            o.wr_high = high[index];
            o.wr_low = low[index];
            o.wr_low.age = now.epoch;
          end
        end else if (index >= 0 && f.dir && f.cls == CLS_SYNACK) begin
          o.verdict = V_TO_SERVER;
          o.path = P_SERVER_ACK;
          o.data = build_server_ack(h, f, low[index].window);
          o.ip_csum_at = f.l3_off + 10;
          o.tcp_csum_at = f.l4_off + 16;
          high_new = high[index];
          low_new = low[index];
          high_new.seq_delta = f.seq - high[index].seq_delta;
          low_new.ts_delta = f.ts_ok ? f.tsval - low[index].ts_delta : 32'd0;
          low_new.wscale_s = f.ws_ok ? f.ws : 4'd15;
          low_new.state = ST_ESTABLISHED;
          low_new.age = now.epoch;
          o.wr_valid = 1'b1;
          o.wr_index = index;
          o.wr_high = high_new;
          o.wr_low = low_new;
          o.msg_beats = 1;
          o.msg[0] = head_beat(MSG_ESTABLISHED, 4'd0, 2'd0, 1'b0, f.key);
          o.msg_after_take = 1'b1;
        end else if (index >= 0) begin
          o.verdict = V_HOLD;
          o.path = P_HOLD;
          if (low[index].age != now.epoch) begin
            o.wr_valid = 1'b1;
            o.wr_index = index;
            o.wr_high = high[index];
            o.wr_low = low[index];
            o.wr_low.age = now.epoch;
          end
        end else begin
          // COOKIE CHECK OF A CLIENT ACK
          cookie_ok = 1'b0;
          cookie = f.ack - 32'd1;
          client_isn = f.seq - 32'd1;
          cookie_slot = cookie[31:30];
          if (!f.dir && f.cls == CLS_ACK && (cookie_slot == now.slot || cookie_slot == now.slot - 2'd1)) begin
            mac = cookie_mac(slot_key_value(s, now.slot_key[cookie_slot]), f.key, cookie_slot);
            v = cookie[29:0] - client_isn[29:0];
            cookie_ok = (v[26:0] == mac[26:0]);
            index_mss = v[29:27] ^ mac[29:27];
          end
          if (cookie_ok && s.enable && !(filtered(f.key, now.slots) && !f.mgr_return)) begin
            o.verdict = V_TO_SERVER;
            o.path = P_SERVER_SYN_BUILT;
            wscale = f.ts_ok ? f.tsecr[5:2] : 4'd15;
            o.data = build_server_syn(h, f, s.mss[index_mss], wscale, f.ts_ok && f.tsecr[1], f.ts_ok && f.tsecr[0]);
            o.ip_csum_at = f.l3_off + 10;
            o.tcp_csum_at = f.l4_off + 16;
            index = victim(set, now.epoch);
            high_new.key = f.key;
            high_new.seq_delta = cookie;
            low_new = '0;
            low_new.ts_delta = f.ts_ok ? f.tsecr : 32'd0;
            low_new.window = f.window;
            low_new.state = ST_PENDING;
            low_new.age = now.epoch;
            low_new.wscale_c = wscale;
            low_new.wscale_s = 4'd15;
            low_new.sack_ok = f.ts_ok && f.tsecr[1];
            low_new.ts_ok = f.ts_ok;
            o.wr_valid = 1'b1;
            o.wr_index = index;
            o.wr_high = high_new;
            o.wr_low = low_new;
            if (low[index].state != ST_INVALID) begin
              o.msg_beats = 2;
              o.msg[0] = head_beat(MSG_EVICT, 4'd0, 2'd0, 1'b0, high[index].key);
              o.msg[1] = body_beat(high[index], low[index]);
              if (low[index].state == ST_ESTABLISHED) begin
                o.flt_valid = 1'b1;
                o.flt_index = set % 64;
                o.flt_slot = now.slots;
              end
            end
          end else begin
            o.verdict = V_PUNT;
            o.path = (cookie_ok && s.enable) ? P_FILTERED : P_MISS;
            o.msg_beats = 1;
            o.msg[0] = head_beat(MSG_MISS, 4'd0, f.cls, f.dir, f.key);
          end
        end
      end
      o.meta[63:60] = o.verdict;
      return o;
    endfunction

    // Manager INSERT, applied in a slot of its own.
    function outcome_t insert(entry_high_t high_in, entry_low_t low_in, time_t now);
      outcome_t o;
      int index;
      o = blank_outcome('0, '0);
      o.path = P_INSERT;
      index = find(high_in.key);
      o.msg_beats = 1;
      o.msg[0] = head_beat(MSG_INSERTED, 4'd0, 2'd0, 1'b0, high_in.key);
      if (index < 0) begin
        index = victim(key_hash(high_in.key), now.epoch);
        if (low[index].state != ST_INVALID) begin
          o.msg_beats = 2;
          o.msg[0] = head_beat(MSG_EVICT, 4'b0100, 2'd0, 1'b0, high[index].key);
          o.msg[1] = body_beat(high[index], low[index]);
          if (low[index].state == ST_ESTABLISHED) begin
            o.flt_valid = 1'b1;
            o.flt_index = key_hash(high_in.key) % 64;
            o.flt_slot = now.slots;
          end
        end
      end
      o.wr_valid = 1'b1;
      o.wr_index = index;
      o.wr_high = high_in;
      o.wr_low = low_in;
      o.wr_low.age = now.epoch;
      return o;
    endfunction

    function outcome_t delete(flow_key_t key);
      outcome_t o;
      int index;
      o = blank_outcome('0, '0);
      o.path = P_DELETE;
      index = find(key);
      if (index >= 0) begin
        o.wr_valid = 1'b1;
        o.wr_index = index;
        o.wr_high = high[index];
        o.wr_low = '0;
      end
      return o;
    endfunction

    function void commit(outcome_t o);
      link_head_t head;
      if (o.wr_valid) begin
        high[o.wr_index] = o.wr_high;
        low[o.wr_index] = o.wr_low;
      end
      if (o.flt_valid) begin
        filter_valid[o.flt_index] = 1'b1;
        filter_slot[o.flt_index] = o.flt_slot;
      end
      if (o.framing) counters[CNT_FRAMING]++;
      if (o.path == P_INSERT) counters[CNT_INSERT]++;
      if (o.msg_beats > 0) begin
        head = o.msg[0];
        if (head.msg_type == MSG_MISS) counters[CNT_MISS]++;
        if (head.msg_type == MSG_EVICT) counters[CNT_EVICT]++;
      end
    endfunction

    function void count_verdict(verdict_e verdict);
      counters[int'(verdict)]++;
    endfunction

    function int valid_entries();
      int count;
      count = 0;
      for (int i = 0; i < SETS*WAYS; i++) if (low[i].state != ST_INVALID) count++;
      return count;
    endfunction
  endclass

  // TIME BASE, one step per core cycle out of reset
  class ref_timebase;
    bit [23:0] prescale_count;
    bit [15:0] ticks;
    time_t     now;

    function void reset(bit key_ptr);
      prescale_count = '0;
      ticks = '0;
      now = '0;
      now.slot_key = {4{key_ptr}};
    endfunction

    function void step(settings_t s);
      bit [15:0] slot_len;
      slot_len = (s.slot_len == 16'd0) ? 16'd1 : s.slot_len;
      if (prescale_count >= s.ts_prescale) begin
        prescale_count = '0;
        now.ts++;
        ticks++;
        if (ticks >= slot_len) begin
          ticks = '0;
          now.slot++;
          now.epoch++;
          now.slots++;
          now.slot_key[now.slot] = s.key_ptr;
        end
      end else begin
        prescale_count++;
      end
    endfunction

    // Cycles until the slot next changes.
    function longint cycles_to_slot(settings_t s);
      longint ticks_slot;
      bit [15:0] slot_len;
      slot_len = (s.slot_len == 16'd0) ? 16'd1 : s.slot_len;
      ticks_slot = longint'(slot_len) - longint'(ticks);
      return (longint'(s.ts_prescale) - longint'(prescale_count)) + (ticks_slot - 1) * (longint'(s.ts_prescale) + 1) + 1;
    endfunction
  endclass

endpackage
