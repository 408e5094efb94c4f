// Packet builder: SYN-ACK, server SYN, server ACK and translation of a header.
module synp_builder
  import synp_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             advance,
  input  logic             valid_c3,
  input  logic             valid_c4,
  input  logic             valid_c5,
  input  logic             valid_c6,
  input  logic             valid_c7,
  input  logic             valid_c8,
  input  logic             valid_c9,
  input  logic             valid_c14,
  input  logic             valid_c17,
  input  logic             valid_c18,
  input  logic             valid_c19,
  input  logic             valid_c20,
  input  logic             valid_c21,
  input  logic [1023:0]    raw_c3,
  input  logic [7:0]       l3_off_c3,
  input  logic [3:0]       ihl_c3,
  input  front_t           front,          // c7
  input  cookie_t          cookie,         // c14
  input  decision_t        decision,       // c17
  input  settings_t        settings,
  output logic [59:0][7:0] tcp_bytes,      // c22, from the TCP header on
  output logic [59:0]      tcp_mask,
  output logic [7:0]       tcp_base,
  output logic [17:0][7:0] ip_bytes,       // c22, from IPv4 header byte 2 on
  output logic [17:0]      ip_mask,
  output logic [8:0]       ip_base,
  output logic             l2_swap,
  output logic [3:0]       verdict,
  output logic             est_release,
  output logic             framing_err
);

  // Fields of the front that are needed from c18 on.
  typedef struct packed {
    logic             framing_err;
    logic             dir;
    logic             ack_flag;
    logic             ecn;
    logic             ts_ok;
    logic             ts_fits;
    logic             sack_perm;
    logic             ws_ok;
    logic [1:0]       kind;            // handshake header that the class allows
    logic [5:0]       tcp_len;         // of that header
    logic [3:0]       ihl;
    logic [7:0]       l3_off;
    logic [7:0]       l4_off;
    logic [5:0]       ts_shift;
    logic [5:0]       sack_shift;
    logic [5:0]       sack_bytes;
    logic             ts_odd;
    logic             sack_odd;
    logic [15:0]      tcp_csum;
    logic [31:0]      seq;
    logic [31:0]      ack;
    logic [31:0]      tsval;
    logic [31:0]      tsecr;
    logic [7:0][31:0] edges;           // SACK edges, or addresses and ports of a swapped header
  } held_t;

  // Sums from c9 on.
  typedef struct packed {
    logic [18:0] fixed;                // pseudo-header and unchanged words of the handshake header
    logic [15:0] ip_csum;              // IPv4 checksum of the handshake header
  } sums_t;

  typedef struct packed {
    logic [31:0] isn;
    logic [31:0] tsval;
    logic [15:0] mss;
    logic [3:0]  ack_ws;
    logic        ack_sack;
    logic        ack_ecn;
  } cookie_fields_t;

  typedef struct packed {
    logic [3:0]  verdict;
    logic [2:0]  build;
    logic [31:0] seq_delta;
    logic [31:0] ts_delta;
    logic [15:0] window;
    logic        est_release;
  } decision_fields_t;

  // Carried from c19 to c21.
  typedef struct packed {
    logic [39:0][7:0] payload;
    logic             built;
    logic             translate;
    logic             server_syn;
    logic             dir;
    logic             a_enable;
    logic             b_enable;
    logic [5:0]       tcp_len;
    logic [5:0]       ts_shift;
    logic [5:0]       sack_shift;
    logic [5:0]       sack_bytes;
    logic [7:0]       l4_off;
    logic [8:0]       ip_base;
    logic [15:0]      ip_len;
    logic [15:0]      ip_csum;
    logic [63:0]      ip_addr;
    logic [1:0]       ip_mode;         // 0 none, 1 length and checksum, 2 also TTL and addresses
    logic             l2_swap;
    logic [3:0]       verdict;
    logic             est_release;
    logic             framing_err;
  } late_t;

  logic [15:0]          ip_sum_c7;
  logic [1:0]           kind;
  logic                 reflect;
  logic                 swap_side;
  logic [5:0]           tcp_len;
  logic [15:0]          ip_len_new;
  logic [7:0]           ttl_new;
  logic [6:0]           ts_pos;
  logic [7:0][18:0]     fixed_terms;
  logic [18:0]          fixed_sum;
  logic [18:0]          fixed_carry;
  logic [5:0][18:0]     ip_terms;
  logic [18:0]          ip_sum_part;
  logic [18:0]          ip_carry_part;
  logic [18:0]          fixed_sum_c8;
  logic [18:0]          fixed_carry_c8;
  logic [18:0]          ip_sum_c8;
  logic [18:0]          ip_carry_c8;
  logic [18:0]          fixed_c9;
  logic [18:0]          ip_total_c9;
  logic [16:0]          ip_fold_once;
  logic [15:0]          ip_folded;
  held_t                held_in;
  held_t                held_read;
  held_t                held;          // c18
  sums_t                sums_in;
  sums_t                sums_read;
  sums_t                sums;          // c18
  cookie_fields_t       cookie_in;
  cookie_fields_t       cookie_held;
  decision_fields_t     choice;        // c18
  logic                 built;
  logic                 translate;
  logic                 server_syn;
  logic [39:0][7:0]     trans_payload;
  logic [39:0][7:0]     handshake_payload;
  logic                 a_enable;
  logic                 b_enable;
  late_t                late_in;
  late_t                late_c19;
  late_t                late_c20;
  late_t                late_c21;
  logic [31:0]          number_step;
  logic [31:0]          stamp_step;
  logic                 number_wrap;
  logic                 stamp_wrap;
  logic [7:0]           edge_wrap;
  logic [16:0]          edge_step;
  logic [7:0][20:0]     trans_terms;
  logic [20:0]          trans_sum;
  logic [20:0]          trans_carry;
  logic [3:0]           wraps;
  logic [11:0]          wrap_weight;
  logic [19:0]          word_enable;
  logic [19:0]          word_enable_c19;
  logic [2:0][20:0]     extra;
  logic [2:0][20:0]     extra_c19;
  logic [19:0][15:0]    sum_words;
  logic [15:0]          checksum;
  logic [59:0][7:0]     window_bytes;
  logic [59:0]          window_mask;
  logic [15:0]          ip_len_c22;
  logic [15:0]          ip_csum_c22;
  logic [63:0]          ip_addr_c22;
  logic [1:0]           ip_mode_c22;

  // IPV4 HEADER SUM, c3 to c7
  synp_ip_sum u_ip_sum (
    .clk      (clk),
    .advance  (advance),
    .valid_c3 (valid_c3),
    .valid_c4 (valid_c4),
    .valid_c5 (valid_c5),
    .valid_c6 (valid_c6),
    .header   (raw_c3),
    .l3_off   (l3_off_c3),
    .ihl      (ihl_c3),
    .sum      (ip_sum_c7)
  );

  // HANDSHAKE HEADER OF THE CLASS, c7
  // Only one handshake header can follow from a class, so its fields are
  // prepared before the table decides.
  always_comb begin
    kind = BUILD_NONE[1:0];
    if (!front.dir && front.cls == CLS_SYN) begin
      kind = BUILD_SYNACK[1:0];
    end else if (!front.dir && front.cls == CLS_ACK) begin
      kind = BUILD_SERVER_SYN[1:0];
    end else if (front.dir && front.cls == CLS_SYNACK) begin
      kind = BUILD_SERVER_ACK[1:0];
    end
  end

  assign reflect = kind == BUILD_SYNACK[1:0];
  assign swap_side = reflect || kind == BUILD_SERVER_ACK[1:0];
  assign tcp_len = (kind != BUILD_SERVER_ACK[1:0]) ? 6'd40 : (front.ts_ok ? 6'd32 : 6'd20);
  assign ip_len_new = {10'd0, front.ihl, 2'b00} + {10'd0, tcp_len};
  assign ttl_new = (kind == BUILD_SERVER_SYN[1:0]) ? front.ttl : 8'd64;
  assign ts_pos = {1'b0, front.ts_off} + (front.dir ? 7'd0 : 7'd4);

  // FIXED AND IPV4 SUMS, c7
  // The fixed sum holds the pseudo-header and the words that the handshake
  // header takes unchanged or only swaps: ports, and the server SYN's window.
  // The IPv4 sum replaces length, TTL and old checksum in the sum of the raw
  // header's IHL words.
  assign fixed_terms[0] = {3'd0, front.key.client_ip[31:16]};
  assign fixed_terms[1] = {3'd0, front.key.client_ip[15:0]};
  assign fixed_terms[2] = {3'd0, front.key.server_ip[31:16]};
  assign fixed_terms[3] = {3'd0, front.key.server_ip[15:0]};
  assign fixed_terms[4] = {13'd0, tcp_len} + 19'd6;
  assign fixed_terms[5] = {3'd0, front.key.client_port};
  assign fixed_terms[6] = {3'd0, front.key.server_port};
  assign fixed_terms[7] = (kind == BUILD_SERVER_SYN[1:0]) ? {3'd0, front.window} : 19'd0;

  assign ip_terms[0] = {3'd0, ip_sum_c7};
  assign ip_terms[1] = {3'd0, ~front.ip_len};
  assign ip_terms[2] = {3'd0, ~front.ip_csum};
  assign ip_terms[3] = {3'd0, ~front.ttl, 8'hFF};
  assign ip_terms[4] = {3'd0, ip_len_new};
  assign ip_terms[5] = {3'd0, ttl_new, 8'h00};

  synp_sum_tree #(
    .COUNT (8),
    .WIDTH (19)
  ) u_fixed_tree (
    .words (fixed_terms),
    .sum   (fixed_sum),
    .carry (fixed_carry)
  );

  synp_sum_tree #(
    .COUNT (6),
    .WIDTH (19)
  ) u_ip_tree (
    .words (ip_terms),
    .sum   (ip_sum_part),
    .carry (ip_carry_part)
  );

  always_ff @(posedge clk) begin
    if (advance && valid_c7) begin
      fixed_sum_c8 <= fixed_sum;
      fixed_carry_c8 <= fixed_carry;
      ip_sum_c8 <= ip_sum_part;
      ip_carry_c8 <= ip_carry_part;
    end
  end

  // SUMS, c8
  always_ff @(posedge clk) begin
    if (advance && valid_c8) begin
      fixed_c9 <= fixed_sum_c8 + fixed_carry_c8;
      ip_total_c9 <= ip_sum_c8 + ip_carry_c8;
    end
  end

  // IPV4 CHECKSUM, c9
  assign ip_fold_once = {1'b0, ip_total_c9[15:0]} + {14'd0, ip_total_c9[18:16]};
  assign ip_folded = ip_fold_once[15:0] + {15'd0, ip_fold_once[16]};

  assign sums_in.fixed = fixed_c9;
  assign sums_in.ip_csum = ~ip_folded;

  // HELD FIELDS, c7 to c18
  assign held_in.framing_err = front.framing_err;
  assign held_in.dir = front.dir;
  assign held_in.ack_flag = front.flags[4];
  assign held_in.ecn = front.ecn;
  assign held_in.ts_ok = front.ts_ok;
  assign held_in.ts_fits = ts_pos >= 7'd22;
  assign held_in.sack_perm = front.sack_perm;
  assign held_in.ws_ok = front.ws_ok;
  assign held_in.kind = kind;
  assign held_in.tcp_len = tcp_len;
  assign held_in.ihl = front.ihl;
  assign held_in.l3_off = front.l3_off;
  assign held_in.l4_off = front.l4_off;
  assign held_in.ts_shift = 6'(ts_pos - 7'd22);
  assign held_in.sack_shift = front.sack_off - 6'd22;
  assign held_in.sack_bytes = (front.dir || front.sack_off < 6'd22) ? 6'd0 : {front.sack_n, 3'd0};
  assign held_in.ts_odd = front.ts_off[0];
  assign held_in.sack_odd = front.sack_off[0];
  assign held_in.tcp_csum = front.tcp_csum;
  assign held_in.seq = front.seq;
  assign held_in.ack = front.ack;
  assign held_in.tsval = front.tsval;
  assign held_in.tsecr = front.tsecr;

  // A header that can be answered by a swapped handshake header is never
  // translated on the client side, so its SACK edges are not needed.
  always_comb begin
    held_in.edges = front.sack_edge;
    if (swap_side) begin
      held_in.edges = '0;
      if (reflect) begin
        held_in.edges[2:0] = {front.key.server_port, front.key.client_port, front.key.server_ip, front.key.client_ip};
      end else begin
        held_in.edges[2:0] = {front.key.client_port, front.key.server_port, front.key.client_ip, front.key.server_ip};
      end
    end
  end

  // Five headers at most are between the push at c7 and the pop at c17.
  synp_slot_queue #(
    .WIDTH ($bits(held_t)),
    .DEPTH (5)
  ) u_held_queue (
    .clk       (clk),
    .rst       (rst),
    .advance   (advance),
    .push      (valid_c7),
    .push_data (held_in),
    .pop       (valid_c17),
    .pop_data  (held_read)
  );

  synp_slot_queue #(
    .WIDTH ($bits(sums_t)),
    .DEPTH (4)
  ) u_sums_queue (
    .clk       (clk),
    .rst       (rst),
    .advance   (advance),
    .push      (valid_c9),
    .push_data (sums_in),
    .pop       (valid_c17),
    .pop_data  (sums_read)
  );

  // COOKIE FIELDS, c14 to c18
  assign cookie_in.isn = cookie.syn_isn;
  assign cookie_in.tsval = cookie.syn_tsval;
  assign cookie_in.mss = cookie.mss;
  assign cookie_in.ack_ws = cookie.ack_ws;
  assign cookie_in.ack_sack = cookie.ack_sack;
  assign cookie_in.ack_ecn = cookie.ack_ecn;

  synp_slot_queue #(
    .WIDTH ($bits(cookie_fields_t)),
    .DEPTH (2)
  ) u_cookie_queue (
    .clk       (clk),
    .rst       (rst),
    .advance   (advance),
    .push      (valid_c14),
    .push_data (cookie_in),
    .pop       (valid_c18),
    .pop_data  (cookie_held)
  );

  // DECISION, c17
  always_ff @(posedge clk) begin
    if (advance && valid_c17) begin
      held <= held_read;
      sums <= sums_read;
      choice.verdict <= decision.verdict;
      choice.build <= decision.build;
      choice.seq_delta <= decision.seq_delta;
      choice.ts_delta <= decision.ts_delta;
      choice.window <= decision.window;
      choice.est_release <= decision.est_release;
    end
  end

  // NEW FIELDS, c18
  assign translate = choice.build == BUILD_TRANSLATE;
  assign built = choice.build == BUILD_SYNACK || choice.build == BUILD_SERVER_SYN || choice.build == BUILD_SERVER_ACK;
  assign server_syn = choice.build == BUILD_SERVER_SYN;

  synp_translate u_translate (
    .dir       (held.dir),
    .seq       (held.seq),
    .ack       (held.ack),
    .tsval     (held.tsval),
    .tsecr     (held.tsecr),
    .edges     (held.edges),
    .seq_delta (choice.seq_delta),
    .ts_delta  (choice.ts_delta),
    .payload     (trans_payload),
    .number_step (number_step),
    .stamp_step  (stamp_step),
    .number_wrap (number_wrap),
    .stamp_wrap  (stamp_wrap),
    .edge_wrap   (edge_wrap)
  );

  synp_build_handshake u_handshake (
    .kind          (held.kind),
    .ts_ok         (held.ts_ok),
    .sack_perm     (held.sack_perm),
    .ws_ok         (held.ws_ok),
    .ecn           (held.ecn),
    .seq           (held.seq),
    .ack           (held.ack),
    .tsval         (held.tsval),
    .tsecr         (held.tsecr),
    .ports         (held.edges[2]),
    .cookie_isn    (cookie_held.isn),
    .cookie_tsval  (cookie_held.tsval),
    .mss           (cookie_held.mss),
    .ack_ws        (cookie_held.ack_ws),
    .ack_sack      (cookie_held.ack_sack),
    .ack_ecn       (cookie_held.ack_ecn),
    .client_window (choice.window),
    .wscale        (settings.wscale),
    .payload       (handshake_payload)
  );

  assign a_enable = held.dir || held.ack_flag;
  assign b_enable = held.ts_ok && held.ts_fits;

  // TRANSLATION CHECKSUM TERMS, c18
  // A rewritten 32-bit field changes the one's-complement sum by its step less
  // the carry out of the addition, byte-swapped where the field sits at an odd
  // byte of the TCP header. Every SACK edge takes the same step.
  assign edge_step = held.sack_odd ? {1'b0, choice.seq_delta[23:16], choice.seq_delta[31:24]} + {1'b0, choice.seq_delta[7:0], choice.seq_delta[15:8]}
                                   : {1'b0, choice.seq_delta[31:16]} + {1'b0, choice.seq_delta[15:0]};

  always_comb begin
    trans_terms = '0;
    trans_terms[0] = {5'd0, ~held.tcp_csum};
    if (a_enable) begin
      trans_terms[1] = {5'd0, number_step[31:16]};
      trans_terms[2] = {5'd0, number_step[15:0]};
    end
    if (b_enable) begin
      trans_terms[3] = held.ts_odd ? {5'd0, stamp_step[23:16], stamp_step[31:24]} : {5'd0, stamp_step[31:16]};
      trans_terms[4] = held.ts_odd ? {5'd0, stamp_step[7:0], stamp_step[15:8]} : {5'd0, stamp_step[15:0]};
    end
    // one term for each bit of the block count, at twice its weight
    for (int b = 0; b < 3; b++) begin
      if (held.sack_bytes[3+b]) begin
        trans_terms[5+b] = 21'(edge_step) << (1 + b);
      end
    end
  end

  synp_sum_tree #(
    .COUNT (8),
    .WIDTH (21)
  ) u_trans_tree (
    .words (trans_terms),
    .sum   (trans_sum),
    .carry (trans_carry)
  );

  // Carries out, weighted 1 at even and 256 at odd bytes, and subtracted.
  always_comb begin
    wraps = '0;
    for (int e = 0; e < 8; e++) begin
      if (6'(4 * e) < held.sack_bytes && edge_wrap[e]) begin
        wraps = wraps + 4'd1;
      end
    end
    wrap_weight = {4'd0, 7'd0, number_wrap && a_enable};
    wrap_weight = wrap_weight + ((stamp_wrap && b_enable) ? (held.ts_odd ? 12'd256 : 12'd1) : 12'd0);
    wrap_weight = wrap_weight + (held.sack_odd ? {wraps, 8'd0} : {8'd0, wraps});
  end

  // CHECKSUM WORDS, c18
  // Ports, and the server SYN's window, are in the fixed sum already.
  always_comb begin
    word_enable = '0;
    extra = '0;
    if (translate) begin
      extra[0] = trans_sum;
      extra[1] = trans_carry;
      extra[2] = {5'd0, 16'hFFFF - {4'd0, wrap_weight}};
    end else if (built) begin
      for (int i = 2; i < 20; i++) begin
        word_enable[i] = 6'(2 * i) < held.tcp_len;
      end
      word_enable[7] = !server_syn;
      extra[0] = {2'b0, sums.fixed};
    end
  end

  assign late_in.payload = translate ? trans_payload : handshake_payload;
  assign late_in.built = built;
  assign late_in.translate = translate;
  assign late_in.server_syn = server_syn;
  assign late_in.dir = held.dir;
  assign late_in.a_enable = a_enable;
  assign late_in.b_enable = b_enable;
  assign late_in.tcp_len = held.tcp_len;
  assign late_in.ts_shift = held.ts_shift;
  assign late_in.sack_shift = held.sack_shift;
  assign late_in.sack_bytes = held.sack_bytes;
  assign late_in.l4_off = held.l4_off;
  assign late_in.ip_base = {1'b0, held.l3_off} + 9'd2;
  assign late_in.ip_len = {10'd0, held.ihl, 2'b00} + {10'd0, held.tcp_len};
  assign late_in.ip_csum = sums.ip_csum;
  assign late_in.ip_addr = {held.edges[1], held.edges[0]};
  assign late_in.ip_mode = !built ? 2'd0 : (server_syn ? 2'd1 : 2'd2);
  assign late_in.l2_swap = built && !server_syn && held.l3_off >= 8'd14;
  assign late_in.verdict = choice.verdict;
  assign late_in.est_release = choice.est_release;
  assign late_in.framing_err = held.framing_err;

  // These stages load only behind a valid header, so that their clock gates stay shut in the
  // empty cycles. Nothing reads them while their stage is empty.
  always_ff @(posedge clk) begin
    if (advance && valid_c18) begin
      late_c19 <= late_in;
      word_enable_c19 <= word_enable;
      extra_c19 <= extra;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_c19) begin
      late_c20 <= late_c19;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_c20) begin
      late_c21 <= late_c20;
    end
  end

  // TCP CHECKSUM, c19 to c21
  always_comb begin
    for (int i = 0; i < 20; i++) begin
      sum_words[i] = word_enable_c19[i] ? {late_c19.payload[2*i], late_c19.payload[2*i+1]} : 16'd0;
    end
  end

  synp_checksum u_checksum (
    .clk       (clk),
    .advance   (advance),
    .valid_c19 (valid_c19),
    .valid_c20 (valid_c20),
    .words     (sum_words),
    .extra     (extra_c19),
    .checksum  (checksum)
  );

  // TCP WINDOW, c21
  synp_place u_place (
    .built      (late_c21.built),
    .translate  (late_c21.translate),
    .server_syn (late_c21.server_syn),
    .dir        (late_c21.dir),
    .a_enable   (late_c21.a_enable),
    .b_enable   (late_c21.b_enable),
    .tcp_len    (late_c21.tcp_len),
    .ts_shift   (late_c21.ts_shift),
    .sack_shift (late_c21.sack_shift),
    .sack_bytes (late_c21.sack_bytes),
    .payload    (late_c21.payload),
    .checksum   (checksum),
    .window     (window_bytes),
    .mask       (window_mask)
  );

  // Loaded only with a header, so the c22 values hold through c23.
  always_ff @(posedge clk) begin
    if (advance && valid_c21) begin
      tcp_bytes <= window_bytes;
      tcp_mask <= window_mask;
      tcp_base <= late_c21.l4_off;
      ip_base <= late_c21.ip_base;
      ip_len_c22 <= late_c21.ip_len;
      ip_csum_c22 <= late_c21.ip_csum;
      ip_addr_c22 <= late_c21.ip_addr;
      ip_mode_c22 <= late_c21.ip_mode;
      l2_swap <= late_c21.l2_swap;
      verdict <= late_c21.verdict;
      est_release <= late_c21.est_release;
      framing_err <= late_c21.framing_err;
    end
  end

  // IPV4 BYTES, c22
  // Bytes 2 to 19 of the IPv4 header: length, TTL, checksum and addresses.
  always_comb begin
    ip_bytes = '0;
    ip_bytes[0] = ip_len_c22[15:8];
    ip_bytes[1] = ip_len_c22[7:0];
    ip_bytes[6] = 8'd64;
    ip_bytes[8] = ip_csum_c22[15:8];
    ip_bytes[9] = ip_csum_c22[7:0];
    for (int b = 0; b < 8; b++) begin
      ip_bytes[10+b] = ip_addr_c22[63-8*b -: 8];
    end
    ip_mask = '0;
    ip_mask[1:0] = {2{ip_mode_c22 != 2'd0}};
    ip_mask[9:8] = {2{ip_mode_c22 != 2'd0}};
    ip_mask[6] = ip_mode_c22 == 2'd2;
    ip_mask[17:10] = {8{ip_mode_c22 == 2'd2}};
  end

endmodule
