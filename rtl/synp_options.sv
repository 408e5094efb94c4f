// TCP option walk and assembly of the front record.
module synp_options
  import synp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              advance,

  // TCP WINDOW, c3 and c4
  input  logic              option_valid,
  input  logic [39:0][7:0]  option_bytes,
  input  logic [3:0]        option_doff,

  // FIELDS, c4 and c5
  input  early_t            early,
  input  logic              framing_err,
  input  logic              mgr_return,
  input  logic [7:0]        flags,
  input  logic [15:0]       window,
  input  logic [15:0]       tcp_csum,
  input  logic [7:0]        l3_off,
  input  logic [7:0]        l4_off,
  input  logic [3:0]        ihl,
  input  logic [3:0]        doff,
  input  logic [7:0]        ttl,
  input  logic [15:0]       ip_len,
  input  logic [15:0]       ip_csum,
  input  logic              ecn,
  input  logic              malformed,

  // RECORD, c7
  output front_t            front
);

  // A walk position is an option byte index, 0 to 39. Exits at 40 and above
  // never fall into a segment, so the end of the walk simply passes through.
  localparam logic [5:0] STOP_END = 6'd62;
  localparam logic [5:0] STOP_CUT = 6'd63;

  // Visits of a table of SIZE entries are stored for entry e and position q > e only.
  function automatic int visit_index(input int size, input int from, input int to);
    return from * size - (from * (from + 1)) / 2 + (to - from - 1);
  endfunction

  // The exits of a group that ends at LIMIT lie in LIMIT..40, 62 or 63. A bit
  // that is the same for all of these is 1 and is not stored.
  function automatic logic exit_bit_fixed(input int limit, input int bit_index);
    logic seen_zero;
    seen_zero = 1'b0;
    for (int value = 0; value < 64; value++) begin
      if ((value >= limit && value <= 40) || value >= 62) begin
        if (((value >> bit_index) & 1) == 0) begin
          seen_zero = 1'b1;
        end
      end
    end
    return ~seen_zero;
  endfunction

  // Lowest set bit; the index is 0 when no bit is set.
  function automatic logic [4:0] first_of_32(input logic [31:0] bits);
    logic [31:0]      found;
    logic [31:0][4:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        index[i] = found[2*i] ? index[2*i] : index[2*i+1];
        index[i][level] = found[2*i+1] & ~found[2*i];
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return index[0];
  endfunction

  // Value at the lowest set hit.
  function automatic logic [15:0] first_value_16(input logic [63:0] hits, input logic [63:0][15:0] values);
    logic [63:0]       found;
    logic [63:0][15:0] value;
    found = hits;
    value = values;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        value[i] = found[2*i] ? value[2*i] : value[2*i+1];
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return value[0];
  endfunction

  function automatic logic [3:0] first_value_4(input logic [63:0] hits, input logic [63:0][3:0] values);
    logic [63:0]      found;
    logic [63:0][3:0] value;
    found = hits;
    value = values;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        value[i] = found[2*i] ? value[2*i] : value[2*i+1];
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return value[0];
  endfunction

  logic [5:0]       option_limit;
  logic [5:0]       leaf_exit [40];
  logic [5:0]       pair_exit [20][2];
  logic [1:0]       pair_visit [20][2];
  logic [5:0]       quad_exit [10][4];
  logic [3:0]       quad_visit [10][4];
  logic [5:0]       quad_exit_q [10][4];
  logic [5:0]       quad_exit_held [10][4];
  logic [5:0]       quad_visit_q [10];
  logic [3:0]       quad_visit_held [10][4];
  logic [5:0]       segment_exit [5][8];
  logic [7:0]       segment_visit [5][8];
  logic [5:0]       entry1;
  logic [5:0]       entry2;
  logic [5:0]       late_entry [2:4];
  logic [15:1]      low_starts;               // position 0 is always a start
  logic             valid_c5;
  logic             valid_c6;
  logic [5:0]       entry2_q;
  logic [5:0]       segment_exit_q [2:3][8];
  logic [5:0]       segment_exit_held [2:3][8];
  logic [7:0]       last_cut_q;
  logic [27:0]      segment_visit_q [2:4];
  logic [7:0]       segment_visit_held [2:4][8];
  logic [15:1]      low_starts_q;
  logic [39:0][7:0] bytes_q;
  logic [23:0]      high_starts;
  logic             cut;
  logic             cut_q;
  logic [39:0]      starts;
  logic [5:0]       record_limit;
  logic [36:0]      mss_at;
  logic [37:0]      ws_at;
  logic [38:0]      sack_perm_at;
  logic [30:0]      sack_at;
  logic [30:0]      ts_at;
  logic [36:0]      mss_at_q;
  logic [37:0]      ws_at_q;
  logic [38:0]      sack_perm_at_q;
  logic [30:0]      sack_at_q;
  logic [30:0]      ts_at_q;
  logic [63:0][15:0] mss_value;
  logic [63:0][3:0] ws_value;
  logic [15:0]      mss_pick;
  logic [3:0]       ws_pick;
  logic [4:0]       sack_position;
  logic [4:0]       ts_position;
  logic [7:0]       option_byte [72];    // bytes past the option area read as zero
  logic [7:0]       ts_by16 [23];
  logic [7:0]       ts_by8 [15];
  logic [7:0]       ts_by4 [11];
  logic [7:0]       ts_by2 [9];
  logic [7:0]       ts_bytes [8];
  logic [7:0]       sack_by16 [48];
  logic [7:0]       sack_by8 [40];
  logic [7:0]       sack_by4 [36];
  logic [7:0]       sack_by2 [34];
  logic [7:0]       sack_bytes [33];

  // Record fields from the extraction, loaded in c5
  logic             front_valid;
  logic             framing_err_q;
  logic             tcp_q;
  logic             header_malformed_q;
  logic             dir_q;
  logic             mgr_return_q;
  tcp_class_e       cls_q;
  logic [7:0]       flags_q;
  flow_key_t        key_q;
  logic [31:0]      seq_q;
  logic [31:0]      ack_q;
  logic [15:0]      window_q;
  logic [15:0]      tcp_csum_q;
  logic [7:0]       l3_off_q;
  logic [7:0]       l4_off_q;
  logic [3:0]       ihl_q;
  logic [3:0]       doff_q;
  logic [7:0]       ttl_q;
  logic [15:0]      ip_len_q;
  logic [15:0]      ip_csum_q;
  logic             ecn_q;

  // Record fields from the walk, loaded in c6
  logic             malformed_q;
  logic             mss_ok_q;
  logic [15:0]      mss_q;
  logic             ws_ok_q;
  logic [3:0]       ws_q;
  logic             sack_perm_ok_q;
  logic             ts_ok_q;
  logic [5:0]       ts_off_q;
  logic [31:0]      tsval_q;
  logic [31:0]      tsecr_q;
  logic [2:0]       sack_n_q;
  logic [5:0]       sack_off_q;
  logic [3:0][1:0][31:0] sack_edge_q;

  // C3: WHERE EACH POSITION LEADS
  // Every position is decoded as if an option started there. Its exit is the
  // next start, or a stop: the end of the header, kind 0, or a cut-off option.
  assign option_limit = (option_doff > 4'd5) ? {option_doff, 2'b00} - 6'd20 : 6'd0;

  always_comb begin
    for (int j = 0; j < 40; j++) begin
      logic [7:0] kind;
      logic [7:0] length;
      logic [5:0] room;
      kind = option_bytes[j];
      length = (j < 39) ? option_bytes[(j+1)%40] : 8'h00;
      room = option_limit - 6'(j);
      if ((6'(j) >= option_limit) || (kind == 8'd0)) begin
        leaf_exit[j] = STOP_END;
      end else if (kind == 8'd1) begin
        leaf_exit[j] = 6'(j + 1);
      end else if ((length < 8'd2) || (length > {2'b00, room})) begin
        leaf_exit[j] = STOP_CUT;
      end else begin
        leaf_exit[j] = 6'(j) + length[5:0];
      end
    end
  end

  // Tables of two and four positions: for each entry position, the exit from the
  // group and the positions visited on the way.
  always_comb begin
    for (int k = 0; k < 20; k++) begin
      logic land;
      land = (leaf_exit[2*k] == 6'(2*k + 1));
      pair_exit[k][0] = land ? leaf_exit[2*k+1] : leaf_exit[2*k];
      pair_visit[k][0] = {land, 1'b1};
      pair_exit[k][1] = leaf_exit[2*k+1];
      pair_visit[k][1] = 2'b10;
    end

    for (int k = 0; k < 10; k++) begin
      for (int e = 0; e < 2; e++) begin
        logic [5:0] x;
        logic       land;
        x = pair_exit[2*k][e];
        land = (x[5:1] == 5'(2*k + 1));
        quad_exit[k][e] = land ? pair_exit[2*k+1][x[0]] : x;
        quad_visit[k][e] = {land ? pair_visit[2*k+1][x[0]] : 2'b00, pair_visit[2*k][e]};
      end
      for (int e = 2; e < 4; e++) begin
        quad_exit[k][e] = pair_exit[2*k+1][e-2];
        quad_visit[k][e] = {pair_visit[2*k+1][e-2], 2'b00};
      end
    end
  end

  // The walk always enters the first group at position 0.
  always_ff @(posedge clk) begin
    if (advance && option_valid) begin
      for (int k = 0; k < 10; k++) begin
        for (int e = 0; e < 4; e++) begin
          for (int b = 0; b < 6; b++) begin
            if ((k > 0 || e == 0) && !exit_bit_fixed(4 * k + 4, b)) begin
              quad_exit_q[k][e][b] <= quad_exit[k][e][b];
            end
          end
          for (int q = e + 1; q < 4; q++) begin
            if (k > 0 || e == 0) begin
              quad_visit_q[k][visit_index(4, e, q)] <= quad_visit[k][e][q];
            end
          end
        end
      end
    end
  end

  // C4: SEGMENTS OF EIGHT AND THE FIRST TWO STEPS
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      for (int e = 0; e < 4; e++) begin
        for (int b = 0; b < 6; b++) begin
          if (exit_bit_fixed(4 * k + 4, b) || (k == 0 && e > 0)) begin
            quad_exit_held[k][e][b] = 1'b1;
          end else begin
            quad_exit_held[k][e][b] = quad_exit_q[k][e][b];
          end
        end
        for (int q = 0; q < 4; q++) begin
          if (q == e) begin
            quad_visit_held[k][e][q] = 1'b1;
          end else if (q > e && (k > 0 || e == 0)) begin
            quad_visit_held[k][e][q] = quad_visit_q[k][visit_index(4, e, q)];
          end else begin
            quad_visit_held[k][e][q] = 1'b0;
          end
        end
      end
    end

    for (int s = 0; s < 5; s++) begin
      for (int e = 0; e < 4; e++) begin
        logic [5:0] x;
        logic       land;
        x = quad_exit_held[2*s][(s > 0) ? e : 0];
        land = (x[5:2] == 4'(2*s + 1));
        segment_exit[s][e] = land ? quad_exit_held[2*s+1][x[1:0]] : x;
        segment_visit[s][e] = {land ? quad_visit_held[2*s+1][x[1:0]] : 4'b0000, quad_visit_held[2*s][(s > 0) ? e : 0]};
      end
      for (int e = 4; e < 8; e++) begin
        segment_exit[s][e] = quad_exit_held[2*s+1][e-4];
        segment_visit[s][e] = {quad_visit_held[2*s+1][e-4], 4'b0000};
      end
    end

    entry1 = segment_exit[0][0];
    low_starts[7:1] = segment_visit[0][0][7:1];
    if (entry1[5:3] == 3'd1) begin
      entry2 = segment_exit[1][entry1[2:0]];
      low_starts[15:8] = segment_visit[1][entry1[2:0]];
    end else begin
      entry2 = entry1;
      low_starts[15:8] = 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_c5 <= 1'b0;
      valid_c6 <= 1'b0;
      front_valid <= 1'b0;
    end else if (advance) begin
      valid_c5 <= early.valid;
      valid_c6 <= valid_c5;
      front_valid <= valid_c6;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && early.valid) begin
      entry2_q <= entry2;
      low_starts_q <= low_starts;
      bytes_q <= option_bytes;
      for (int s = 2; s < 5; s++) begin
        for (int e = 0; e < 8; e++) begin
          for (int b = 0; b < 6; b++) begin
            if (s < 4 && !exit_bit_fixed(8 * s + 8, b)) begin
              segment_exit_q[s][e][b] <= segment_exit[s][e][b];
            end
          end
          for (int q = e + 1; q < 8; q++) begin
            segment_visit_q[s][visit_index(8, e, q)] <= segment_visit[s][e][q];
          end
        end
      end
      for (int e = 0; e < 8; e++) begin
        last_cut_q[e] <= (segment_exit[4][e] == STOP_CUT);
      end
    end
  end

  // C5: LAST TWO STEPS
  // A cut-off option anywhere stops the walk with STOP_CUT, which then passes
  // through every later segment. Of the last segment only that is kept.
  always_comb begin
    for (int s = 2; s < 4; s++) begin
      for (int e = 0; e < 8; e++) begin
        for (int b = 0; b < 6; b++) begin
          segment_exit_held[s][e][b] = exit_bit_fixed(8 * s + 8, b) ? 1'b1 : segment_exit_q[s][e][b];
        end
      end
    end
    for (int s = 2; s < 5; s++) begin
      for (int e = 0; e < 8; e++) begin
        for (int q = 0; q < 8; q++) begin
          if (q == e) begin
            segment_visit_held[s][e][q] = 1'b1;
          end else if (q > e) begin
            segment_visit_held[s][e][q] = segment_visit_q[s][visit_index(8, e, q)];
          end else begin
            segment_visit_held[s][e][q] = 1'b0;
          end
        end
      end
    end

    late_entry[2] = entry2_q;
    high_starts = '0;
    for (int s = 2; s < 4; s++) begin
      if (late_entry[s][5:3] == 3'(s)) begin
        late_entry[s+1] = segment_exit_held[s][late_entry[s][2:0]];
        high_starts[8*(s-2) +: 8] = segment_visit_held[s][late_entry[s][2:0]];
      end else begin
        late_entry[s+1] = late_entry[s];
      end
    end
    if (late_entry[4][5:3] == 3'd4) begin
      high_starts[23:16] = segment_visit_held[4][late_entry[4][2:0]];
      cut = last_cut_q[late_entry[4][2:0]];
    end else begin
      cut = (late_entry[4] == STOP_CUT);
    end
  end

  // Options of the known kinds and lengths that the walk starts inside the header
  assign starts = {high_starts, low_starts_q, 1'b1};
  assign record_limit = (doff > 4'd5) ? {doff, 2'b00} - 6'd20 : 6'd0;

  always_comb begin
    mss_at = '0;
    ws_at = '0;
    sack_perm_at = '0;
    sack_at = '0;
    ts_at = '0;
    for (int j = 0; j < 39; j++) begin
      logic [7:0] kind;
      logic [7:0] length;
      logic       start;
      kind = bytes_q[j];
      length = bytes_q[j+1];
      start = starts[j] & (6'(j) < record_limit);
      if (j <= 36) begin
        mss_at[j] = start & (kind == 8'd2) & (length == 8'd4);
      end
      if (j <= 37) begin
        ws_at[j] = start & (kind == 8'd3) & (length == 8'd3);
      end
      sack_perm_at[j] = start & (kind == 8'd4) & (length == 8'd2);
      if (j <= 30) begin
        sack_at[j] = start & (kind == 8'd5) & (length[2:0] == 3'd2) & (length[7:3] >= 5'd1) & (length[7:3] <= 5'd4);
        ts_at[j] = start & (kind == 8'd8) & (length == 8'd10);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_c5) begin
      mss_at_q <= mss_at;
      ws_at_q <= ws_at;
      sack_perm_at_q <= sack_perm_at;
      sack_at_q <= sack_at;
      ts_at_q <= ts_at;
      cut_q <= cut;
    end
  end

  // C6: VALUES OF THE FIRST OPTION OF EACH KIND
  // A value means nothing when its option is absent or the header is malformed.
  always_comb begin
    for (int i = 0; i < 72; i++) begin
      option_byte[i] = (i < 40) ? bytes_q[i%40] : 8'h00;
    end

    // MSS and window scale are chosen by a priority tree that carries the value.
    for (int j = 0; j < 64; j++) begin
      mss_value[j] = {option_byte[j+2], option_byte[j+3]};
      ws_value[j] = (option_byte[j+2] > 8'd14) ? 4'd14 : option_byte[j+2][3:0];
    end
  end

  assign mss_pick = first_value_16({27'd0, mss_at_q}, mss_value);
  assign ws_pick = first_value_4({26'd0, ws_at_q}, ws_value);
  assign sack_position = first_of_32({1'b0, sack_at_q});
  assign ts_position = first_of_32({1'b0, ts_at_q});

  always_comb begin
    // TSval and TSecr start two bytes after the kind
    for (int i = 0; i < 23; i++) begin
      ts_by16[i] = ts_position[4] ? option_byte[i+18] : option_byte[i+2];
    end
    for (int i = 0; i < 15; i++) begin
      ts_by8[i] = ts_position[3] ? ts_by16[i+8] : ts_by16[i];
    end
    for (int i = 0; i < 11; i++) begin
      ts_by4[i] = ts_position[2] ? ts_by8[i+4] : ts_by8[i];
    end
    for (int i = 0; i < 9; i++) begin
      ts_by2[i] = ts_position[1] ? ts_by4[i+2] : ts_by4[i];
    end
    for (int i = 0; i < 8; i++) begin
      ts_bytes[i] = ts_position[0] ? ts_by2[i+1] : ts_by2[i];
    end

    // SACK length byte and the 32 bytes of edges after it
    for (int i = 0; i < 48; i++) begin
      sack_by16[i] = sack_position[4] ? option_byte[i+17] : option_byte[i+1];
    end
    for (int i = 0; i < 40; i++) begin
      sack_by8[i] = sack_position[3] ? sack_by16[i+8] : sack_by16[i];
    end
    for (int i = 0; i < 36; i++) begin
      sack_by4[i] = sack_position[2] ? sack_by8[i+4] : sack_by8[i];
    end
    for (int i = 0; i < 34; i++) begin
      sack_by2[i] = sack_position[1] ? sack_by4[i+2] : sack_by4[i];
    end
    for (int i = 0; i < 33; i++) begin
      sack_bytes[i] = sack_position[0] ? sack_by2[i+1] : sack_by2[i];
    end
  end

  // RECORD REGISTERS
  always_ff @(posedge clk) begin
    if (advance && valid_c5) begin
      framing_err_q <= framing_err;
      tcp_q <= early.tcp;
      header_malformed_q <= malformed;
      dir_q <= early.dir;
      mgr_return_q <= mgr_return;
      cls_q <= early.cls;
      flags_q <= flags;
      key_q <= early.key;
      seq_q <= early.seq;
      ack_q <= early.ack;
      window_q <= window;
      tcp_csum_q <= tcp_csum;
      l3_off_q <= l3_off;
      l4_off_q <= l4_off;
      ihl_q <= ihl;
      doff_q <= doff;
      ttl_q <= ttl;
      ip_len_q <= ip_len;
      ip_csum_q <= ip_csum;
      ecn_q <= ecn;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_c6) begin
      malformed_q <= header_malformed_q | (tcp_q & cut_q);
      mss_ok_q <= |mss_at_q;
      mss_q <= mss_pick;
      ws_ok_q <= |ws_at_q;
      ws_q <= ws_pick;
      sack_perm_ok_q <= |sack_perm_at_q;
      ts_ok_q <= |ts_at_q;
      ts_off_q <= {1'b0, ts_position} + 6'd22;
      tsval_q <= {ts_bytes[0], ts_bytes[1], ts_bytes[2], ts_bytes[3]};
      tsecr_q <= {ts_bytes[4], ts_bytes[5], ts_bytes[6], ts_bytes[7]};
      sack_n_q <= (|sack_at_q) ? sack_bytes[0][5:3] : 3'd0;
      sack_off_q <= {1'b0, sack_position} + 6'd22;
      for (int b = 0; b < 4; b++) begin
        sack_edge_q[b][0] <= {sack_bytes[8*b+1], sack_bytes[8*b+2], sack_bytes[8*b+3], sack_bytes[8*b+4]};
        sack_edge_q[b][1] <= {sack_bytes[8*b+5], sack_bytes[8*b+6], sack_bytes[8*b+7], sack_bytes[8*b+8]};
      end
    end
  end

  always_comb begin
    front.valid = front_valid;
    front.framing_err = framing_err_q;
    front.tcp = tcp_q;
    front.malformed = malformed_q;
    front.dir = dir_q;
    front.mgr_return = mgr_return_q;
    front.cls = cls_q;
    front.flags = flags_q;
    front.key = key_q;
    front.seq = seq_q;
    front.ack = ack_q;
    front.window = window_q;
    front.tcp_csum = tcp_csum_q;
    front.l3_off = l3_off_q;
    front.l4_off = l4_off_q;
    front.ihl = ihl_q;
    front.doff = doff_q;
    front.ttl = ttl_q;
    front.ip_len = ip_len_q;
    front.ip_csum = ip_csum_q;
    front.mss_ok = mss_ok_q;
    front.mss = mss_q;
    front.ws_ok = ws_ok_q;
    front.ws = ws_q;
    front.sack_perm = sack_perm_ok_q;
    front.ts_ok = ts_ok_q;
    front.ts_off = ts_off_q;
    front.tsval = tsval_q;
    front.tsecr = tsecr_q;
    front.sack_n = sack_n_q;
    front.sack_off = sack_off_q;
    front.sack_edge = sack_edge_q;
    front.ecn = ecn_q;
  end

endmodule
