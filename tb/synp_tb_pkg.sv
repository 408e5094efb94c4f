`timescale 1ns/1ps
package synp_tb_pkg;
  import synp_pkg::*;
  import synp_ref::*;
  import synp_flm_model::*;

  // RANDOM SOURCE, the same sequence in every simulator
  class tb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e3779b97f4a7c15;
      if (state == 0) state = 64'h1;
      void'(next64());
    endfunction

    function bit [63:0] next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    // Uniform in [low, high].
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next32() % 100) < percent;
    endfunction
  endclass

  // TCP OPTIONS
  class tb_options;
    bit [7:0] bytes[$];

    function void clear();
      bytes.delete();
    endfunction

    function void nop();
      bytes.push_back(8'h01);
    endfunction

    function void eol();
      bytes.push_back(8'h00);
    endfunction

    function void mss(bit [15:0] value);
      bytes.push_back(8'd2);
      bytes.push_back(8'd4);
      bytes.push_back(value[15:8]);
      bytes.push_back(value[7:0]);
    endfunction

    function void wscale(bit [7:0] shift);
      bytes.push_back(8'd3);
      bytes.push_back(8'd3);
      bytes.push_back(shift);
    endfunction

    function void sack_ok();
      bytes.push_back(8'd4);
      bytes.push_back(8'd2);
    endfunction

    function void timestamps(bit [31:0] tsval, bit [31:0] tsecr);
      bytes.push_back(8'd8);
      bytes.push_back(8'd10);
      for (int j = 3; j >= 0; j--) bytes.push_back(tsval[8*j +: 8]);
      for (int j = 3; j >= 0; j--) bytes.push_back(tsecr[8*j +: 8]);
    endfunction

    function void sack(int blocks, bit [31:0] edges [8]);
      bytes.push_back(8'd5);
      bytes.push_back(8'(2 + 8 * blocks));
      for (int e = 0; e < 2 * blocks; e++) begin
        for (int j = 3; j >= 0; j--) bytes.push_back(edges[e][8*j +: 8]);
      end
    endfunction

    function void raw(bit [7:0] value);
      bytes.push_back(value);
    endfunction

    // Padded with NOPs to whole words.
    function void pad();
      while (bytes.size() % 4 != 0) bytes.push_back(8'h01);
    endfunction
  endclass

  // ONE TCP HEADER
  typedef struct {
    int         l3;
    int         ihl;
    int         l4;                      // -1 follows from l3 and ihl
    bit [31:0]  src_ip;
    bit [31:0]  dst_ip;
    bit [15:0]  src_port;
    bit [15:0]  dst_port;
    bit [31:0]  seq;
    bit [31:0]  ack;
    bit [7:0]   flags;
    bit [15:0]  window;
    int         doff;                    // -1 follows from the options
    bit         dir;
    bit         mgr_return;
    bit         ipv4;
    bit         tcp;
    bit [39:0]  opaque;
  } packet_t;

  localparam bit [7:0] F_FIN = 8'h01;
  localparam bit [7:0] F_SYN = 8'h02;
  localparam bit [7:0] F_RST = 8'h04;
  localparam bit [7:0] F_PSH = 8'h08;
  localparam bit [7:0] F_ACK = 8'h10;
  localparam bit [7:0] F_ECE = 8'h40;
  localparam bit [7:0] F_CWR = 8'h80;

  function automatic packet_t new_packet(tb_random rng);
    packet_t p;
    p.l3 = 14;
    p.ihl = 5;
    p.l4 = -1;
    p.src_ip = rng.next32();
    p.dst_ip = rng.next32();
    p.src_port = rng.next32();
    p.dst_port = rng.next32();
    p.seq = rng.next32();
    p.ack = rng.next32();
    p.flags = F_ACK;
    p.window = rng.next32();
    p.doff = -1;
    p.dir = 1'b0;
    p.mgr_return = 1'b0;
    p.ipv4 = 1'b1;
    p.tcp = 1'b1;
    p.opaque = {rng.next32(), rng.next32()};
    return p;
  endfunction

  // Bytes the header does not define are random, as payload would be.
  function automatic void build_packet(tb_random rng, packet_t p, tb_options options, output header_t h,
                                       output bit [63:0] meta);
    int l4;
    int doff;
    int opt_length;
    for (int k = 0; k < 32; k++) h[32*k +: 32] = rng.next32();
    l4 = (p.l4 >= 0) ? p.l4 : p.l3 + 4 * p.ihl;
    opt_length = options.bytes.size();
    doff = (p.doff >= 0) ? p.doff : 5 + (opt_length + 3) / 4;

    // ETHERNET AND IPV4
    if (p.l3 >= 14) put16(h, p.l3 - 2, 16'h0800);
    put8(h, p.l3, {4'd4, 4'(p.ihl)});
    put8(h, p.l3 + 1, 8'h00);
    put16(h, p.l3 + 2, 16'(4 * p.ihl + 4 * doff + rng.range(0, 1400)));
    put16(h, p.l3 + 6, 16'h4000);
    put8(h, p.l3 + 8, 8'(rng.range(32, 255)));
    put8(h, p.l3 + 9, 8'd6);
    put32(h, p.l3 + 12, p.src_ip);
    put32(h, p.l3 + 16, p.dst_ip);
    put16(h, p.l3 + 10, ip_checksum(h, p.l3, p.ihl));

    // TCP
    put16(h, l4, p.src_port);
    put16(h, l4 + 2, p.dst_port);
    put32(h, l4 + 4, p.seq);
    put32(h, l4 + 8, p.ack);
    put8(h, l4 + 12, {4'(doff), 4'd0});
    put8(h, l4 + 13, p.flags);
    put16(h, l4 + 14, p.window);
    put16(h, l4 + 18, 16'h0000);
    for (int j = 0; j < opt_length; j++) put8(h, l4 + 20 + j, options.bytes[j]);
    put16(h, l4 + 16, rng.next32());

    meta = '0;
    meta[7:0] = p.l3[7:0];
    meta[15:8] = l4[7:0];
    meta[16] = p.ipv4;
    meta[17] = p.tcp;
    meta[18] = p.dir;
    meta[19] = p.mgr_return;
    meta[59:20] = p.opaque;
    meta[63:60] = rng.next32();
  endfunction

  // FLOW AGENT
  typedef enum int {
    FS_NEW,
    FS_SYNACKED,
    FS_PENDING,
    FS_ESTABLISHED
  } flow_state_e;

  typedef enum int {
    STEP_SYN,
    STEP_ACK,
    STEP_EARLY_DATA,
    STEP_SERVER_SYNACK,
    STEP_CLIENT_DATA,
    STEP_SERVER_DATA,
    STEP_RST,
    STEP_OTHER
  } step_e;

  class tb_flow;
    int          id;
    flow_key_t   key;
    flow_state_e state;
    bit          waiting;
    bit          use_ts;
    bit          use_sack;
    bit          use_ws;
    bit          ecn;
    bit [15:0]   mss;
    bit [7:0]    ws;
    bit [31:0]   client_isn;
    bit [31:0]   server_isn;
    bit [31:0]   cookie;                 // SYN-ACK sequence from the block
    bit [31:0]   cookie_tsval;           // SYN-ACK TSval from the block
    bit [31:0]   client_ts;
    bit [31:0]   server_ts;
    bit [31:0]   client_sent;
    bit [31:0]   server_sent;
    bit          return_next;            // send the next ACK again with metadata bit 19
    int          odd_ts;                 // NOPs ahead of the timestamps
    int          steps;
    verdict_e    last_verdict;
    int          last_path;
    header_t     last_out;

    function new(int id_in);
      id = id_in;
      state = FS_NEW;
      waiting = 1'b0;
      return_next = 1'b0;
      steps = 0;
    endfunction

    // Key in a chosen set, steered by the low server port bits
    function void make_key(tb_random rng, int set);
      flow_key_t trial;
      trial.client_ip = rng.next32();
      trial.server_ip = rng.next32();
      trial.client_port = rng.next32();
      trial.server_port = rng.next32();
      if (set >= 0) begin
        trial.server_port[8:0] = 9'd0;
        trial.server_port[8:0] = key_hash(trial) ^ set[8:0];
      end
      key = trial;
    endfunction

    function void restart(tb_random rng);
      state = FS_NEW;
      waiting = 1'b0;
      return_next = 1'b0;
      use_ts = rng.chance(75);
      use_sack = rng.chance(60);
      use_ws = rng.chance(70);
      ecn = rng.chance(20);
      mss = 16'(rng.range(400, 9100));
      ws = 8'(rng.range(0, 16));
      client_isn = rng.next32();
      server_isn = rng.next32();
      client_ts = rng.next32();
      server_ts = rng.next32();
      client_sent = 0;
      server_sent = 0;
      odd_ts = rng.range(0, 1);
    endfunction

    function packet_t client_packet(tb_random rng);
      packet_t p;
      p = new_packet(rng);
      p.src_ip = key.client_ip;
      p.dst_ip = key.server_ip;
      p.src_port = key.client_port;
      p.dst_port = key.server_port;
      p.dir = 1'b0;
      return p;
    endfunction

    function packet_t server_packet(tb_random rng);
      packet_t p;
      p = new_packet(rng);
      p.src_ip = key.server_ip;
      p.dst_ip = key.client_ip;
      p.src_port = key.server_port;
      p.dst_port = key.client_port;
      p.dir = 1'b1;
      return p;
    endfunction

    function void syn(tb_random rng, tb_options o, output packet_t p);
      p = client_packet(rng);
      p.seq = client_isn;
      p.ack = 32'd0;
      p.flags = ecn ? (F_SYN | F_ECE | F_CWR) : F_SYN;
      o.clear();
      o.mss(mss);
      if (use_sack) o.sack_ok();
      if (use_ts) begin
        repeat (odd_ts) o.nop();
        o.timestamps(client_ts, 32'd0);
      end
      if (use_ws) begin
        o.nop();
        o.wscale(ws);
      end
      o.pad();
    endfunction

    // Handshake ACK, echoing the block's SYN-ACK
    function void ack(tb_random rng, tb_options o, output packet_t p);
      p = client_packet(rng);
      p.seq = client_isn + 32'd1;
      p.ack = cookie + 32'd1;
      p.flags = F_ACK;
      p.mgr_return = return_next;
      o.clear();
      if (use_ts) begin
        repeat (odd_ts) o.nop();
        o.timestamps(client_ts + 32'd1, cookie_tsval);
      end
      o.pad();
    endfunction

    function void server_synack(tb_random rng, tb_options o, output packet_t p);
      p = server_packet(rng);
      p.seq = server_isn;
      p.ack = client_isn + 32'd1;
      p.flags = F_SYN | F_ACK;
      o.clear();
      o.mss(16'(rng.range(500, 9000)));
      if (use_sack) o.sack_ok();
      if (use_ts) begin
        o.nop();
        o.nop();
        o.timestamps(server_ts, client_ts + 32'd1);
      end
      if (use_ws) begin
        o.nop();
        o.wscale(8'(rng.range(0, 15)));
      end
      o.pad();
    endfunction

    // Client data, in the block's sequence space toward the client.
    function void client_data(tb_random rng, tb_options o, bit with_sack, output packet_t p);
      bit [31:0] edges [8];
      int blocks;
      p = client_packet(rng);
      p.seq = client_isn + 32'd1 + client_sent;
      p.ack = cookie + 32'd1 + server_sent;
      p.flags = rng.chance(90) ? (F_ACK | F_PSH) : F_PSH;
      client_sent += 32'(rng.range(0, 1460));
      o.clear();
      if (use_ts) begin
        repeat (odd_ts) o.nop();
        o.timestamps(client_ts + 32'(steps), cookie_tsval + 32'(steps));
      end
      if (with_sack) begin
        blocks = use_ts ? rng.range(1, 3) : rng.range(1, 4);
        for (int e = 0; e < 8; e++) edges[e] = cookie + 32'd1 + rng.next32() % 32'h10000;
        if (rng.chance(50)) o.nop();
        o.sack(blocks, edges);
      end
      o.pad();
      steps++;
    endfunction

    function void server_data(tb_random rng, tb_options o, output packet_t p);
      p = server_packet(rng);
      p.seq = server_isn + 32'd1 + server_sent;
      p.ack = client_isn + 32'd1 + client_sent;
      p.flags = F_ACK | F_PSH;
      server_sent += 32'(rng.range(0, 1460));
      o.clear();
      if (use_ts) begin
        repeat (1 - odd_ts) o.nop();
        o.timestamps(server_ts + 32'(steps), client_ts + 32'(steps));
      end
      o.pad();
      steps++;
    endfunction
  endclass

  localparam int TIME_GUARD = 6;         // cycles either side of c4 in which the time base may be sampled
  localparam int SLOT_GUARD = 24;        // cycles kept clear of a slot boundary by the generators
  localparam int HISTORY = 4096;

  // RECORDS
  typedef struct {
    int         seq;
    header_t    data;
    bit [63:0]  meta;
    bit         framing;
    bit         one_beat;
    longint     c0;
    longint     a0;
    longint     c4;
    bit         c4_done;
    bit         cand_done;
    int         cand_count;
    time_t      cand [4];
    int         flow;
    int         step;
    int         group;
  } record_t;

  typedef struct {
    bit [511:0] data;
    bit [63:0]  meta;
    bit         last;
    int         gap;
    int         flow;
    int         step;
  } beat_t;

  typedef struct {
    bit [1:0][127:0] msg;
    int              beats;
    bit              after_take;
    longint          take_cycle;
    int              seq;
    int              path;
  } expected_t;

  typedef struct {
    int          id;
    bit          is_insert;
    entry_high_t high;
    entry_low_t  low;
    bit          evidence;
    bit          msg_seen;
    message_t    msg;
    int          hm_before;
    int          group;
    int          flow;
  } op_t;

  typedef struct {
    int              id;
    bit [1:0][127:0] msg;
    int              beats;
    int              hm_at_commit;
  } op_expect_t;

  typedef struct {
    settings_t s;
    longint    from;
  } version_t;

  // BENCH
  class synp_bench;
    virtual synp_tb_if vif;
    flm_model    flm;
    real         period_ns = 0.8333;
    bit          flushed_this_reset = 1'b0;
    bit          dump = 1'b0;
    bit          draining = 1'b0;
    bit          last_edge_cfg = 1'b0;
    int          credits_seen = 0;
    longint      last_credit_cycle = 0;
    bit          phase_known = 1'b0;
    bit          phase_parity = 1'b0;
    bit          trace = 1'b0;
    int          print_limit = 40;
    bit [31:0]   ready_low_streak = 0;

    function new(virtual synp_tb_if vif_in, flm_model flm_in);
      vif = vif_in;
      flm = flm_in;
    endfunction

    // BENCH STATE
    string       test_name = "workload";
    int unsigned seed = 1;
    tb_random    rng;
    tb_random    sink_rng;
    synp_model   model;
    ref_timebase timebase;
    tb_options   options;
    settings_t   settings;
    version_t    versions[$];
    bit [31:0]   reg_image [64];

    longint      cycle = 0;
    int          errors = 0;
    int          printed = 0;
    bit          armed = 1'b0;
    int          pin_low_cycles = 0;
    bit [2:0]    core_sync = 3'b000;
    bit          core_rst_now = 1'b1;    // synchronized core reset in the cycle being sampled
    bit          core_rst_last = 1'b1;   // and in the cycle before
    longint      core_reset_end = 0;     // first cycle with the core out of reset
    bit          clear_seen = 1'b0;
    bit          cfg_armed = 1'b0;
    int          cfg_pin_low_edges = 0;
    bit [2:0]    cfg_sync = 3'b111;      // claims no reset until the pin has been sampled
    bit          cfg_rst_now = 1'b0;
    bit          cfg_rst_last = 1'b0;
    longint      cfg_reset_end = 0;      // first cfg_clk cycle with the register domain out of reset
    int          resets_seen = 0;
    time_t       history [HISTORY];

    // Input side
    beat_t       in_queue[$];
    bit          presenting = 1'b0;
    bit          gap_loaded = 1'b0;
    int          gap_left = 0;
    int          in_state = 0;           // 0 idle, 1 beat 0 held, 2 discarding
    beat_t       held_beat;
    record_t     inflight[$];
    int          next_seq = 0;
    longint      accepted_headers = 0;
    longint      window_first_c0 = -1;
    longint      window_last_c0 = -1;
    longint      window_headers = 0;
    bit          window_open = 1'b0;

    // Advance
    bit          prev_out_valid = 1'b0;
    bit          prev_out_ready = 1'b0;
    longint      advances = 0;
    bit          stall_now = 1'b0;
    longint      adv_index = 0;

    // Output side
    int          out_beat = 0;
    bit          out_hold = 1'b0;
    bit [511:0]  out_held_data;
    bit [63:0]   out_held_meta;
    bit          out_held_last;
    bit [511:0]  out_beat0;
    bit [63:0]   out_meta0;
    longint      take0_cycle = 0;
    longint      first_latency = -1;
    longint      headers_checked = 0;
    int          verdict_seen [8];

    // Sink
    int          sink_mode = 0;          // 0 ready, 1 random, 2 waits for valid, 3 stopped
    int          sink_percent = 100;
    bit          sink_saw_valid = 1'b0;

    // Messages
    expected_t   exp_msgs[$];
    message_t    obs_msgs[$];
    int          hm_generated = 0;
    int          hm_observed = 0;
    longint      message_c0[$];          // acceptance cycle of the header behind each header message
    int          op_order [int];         // header messages seen ahead of each operation's message
    op_t         ops_pending[$];
    op_expect_t  ops_await[$];
    bit          op_done [int];
    int          op_messages = 0;
    int          header_messages = 0;
    longint      ready_drops = 0;

    // AXI events at the last cfg_clk edge
    bit          aw_fire = 1'b0;
    bit          w_fire = 1'b0;
    bit          b_fire = 1'b0;
    bit          ar_fire = 1'b0;
    bit          r_fire = 1'b0;
    bit [1:0]    b_resp;
    bit [31:0]   r_data;
    bit [1:0]    r_resp;
    longint      aw_cycle = 0;
    longint      w_cycle = 0;
    longint      ar_cycle = 0;

    // Flows and generators
    tb_flow      flows[$];
    int          group_inflight [64];
    int          group_locked [64];
    bit          mix_on = 1'b0;
    int          mix_ahead = 2;
    int          mix_syn_pct = 15;
    int          mix_nontcp_pct = 3;
    int          mix_junk_pct = 4;
    int          mix_op_period = 0;
    int          mix_first_flow = 0;
    int          mix_last_flow = -1;
    longint      mix_next_op = 0;
    bit          mix_forge = 1'b0;      // handshake ACKs with cookies made by the bench
    int          forced_min = 0;
    int          forced_max = 0;
    longint      clear_end = 0;         // first cycle with hdr_in_ready high after the clear
    longint      op_done_cycle [int];

    // Manager policy: it returns one filtered ACK of a flow until ESTABLISHED or EVICT of that flow,
    // and none of a flow whose deltas it holds.
    bit          mgr_held [bit [95:0]];
    bit          mgr_returned [bit [95:0]];

    // Directed output stalls: ready low for a while at one beat of one header
    int          stall_seq [$];
    int          stall_beat [$];
    int          stall_length [$];
    int          stall_left = 0;

    // CHECKS
    function void fail(string text);
      errors++;
      if (printed < print_limit) begin
        $display("MISMATCH at cycle %0d: %s", cycle, text);
        printed++;
      end
    endfunction

    function void note(string text);
      $display("[%0d] %s", cycle, text);
    endfunction

    // SETTINGS AND REGISTER IMAGE
    function bit [31:0] reg_mask(bit [11:0] addr);
      case (addr)
        REG_CTRL: return 32'h0000_00f1;
        REG_KEY_PTR: return 32'h0000_0001;
        REG_SLOT_LEN: return 32'h0000_ffff;
        REG_TS_PRESCALE: return 32'h00ff_ffff;
        default: begin
          if (addr >= REG_KEY0 && addr < REG_KEY0 + 12'h20) return 32'hffff_ffff;
          if (addr >= REG_MSS && addr < REG_MSS + 12'h20) return 32'h0000_ffff;
          return 32'h0;
        end
      endcase
    endfunction

    function void image_reset();
      settings_t s;
      s = default_settings();
      for (int i = 0; i < 64; i++) reg_image[i] = '0;
      reg_image[REG_CTRL / 4] = 32'h70;
      reg_image[REG_SLOT_LEN / 4] = 32'h400;
      reg_image[REG_TS_PRESCALE / 4] = 32'h124f7f;
      for (int i = 0; i < 8; i++) reg_image[REG_MSS / 4 + i] = {16'd0, s.mss[i]};
    endfunction

    function settings_t image_settings();
      settings_t s;
      s.enable = reg_image[REG_CTRL / 4][0];
      s.wscale = reg_image[REG_CTRL / 4][7:4];
      s.key_ptr = reg_image[REG_KEY_PTR / 4][0];
      s.slot_len = reg_image[REG_SLOT_LEN / 4][15:0];
      s.ts_prescale = reg_image[REG_TS_PRESCALE / 4][23:0];
      s.key0 = {reg_image[REG_KEY0 / 4 + 3], reg_image[REG_KEY0 / 4 + 2], reg_image[REG_KEY0 / 4 + 1], reg_image[REG_KEY0 / 4]};
      s.key1 = {reg_image[REG_KEY1 / 4 + 3], reg_image[REG_KEY1 / 4 + 2], reg_image[REG_KEY1 / 4 + 1], reg_image[REG_KEY1 / 4]};
      for (int i = 0; i < 8; i++) s.mss[i] = reg_image[REG_MSS / 4 + i][15:0];
      return s;
    endfunction

    function void new_version(longint from);
      version_t v;
      settings = image_settings();
      v.s = settings;
      v.from = from;
      versions.push_back(v);
      while (versions.size() > 16) void'(versions.pop_front());
    endfunction

    function void image_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, longint from);
      bit [31:0] mask;
      bit [31:0] value;
      mask = reg_mask(addr);
      if (mask == 0 || addr[1:0] != 2'b00) return;
      value = reg_image[addr / 4];
      for (int b = 0; b < 4; b++) if (strb[b]) value[8*b +: 8] = data[8*b +: 8];
      reg_image[addr / 4] = value & mask;
      new_version(from);
    endfunction

    function bit [31:0] image_read(bit [11:0] addr);
      if (addr == REG_ID) return ID_VALUE;
      if (addr == REG_SLOT_LEN && reg_image[addr / 4] == 0) return 32'd1;
      if (reg_mask(addr) != 0 && addr[1:0] == 2'b00) return reg_image[addr / 4];
      return 32'd0;
    endfunction

    // Candidate settings for a header between two cycles.
    function void settings_between(longint first, longint last, output settings_t list [4], output int count);
      count = 0;
      for (int i = 0; i < versions.size(); i++) begin
        longint ends;
        ends = (i + 1 < versions.size()) ? versions[i + 1].from : 64'h7fff_ffff_ffff;
        if (ends > first && versions[i].from <= last && count < 4) begin
          list[count] = versions[i].s;
          count++;
        end
      end
      if (count == 0) begin
        list[0] = settings;
        count = 1;
      end
    endfunction

    // TIME CANDIDATES
    function void time_candidates(longint at, output time_t list [4], output int count);
      time_t sample;
      bit same;
      count = 0;
      for (longint c = at - TIME_GUARD; c <= at + TIME_GUARD; c++) begin
        if (c < 0 || c > cycle || cycle - c >= HISTORY) continue;
        sample = history[c % HISTORY];
        same = 1'b0;
        for (int i = 0; i < count; i++) begin
          if (list[i].ts[31:6] == sample.ts[31:6] && list[i].slots == sample.slots && list[i].epoch == sample.epoch &&
              list[i].slot_key == sample.slot_key) same = 1'b1;
        end
        if (!same && count < 4) begin
          list[count] = sample;
          count++;
        end
      end
      if (count == 0) begin
        list[0] = timebase.now;
        count = 1;
      end
    endfunction

    longint last_slot_change = -100000;

    function bit slot_quiet(longint ahead);
      return (cycle - last_slot_change > SLOT_GUARD) && (timebase.cycles_to_slot(settings) > ahead + SLOT_GUARD);
    endfunction

    // FLUSH ON CORE RESET
    function void core_flush();
      inflight.delete();
      exp_msgs.delete();
      obs_msgs.delete();
      ops_pending.delete();
      ops_await.delete();
      hm_generated = 0;
      hm_observed = 0;
      message_c0.delete();
      in_state = 0;
      out_beat = 0;
      out_hold = 1'b0;
      in_queue.delete();
      presenting = 1'b0;
      gap_loaded = 1'b0;
      model.reset_core();
      flm.received.delete();
      for (int g = 0; g < 64; g++) begin
        group_inflight[g] = 0;
        group_locked[g] = 0;
      end
      foreach (flows[i]) restart_flow(flows[i]);
      mgr_returned.delete();
      clear_seen = 1'b0;
      credits_seen = 0;
      phase_known = 1'b0;
      resets_seen++;
    endfunction

    // HEADER COMPARISON
    // Checksums compare up to the sign of zero, which ones' complement arithmetic leaves open.
    function bit header_ok(logic [1023:0] seen, logic [63:0] seen_meta, outcome_t o);
      logic [15:0] seen16;
      bit [15:0] want16;
      if (seen_meta !== o.meta) return 1'b0;
      for (int k = 0; k < 128; k++) begin
        if ((k == o.ip_csum_at || k == o.tcp_csum_at) && k < 127) begin
          seen16 = {seen[8*k +: 8], seen[8*(k+1) +: 8]};
          want16 = {o.data[8*k +: 8], o.data[8*(k+1) +: 8]};
          if (seen16 !== want16 && !((seen16 === 16'h0000 || seen16 === 16'hffff) && (want16 == 16'h0000 || want16 == 16'hffff))) begin
            return 1'b0;
          end
          k++;
        end else if (seen[8*k +: 8] !== o.data[8*k +: 8]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function string header_diff(logic [1023:0] seen, logic [63:0] seen_meta, outcome_t o, record_t r);
      string text;
      int shown;
      front_t f;
      f = parse(r.data, r.meta);
      text = $sformatf("header %0d (flow %0d step %0d, c0 %0d), expected %s verdict %0d, seen verdict %0d",
                       r.seq, r.flow, r.step, r.c0, path_name(o.path), o.verdict, seen_meta[63:60]);
      text = {text, $sformatf("\n    input: l3 %0d l4 %0d dir %0d class %0d flags %h seq %h ack %h key %h",
                              f.l3_off, f.l4_off, f.dir, f.cls, f.flags, f.seq, f.ack, f.key)};
      if (seen_meta !== o.meta) text = {text, $sformatf("\n    meta expected %h seen %h", o.meta, seen_meta)};
      shown = 0;
      for (int k = 0; k < 128 && shown < 12; k++) begin
        if (seen[8*k +: 8] !== o.data[8*k +: 8]) begin
          text = {text, $sformatf("\n    byte %0d expected %h seen %h", k, o.data[8*k +: 8], seen[8*k +: 8])};
          shown++;
        end
      end
      return text;
    endfunction

    // MODEL STEP FOR ONE OUTPUT HEADER
    function void process_header(record_t r, logic [1023:0] seen, logic [63:0] seen_meta);
      settings_t setting_list [4];
      int setting_count;
      outcome_t o;
      outcome_t first;
      outcome_t chosen;
      bit found;
      bit chosen_with_op;
      synp_model twin;
      outcome_t op_outcome;
      expected_t e;
      bit have_evidence_op;
      int worlds;

      settings_between(r.c0, cycle, setting_list, setting_count);
      have_evidence_op = ops_pending.size() > 0 && ops_pending[0].evidence;
      found = 1'b0;
      chosen_with_op = 1'b0;
      worlds = 0;
      for (int with_op = 0; with_op < (have_evidence_op ? 2 : 1) && !found; with_op++) begin
        if (with_op == 1) begin
          twin = model.copy();
          if (ops_pending[0].is_insert) op_outcome = twin.insert(ops_pending[0].high, ops_pending[0].low, r.cand[0]);
          else op_outcome = twin.delete(ops_pending[0].high.key);
          twin.commit(op_outcome);
        end
        for (int t = 0; t < r.cand_count && !found; t++) begin
          for (int s = 0; s < setting_count && !found; s++) begin
            if (with_op == 1) o = twin.decide(r.data, r.meta, r.framing, r.cand[t], setting_list[s]);
            else o = model.decide(r.data, r.meta, r.framing, r.cand[t], setting_list[s]);
            if (worlds == 0) first = o;
            worlds++;
            if (header_ok(seen, seen_meta, o)) begin
              found = 1'b1;
              chosen = o;
              chosen_with_op = (with_op == 1);
            end
          end
        end
      end

      if (!found) begin
        fail(header_diff(seen, seen_meta, first, r));
        if (dump) $display("    in   %h\n    want %h\n    seen %h", r.data, first.data, seen);
        chosen = first;
      end

      if (chosen_with_op) begin
        commit_evidence_op(op_outcome);
        model = twin;
      end
      model.commit(chosen);
      if (trace) note($sformatf("header %0d c0 %0d taken %0d: %s, key %h", r.seq, r.c0, take0_cycle, path_name(chosen.path),
                                    parse(r.data, r.meta).key));
      verdict_seen[chosen.verdict]++;
      model.count_verdict(chosen.verdict);
      headers_checked++;

      if (chosen.msg_beats > 0) begin
        e.msg = chosen.msg;
        e.beats = chosen.msg_beats;
        e.after_take = chosen.msg_after_take;
        e.take_cycle = take0_cycle;
        e.seq = r.seq;
        e.path = chosen.path;
        exp_msgs.push_back(e);
        message_c0.push_back(r.c0);
        hm_generated++;
        match_messages();
      end

      if (r.group >= 0) group_inflight[r.group]--;
      if (r.flow >= 0 && r.flow < flows.size()) begin
        flows[r.flow].last_path = chosen.path;
        flow_result(flows[r.flow], r.step, verdict_e'(seen_meta[63:60]), seen, seen_meta);
      end
    endfunction

    // LINK MESSAGES
    function bit message_equal(bit [1:0][127:0] want, int beats, message_t m);
      if (m.count != beats) return 1'b0;
      if (m.beats[0] != want[0]) return 1'b0;
      if (beats == 1) return 1'b1;
      return m.beats[1] == want[1];
    endfunction

    // Each message seen is matched with the first equal one expected. One found further back left out of order.
    function void match_messages();
      int found;
      expected_t e;
      message_t m;
      while (obs_msgs.size() > 0 && exp_msgs.size() > 0) begin
        m = obs_msgs[0];
        found = -1;
        for (int j = 0; j < exp_msgs.size() && j < 16 && found < 0; j++) begin
          if (message_equal(exp_msgs[j].msg, exp_msgs[j].beats, m)) found = j;
        end
        if (found < 0 && exp_msgs.size() < 16 && !draining) return;
        void'(obs_msgs.pop_front());
        if (found < 0) begin
          e = exp_msgs.pop_front();
          fail($sformatf("link message for header %0d (%s):\n    expected %s\n    seen     %s", e.seq, path_name(e.path),
                         msg_text(e.msg, e.beats), msg_text(m.beats, m.count)));
          continue;
        end
        e = exp_msgs[found];
        exp_msgs.delete(found);
        if (found > 0) begin
          fail($sformatf("link message of header %0d (%s) left ahead of the message of header %0d (%s):\n    %s\n    ahead of %s",
                         e.seq, path_name(e.path), exp_msgs[0].seq, path_name(exp_msgs[0].path), msg_text(m.beats, m.count),
                         msg_text(exp_msgs[0].msg, exp_msgs[0].beats)));
        end
        if (e.after_take && m.cycle <= e.take_cycle) begin
          fail($sformatf("ESTABLISHED of header %0d left at cycle %0d, before the header was taken at cycle %0d",
                         e.seq, m.cycle, e.take_cycle));
        end
      end
    endfunction

    function void commit_evidence_op(outcome_t o);
      op_t op;
      op_expect_t x;
      op = ops_pending.pop_front();
      op_done[op.id] = 1'b1;
      op_done_cycle[op.id] = cycle;
      if (!op.is_insert) return;
      mgr_held.delete(op.high.key);
      if (op.msg_seen) begin
        check_op_message(op.id, op.msg, o);
        if (op.hm_before != hm_generated) begin
          fail($sformatf("INSERT %0d reported after %0d header messages, but was written after %0d", op.id, op.hm_before,
                         hm_generated));
        end
      end else begin
        x.id = op.id;
        x.msg = o.msg;
        x.beats = o.msg_beats;
        x.hm_at_commit = hm_generated;
        ops_await.push_back(x);
      end
    endfunction

    function void check_op_message(int id, message_t m, outcome_t o);
      if (!message_equal(o.msg, o.msg_beats, m)) begin
        fail($sformatf("link message for INSERT %0d:\n    expected %s\n    seen     %s", id, msg_text(o.msg, o.msg_beats),
                       msg_text(m.beats, m.count)));
      end
    endfunction

    function time_t op_time(longint sent);
      time_t list [4];
      int count;
      if (sent > 0 && cycle - sent < HISTORY - 64 && sent + 16 <= cycle) begin
        time_candidates(sent + 16, list, count);
        return list[0];
      end
      return timebase.now;
    endfunction

    function outcome_t commit_locked_op();
      op_t op;
      outcome_t o;
      time_t at;
      op = ops_pending.pop_front();
      op_done_cycle[op.id] = cycle;
      op_order[op.id] = hm_observed;
      if (trace) note($sformatf("operation %0d applied", op.id));
      at = op_time(flm.op_sent_cycle.exists(op.id) ? flm.op_sent_cycle[op.id] : 0);
      if (op.is_insert) o = model.insert(op.high, op.low, at);
      else o = model.delete(op.high.key);
      model.commit(o);
      op_done[op.id] = 1'b1;
      if (op.group >= 0) group_locked[op.group]--;
      if (op.is_insert) mgr_held.delete(op.high.key);
      if (op.flow >= 0) begin
        if (op.is_insert) begin
          flows[op.flow].state = FS_ESTABLISHED;
        end else begin
          restart_flow(flows[op.flow]);
        end
      end
      return o;
    endfunction

    function void op_message(message_t m);
      outcome_t o;
      op_expect_t x;
      int id;
      if (trace) note($sformatf("operation message %s", msg_text(m.beats, m.count)));
      op_messages++;
      if (ops_await.size() > 0) begin
        x = ops_await.pop_front();
        if (!message_equal(x.msg, x.beats, m)) begin
          fail($sformatf("link message for INSERT %0d:\n    expected %s\n    seen     %s", x.id, msg_text(x.msg, x.beats),
                         msg_text(m.beats, m.count)));
        end
        if (x.hm_at_commit != hm_observed) begin
          fail($sformatf("INSERT %0d reported after %0d header messages, but was written after %0d", x.id, hm_observed,
                         x.hm_at_commit));
        end
        return;
      end
      while (ops_pending.size() > 0 && !ops_pending[0].is_insert && !ops_pending[0].evidence) void'(commit_locked_op());
      if (ops_pending.size() == 0 || !ops_pending[0].is_insert) begin
        fail($sformatf("link message with no INSERT outstanding: %s", msg_text(m.beats, m.count)));
        return;
      end
      if (ops_pending[0].evidence) begin
        if (ops_pending[0].msg_seen) begin
          fail("second message for one INSERT");
          return;
        end
        ops_pending[0].msg_seen = 1'b1;
        ops_pending[0].msg = m;
        ops_pending[0].hm_before = hm_observed;
        return;
      end
      id = ops_pending[0].id;
      o = commit_locked_op();
      check_op_message(id, m, o);
    endfunction

    // Operations left once the block has been idle are applied by now.
    function void settle_ops();
      outcome_t o;
      while (ops_pending.size() > 0) begin
        if (ops_pending[0].is_insert && !ops_pending[0].msg_seen) break;
        if (ops_pending[0].evidence) begin
          if (ops_pending[0].is_insert) o = model.insert(ops_pending[0].high, ops_pending[0].low, timebase.now);
          else o = model.delete(ops_pending[0].high.key);
          model.commit(o);
          commit_evidence_op(o);
        end else begin
          o = commit_locked_op();
        end
      end
    endfunction

    function int issue_insert(entry_high_t high, entry_low_t low, bit evidence, int flow, longint body_not_before = 0);
      op_t op;
      op.id = flm.insert(high, low, body_not_before);
      if (trace) note($sformatf("INSERT %0d of %h, %s", op.id, high.key, evidence ? "evidence" : "locked"));
      op.is_insert = 1'b1;
      op.high = high;
      op.low = low;
      op.evidence = evidence;
      op.msg_seen = 1'b0;
      op.hm_before = 0;
      op.group = evidence ? -1 : key_hash(high.key) % 64;
      op.flow = flow;
      if (op.group >= 0) group_locked[op.group]++;
      ops_pending.push_back(op);
      return op.id;
    endfunction

    function int issue_delete(flow_key_t key, bit evidence, int flow);
      op_t op;
      op.id = flm.delete(key);
      if (trace) note($sformatf("DELETE %0d of %h, %s", op.id, key, evidence ? "evidence" : "locked"));
      op.is_insert = 1'b0;
      op.high = '0;
      op.high.key = key;
      op.low = '0;
      op.evidence = evidence;
      op.msg_seen = 1'b0;
      op.hm_before = 0;
      op.group = evidence ? -1 : key_hash(key) % 64;
      op.flow = flow;
      if (op.group >= 0) group_locked[op.group]++;
      ops_pending.push_back(op);
      return op.id;
    endfunction

    // MANAGER POLICY
    function bit manager_returns(flow_key_t key);
      if (mgr_held.exists(key) || mgr_returned.exists(key)) return 1'b0;
      mgr_returned[key] = 1'b1;
      return 1'b1;
    endfunction

    function void manager_learns(message_t m);
      link_head_t head;
      link_body_t body;
      head = m.beats[0];
      body = m.beats[1];
      case (head.msg_type)
        MSG_ESTABLISHED: mgr_returned.delete(head.key);
        MSG_EVICT: begin
          mgr_returned.delete(head.key);
          if (body.low.state == ST_ESTABLISHED && !head.flags[FLAG_CLOSED]) mgr_held[head.key] = 1'b1;
        end
        default: ;
      endcase
    endfunction

    // A flow that starts over is a new connection, so the manager forgets the old one.
    function void restart_flow(tb_flow f);
      mgr_held.delete(f.key);
      mgr_returned.delete(f.key);
      f.restart(rng);
    endfunction

    // FLOW RESULTS
    function void flow_result(tb_flow f, int step, verdict_e verdict, logic [1023:0] seen, logic [63:0] seen_meta);
      front_t out;
      f.waiting = 1'b0;
      f.last_verdict = verdict;
      f.last_out = seen;
      case (step)
        STEP_SYN: begin
          if (verdict == V_REFLECT) begin
            out = parse(seen, seen_meta);
            f.cookie = out.seq;
            f.cookie_tsval = out.ts_ok ? out.tsval : 32'd0;
            f.state = FS_SYNACKED;
          end else begin
            f.state = FS_NEW;
          end
        end
        STEP_ACK: begin
          if (verdict == V_TO_SERVER) begin
            f.state = FS_PENDING;
            f.return_next = 1'b0;
          end else if (verdict == V_PUNT && !f.return_next && manager_returns(f.key)) begin
            f.return_next = 1'b1;
          end else begin
            restart_flow(f);
          end
        end

        // A pending entry that was displaced loses its SYN-ACK and early data, and the manager
        // drops both, so the client's next ACK starts the server handshake again.
        STEP_SERVER_SYNACK: begin
          if (verdict == V_TO_SERVER) f.state = FS_ESTABLISHED;
          else if (verdict == V_PUNT) f.state = FS_SYNACKED;
          else restart_flow(f);
        end
        STEP_EARLY_DATA: begin
          if (verdict == V_TO_SERVER) f.state = FS_PENDING;
          else if (verdict == V_PUNT) f.state = FS_SYNACKED;
          else if (verdict != V_HOLD) restart_flow(f);
        end
        STEP_CLIENT_DATA, STEP_SERVER_DATA: if (verdict != V_TRANSLATED && verdict != V_HOLD) restart_flow(f);
        STEP_RST: restart_flow(f);
        default: ;
      endcase
    endfunction

    // QUEUEING HEADERS
    function void queue_header(header_t h, bit [63:0] meta, int flow, int step, int gap);
      beat_t b;
      b.data = h[511:0];
      b.meta = meta;
      b.last = 1'b0;
      b.gap = 0;
      b.flow = -1;
      b.step = -1;
      in_queue.push_back(b);
      b.data = h[1023:512];
      b.last = 1'b1;
      b.gap = gap;
      b.flow = flow;
      b.step = step;
      in_queue.push_back(b);
    endfunction

    function void queue_beat(bit [511:0] data, bit [63:0] meta, bit last, int gap, int flow = -1);
      beat_t b;
      b.data = data;
      b.meta = meta;
      b.last = last;
      b.gap = gap;
      b.flow = flow;
      b.step = STEP_OTHER;
      in_queue.push_back(b);
    endfunction

    function void queue_packet(packet_t p, int flow, int step, int gap);
      header_t h;
      bit [63:0] meta;
      build_packet(rng, p, options, h, meta);
      queue_header(h, meta, flow, step, gap);
    endfunction

    function int headers_queued();
      return (in_queue.size() + 1) / 2;
    endfunction

    function void flow_step(int id, step_e step);
      packet_t p;
      tb_flow f;
      f = flows[id];
      case (step)
        STEP_SYN: f.syn(rng, options, p);
        STEP_ACK: f.ack(rng, options, p);
        STEP_EARLY_DATA: f.client_data(rng, options, 1'b0, p);
        STEP_SERVER_SYNACK: f.server_synack(rng, options, p);
        STEP_CLIENT_DATA: f.client_data(rng, options, rng.chance(35), p);
        STEP_SERVER_DATA: f.server_data(rng, options, p);
        STEP_RST: begin
          if (rng.chance(50)) f.client_data(rng, options, 1'b0, p);
          else f.server_data(rng, options, p);
          p.flags = F_RST | F_ACK;
        end
        default: f.client_data(rng, options, 1'b0, p);
      endcase
      f.waiting = 1'b1;
      queue_packet(p, id, step, 0);
    endfunction

    function int new_flow(int set);
      tb_flow f;
      f = new(flows.size());
      f.make_key(rng, set);
      f.restart(rng);
      flows.push_back(f);
      return f.id;
    endfunction

    function int flow_group(int id);
      return key_hash(flows[id].key) % 64;
    endfunction

    // A valid cookie made by the bench, as the client would echo it.
    function void forge_cookie(int id, bit with_ts);
      tb_flow f;
      bit [63:0] mac;
      bit [1:0] slot;
      bit [2:0] index;
      f = flows[id];
      slot = timebase.now.slot;
      mac = cookie_mac(slot_key_value(settings, timebase.now.slot_key[slot]), f.key, slot);
      index = 3'(rng.range(0, 7));
      f.cookie = cookie_isn(mac, slot, index, f.client_isn);
      f.use_ts = with_ts;
      f.cookie_tsval = {rng.next32() & 32'hffff_ffc0} | {26'd0, 4'(rng.range(0, 15)), rng.chance(50), rng.chance(30)};
      f.state = FS_SYNACKED;
    endfunction

    // Next header of a flow in the mix.
    function bit flow_ready(int id);
      tb_flow f;
      f = flows[id];
      return !f.waiting && group_locked[flow_group(id)] == 0;
    endfunction

    function void mix_flow_step(int id);
      tb_flow f;
      f = flows[id];
      case (f.state)
        FS_NEW: begin
          if (mix_forge) begin
            forge_cookie(id, rng.chance(70));
            flow_step(id, STEP_ACK);
          end else begin
            flow_step(id, STEP_SYN);
          end
        end
        FS_SYNACKED: flow_step(id, STEP_ACK);
        FS_PENDING: flow_step(id, rng.chance(25) ? STEP_EARLY_DATA : STEP_SERVER_SYNACK);
        FS_ESTABLISHED: begin
          int roll;
          roll = rng.range(0, 99);
          if (roll < 3) flow_step(id, STEP_RST);
          else if (roll < 52) flow_step(id, STEP_CLIENT_DATA);
          else flow_step(id, STEP_SERVER_DATA);
        end
        default: ;
      endcase
    endfunction

    function void filler_syn();
      tb_flow f;
      packet_t p;
      f = new(-1);
      f.make_key(rng, -1);
      f.restart(rng);
      f.syn(rng, options, p);
      queue_packet(p, -1, STEP_SYN, 0);
    endfunction

    function void filler_other();
      packet_t p;
      int roll;
      p = new_packet(rng);
      options.clear();
      roll = rng.range(0, 99);
      if (roll < 35) begin
        p.ipv4 = rng.chance(50);
        p.tcp = !p.ipv4 || rng.chance(20) ? 1'b0 : 1'b1;
        if (p.tcp && p.ipv4) p.tcp = 1'b0;
      end else if (roll < 70) begin
        p.flags = F_ACK;
        p.dir = 1'b0;
      end else begin
        p.flags = F_ACK | F_PSH;
        p.dir = 1'b1;
        if (rng.chance(50)) options.timestamps(rng.next32(), rng.next32());
        options.pad();
      end
      queue_packet(p, -1, STEP_OTHER, 0);
    endfunction

    // Manager operation in the mix, on a group with nothing in flight.
    function void mix_operation();
      int id;
      int group;
      entry_high_t high;
      entry_low_t low;
      int roll;
      roll = rng.range(0, 99);
      id = rng.range(mix_first_flow, mix_last_flow);
      if (id < 0 || id >= flows.size()) return;
      group = flow_group(id);
      if (flows[id].waiting || group_inflight[group] != 0 || group_locked[group] != 0) return;
      for (int i = mix_first_flow; i <= mix_last_flow; i++) begin
        if (flow_group(i) == group && flows[i].waiting) return;
      end
      if (roll < 30 && flows[id].state == FS_ESTABLISHED) begin
        void'(issue_delete(flows[id].key, 1'b0, id));
      end else begin
        high.key = flows[id].key;
        high.seq_delta = rng.next32();
        low = random_entry();
        flows[id].restart(rng);
        flows[id].waiting = 1'b1;
        void'(issue_insert(high, low, 1'b0, id));
        flows[id].waiting = 1'b0;
      end
    endfunction

    function entry_low_t random_entry();
      entry_low_t low;
      low.ts_delta = rng.next32();
      low.window = rng.next32();
      low.state = ST_ESTABLISHED;
      low.age = rng.next32();
      low.wscale_c = rng.next32();
      low.wscale_s = rng.next32();
      low.sack_ok = rng.chance(50);
      low.ts_ok = rng.chance(50);
      return low;
    endfunction

    function void mix_step();
      int tries;
      int id;
      int roll;
      if (mix_op_period > 0 && cycle >= mix_next_op && clear_seen) begin
        mix_operation();
        mix_next_op = cycle + mix_op_period;
      end
      while (headers_queued() < mix_ahead) begin
        if (!slot_quiet(8)) break;
        roll = rng.range(0, 99);
        if (roll < mix_syn_pct) begin
          filler_syn();
          continue;
        end
        if (roll < mix_syn_pct + mix_nontcp_pct + mix_junk_pct) begin
          filler_other();
          continue;
        end
        id = -1;
        for (tries = 0; tries < 8 && id < 0; tries++) begin
          int pick;
          pick = rng.range(mix_first_flow, mix_last_flow);
          if (pick >= 0 && pick < flows.size() && flow_ready(pick)) id = pick;
        end
        if (id < 0) begin
          filler_syn();
        end else begin
          mix_flow_step(id);
        end
      end
    endfunction

    // PER CYCLE SAMPLE, at the rising edge before the block's registers change
    function void sample();
      bit cfg_edge_now;
      cycle++;
      cfg_edge_now = (vif.cfg_clken === 1'b1);
      last_edge_cfg = cfg_edge_now;

      // Core reset as the block sees it
      // Synchronizer and registers power up unknown, so each domain is judged only once its pin has been low
      // for five of its clock edges. Three fill the synchronizer and the fourth clocks the registers under it.
      core_rst_last = core_rst_now;
      core_rst_now = ~core_sync[2];
      core_sync = {core_sync[1:0], vif.core_rst_n === 1'b1};
      if (vif.core_rst_n !== 1'b1) pin_low_cycles++;
      else pin_low_cycles = 0;
      if (pin_low_cycles >= 5) armed = 1'b1;
      if (core_rst_last && !core_rst_now) core_reset_end = cycle;
      if (core_rst_last) timebase.reset(settings.key_ptr);
      else timebase.step(settings);
      history[cycle % HISTORY] = timebase.now;
      if (history[(cycle - 1) % HISTORY].slot != timebase.now.slot) last_slot_change = cycle;

      // Register domain
      if (cfg_edge_now) begin
        cfg_rst_last = cfg_rst_now;
        cfg_rst_now = ~cfg_sync[2];
        cfg_sync = {cfg_sync[1:0], vif.cfg_rst_n === 1'b1};
        if (vif.cfg_rst_n !== 1'b1) cfg_pin_low_edges++;
        else cfg_pin_low_edges = 0;
        if (cfg_pin_low_edges >= 5) cfg_armed = 1'b1;
        if (cfg_rst_last && !cfg_rst_now) cfg_reset_end = cycle;
        sample_axi();
      end

      if (armed) begin
        if (core_rst_last && !flushed_this_reset) begin
          core_flush();
          flushed_this_reset = 1'b1;
        end
        if (!core_rst_last) flushed_this_reset = 1'b0;
        sample_core();
      end

      // The waiting sink raises ready in the cycle after it sees valid, and drops it after a transfer.
      sink_saw_valid = (vif.hdr_out_valid === 1'b1) && !(vif.hdr_out_ready === 1'b1);
      prev_out_valid = (vif.hdr_out_valid === 1'b1);
      prev_out_ready = (vif.hdr_out_ready === 1'b1);
    endfunction

    // Events stay set until the AXI task that waits for them takes them.
    function void sample_axi();
      if (!armed || !cfg_armed) return;
      if (cfg_rst_now) begin
        if (vif.axi_awready === 1'b1 || vif.axi_wready === 1'b1 || vif.axi_arready === 1'b1) begin
          fail("AXI ready high during the register reset");
        end
        return;
      end
      if ($isunknown({vif.axi_awready, vif.axi_wready, vif.axi_arready, vif.axi_bvalid, vif.axi_rvalid})) fail("AXI control output unknown");
      if (vif.axi_awvalid && vif.axi_awready === 1'b1) begin
        aw_fire = 1'b1;
        aw_cycle = cycle;
      end
      if (vif.axi_wvalid && vif.axi_wready === 1'b1) begin
        w_fire = 1'b1;
        w_cycle = cycle;
      end
      if (vif.axi_bvalid === 1'b1 && vif.axi_bready) begin
        b_fire = 1'b1;
        b_resp = vif.axi_bresp;
      end
      if (vif.axi_arvalid && vif.axi_arready === 1'b1) begin
        ar_fire = 1'b1;
        ar_cycle = cycle;
      end
      if (vif.axi_rvalid === 1'b1 && vif.axi_rready) begin
        r_fire = 1'b1;
        r_data = vif.axi_rdata;
        r_resp = vif.axi_rresp;
      end
    endfunction

    function void sample_core();
      bit accepted;
      beat_t b;

      if (presenting && vif.hdr_in_valid === 1'b1 && vif.hdr_in_ready !== 1'b1 && !core_rst_last) ready_low_streak++;
      else ready_low_streak = 0;

      // No beat is accepted while the core is in reset. Outputs are in reset from the cycle after the first.
      if (core_rst_now && vif.hdr_in_ready === 1'b1) fail("hdr_in_ready high in the first cycle of the core reset");
      if (core_rst_last) begin
        if (vif.hdr_out_valid === 1'b1) fail("hdr_out_valid high during the core reset");
        if (vif.hdr_in_ready === 1'b1) fail("hdr_in_ready high during the core reset");
        if (vif.flm_tx_valid === 1'b1) fail("flm_tx_valid high during the core reset");
        if (vif.flm_tx_credit === 1'b1) fail("flm_tx_credit high during the core reset");
        stall_now = 1'b0;
        return;
      end
      if ($isunknown({vif.hdr_in_ready, vif.hdr_out_valid, vif.flm_tx_valid, vif.flm_tx_credit})) fail("core control output unknown");

      // Advance
      stall_now = prev_out_valid && !prev_out_ready;
      if (!stall_now) begin
        adv_index = advances;
        advances++;
      end
      if (stall_now && vif.hdr_in_ready === 1'b1) fail("hdr_in_ready high while the pipeline is stalled");

      // Receive credits start 32 cycles after the reset and come one a cycle.
      if (vif.flm_tx_credit === 1'b1 && credits_seen < RX_DEPTH) begin
        if (credits_seen == 0 && cycle - core_reset_end != CREDIT_WAIT) begin
          fail($sformatf("first receive credit %0d cycles after the core reset", cycle - core_reset_end));
        end
        if (credits_seen > 0 && cycle != last_credit_cycle + 1) fail("receive credits after the reset not in consecutive cycles");
        credits_seen++;
        last_credit_cycle = cycle;
      end

      // Clear after reset
      if (!clear_seen) begin
        if (vif.hdr_in_ready === 1'b1) begin
          clear_seen = 1'b1;
          clear_end = cycle;
          model.mark_filter(timebase.now.slots);
          if (resets_seen > 0 && cycle - core_reset_end < CLEAR_CYCLES) begin
            fail($sformatf("hdr_in_ready rose %0d cycles after the core reset ended, before the table clear",
                           cycle - core_reset_end));
          end
        end
      end

      // Input
      accepted = presenting && vif.hdr_in_valid === 1'b1 && vif.hdr_in_ready === 1'b1;
      if (accepted) begin
        b = in_queue.pop_front();
        presenting = 1'b0;
        gap_loaded = 1'b0;
        input_beat(b);
      end else if (presenting && vif.hdr_in_valid === 1'b1 && window_open) begin
        ready_drops++;
        if (trace) note("hdr_in_ready low while offered");
      end

      // c4 and time candidates
      for (int i = 0; i < inflight.size(); i++) begin
        if (!inflight[i].c4_done && !stall_now && adv_index == inflight[i].a0 + 4) begin
          inflight[i].c4_done = 1'b1;
          inflight[i].c4 = cycle;
        end
        if (inflight[i].c4_done && !inflight[i].cand_done && cycle >= inflight[i].c4 + TIME_GUARD) begin
          time_t list [4];
          int count;
          time_candidates(inflight[i].c4, list, count);
          inflight[i].cand = list;
          inflight[i].cand_count = count;
          inflight[i].cand_done = 1'b1;
        end
      end

      output_sample();

      // Link messages
      while (flm.received.size() > 0) begin
        message_t m;
        link_head_t head;
        m = flm.received.pop_front();
        head = m.beats[0];
        manager_learns(m);
        if (head.msg_type == MSG_INSERTED || (head.msg_type == MSG_EVICT && head.flags[FLAG_INSERTED])) begin
          op_message(m);
        end else begin
          if (trace) note($sformatf("message %s", msg_text(m.beats, m.count)));
          obs_msgs.push_back(m);
          hm_observed++;
          header_messages++;
          match_messages();
        end
      end
    endfunction

    function void input_beat(beat_t b);
      record_t r;
      bit push;
      push = 1'b0;
      r.framing = 1'b0;
      r.one_beat = 1'b0;
      if (!b.last) begin
        case (in_state)
          0: begin
            held_beat = b;
            in_state = 1;
          end
          1: begin
            r.data = {b.data, held_beat.data};
            r.meta = held_beat.meta;
            r.framing = 1'b1;
            push = 1'b1;
            in_state = 2;
          end
          default: ;
        endcase
      end else begin
        case (in_state)
          0: begin
            r.data = {512'd0, b.data};
            r.meta = b.meta;
            r.framing = 1'b1;
            r.one_beat = 1'b1;
            push = 1'b1;
          end
          1: begin
            r.data = {b.data, held_beat.data};
            r.meta = held_beat.meta;
            push = 1'b1;
            in_state = 0;
          end
          default: in_state = 0;
        endcase
      end
      if (!push) return;
      if (stall_now) fail("header beat 1 accepted in a stalled cycle");

      // Beat 1 is taken only in the first cycle of a slot, and the slot phase only moves with advance.
      if (!r.one_beat) begin
        if (phase_known && adv_index[0] != phase_parity) fail("header beat 1 accepted in the second cycle of a slot");
        phase_known = 1'b1;
        phase_parity = adv_index[0];
      end
      r.seq = next_seq;
      next_seq++;
      r.c0 = cycle;
      r.a0 = adv_index;
      r.c4 = 0;
      r.c4_done = 1'b0;
      r.cand_done = 1'b0;
      r.cand_count = 0;
      r.flow = b.flow;
      r.step = b.step;
      r.group = -1;
      if (!r.framing) begin
        front_t f;
        f = parse(r.data, r.meta);
        if (f.tcp && f.cls != CLS_SYN) begin
          r.group = key_hash(f.key) % 64;
          group_inflight[r.group]++;
        end
      end
      inflight.push_back(r);
      accepted_headers++;
      if (window_open) begin
        if (window_first_c0 < 0) window_first_c0 = cycle;
        window_last_c0 = cycle;
        window_headers++;
      end
    endfunction

    function void output_sample();
      bit valid;
      record_t r;
      valid = (vif.hdr_out_valid === 1'b1);
      if (out_hold) begin
        if (!valid) begin
          fail("hdr_out_valid fell before the beat was taken");
        end else if (vif.hdr_out_data !== out_held_data || vif.hdr_out_meta !== out_held_meta || vif.hdr_out_last !== out_held_last) begin
          fail("hdr_out beat changed before it was taken");
        end
      end
      if (!valid) return;

      if (!out_hold) begin
        if (out_beat == 0) begin
          if (vif.hdr_out_last !== 1'b0) fail("hdr_out_last high on beat 0");
          if (inflight.size() == 0) begin
            fail("header at hdr_out with none in flight");
          end else begin
            r = inflight[0];
            if (!r.one_beat) begin
              if (stall_now) fail("output beat 0 first valid in a stalled cycle");
              if (adv_index - r.a0 != LATENCY) begin
                fail($sformatf("header %0d: beat 0 valid %0d advancing cycles after beat 1 was accepted", r.seq,
                               adv_index - r.a0));
              end
              if (first_latency < 0) first_latency = adv_index - r.a0;
            end
          end
          out_beat0 = vif.hdr_out_data;
          out_meta0 = vif.hdr_out_meta;
        end else begin
          if (vif.hdr_out_last !== 1'b1) fail("hdr_out_last low on beat 1");
          if (vif.hdr_out_meta !== out_meta0) fail("hdr_out_meta differs between the beats");
          if (inflight.size() > 0) begin
            r = inflight.pop_front();
            if (!r.cand_done) begin
              time_t list [4];
              int count;
              time_candidates(r.c4_done ? r.c4 : r.c0 + 4, list, count);
              r.cand = list;
              r.cand_count = count;
            end
            process_header(r, {vif.hdr_out_data, out_beat0}, out_meta0);
          end
        end
      end

      if (vif.hdr_out_ready === 1'b1) begin
        out_hold = 1'b0;
        if (out_beat == 0) begin
          take0_cycle = cycle;
          out_beat = 1;
        end else begin
          out_beat = 0;
        end
      end else begin
        out_hold = 1'b1;
        out_held_data = vif.hdr_out_data;
        out_held_meta = vif.hdr_out_meta;
        out_held_last = vif.hdr_out_last;
      end
    endfunction

    // PER CYCLE DRIVE, at the falling edge
    function void drive();

      // Header in
      if (!presenting && in_queue.size() > 0) begin
        if (!gap_loaded) begin
          gap_left = in_queue[0].gap;
          gap_loaded = 1'b1;
        end
        if (gap_left > 0) gap_left--;
        else presenting = 1'b1;
      end
      vif.hdr_in_valid = presenting;
      if (presenting) begin
        vif.hdr_in_data = in_queue[0].data;
        vif.hdr_in_meta = in_queue[0].meta;
        vif.hdr_in_last = in_queue[0].last;
      end

      // Sink
      case (sink_mode)
        0: vif.hdr_out_ready = 1'b1;
        1: vif.hdr_out_ready = sink_rng.chance(sink_percent);
        2: begin
          vif.hdr_out_ready = sink_saw_valid;
        end
        4: begin
          if (stall_left == 0 && stall_seq.size() > 0 && inflight.size() > 0 && vif.hdr_out_valid === 1'b1 &&
              inflight[0].seq == stall_seq[0] && out_beat == stall_beat[0]) begin
            stall_left = stall_length[0];
            void'(stall_seq.pop_front());
            void'(stall_beat.pop_front());
            void'(stall_length.pop_front());
          end
          vif.hdr_out_ready = (stall_left == 0);
          if (stall_left > 0) stall_left--;
        end
        default: vif.hdr_out_ready = 1'b0;
      endcase
    endfunction

    // TEST THREAD TIMING
    task automatic tick(int count = 1);
      repeat (count) begin
        @(posedge vif.core_clk);
        #(period_ns * 0.25);
      end
    endtask

    // Generators run an eighth of a period after the edge, ahead of the test thread.
    task automatic run_generators();
      forever begin
        @(posedge vif.core_clk);
        #(period_ns * 0.125);
        if (mix_on && armed && !core_rst_now) mix_step();
      end
    endtask

    // AXI MASTER
    // Order 1 offers the address four cycles ahead of the data, order 2 the data ahead of the address.
    task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb, output bit [1:0] resp,
                             input int order = 0);
      bit aw_done;
      bit w_done;
      int guard;
      vif.axi_awaddr = addr;
      vif.axi_wdata = data;
      vif.axi_wstrb = strb;
      vif.axi_awvalid = (order != 2);
      vif.axi_wvalid = (order != 1);
      vif.axi_bready = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      aw_fire = 1'b0;
      w_fire = 1'b0;
      b_fire = 1'b0;
      guard = 0;
      while (!(aw_done && w_done)) begin
        tick();
        guard++;
        if (guard == 4 && order == 1 && !w_done) vif.axi_wvalid = 1'b1;
        if (guard == 4 && order == 2 && !aw_done) vif.axi_awvalid = 1'b1;
        if (aw_fire) begin
          aw_fire = 1'b0;
          aw_done = 1'b1;
          vif.axi_awvalid = 1'b0;
        end
        if (w_fire) begin
          w_fire = 1'b0;
          w_done = 1'b1;
          vif.axi_wvalid = 1'b0;
        end
        if (guard > 400) begin
          fail($sformatf("AXI write to %h not accepted", addr));
          vif.axi_awvalid = 1'b0;
          vif.axi_wvalid = 1'b0;
          resp = 2'b11;
          return;
        end
      end
      image_write(addr, data, strb, (aw_cycle > w_cycle) ? aw_cycle : w_cycle);
      guard = 0;
      while (!b_fire) begin
        tick();
        guard++;
        if (guard > 400) begin
          fail($sformatf("AXI write to %h got no response", addr));
          resp = 2'b11;
          return;
        end
      end
      b_fire = 1'b0;
      resp = b_resp;
      vif.axi_bready = 1'b0;
    endtask

    task automatic axi_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
      int guard;
      vif.axi_araddr = addr;
      vif.axi_arvalid = 1'b1;
      vif.axi_rready = 1'b1;
      ar_fire = 1'b0;
      r_fire = 1'b0;
      guard = 0;
      while (!ar_fire) begin
        tick();
        guard++;
        if (guard > 400) begin
          fail($sformatf("AXI read of %h not accepted", addr));
          vif.axi_arvalid = 1'b0;
          data = '0;
          resp = 2'b11;
          return;
        end
      end
      ar_fire = 1'b0;
      vif.axi_arvalid = 1'b0;
      while (!r_fire) begin
        tick();
        guard++;
        if (guard > 800) begin
          fail($sformatf("AXI read of %h got no data", addr));
          data = '0;
          resp = 2'b11;
          return;
        end
      end
      r_fire = 1'b0;
      data = r_data;
      resp = r_resp;
      vif.axi_rready = 1'b0;
    endtask

    task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf);
      bit [1:0] resp;
      axi_write(addr, data, strb, resp);
      if (resp != 2'b00) fail($sformatf("write to %h answered %0d", addr, resp));
    endtask

    task automatic reg_check(bit [11:0] addr, bit [31:0] want, string name);
      bit [31:0] data;
      bit [1:0] resp;
      axi_read(addr, data, resp);
      if (resp != 2'b00) fail($sformatf("read of %s answered %0d", name, resp));
      else if (data !== want) fail($sformatf("%s read %h, expected %h", name, data, want));
    endtask

    // STATUS against the time model, allowing for a boundary near the read.
    task automatic status_check(bit clearing);
      bit [31:0] data;
      bit [1:0] resp;
      longint at;
      time_t list [4];
      int count;
      bit ok;
      axi_read(REG_STATUS, data, resp);
      at = ar_cycle;
      tick(TIME_GUARD + 2);
      time_candidates(at, list, count);
      ok = 1'b0;
      for (int i = 0; i < count; i++) begin
        if (data[1:0] == list[i].slot && data[5:2] == list[i].epoch) ok = 1'b1;
      end
      if (resp != 2'b00) fail($sformatf("STATUS answered %0d", resp));
      else if (!ok) fail($sformatf("STATUS %h, expected slot %0d epoch %0d", data, list[0].slot, list[0].epoch));
      else if (data[8] != clearing) fail($sformatf("STATUS clear bit %0d, expected %0d", data[8], clearing));
    endtask

    task automatic counters_check(string when);
      bit [31:0] data;
      bit [1:0] resp;
      string names [NUM_COUNTERS];
      names = '{"PASS", "REFLECT", "TO_SERVER", "TRANSLATED", "PUNT", "HOLD", "DROP", "MISS", "EVICT", "INSERT",
                "FRAMING", "FORCED"};
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        axi_read(REG_COUNTERS + 12'(4 * i), data, resp);
        if (resp != 2'b00) begin
          fail($sformatf("%s counter answered %0d", names[i], resp));
        end else if (i == CNT_FORCED) begin
          if (data < forced_min || data > forced_max) begin
            fail($sformatf("FORCED counter %0d %s, expected %0d to %0d", data, when, forced_min, forced_max));
          end
        end else if (data != model.counters[i]) begin
          fail($sformatf("%s counter %0d %s, expected %0d", names[i], data, when, model.counters[i]));
        end
      end
    endtask

    // RESETS
    task automatic power_on();
      vif.core_rst_n = 1'b0;
      vif.cfg_rst_n = 1'b0;
      vif.flm_rst_n = 1'b0;
      tick(12);
      vif.cfg_rst_n = 1'b1;
      tick(12);
    endtask

    task automatic release_core(int skew = 0);
      if (skew < 0) begin
        vif.flm_rst_n = 1'b1;
        tick(-skew);
        vif.core_rst_n = 1'b1;
      end else begin
        vif.core_rst_n = 1'b1;
        tick(skew);
        vif.flm_rst_n = 1'b1;
      end
    endtask

    // The manager's reset ends skew cycles after the block's, which the synchronizer delays by three.
    task automatic release_skewed(int skew);
      if (skew < 0) begin
        vif.flm_rst_n = 1'b1;
        tick(-skew - 3);
        vif.core_rst_n = 1'b1;
      end else begin
        vif.core_rst_n = 1'b1;
        tick(skew + 3);
        vif.flm_rst_n = 1'b1;
      end
    endtask

    // Returns in the first cycle in which the synchronized core reset is low.
    task automatic wait_core_reset_end();
      tick();
      while (!(core_sync[2] && core_rst_now)) tick();
    endtask

    // Returns in the first cfg_clk cycle in which the synchronized register reset is low.
    task automatic wait_cfg_reset_end();
      tick();
      while (!(cfg_sync[2] && cfg_rst_now && last_edge_cfg)) tick();
    endtask

    task automatic wait_ready(int limit = 2000);
      int guard;
      guard = 0;
      while (!(clear_seen && !core_rst_now)) begin
        tick();
        guard++;
        if (guard > limit) begin
          fail("hdr_in_ready never rose after the core reset");
          return;
        end
      end
    endtask

    // Standard start: keys and settings written during the core reset.
    task automatic start(bit enable, bit [23:0] prescale, bit [15:0] slot_len);
      power_on();
      for (int i = 0; i < 4; i++) reg_write(REG_KEY0 + 12'(4 * i), rng.next32());
      for (int i = 0; i < 4; i++) reg_write(REG_KEY1 + 12'(4 * i), rng.next32());
      reg_write(REG_TS_PRESCALE, {8'd0, prescale});
      reg_write(REG_SLOT_LEN, {16'd0, slot_len});
      reg_write(REG_CTRL, {24'd0, 4'(rng.range(0, 14)), 3'd0, enable});
      tick(4);
      release_core(0);
      wait_ready();
    endtask

    // Waits until nothing is queued, in flight or unmatched.
    task automatic drain(int limit = 20000);
      int guard;
      int quiet;
      guard = 0;
      quiet = 0;
      while (quiet < 80) begin
        tick();
        guard++;
        if (in_queue.size() == 0 && !presenting && inflight.size() == 0 && out_beat == 0 && !out_hold && flm.idle()) begin
          quiet++;
        end else begin
          quiet = 0;
        end
        if (quiet == 40) begin
          draining = 1'b1;
          match_messages();
          draining = 1'b0;
          while (exp_msgs.size() > 0) begin
            expected_t e;
            e = exp_msgs.pop_front();
            fail($sformatf("link message for header %0d (%s) never sent: %s", e.seq, path_name(e.path), msg_text(e.msg, e.beats)));
          end
          while (obs_msgs.size() > 0) begin
            message_t m;
            m = obs_msgs.pop_front();
            fail($sformatf("link message sent with no cause: %s", msg_text(m.beats, m.count)));
          end
        end
        if (quiet == 70) settle_ops();
        if (guard > limit) begin
          fail($sformatf("bench did not drain: %0d queued beats, %0d in flight, %0d operations", in_queue.size(),
                         inflight.size(), ops_pending.size()));
          return;
        end
      end
    endtask

    task automatic final_checks();
      drain();
      if (ops_pending.size() > 0) fail($sformatf("%0d manager operations never took effect", ops_pending.size()));
      if (ops_await.size() > 0) fail($sformatf("%0d INSERTs never answered", ops_await.size()));
      if (flm.credits != RX_DEPTH) fail($sformatf("manager holds %0d credits when idle, expected %0d", flm.credits, RX_DEPTH));
      counters_check("at the end");
      status_check(1'b0);
    endtask

    // Sends one header of a flow and waits for its result.
    task automatic step_and_wait(int id, step_e step);
      int guard;
      flow_step(id, step);
      guard = 0;
      while (flows[id].waiting) begin
        tick();
        guard++;
        if (guard > 3000) begin
          fail($sformatf("flow %0d step %0d never came out", id, step));
          flows[id].waiting = 1'b0;
          return;
        end
      end
    endtask

    task automatic wait_quiet_slot();
      while (!slot_quiet(64)) tick();
    endtask

    task automatic mix_for(int cycles);
      mix_on = 1'b1;
      tick(cycles);
      mix_on = 1'b0;
    endtask

    function void add_flows(int count, int sets, int first_set);
      for (int i = 0; i < count; i++) void'(new_flow((sets > 0) ? (first_set + (i % sets) * 37) % SETS : -1));
    endfunction

    // TESTS

    function int probe_flow();
      int id;
      id = new_flow(-1);
      return id;
    endfunction

    // Sends a prepared packet as a probe and waits for its result.
    task automatic probe(int id, packet_t p, int gap = 0);
      int guard;
      flows[id].waiting = 1'b1;
      queue_packet(p, id, STEP_OTHER, gap);
      guard = 0;
      while (flows[id].waiting) begin
        tick();
        guard++;
        if (guard > 3000) begin
          fail("probe header never came out");
          flows[id].waiting = 1'b0;
        end
      end
    endtask

    task automatic expect_path(int id, verdict_e want, int path, string what);
      if (flows[id].last_verdict != want || flows[id].last_path != path) begin
        fail($sformatf("%s: verdict %0d (%s), expected %0d (%s)", what, flows[id].last_verdict, path_name(flows[id].last_path),
                       want, path_name(path)));
      end
    endtask

    task automatic expect_verdict(int id, verdict_e want, string what);
      if (flows[id].last_verdict != want) begin
        fail($sformatf("%s: verdict %0d, expected %0d", what, flows[id].last_verdict, want));
      end
    endtask

    task automatic client_data_wait(int id, bit with_sack);
      packet_t p;
      int guard;
      flows[id].client_data(rng, options, with_sack, p);
      flows[id].waiting = 1'b1;
      queue_packet(p, id, STEP_CLIENT_DATA, 0);
      guard = 0;
      while (flows[id].waiting && guard < 3000) begin
        tick();
        guard++;
      end
    endtask

    // A handshake ACK that the filter punts is returned once by the manager.
    task automatic send_ack(int id);
      step_and_wait(id, STEP_ACK);
      if (flows[id].last_verdict == V_PUNT && flows[id].return_next) step_and_wait(id, STEP_ACK);
    endtask

    task automatic handshake(int id);
      step_and_wait(id, STEP_SYN);
      expect_verdict(id, V_REFLECT, "SYN");
      send_ack(id);
      expect_verdict(id, V_TO_SERVER, "handshake ACK");
      step_and_wait(id, STEP_SERVER_SYNACK);
      expect_verdict(id, V_TO_SERVER, "server SYN-ACK");
    endtask

    task automatic figures();
      real per_header;
      if (window_headers > 1) begin
        per_header = real'(window_last_c0 - window_first_c0) / real'(window_headers - 1);
        $display("FIGURE cycles_per_header %0.4f", per_header);
        if (per_header > 2.0) fail($sformatf("%0.4f cycles per header in the steady window", per_header));
      end else begin
        fail("no headers in the steady window");
      end
      $display("FIGURE latency_cycles %0d", first_latency);
      $display("hdr_in_ready low in %0d offered cycles of the window", ready_drops);
    endtask

    // Sustained mix at full input rate with manager traffic.
    task automatic test_workload();
      start(1'b1, 24'h124f7f, 16'h0400);
      add_flows(192, 48, 5);
      mix_first_flow = 0;
      mix_last_flow = 191;
      mix_syn_pct = 18;
      mix_nontcp_pct = 3;
      mix_junk_pct = 3;
      mix_ahead = 3;
      mix_op_period = 60;
      if ($value$plusargs("op_period=%d", mix_op_period)) note($sformatf("op period %0d", mix_op_period));
      mix_on = 1'b1;
      tick(600);
      window_open = 1'b1;
      tick(10000);
      window_open = 1'b0;
      mix_on = 1'b0;
      final_checks();
      figures();
    endtask

    task automatic test_handshake();
      int set;
      int burst [6];
      int a;
      int b;
      int c;
      int d;
      int e;
      int id;
      int probe_id;
      packet_t p;
      start(1'b1, 24'h124f7f, 16'h0400);
      probe_id = probe_flow();

      // Full options, ECN, scale over 14, timestamps at an odd offset
      a = new_flow(-1);
      flows[a].use_ts = 1'b1;
      flows[a].use_sack = 1'b1;
      flows[a].use_ws = 1'b1;
      flows[a].ecn = 1'b1;
      flows[a].ws = 8'd20;
      flows[a].odd_ts = 1;
      flows[a].mss = 16'd1400;
      step_and_wait(a, STEP_SYN);
      expect_verdict(a, V_REFLECT, "SYN");
      send_ack(a);
      expect_verdict(a, V_TO_SERVER, "ACK");
      step_and_wait(a, STEP_EARLY_DATA);
      expect_verdict(a, V_HOLD, "early client data");
      step_and_wait(a, STEP_EARLY_DATA);
      expect_verdict(a, V_HOLD, "early client data");

      // ESTABLISHED must wait for the server ACK at a stalled output.
      sink_mode = 3;
      flow_step(a, STEP_SERVER_SYNACK);
      tick(2);
      flows[a].client_data(rng, options, 1'b0, p);
      queue_packet(p, -1, STEP_OTHER, 0);
      tick(60);
      sink_mode = 0;
      while (flows[a].waiting) tick();
      expect_verdict(a, V_TO_SERVER, "server SYN-ACK with the output stalled");
      tick(40);
      for (int i = 0; i < 6; i++) begin
        client_data_wait(a, 1'b1);
        expect_verdict(a, V_TRANSLATED, "client data with SACK");
        step_and_wait(a, STEP_SERVER_DATA);
        expect_verdict(a, V_TRANSLATED, "server data");
      end
      step_and_wait(a, STEP_RST);
      expect_verdict(a, V_TRANSLATED, "RST");
      flows[a].state = FS_ESTABLISHED;
      step_and_wait(a, STEP_CLIENT_DATA);
      expect_verdict(a, V_PUNT, "data after RST");

      // No options but MSS, MSS below every table entry
      b = new_flow(-1);
      flows[b].use_ts = 1'b0;
      flows[b].use_sack = 1'b0;
      flows[b].use_ws = 1'b0;
      flows[b].ecn = 1'b0;
      flows[b].mss = 16'd100;
      handshake(b);
      for (int i = 0; i < 4; i++) begin
        client_data_wait(b, 1'b1);
        expect_verdict(b, V_TRANSLATED, "client data without timestamps");
        step_and_wait(b, STEP_SERVER_DATA);
      end

      // Timestamps without SACK or scale, largest MSS
      c = new_flow(-1);
      flows[c].use_ts = 1'b1;
      flows[c].use_sack = 1'b0;
      flows[c].use_ws = 1'b0;
      flows[c].ecn = 1'b0;
      flows[c].odd_ts = 0;
      flows[c].mss = 16'd8960;
      handshake(c);
      step_and_wait(c, STEP_SERVER_DATA);
      expect_verdict(c, V_TRANSLATED, "server data");

      // A retransmitted handshake ACK on the pending entry is held.
      d = new_flow(-1);
      flows[d].use_ts = 1'b1;
      flows[d].ws = 8'd14;
      flows[d].mss = 16'd1460;
      step_and_wait(d, STEP_SYN);
      send_ack(d);
      flows[d].state = FS_SYNACKED;
      step_and_wait(d, STEP_ACK);
      expect_verdict(d, V_HOLD, "ACK on a pending entry");
      flows[d].state = FS_PENDING;
      step_and_wait(d, STEP_SERVER_SYNACK);
      expect_verdict(d, V_TO_SERVER, "server SYN-ACK");

      // SYN and cookie ACK with ENABLE clear
      e = new_flow(-1);
      step_and_wait(e, STEP_SYN);
      reg_write(REG_CTRL, {24'd0, settings.wscale, 3'd0, 1'b0});
      tick(8);
      step_and_wait(e, STEP_ACK);
      expect_verdict(e, V_PUNT, "ACK with ENABLE clear");
      id = new_flow(-1);
      step_and_wait(id, STEP_SYN);
      expect_verdict(id, V_PUNT, "SYN with ENABLE clear");
      reg_write(REG_CTRL, {24'd0, 4'd3, 3'd0, 1'b1});
      tick(8);

      // Headers without a table entry
      p = flows[probe_id].server_packet(rng);
      p.flags = F_SYN;
      options.clear();
      probe(probe_id, p);
      expect_verdict(probe_id, V_PASS, "server SYN");
      p = flows[probe_id].client_packet(rng);
      p.flags = F_SYN | F_ACK;
      options.clear();
      probe(probe_id, p);
      expect_verdict(probe_id, V_PUNT, "client SYN-ACK miss");
      p = flows[probe_id].server_packet(rng);
      p.flags = F_ACK;
      options.clear();
      probe(probe_id, p);
      expect_verdict(probe_id, V_PUNT, "server ACK miss");
      p = flows[probe_id].client_packet(rng);
      p.flags = F_FIN;
      options.clear();
      probe(probe_id, p);
      expect_verdict(probe_id, V_PUNT, "client FIN miss");

      // Six server handshakes complete in back-to-back slots.
      for (int i = 0; i < 6; i++) begin
        burst[i] = new_flow(-1);
        step_and_wait(burst[i], STEP_SYN);
        send_ack(burst[i]);
      end
      for (int i = 0; i < 6; i++) flow_step(burst[i], STEP_SERVER_SYNACK);
      for (int i = 0; i < 6; i++) begin
        while (flows[burst[i]].waiting) tick();
        expect_verdict(burst[i], V_TO_SERVER, "server SYN-ACKs in a row");
      end
      drain();

      // A flow completes and is displaced in the next slot. Its ESTABLISHED must precede the EVICT.
      set = 411;
      d = new_flow(set);
      step_and_wait(d, STEP_SYN);
      send_ack(d);
      for (int i = 1; i < WAYS; i++) begin
        id = new_flow(set);
        step_and_wait(id, STEP_SYN);
        send_ack(id);
      end
      e = new_flow(set);
      forge_cookie(e, 1'b1);
      step_and_wait(e, STEP_ACK);
      expect_verdict(e, V_PUNT, "handshake ACK in the filter after the reset");
      flow_step(d, STEP_SERVER_SYNACK);
      flow_step(e, STEP_ACK);
      while (flows[d].waiting || flows[e].waiting) tick();
      expect_verdict(d, V_TO_SERVER, "server SYN-ACK of the flow displaced next");
      expect_verdict(e, V_TO_SERVER, "handshake ACK that displaces it");
      drain();

      handshakes_behind_extension_header();

      // Many handshakes side by side
      add_flows(64, 0, 0);
      mix_first_flow = flows.size() - 64;
      mix_last_flow = flows.size() - 1;
      mix_syn_pct = 10;
      mix_for(3000);
      final_checks();
    endtask

    // BUILT HEADERS BEHIND AN EXTENSION HEADER
    // A header of a flow with eight bytes between the IPv4 and TCP headers, as an AH header leaves, and
    // an IPv4 checksum one off on the way in
    task automatic step_behind_extension(int id, step_e step);
      packet_t p;
      header_t h;
      bit [63:0] meta;
      case (step)
        STEP_SYN: flows[id].syn(rng, options, p);
        STEP_ACK: flows[id].ack(rng, options, p);
        default: flows[id].server_synack(rng, options, p);
      endcase
      p.l4 = p.l3 + 4 * p.ihl + 8;
      build_packet(rng, p, options, h, meta);
      put16(h, p.l3 + 10, get16(h, p.l3 + 10) + 16'd1);
      flows[id].waiting = 1'b1;
      queue_header(h, meta, id, step, 0);
      wait_flow(id);
    endtask

    // The one's complement sum of an IPv4 header, its checksum included, is all ones.
    function bit ipv4_verifies(header_t h, int l3);
      bit [15:0] sum;
      int ihl;
      ihl = get8(h, l3)[3:0];
      sum = 16'h0000;
      for (int k = 0; k < 4 * ihl; k += 2) sum = ones_add(sum, get16(h, l3 + k));
      return sum == 16'hffff;
    endfunction

    task automatic expect_ipv4_sum(int id, string what);
      header_t h;
      h = flows[id].last_out;
      if (!ipv4_verifies(h, 14)) begin
        fail($sformatf("%s: IPv4 header checksum %h does not verify", what, get16(h, 24)));
      end
    endtask

    task automatic handshakes_behind_extension_header();
      int id;
      for (int i = 0; i < 8; i++) begin
        id = new_flow(-1);
        step_behind_extension(id, STEP_SYN);
        expect_path(id, V_REFLECT, P_REFLECT, "SYN behind an extension header");
        expect_ipv4_sum(id, "SYN-ACK of a SYN behind an extension header");
        step_behind_extension(id, STEP_ACK);
        if (flows[id].last_verdict == V_PUNT && flows[id].return_next) step_behind_extension(id, STEP_ACK);
        expect_path(id, V_TO_SERVER, P_SERVER_SYN_BUILT, "handshake ACK behind an extension header");
        expect_ipv4_sum(id, "server SYN of an ACK behind an extension header");
        step_behind_extension(id, STEP_SERVER_SYNACK);
        expect_path(id, V_TO_SERVER, P_SERVER_ACK, "server SYN-ACK behind an extension header");
        expect_ipv4_sum(id, "server ACK of a SYN-ACK behind an extension header");
      end
      drain();
    endtask

    // Pending inserts into full sets at full rate, with ages that differ.
    task automatic test_evictions();
      start(1'b1, 24'd0, 16'd1500);
      add_flows(256, 8, 11);
      mix_first_flow = 0;
      mix_last_flow = 255;
      mix_forge = 1'b1;
      mix_syn_pct = 6;
      mix_nontcp_pct = 1;
      mix_junk_pct = 2;
      mix_ahead = 3;
      mix_for(7000);
      mix_forge = 1'b0;
      mix_for(1500);
      final_checks();
    endtask

    // The manager keeps its credits until the block stops taking headers.
    task automatic test_credits();
      int id;
      int guard;
      entry_high_t high;
      start(1'b1, 24'h124f7f, 16'h0400);
      add_flows(96, 12, 3);
      mix_first_flow = 0;
      mix_last_flow = 95;
      mix_forge = 1'b1;
      mix_junk_pct = 30;
      mix_syn_pct = 5;
      mix_on = 1'b1;
      tick(400);
      flm.hold = 1'b1;
      tick(20);
      id = new_flow(200);
      high.key = flows[id].key;
      high.seq_delta = rng.next32();
      void'(issue_insert(high, random_entry(), 1'b0, id));
      guard = 0;
      while (ready_low_streak < 64 && guard < 5000) begin
        tick();
        guard++;
      end
      if (ready_low_streak < 64) fail("hdr_in_ready never fell with the manager holding its credits");
      else note($sformatf("hdr_in_ready low with %0d beats held by the manager", flm.queue.size()));
      tick(100);
      flm.hold = 1'b0;
      tick(2000);

      // A slow manager still takes every beat and returns its credits.
      flm.drain_period = 10;
      guard = 0;
      for (int i = 0; i < 1500; i++) begin
        tick();
        if (ready_low_streak > 0) guard++;
      end
      if (guard == 0) fail("hdr_in_ready never fell with a slow manager");
      flm.drain_period = 1;
      tick(200);
      mix_on = 1'b0;
      drain();
      inserts_into_held_queue();
      final_checks();
    endtask

    // A returned handshake ACK with a cookie made by the bench
    function void queue_returned_ack(int set);
      int id;
      packet_t p;
      id = new_flow(set);
      forge_cookie(id, rng.chance(50));
      flows[id].return_next = 1'b1;
      flows[id].ack(rng, options, p);
      queue_packet(p, -1, STEP_OTHER, 0);
    endfunction

    // INSERTs that displace entries, taken in empty slots while a held transmit queue fills up with
    // EVICTs of pending entries
    task automatic inserts_into_held_queue();
      int id;
      int guard;
      entry_high_t high;
      for (int set = 0; set < 4; set++) fill_set(430 + set, WAYS);
      for (int i = 0; i < 4 * WAYS; i++) queue_returned_ack(440 + i % 4);
      drain();
      for (int round = 0; round < 10; round++) begin
        flm.hold = 1'b1;
        queue_misses(TX_DEPTH + 10 + round);
        tick(120);
        id = new_flow(430 + round % 4);
        high.key = flows[id].key;
        high.seq_delta = rng.next32();
        void'(issue_insert(high, random_entry(), 1'b0, id));
        for (int i = 0; i < 8; i++) begin
          queue_returned_ack(440 + i % 4);
          if (i % 2 == 1) in_queue[in_queue.size() - 1].gap = 2;
        end
        guard = 0;
        while (ready_low_streak < 64 && guard < 2000) begin
          tick();
          guard++;
        end
        flm.hold = 1'b0;
        drain();
      end
    endtask

    // Data of one flow at full rate while the manager inserts or deletes it.
    task automatic same_flow_stream(int id, int count, int at, bit do_insert, entry_high_t high, entry_low_t low);
      packet_t p;
      longint base;
      base = accepted_headers;
      for (int i = 0; i < count; i++) begin
        if (i % 4 == 3) begin
          filler_syn();
        end else if (i % 2 == 0) begin
          flows[id].client_data(rng, options, rng.chance(40), p);
          queue_packet(p, -1, STEP_OTHER, (i % 8 == 0) ? 4 : 0);
        end else begin
          flows[id].server_data(rng, options, p);
          queue_packet(p, -1, STEP_OTHER, 0);
        end
      end
      while (accepted_headers < base + at) tick();
      if (do_insert) void'(issue_insert(high, low, 1'b1, -1));
      else void'(issue_delete(high.key, 1'b1, -1));
      drain();
    endtask

    task automatic test_insert();
      int op;
      int f;
      int g;
      int h;
      int set;
      int list [$];
      entry_high_t high;
      entry_low_t low;
      longint drops;
      start(1'b1, 24'h124f7f, 16'h0400);
      forced_min = 1;
      forced_max = 1;

      // INSERT and DELETE with traffic of the same flow
      f = new_flow(-1);
      high.key = flows[f].key;
      high.seq_delta = rng.next32();
      low = random_entry();
      low.ts_ok = 1'b1;
      same_flow_stream(f, 120, 24, 1'b1, high, low);
      high.seq_delta = rng.next32();
      low = random_entry();
      same_flow_stream(f, 120, 30, 1'b0, high, low);
      same_flow_stream(f, 60, 10, 1'b1, high, low);

      // INSERT of a key present, established and pending
      high.seq_delta = rng.next32();
      low = random_entry();
      void'(issue_insert(high, low, 1'b0, f));
      drain();
      client_data_wait(f, 1'b1);
      expect_verdict(f, V_TRANSLATED, "client data after INSERT over an entry");
      g = new_flow(-1);
      step_and_wait(g, STEP_SYN);
      send_ack(g);
      expect_verdict(g, V_TO_SERVER, "handshake ACK");
      high.key = flows[g].key;
      high.seq_delta = rng.next32();
      void'(issue_insert(high, random_entry(), 1'b0, g));
      drain();
      step_and_wait(g, STEP_SERVER_DATA);
      expect_verdict(g, V_TRANSLATED, "server data after INSERT over a pending entry");

      // DELETE of a key that is absent
      h = new_flow(-1);
      void'(issue_delete(flows[h].key, 1'b0, -1));
      drain();

      // An INSERT into a full set displaces an established flow, and the filter holds handshakes back.
      set = 77;
      for (int i = 0; i < WAYS; i++) begin
        int id;
        id = new_flow(set);
        high.key = flows[id].key;
        high.seq_delta = rng.next32();
        void'(issue_insert(high, random_entry(), 1'b0, id));
        drain();
      end
      h = new_flow(set);
      high.key = flows[h].key;
      high.seq_delta = rng.next32();
      void'(issue_insert(high, random_entry(), 1'b0, h));
      drain();
      g = new_flow(set + 64);
      step_and_wait(g, STEP_SYN);
      step_and_wait(g, STEP_ACK);
      expect_verdict(g, V_PUNT, "handshake ACK under the filter");
      step_and_wait(g, STEP_ACK);
      expect_verdict(g, V_TO_SERVER, "handshake ACK returned with bit 19");
      step_and_wait(g, STEP_SERVER_SYNACK);
      expect_verdict(g, V_TO_SERVER, "server SYN-ACK");

      // A stream of SYNs leaves every slot free for a waiting INSERT.
      h = new_flow(-1);
      high.key = flows[h].key;
      high.seq_delta = rng.next32();
      for (int i = 0; i < 400; i++) filler_syn();
      tick(40);
      op = issue_insert(high, random_entry(), 1'b0, h);
      tick(200);
      if (!op_done.exists(op)) fail("INSERT not written within 200 cycles of a stream of SYNs");
      drain();

      // Forced slot, every slot needing the table while a DELETE waits
      for (int i = 0; i < 24; i++) begin
        int id;
        id = new_flow(200 + 3 * i);
        list.push_back(id);
        high.key = flows[id].key;
        high.seq_delta = rng.next32();
        void'(issue_insert(high, random_entry(), 1'b0, id));
      end
      drain();
      h = new_flow(300);
      high.key = flows[h].key;
      high.seq_delta = rng.next32();
      void'(issue_insert(high, random_entry(), 1'b0, h));
      drain();
      drops = 0;
      for (int i = 0; i < 700; i++) begin
        packet_t p;
        flows[list[i % 24]].client_data(rng, options, 1'b0, p);
        queue_packet(p, -1, STEP_OTHER, 0);
      end
      tick(40);
      void'(issue_delete(flows[h].key, 1'b0, -1));
      while (in_queue.size() > 0) begin
        tick();
        if (ready_low_streak == 2 && presenting) drops++;
      end
      drain();
      flows[h].state = FS_ESTABLISHED;
      client_data_wait(h, 1'b0);
      expect_verdict(h, V_PUNT, "data after a forced DELETE");
      final_checks();
      inserts_beside_misses();
      final_checks();
    endtask

    // Client ACKs of new flows with random numbers, so that each misses with an invalid cookie
    function void queue_client_misses(int count);
      packet_t p;
      for (int i = 0; i < count; i++) begin
        p = new_packet(rng);
        options.clear();
        queue_packet(p, -1, STEP_OTHER, 0);
      end
    endfunction

    // The manager has a one-beat receive queue and returns each credit 8 to 16 cycles after its beat,
    // while the parser offers a header that sends a MISS in every slot and the manager sends an INSERT
    // every 2,000 cycles. The transmit queue stays full, so the INSERTs compete with the headers for its
    // beats, and FORCED may count at most one forced slot for each.
    task automatic inserts_beside_misses();
      int ops [$];
      longint offered [$];
      int id;
      int order;
      longint taken;
      longint written;
      longint waited;
      longint longest;
      bit [31:0] forced;
      bit [1:0] resp;
      entry_high_t high;
      vif.core_rst_n = 1'b0;
      vif.flm_rst_n = 1'b0;
      flm.depth = 1;
      flm.return_min = 8;
      flm.return_max = 16;
      tick(10);
      release_core(0);
      wait_ready();

      // INSERTs of established entries, each in a set of its own
      taken = accepted_headers;
      for (int i = 0; i < 12; i++) begin
        id = new_flow(20 + 41 * i);
        high.key = flows[id].key;
        high.seq_delta = rng.next32();
        ops.push_back(issue_insert(high, random_entry(), 1'b0, id));
        offered.push_back(cycle);
        repeat (2000) begin
          if (headers_queued() < 4) queue_client_misses(4);
          tick();
        end
      end
      taken = accepted_headers - taken;
      drain();
      if (taken > 12 * 2000 / 4) begin
        fail($sformatf("%0d headers taken in %0d slots beside a slow manager, so the transmit queue never filled", taken,
                       12 * 2000 / 2));
      end

      // The INSERT's message comes between the MISS messages of the slots around it, so the header
      // behind the first MISS after it bounds the slot in which it was written. The wait counts from
      // the manager's offer, since an INSERT that the receive queue has no room for arrives late.
      longest = 0;
      foreach (ops[i]) begin
        if (!op_done.exists(ops[i]) || !op_order.exists(ops[i]) || !flm.op_sent_cycle.exists(ops[i])) begin
          fail($sformatf("INSERT %0d of %0d beside a MISS in every slot never written", i + 1, ops.size()));
          continue;
        end
        order = op_order[ops[i]];
        written = (order < message_c0.size()) ? message_c0[order] : op_done_cycle[ops[i]];
        waited = written - offered[i];
        if (waited > longest) longest = waited;
        if (waited > 2 * 263 + 64) begin
          fail($sformatf("INSERT %0d of %0d beside a MISS in every slot written %0d cycles after it was offered and %0d %s",
                         i + 1, ops.size(), waited, written - flm.op_sent_cycle[ops[i]],
                         $sformatf("after it arrived, behind %0d of %0d MISS messages", order, message_c0.size())));
        end
      end
      axi_read(REG_COUNTERS + 12'(4 * CNT_FORCED), forced, resp);
      note($sformatf("%0d headers in %0d slots, INSERTs written at most %0d cycles after they were offered, %0d forced slots",
                     taken, 12 * 2000 / 2, longest, forced));
      if (resp != 2'b00 || forced > ops.size()) begin
        fail($sformatf("FORCED counter %0d after %0d INSERTs beside a MISS in every slot (response %0d)", forced, ops.size(),
                       resp));
      end
      forced_min = forced;
      forced_max = forced;
    endtask

    // Waits for the middle part of a given slot count since the core reset.
    task automatic wait_slot(int slot_number);
      while (timebase.now.epoch != 4'(slot_number) || timebase.cycles_to_slot(settings) < 700) tick();
    endtask

    task automatic test_rollover();
      int a [4];
      int b [2];
      int c;
      int x;
      int y;
      int z;
      int w;
      int set;
      start(1'b1, 24'd9, 16'd256);
      for (int i = 0; i < 4; i++) a[i] = new_flow(-1);
      for (int i = 0; i < 2; i++) b[i] = new_flow(-1);
      c = new_flow(-1);

      // Slot 0 under key 0, pointer to key 1 for slot 1
      wait_slot(0);
      status_check(1'b0);
      for (int i = 0; i < 4; i++) step_and_wait(a[i], STEP_SYN);
      reg_write(REG_KEY_PTR, 32'd1);

      // Slot 1, cookies of slot 0 under key 0, in the filter stamped by the clear
      wait_slot(1);
      status_check(1'b0);
      for (int i = 0; i < 2; i++) begin
        step_and_wait(a[i], STEP_ACK);
        expect_path(a[i], V_PUNT, P_FILTERED, "ACK one slot after the core reset");
        step_and_wait(a[i], STEP_ACK);
        expect_verdict(a[i], V_TO_SERVER, "returned ACK of the slot before the rollover");
      end
      for (int i = 0; i < 2; i++) step_and_wait(b[i], STEP_SYN);

      // Slot 2, slot 0 expired, the stamp of the clear no longer recent, key 0 replaced for slot 3
      wait_slot(2);
      step_and_wait(a[2], STEP_ACK);
      expect_path(a[2], V_PUNT, P_MISS, "ACK of an expired slot");
      step_and_wait(b[0], STEP_ACK);
      expect_path(b[0], V_TO_SERVER, P_SERVER_SYN_BUILT, "ACK of the slot before, key 1");
      for (int i = 0; i < 4; i++) reg_write(REG_KEY0 + 12'(4 * i), rng.next32());
      reg_write(REG_KEY_PTR, 32'd0);

      // Filter after a displaced established flow
      set = 333;
      for (int i = 0; i < WAYS; i++) begin
        w = new_flow(set);
        handshake(w);
      end
      z = new_flow(set);
      step_and_wait(z, STEP_SYN);
      step_and_wait(z, STEP_ACK);
      expect_verdict(z, V_TO_SERVER, "handshake that displaces an established flow");
      w = new_flow(set + 64);
      step_and_wait(w, STEP_SYN);
      step_and_wait(w, STEP_ACK);
      expect_path(w, V_PUNT, P_FILTERED, "ACK under the filter");
      step_and_wait(w, STEP_ACK);
      expect_verdict(w, V_TO_SERVER, "ACK returned by the manager");
      x = new_flow(set + 128);
      step_and_wait(x, STEP_SYN);
      y = new_flow(set + 192);

      // Slot 3, late and forged cookies
      wait_slot(3);
      status_check(1'b0);
      step_and_wait(b[1], STEP_ACK);
      expect_path(b[1], V_PUNT, P_MISS, "ACK two slots late");
      step_and_wait(c, STEP_SYN);
      step_and_wait(x, STEP_ACK);
      expect_path(x, V_PUNT, P_FILTERED, "ACK under the filter one slot later");
      step_and_wait(y, STEP_SYN);
      z = new_flow(5);
      forge_cookie(z, 1'b1);
      flows[z].cookie[31:30] = timebase.now.slot + 2'd1;
      step_and_wait(z, STEP_ACK);
      expect_path(z, V_PUNT, P_MISS, "cookie of a future slot");
      z = new_flow(6);
      forge_cookie(z, 1'b0);
      flows[z].cookie[5] = ~flows[z].cookie[5];
      step_and_wait(z, STEP_ACK);
      expect_path(z, V_PUNT, P_MISS, "cookie with a wrong MAC");
      z = new_flow(7);
      forge_cookie(z, 1'b1);
      step_and_wait(z, STEP_ACK);
      expect_verdict(z, V_TO_SERVER, "cookie made by the bench");

      // Slot 4 wraps to slot 0, the new key 0. Neither the stamps of the clear nor the displaced
      // flow's stamp of slot 2 filter any more.
      wait_slot(4);
      step_and_wait(c, STEP_ACK);
      expect_path(c, V_TO_SERVER, P_SERVER_SYN_BUILT, "ACK under the new key 0, four slots after the core reset");
      step_and_wait(c, STEP_SERVER_SYNACK);
      step_and_wait(y, STEP_ACK);
      expect_path(y, V_TO_SERVER, P_SERVER_SYN_BUILT, "ACK after the filter of a displaced flow expired");
      status_check(1'b0);

      // Traffic across another boundary
      add_flows(48, 16, 40);
      mix_first_flow = flows.size() - 48;
      mix_last_flow = flows.size() - 1;
      mix_for(2600);
      final_checks();
    endtask

    task automatic test_sink();
      start(1'b1, 24'h124f7f, 16'h0400);
      add_flows(96, 32, 9);
      mix_first_flow = 0;
      mix_last_flow = 95;
      mix_op_period = 150;
      sink_mode = 2;
      mix_for(1500);
      sink_mode = 1;
      sink_percent = 50;
      mix_for(1500);
      sink_percent = 90;
      mix_for(1000);
      sink_mode = 3;
      mix_for(80);
      sink_mode = 0;
      mix_for(600);
      mix_op_period = 0;
      final_checks();
    endtask

    // Core reset in mid-traffic, and an access in the first cycle after it.
    task automatic first_access_after_core_reset();
      int id;
      bit [31:0] data;
      bit [1:0] resp;
      bit [1:0] wresp;
      bit [31:0] ctrl;
      wait_core_reset_end();
      id = new_flow(-1);
      flow_step(id, STEP_SYN);
      ctrl = {24'd0, 4'(rng.range(0, 14)), 3'd0, 1'b1};
      fork
        axi_read(REG_STATUS, data, resp);
        axi_write(REG_CTRL, ctrl, 4'hf, wresp);
      join
      if (resp != 2'b00) fail($sformatf("STATUS read in the first cycle after the core reset answered %0d", resp));
      else if (data[8] != 1'b1 || data[5:0] != 0) fail($sformatf("STATUS %h just after the core reset", data));
      if (wresp != 2'b00) fail("CTRL write in the first cycle after the core reset failed");
      reg_check(REG_CTRL, ctrl & 32'hf1, "CTRL after the core reset");
      reg_check(REG_COUNTERS, 32'd0, "PASS counter after the core reset");
      wait_ready();
      while (flows[id].waiting) tick();
      expect_verdict(id, V_REFLECT, "SYN offered in the first cycle after the core reset");
    endtask

    // The manager sends INSERTs as soon as the block's credits come, so they arrive during the clear.
    // The second one's body is held until the clear has ended.
    task automatic inserts_in_clear();
      int f;
      int g;
      int op_f;
      int op_g;
      int guard;
      entry_high_t high;
      while (flm.in_reset || core_rst_now) tick();
      f = new_flow(-1);
      high.key = flows[f].key;
      high.seq_delta = rng.next32();
      op_f = issue_insert(high, random_entry(), 1'b0, f);
      g = new_flow(-1);
      high.key = flows[g].key;
      high.seq_delta = rng.next32();
      op_g = issue_insert(high, random_entry(), 1'b0, g, core_reset_end + CLEAR_CYCLES + 6);
      guard = 0;
      while (!(op_done.exists(op_f) && op_done.exists(op_g)) && guard < 3000) begin
        tick();
        guard++;
      end
      if (!op_done.exists(op_f) || !op_done.exists(op_g)) begin
        fail("INSERTs sent during the table clear never answered");
        return;
      end
      if (!clear_seen || op_done_cycle[op_f] <= clear_end || op_done_cycle[op_g] <= clear_end) begin
        fail($sformatf("INSERTs answered at cycles %0d and %0d, but the clear ended at %0d", op_done_cycle[op_f],
                       op_done_cycle[op_g], clear_end));
      end
      client_data_wait(f, 1'b0);
      expect_verdict(f, V_TRANSLATED, "data of a flow inserted during the clear");
      client_data_wait(g, 1'b1);
      expect_verdict(g, V_TRANSLATED, "data of a flow whose INSERT straddled the end of the clear");
    endtask

    // Punted headers of flows that nobody knows
    function void queue_misses(int count);
      packet_t p;
      for (int i = 0; i < count; i++) begin
        p = new_packet(rng);
        p.dir = 1'b1;
        p.flags = F_ACK;
        options.clear();
        queue_packet(p, -1, STEP_OTHER, 0);
      end
    endfunction

    // Every receive credit reaches the manager, and the block uses every credit that the manager granted.
    task automatic link_credits_after_reset(int skew);
      longint later;
      int guard;
      if (flm.reset_end - core_reset_end != skew) begin
        fail($sformatf("link ends left reset %0d cycles apart, expected %0d", flm.reset_end - core_reset_end, skew));
      end
      later = (flm.reset_end > core_reset_end) ? flm.reset_end : core_reset_end;
      while (cycle < later + CREDIT_WAIT + RX_DEPTH + 8) tick();
      if (flm.credits_total < RX_DEPTH) begin
        fail($sformatf("manager counted %0d receive credits after a release %0d cycles apart", flm.credits_total, skew));
      end
      wait_ready();
      flm.hold = 1'b1;
      queue_misses(60);
      guard = 0;
      while (ready_low_streak < 64 && guard < 4000) begin
        tick();
        guard++;
      end
      if (ready_low_streak < 64) fail("hdr_in_ready never fell with the manager holding its credits");
      else if (flm.granted != 0) fail($sformatf("block stopped with %0d granted credits unused", flm.granted));
      flm.hold = 1'b0;
    endtask

    task automatic test_core_reset();
      int skews [3];
      skews = '{0, -CREDIT_WAIT, CREDIT_WAIT};
      start(1'b1, 24'h124f7f, 16'h0400);
      add_flows(96, 32, 21);
      mix_first_flow = 0;
      mix_last_flow = 95;
      mix_op_period = 90;
      for (int r = 0; r < 3; r++) begin
        mix_for(1000 + rng.range(0, 200));
        mix_on = 1'b1;
        vif.core_rst_n = 1'b0;
        vif.flm_rst_n = 1'b0;
        tick(6 + rng.range(0, 6));
        fork
          release_skewed(skews[r]);
          first_access_after_core_reset();
          inserts_in_clear();
        join
        link_credits_after_reset(skews[r]);
        mix_on = 1'b0;
        note($sformatf("core reset with the manager released %0d cycles after the block done", skews[r]));
      end
      mix_for(1500);
      mix_op_period = 0;
      filter_after_clear();
      final_checks();
    endtask

    // With slots of 500 cycles, cookie ACKs of new flows in the eight slots after a core reset. The
    // stamps of the table clear filter those of slots 0 and 1 only.
    task automatic filter_after_clear();
      int ids [$];
      int slots [$];
      int id;
      drain();
      vif.core_rst_n = 1'b0;
      vif.flm_rst_n = 1'b0;
      while (!core_rst_now) tick();
      reg_write(REG_TS_PRESCALE, 32'd0);
      reg_write(REG_SLOT_LEN, 32'd500);
      release_core(0);
      wait_ready();
      while (timebase.now.slots < 8) begin
        if (slot_quiet(40)) begin
          id = new_flow(-1);
          forge_cookie(id, rng.chance(50));
          ids.push_back(id);
          slots.push_back(timebase.now.slots);
          flow_step(id, STEP_ACK);
        end
        tick(60);
      end
      for (int slot = 0; slot < 8; slot++) begin
        if (!(slot inside {slots})) fail($sformatf("no cookie ACK sent in slot %0d after the core reset", slot));
      end
      foreach (ids[i]) begin
        wait_flow(ids[i]);
        if (slots[i] < 2) begin
          expect_path(ids[i], V_PUNT, P_FILTERED, $sformatf("cookie ACK in slot %0d after the core reset", slots[i]));
        end else begin
          expect_path(ids[i], V_TO_SERVER, P_SERVER_SYN_BUILT, $sformatf("cookie ACK in slot %0d after the core reset",
                                                                         slots[i]));
        end
      end
      drain();
    endtask

    // Register reset in mid-traffic: settings are lost, flows keep being translated.
    task automatic test_cfg_reset();
      bit [1:0] resp;
      bit [31:0] data;
      bit [1:0] rresp;
      int id;
      start(1'b1, 24'h124f7f, 16'h0400);
      add_flows(64, 16, 13);
      mix_first_flow = 0;
      mix_last_flow = 63;
      mix_for(1500);
      drain();
      counters_check("before the register reset");
      mix_on = 1'b1;
      tick(200);
      vif.cfg_rst_n = 1'b0;
      image_reset();
      new_version(cycle + 2);
      tick(30);
      vif.cfg_rst_n = 1'b1;
      wait_cfg_reset_end();
      id = new_flow(-1);
      flow_step(id, STEP_SYN);
      fork
        axi_write(REG_MSS + 12'd28, 32'd9000, 4'hf, resp);
        axi_read(REG_ID, data, rresp);
      join
      if (resp != 2'b00) fail("MSS7 write in the first cycle after the register reset failed");
      if (rresp != 2'b00 || data != ID_VALUE) fail($sformatf("ID read %h (%0d) after the register reset", data, rresp));
      while (flows[id].waiting) tick();
      expect_verdict(id, V_PUNT, "SYN in the first cycle after the register reset");
      reg_check(REG_KEY0, 32'd0, "KEY0_0 after the register reset");
      reg_check(REG_KEY1 + 12'd12, 32'd0, "KEY1_3 after the register reset");
      reg_check(REG_MSS, 32'd536, "MSS0 after the register reset");
      reg_check(REG_SLOT_LEN, 32'h400, "SLOT_LEN after the register reset");
      reg_check(REG_MSS + 12'd28, 32'd9000, "MSS7 written in the first cycle after the register reset");

      // Punted SYNs past bit 13 of the MISS and PUNT counters
      mix_on = 1'b0;
      drain();
      for (int i = 0; i < 8300; i++) begin
        filler_syn();
        if (i % 64 == 63) begin
          while (in_queue.size() > 64) tick();
        end
      end
      drain();
      if (model.counters[CNT_MISS] < 32'd8192 || model.counters[int'(V_PUNT)] < 32'd8192) begin
        fail($sformatf("only %0d MISS and %0d PUNT events, too few to reach bit 13", model.counters[CNT_MISS],
                       model.counters[int'(V_PUNT)]));
      end
      counters_check("after the punted SYNs");
      mix_on = 1'b1;
      tick(800);
      reg_write(REG_CTRL, {24'd0, 4'd11, 3'd0, 1'b1});
      tick(800);
      mix_on = 1'b0;
      final_checks();
    endtask


    // CASES OF THE PROTOCOL MODELS
    task automatic wait_flow(int id);
      int guard;
      guard = 0;
      while (flows[id].waiting && guard < 4000) begin
        tick();
        guard++;
      end
      if (flows[id].waiting) begin
        fail($sformatf("flow %0d never came out", id));
        flows[id].waiting = 1'b0;
      end
    endtask

    // Established entries of new flows in one set, written by the manager
    task automatic fill_set(int set, int count);
      int id;
      entry_high_t high;
      for (int i = 0; i < count; i++) begin
        id = new_flow(set);
        high.key = flows[id].key;
        high.seq_delta = rng.next32();
        void'(issue_insert(high, random_entry(), 1'b0, id));
        drain();
      end
    endtask

    task automatic forced_check(int want, string when);
      bit [31:0] data;
      bit [1:0] resp;
      axi_read(REG_COUNTERS + 12'(4 * CNT_FORCED), data, resp);
      if (resp != 2'b00 || data != want) fail($sformatf("FORCED counter %0d %s, expected %0d", data, when, want));
    endtask

    // A client segment that still acknowledges the cookie, as a probe
    function packet_t cookie_segment(int id, bit [31:0] cookie, bit [31:0] client_isn);
      packet_t p;
      p = flows[id].client_packet(rng);
      p.seq = client_isn + 32'd1;
      p.ack = cookie + 32'd1;
      p.flags = F_ACK | F_PSH;
      options.clear();
      return p;
    endfunction

    // Two filtered ACKs of one flow: the manager returns the first only.
    task automatic case_two_returns(int probe_id);
      int f;
      int g;
      packet_t p;
      entry_high_t high;
      f = new_flow(101);
      step_and_wait(f, STEP_SYN);
      expect_verdict(f, V_REFLECT, "SYN");
      flows[f].ack(rng, options, p);
      flows[f].waiting = 1'b1;
      queue_packet(p, f, STEP_OTHER, 0);
      flows[f].ack(rng, options, p);
      flows[probe_id].waiting = 1'b1;
      queue_packet(p, probe_id, STEP_OTHER, 0);
      wait_flow(f);
      wait_flow(probe_id);
      expect_path(f, V_PUNT, P_FILTERED, "first of two ACKs after the core reset");
      expect_path(probe_id, V_PUNT, P_FILTERED, "second of two ACKs after the core reset");
      if (!manager_returns(flows[f].key)) fail("manager refused to return the first filtered ACK");
      if (manager_returns(flows[f].key)) fail("manager would return a second filtered ACK of one flow");
      flows[f].return_next = 1'b1;
      step_and_wait(f, STEP_ACK);
      expect_verdict(f, V_TO_SERVER, "returned ACK");
      step_and_wait(f, STEP_SERVER_SYNACK);
      expect_verdict(f, V_TO_SERVER, "server SYN-ACK");
      drain();

      // The flow is displaced, and the manager holds it.
      fill_set(101, WAYS - 1);
      g = new_flow(101);
      high.key = flows[g].key;
      high.seq_delta = rng.next32();
      void'(issue_insert(high, random_entry(), 1'b0, g));
      drain();
      if (!mgr_held.exists(flows[f].key)) fail("no EVICT of the established flow displaced by an INSERT");
      p = cookie_segment(f, flows[f].cookie, flows[f].client_isn);
      p.flags = F_ACK;
      probe(probe_id, p);
      expect_path(probe_id, V_PUNT, P_FILTERED, "second ACK sent again after the displacement");
      if (manager_returns(flows[f].key)) fail("manager would return an ACK of a flow that it holds");
      for (int i = 0; i < 3; i++) begin
        flows[f].client_data(rng, options, 1'b1, p);
        probe(probe_id, p);
        expect_verdict(probe_id, V_PUNT, "data of a flow that the manager holds");
      end

      // The manager puts it back.
      high.key = flows[f].key;
      high.seq_delta = rng.next32();
      void'(issue_insert(high, random_entry(), 1'b0, f));
      drain();
      client_data_wait(f, 1'b1);
      expect_verdict(f, V_TRANSLATED, "data after the manager inserted the flow again");
    endtask

    // A flow displaced before a core reset still has a valid cookie after it.
    task automatic case_filter_after_reset(int probe_id);
      int f;
      int g;
      bit [31:0] cookie;
      bit [31:0] client_isn;
      packet_t p;
      entry_high_t high;
      f = new_flow(202);
      handshake(f);
      fill_set(202, WAYS - 1);
      g = new_flow(202);
      high.key = flows[g].key;
      high.seq_delta = rng.next32();
      void'(issue_insert(high, random_entry(), 1'b0, g));
      drain();
      cookie = flows[f].cookie;
      client_isn = flows[f].client_isn;
      vif.core_rst_n = 1'b0;
      vif.flm_rst_n = 1'b0;
      tick(10);
      release_skewed(0);
      wait_ready();
      tick(4);
      p = cookie_segment(f, cookie, client_isn);
      probe(probe_id, p);
      expect_path(probe_id, V_PUNT, P_FILTERED, "client segment with the cookie of a flow displaced before the core reset");
    endtask

    // ESTABLISHED behind a held segment at a stalled output, with a message behind it.
    task automatic case_established_behind_hold(int probe_id);
      int f;
      packet_t p;
      f = new_flow(-1);
      step_and_wait(f, STEP_SYN);
      send_ack(f);
      expect_verdict(f, V_TO_SERVER, "handshake ACK");
      sink_mode = 3;
      flows[f].client_data(rng, options, 1'b0, p);
      flows[probe_id].waiting = 1'b1;
      queue_packet(p, probe_id, STEP_OTHER, 0);
      flow_step(f, STEP_SERVER_SYNACK);
      queue_misses(2);
      tick(80);
      sink_mode = 0;
      wait_flow(probe_id);
      wait_flow(f);
      expect_verdict(probe_id, V_HOLD, "client data on the pending entry");
      expect_verdict(f, V_TO_SERVER, "server SYN-ACK behind the held segment");
      drain();
    endtask

    // INSERT into a full set under back-to-back client SYNs that ENABLE clear punts
    task automatic case_insert_beside_punts(int forced_before);
      int id;
      int op;
      int guard;
      entry_high_t high;
      reg_write(REG_CTRL, {24'd0, settings.wscale, 3'd0, 1'b0});
      fill_set(303, WAYS);
      for (int i = 0; i < 600; i++) filler_syn();
      tick(40);
      id = new_flow(303);
      high.key = flows[id].key;
      high.seq_delta = rng.next32();
      op = issue_insert(high, random_entry(), 1'b0, id);
      drain();
      forced_check(forced_before + 1, "after an INSERT that only a forced slot could take");

      // A DELETE may take the slot of a punted SYN, so it needs no forced slot.
      for (int i = 0; i < 600; i++) filler_syn();
      tick(40);
      void'(issue_delete(high.key, 1'b0, id));
      drain();
      forced_check(forced_before + 1, "after a DELETE beside punted SYNs");
      flows[id].state = FS_ESTABLISHED;
      client_data_wait(id, 1'b0);
      expect_verdict(id, V_PUNT, "data of a flow deleted beside punted SYNs");

      // ENABLE changes while an INSERT waits behind client SYNs.
      for (int i = 0; i < 300; i++) filler_syn();
      tick(20);
      id = new_flow(303);
      high.key = flows[id].key;
      high.seq_delta = rng.next32();
      op = issue_insert(high, random_entry(), 1'b0, id);
      for (int i = 0; i < 6; i++) begin
        reg_write(REG_CTRL, {24'd0, settings.wscale, 3'd0, i[0]});
        tick(rng.range(5, 30));
      end
      reg_write(REG_CTRL, {24'd0, settings.wscale, 3'd0, 1'b0});
      drain();
      if (!op_done.exists(op)) fail("INSERT behind client SYNs with ENABLE changing never answered");

      // The same with a slow manager, so that the transmit queue fills to its reservations.
      flm.drain_period = 4;
      for (int i = 0; i < 300; i++) filler_syn();
      tick(100);
      id = new_flow(303);
      high.key = flows[id].key;
      high.seq_delta = rng.next32();
      op = issue_insert(high, random_entry(), 1'b0, id);
      guard = 0;
      while (!op_done.exists(op) && guard < 6000) begin
        tick();
        guard++;
      end
      if (!op_done.exists(op)) fail("INSERT beside punted SYNs never answered with a slow manager");
      flm.drain_period = 1;
      drain();
      reg_write(REG_CTRL, {24'd0, settings.wscale, 3'd0, 1'b1});
    endtask

    // INSERT into an empty way, taken from a client SYN's slot, and a header of its flow in the next slot
    task automatic case_insert_bypass();
      int f;
      longint base;
      packet_t p;
      entry_high_t high;
      entry_low_t low;
      f = new_flow(404);
      high.key = flows[f].key;
      high.seq_delta = rng.next32();
      low = random_entry();
      base = accepted_headers;
      for (int i = 0; i < 40; i++) begin
        filler_syn();
        if (i % 2 == 0) flows[f].client_data(rng, options, rng.chance(50), p);
        else flows[f].server_data(rng, options, p);
        queue_packet(p, -1, STEP_OTHER, 0);
      end
      while (accepted_headers < base + 12) tick();
      void'(issue_insert(high, low, 1'b1, -1));
      drain();
    endtask

    // Forced slot for an INSERT while every slot needs the table
    task automatic case_forced_insert(int forced_before);
      int list [$];
      int id;
      int op;
      longint waited;
      entry_high_t high;
      packet_t p;
      for (int i = 0; i < 24; i++) begin
        id = new_flow(200 + 3 * i);
        list.push_back(id);
        high.key = flows[id].key;
        high.seq_delta = rng.next32();
        void'(issue_insert(high, random_entry(), 1'b0, id));
      end
      drain();
      for (int i = 0; i < 700; i++) begin
        flows[list[i % 24]].client_data(rng, options, 1'b0, p);
        queue_packet(p, -1, STEP_OTHER, 0);
      end
      tick(40);
      id = new_flow(300);
      high.key = flows[id].key;
      high.seq_delta = rng.next32();
      op = issue_insert(high, random_entry(), 1'b0, id);
      drain();
      if (!op_done.exists(op) || !flm.op_sent_cycle.exists(op)) begin
        fail("INSERT under table traffic never answered");
      end else begin
        waited = op_done_cycle[op] - flm.op_sent_cycle[op];
        if (waited > 2 * 263 + 64) fail($sformatf("INSERT under table traffic answered %0d cycles after it was sent", waited));
      end
      forced_check(forced_before + 1, "after an INSERT under table traffic");
    endtask

    // Two client ACKs of one flow in consecutive slots: the second hits the pending entry.
    task automatic case_ack_bypass(int probe_id);
      int f;
      packet_t p;
      f = new_flow(113);
      step_and_wait(f, STEP_SYN);
      flow_step(f, STEP_ACK);
      flows[f].ack(rng, options, p);
      flows[probe_id].waiting = 1'b1;
      queue_packet(p, probe_id, STEP_OTHER, 0);
      wait_flow(f);
      wait_flow(probe_id);
      expect_path(f, V_TO_SERVER, P_SERVER_SYN_BUILT, "first of two ACKs in consecutive slots");
      expect_path(probe_id, V_HOLD, P_HOLD, "second of two ACKs in consecutive slots");
    endtask

    // An established entry displaced in one slot and a filtered ACK of its filter entry in the next
    task automatic case_filter_next_slot();
      int a;
      int b;
      fill_set(505, WAYS);
      a = new_flow(505);
      forge_cookie(a, 1'b1);
      b = new_flow(505 - 64);
      forge_cookie(b, 1'b0);
      flow_step(a, STEP_ACK);
      flow_step(b, STEP_ACK);
      wait_flow(a);
      wait_flow(b);
      expect_path(a, V_TO_SERVER, P_SERVER_SYN_BUILT, "ACK that displaces an established entry");
      expect_path(b, V_PUNT, P_FILTERED, "ACK of the same filter entry in the next slot");
    endtask

    // A pending entry is displaced and the manager drops its EVICT and the punted SYN-ACK.
    task automatic case_evicted_pending();
      int f;
      int g;
      f = new_flow(406);
      step_and_wait(f, STEP_SYN);
      step_and_wait(f, STEP_ACK);
      expect_path(f, V_TO_SERVER, P_SERVER_SYN_BUILT, "handshake ACK");
      step_and_wait(f, STEP_EARLY_DATA);
      expect_verdict(f, V_HOLD, "early client data");
      fill_set(406, WAYS - 1);
      g = new_flow(406);
      forge_cookie(g, 1'b1);
      step_and_wait(g, STEP_ACK);
      expect_path(g, V_TO_SERVER, P_SERVER_SYN_BUILT, "ACK that displaces the pending entry");
      step_and_wait(f, STEP_SERVER_SYNACK);
      expect_path(f, V_PUNT, P_MISS, "server SYN-ACK of the displaced pending entry");
      step_and_wait(f, STEP_ACK);
      expect_path(f, V_TO_SERVER, P_SERVER_SYN_BUILT, "client ACK after the pending entry was displaced");
      step_and_wait(f, STEP_SERVER_SYNACK);
      expect_verdict(f, V_TO_SERVER, "repeated server SYN-ACK");
      client_data_wait(f, 1'b1);
      expect_verdict(f, V_TRANSLATED, "client data after the handshake started again");
    endtask

    // Output stalls that fall right after the table read of a header behind
    task automatic case_stall_after_read();
      int e;
      int f;
      int base;
      packet_t p;
      entry_high_t high;
      e = new_flow(307);
      high.key = flows[e].key;
      high.seq_delta = rng.next32();
      void'(issue_insert(high, random_entry(), 1'b0, e));
      drain();
      sink_mode = 4;
      base = next_seq;
      for (int k = 0; k < 8; k++) begin
        stall_seq.push_back(base + 3 + 4 * k);
        stall_beat.push_back(k % 2);
        stall_length.push_back(1 + k / 2);
      end
      for (int i = 0; i < 40; i++) begin
        if (i % 8 == 5) begin
          f = new_flow(-1);
          forge_cookie(f, rng.chance(50));
          flows[f].ack(rng, options, p);
        end else if (i % 2 == 0) begin
          flows[e].client_data(rng, options, rng.chance(50), p);
        end else begin
          flows[e].server_data(rng, options, p);
        end
        queue_packet(p, -1, STEP_OTHER, 0);
      end
      drain();
      if (stall_seq.size() != 0) fail($sformatf("%0d directed output stalls never applied", stall_seq.size()));
      stall_seq.delete();
      stall_beat.delete();
      stall_length.delete();
      sink_mode = 0;
    endtask

    task automatic test_protocol();
      int probe_id;
      int forced;
      start(1'b1, 24'd9, 16'd256);
      probe_id = probe_flow();

      // Slot 0 after the power-on reset, every filter entry recent
      case_two_returns(probe_id);
      case_filter_after_reset(probe_id);

      // Slot 0 after a core reset
      case_established_behind_hold(probe_id);
      case_insert_bypass();
      forced = 0;
      case_forced_insert(forced);
      forced++;
      case_insert_beside_punts(forced);
      forced++;

      // Slot 2, the stamps of the clear no longer recent
      while (timebase.now.slot != 2'd2 || timebase.cycles_to_slot(settings) < 1500) tick();
      case_ack_bypass(probe_id);
      case_filter_next_slot();
      case_evicted_pending();
      case_stall_after_read();
      forced_min = forced;
      forced_max = forced + 5;
      final_checks();
    endtask

    // Options and framing corner cases.
    task automatic framing_probe(int id, packet_t p, verdict_e want, string what, int gap = 0);
      probe(id, p, gap);
      expect_verdict(id, want, what);
    endtask

    task automatic test_framing();
      int id;
      int est;
      packet_t p;
      header_t h;
      bit [63:0] meta;
      bit [31:0] edges [8];
      entry_high_t high;
      start(1'b1, 24'h124f7f, 16'h0400);
      id = probe_flow();

      // Not TCP
      p = flows[id].client_packet(rng);
      p.ipv4 = 1'b0;
      options.clear();
      framing_probe(id, p, V_PASS, "not IPv4");
      p.ipv4 = 1'b1;
      p.tcp = 1'b0;
      p.flags = F_SYN;
      framing_probe(id, p, V_PASS, "IPv4 but not TCP");

      // Data offset and header length
      p = flows[id].client_packet(rng);
      p.flags = F_SYN;
      p.doff = 4;
      framing_probe(id, p, V_DROP, "data offset 4");
      p.doff = 0;
      framing_probe(id, p, V_DROP, "data offset 0");
      p.doff = -1;
      p.l3 = 70;
      p.l4 = 100;
      options.clear();
      options.mss(16'd1460);
      options.timestamps(32'd1, 32'd0);
      options.pad();
      framing_probe(id, p, V_DROP, "TCP header past byte 127");
      p.l3 = 14;
      p.l4 = 108;
      p.flags = F_ACK;
      options.clear();
      framing_probe(id, p, V_PUNT, "TCP header ending at byte 127");

      // Cut-off options
      p = flows[id].client_packet(rng);
      p.flags = F_SYN;
      options.clear();
      options.mss(16'd1460);
      options.nop();
      options.nop();
      options.nop();
      options.raw(8'd3);
      framing_probe(id, p, V_DROP, "option kind in the last byte");
      options.clear();
      options.mss(16'd1460);
      options.raw(8'd30);
      options.raw(8'd1);
      options.nop();
      options.nop();
      framing_probe(id, p, V_DROP, "option length 1");
      options.clear();
      options.raw(8'd30);
      options.raw(8'd0);
      options.nop();
      options.nop();
      framing_probe(id, p, V_DROP, "option length 0");
      options.clear();
      options.mss(16'd1460);
      options.raw(8'd8);
      options.raw(8'd10);
      options.raw(8'd0);
      options.raw(8'd0);
      framing_probe(id, p, V_DROP, "timestamps past the header");

      // End of options, garbage behind it
      options.clear();
      options.mss(16'd1300);
      options.eol();
      options.raw(8'd8);
      options.raw(8'd40);
      options.raw(8'd0);
      options.pad();
      framing_probe(id, p, V_REFLECT, "garbage after end of options");

      // Duplicate kinds and known kinds with other lengths
      options.clear();
      options.raw(8'd2);
      options.raw(8'd3);
      options.raw(8'd9);
      options.mss(16'd1460);
      options.mss(16'd536);
      options.wscale(8'd255);
      options.wscale(8'd2);
      options.raw(8'd3);
      options.raw(8'd4);
      options.raw(8'd5);
      options.raw(8'd6);
      options.timestamps(32'h1111_1111, 32'd0);
      options.pad();
      framing_probe(id, p, V_REFLECT, "duplicate MSS and window scale");
      options.clear();
      options.timestamps(32'h1111_1111, 32'd0);
      options.timestamps(32'h2222_2222, 32'd0);
      options.mss(16'd536);
      options.sack_ok();
      options.sack_ok();
      options.pad();
      framing_probe(id, p, V_REFLECT, "duplicate timestamps");
      options.clear();
      options.raw(8'd8);
      options.raw(8'd8);
      for (int i = 0; i < 6; i++) options.raw(8'(i));
      options.sack_ok();
      options.raw(8'd4);
      options.raw(8'd3);
      options.raw(8'd0);
      options.raw(8'd99);
      options.raw(8'd6);
      for (int i = 0; i < 4; i++) options.raw(8'hee);
      options.wscale(8'd15);
      options.pad();
      framing_probe(id, p, V_REFLECT, "unknown options and odd lengths");

      // Forty option bytes, timestamps last
      options.clear();
      options.mss(16'd1220);
      for (int i = 0; i < 26; i++) options.nop();
      options.timestamps(32'habcd_ef01, 32'd0);
      framing_probe(id, p, V_REFLECT, "forty option bytes");

      // MSS index corners, no MSS, ECE alone
      options.clear();
      options.timestamps(32'h5, 32'd0);
      options.pad();
      framing_probe(id, p, V_REFLECT, "no MSS option");
      options.clear();
      options.mss(16'd1220);
      options.pad();
      p.flags = F_SYN | F_ECE;
      framing_probe(id, p, V_REFLECT, "MSS equal to an entry, ECE alone");
      options.clear();
      options.mss(16'hffff);
      options.sack_ok();
      options.timestamps(32'h7, 32'd0);
      options.pad();
      p.flags = F_SYN | F_ECE | F_CWR;
      framing_probe(id, p, V_REFLECT, "largest MSS with ECN");

      // Layer offsets: no Ethernet swap below 14, IPv4 options
      p = flows[id].client_packet(rng);
      p.flags = F_SYN;
      p.l3 = 4;
      options.clear();
      options.mss(16'd1400);
      options.pad();
      framing_probe(id, p, V_REFLECT, "L3 offset 4");
      p.l3 = 0;
      framing_probe(id, p, V_REFLECT, "L3 offset 0");
      p.l3 = 18;
      p.ihl = 6;
      framing_probe(id, p, V_REFLECT, "IPv4 options");
      p.l3 = 15;
      p.ihl = 5;
      framing_probe(id, p, V_REFLECT, "odd L3 offset");
      p.l3 = 33;
      framing_probe(id, p, V_REFLECT, "L3 offset 33");
      p.l3 = 14;

      // Offsets past the header: a TCP header there is malformed, and a header that is not TCP passes.
      p = flows[id].client_packet(rng);
      p.flags = F_ACK;
      p.l4 = 80;
      options.clear();
      build_packet(rng, p, options, h, meta);
      meta[15:8] = 8'd140;
      flows[id].waiting = 1'b1;
      queue_header(h, meta, id, STEP_OTHER, 0);
      while (flows[id].waiting) tick();
      expect_verdict(id, V_DROP, "L4 offset past the header");
      meta[7:0] = 8'd200;
      meta[17] = 1'b0;
      flows[id].waiting = 1'b1;
      queue_header(h, meta, id, STEP_OTHER, 0);
      while (flows[id].waiting) tick();
      expect_verdict(id, V_PASS, "L3 offset past the header, not TCP");

      // Gaps between the beats
      p = flows[id].client_packet(rng);
      p.flags = F_SYN;
      options.clear();
      options.mss(16'd1400);
      options.pad();
      framing_probe(id, p, V_REFLECT, "gap of 5 cycles", 5);
      framing_probe(id, p, V_REFLECT, "gap of 18 cycles", 18);

      // One-beat and three-beat headers
      build_packet(rng, p, options, h, meta);
      flows[id].waiting = 1'b1;
      queue_beat(h[511:0], meta, 1'b1, 0, id);
      while (flows[id].waiting) tick();
      expect_verdict(id, V_DROP, "one-beat header");
      flows[id].waiting = 1'b1;
      queue_beat(h[511:0], meta, 1'b0, 0);
      queue_beat(h[1023:512], meta, 1'b0, 0, id);
      queue_beat(h[1023:512] ^ {16{32'h5a5a_5a5a}}, meta, 1'b1, 2);
      while (flows[id].waiting) tick();
      expect_verdict(id, V_DROP, "three-beat header");
      flows[id].waiting = 1'b1;
      queue_beat(h[511:0], meta, 1'b0, 0);
      queue_beat(h[1023:512], meta, 1'b0, 3, id);
      queue_beat(h[511:0], meta, 1'b0, 0);
      queue_beat(h[511:0], meta, 1'b1, 0);
      while (flows[id].waiting) tick();
      expect_verdict(id, V_DROP, "four-beat header");
      framing_probe(id, p, V_REFLECT, "header after the framing errors");
      build_packet(rng, p, options, h, meta);
      flows[id].waiting = 1'b1;
      queue_beat(h[511:0], meta, 1'b1, 0, id);
      while (flows[id].waiting) tick();
      p.flags = F_SYN;
      framing_probe(id, p, V_REFLECT, "header after a one-beat header");

      // Established flow: duplicate SACK and timestamps, four SACK blocks
      est = new_flow(-1);
      high.key = flows[est].key;
      high.seq_delta = 32'h1234_5678;
      void'(issue_insert(high, random_entry(), 1'b0, est));
      drain();
      p = flows[est].client_packet(rng);
      p.flags = F_ACK;
      for (int i = 0; i < 8; i++) edges[i] = rng.next32();
      options.clear();
      options.nop();
      options.sack(2, edges);
      options.sack(1, edges);
      options.timestamps(32'h10, 32'h20);
      options.pad();
      framing_probe(id, p, V_TRANSLATED, "two SACK options");
      options.clear();
      options.timestamps(32'h10, 32'h20);
      options.timestamps(32'h30, 32'h40);
      options.nop();
      options.nop();
      options.nop();
      options.sack(1, edges);
      options.pad();
      framing_probe(id, p, V_TRANSLATED, "two timestamp options");
      options.clear();
      options.nop();
      options.nop();
      options.sack(4, edges);
      options.pad();
      p.flags = F_PSH;
      framing_probe(id, p, V_TRANSLATED, "four SACK blocks without ACK");
      p = flows[est].server_packet(rng);
      p.flags = F_ACK | F_FIN;
      options.clear();
      options.nop();
      options.timestamps(32'h10, 32'h20);
      options.raw(8'd5);
      options.raw(8'd10);
      for (int i = 0; i < 8; i++) options.raw(8'(i));
      options.pad();
      framing_probe(id, p, V_TRANSLATED, "server FIN with SACK");

      // Timestamps and SACK blocks at every place in the options of translated segments
      for (int pad = 0; pad <= 30; pad++) begin
        for (int side = 0; side < 2; side++) begin
          p = side ? flows[est].server_packet(rng) : flows[est].client_packet(rng);
          p.flags = F_ACK;
          for (int i = 0; i < 8; i++) edges[i] = rng.next32();
          options.clear();
          for (int i = 0; i < pad; i++) options.nop();
          if (pad % 3 == 2 && pad <= 22) options.sack(1, edges);
          else options.timestamps(rng.next32(), rng.next32());
          if (options.bytes.size() <= 30 && pad % 2 == 0) options.sack(1, edges);
          options.pad();
          queue_packet(p, -1, STEP_OTHER, 0);
        end
      end
      for (int pad = 0; pad <= 6; pad++) begin
        p = flows[est].client_packet(rng);
        p.flags = F_ACK;
        for (int i = 0; i < 8; i++) edges[i] = rng.next32();
        options.clear();
        for (int i = 0; i < pad; i++) options.nop();
        options.sack(4, edges);
        options.pad();
        queue_packet(p, -1, STEP_OTHER, 0);
      end
      drain();

      // L3 offsets and IPv4 header lengths of reflected SYNs, back to back
      for (int l3 = 0; l3 <= 66; l3++) begin
        p = flows[id].client_packet(rng);
        p.flags = F_SYN;
        p.l3 = l3;
        p.ihl = (l3 <= 48) ? 5 + l3 % 11 : 5;
        options.clear();
        options.mss(16'(rng.range(500, 9000)));
        options.pad();
        queue_packet(p, -1, STEP_OTHER, 0);
      end

      // IPv4 headers of fifteen words, all ones, so the header sum carries far
      for (int i = 0; i < 4; i++) begin
        p = flows[id].client_packet(rng);
        p.flags = F_SYN;
        p.l3 = 14 + i;
        p.ihl = 15;
        p.src_ip = 32'hffff_ffff;
        p.dst_ip = 32'hffff_fff0 | 32'(i);
        options.clear();
        options.mss(16'd1460);
        options.pad();
        build_packet(rng, p, options, h, meta);
        for (int k = p.l3; k < p.l3 + 60; k++) begin
          if (k < p.l3 + 10 || k >= p.l3 + 12) put8(h, k, (k < p.l3 + 12) ? get8(h, k) | 8'hf0 : 8'hff);
        end
        put8(h, p.l3, 8'h4f);
        put8(h, p.l3 + 9, 8'd6);
        put16(h, p.l3 + 10, ip_checksum(h, p.l3, 15));
        queue_header(h, meta, -1, STEP_OTHER, 0);
      end

      // TCP header ends around byte 128
      for (int l4 = 100; l4 <= 112; l4++) begin
        p = flows[id].client_packet(rng);
        p.flags = F_ACK;
        p.l4 = l4;
        p.doff = (l4 % 2 == 0) ? 5 : 6;
        options.clear();
        queue_packet(p, -1, STEP_OTHER, 0);
      end
      drain();

      // Framing errors between good headers, back to back
      for (int i = 0; i < 12; i++) begin
        p = flows[id].client_packet(rng);
        p.flags = F_SYN;
        options.clear();
        options.mss(16'd1400);
        options.pad();
        build_packet(rng, p, options, h, meta);
        case (i % 4)
          0: queue_beat(h[511:0], meta, 1'b1, 0);
          1: begin
            queue_beat(h[511:0], meta, 1'b0, 0);
            queue_beat(h[1023:512], meta, 1'b0, 0);
            queue_beat(h[1023:512], meta, 1'b1, 0);
          end
          default: queue_header(h, meta, -1, STEP_OTHER, 0);
        endcase
      end
      drain();

      // Enough headers to carry a counter past bit 13
      for (int i = 0; i < 8300; i++) begin
        p = new_packet(rng);
        p.tcp = 1'b0;
        options.clear();
        queue_packet(p, -1, STEP_OTHER, 0);
        if (i % 64 == 63) begin
          while (in_queue.size() > 64) tick();
        end
      end
      drain();

      final_checks();
    endtask

    // Registers: reset values, strobes, errors during the core reset, counters.
    task automatic test_registers();
      bit [31:0] data;
      bit [31:0] old;
      bit [1:0] resp;
      bit [1:0] wresp;
      bit [11:0] empty [6];
      bit [31:0] keep;
      longint write_cycle;
      empty = '{12'h018, 12'h01c, 12'h060, 12'h07c, 12'h0b0, 12'hffc};
      power_on();

      // Reset values
      reg_check(REG_ID, ID_VALUE, "ID");
      reg_check(REG_CTRL, 32'h70, "CTRL");
      reg_check(REG_KEY_PTR, 32'h0, "KEY_PTR");
      reg_check(REG_SLOT_LEN, 32'h400, "SLOT_LEN");
      reg_check(REG_TS_PRESCALE, 32'h124f7f, "TS_PRESCALE");
      for (int i = 0; i < 4; i++) begin
        reg_check(REG_KEY0 + 12'(4 * i), 32'h0, "KEY0");
        reg_check(REG_KEY1 + 12'(4 * i), 32'h0, "KEY1");
      end
      for (int i = 0; i < 8; i++) reg_check(REG_MSS + 12'(4 * i), image_read(REG_MSS + 12'(4 * i)), "MSS");

      // Core registers while the core is in reset
      axi_read(REG_STATUS, data, resp);
      if (resp != 2'b10 || data != 0) fail($sformatf("STATUS in the core reset: %h, response %0d", data, resp));
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        axi_read(REG_COUNTERS + 12'(4 * i), data, resp);
        if (resp != 2'b10 || data != 0) fail($sformatf("counter %0d in the core reset: %h, response %0d", i, data, resp));
      end

      // Addresses not listed
      foreach (empty[i]) begin
        reg_write(empty[i], 32'hffff_ffff);
        reg_check(empty[i], 32'h0, "unlisted address");
      end
      reg_write(REG_ID, 32'h0);
      reg_check(REG_ID, ID_VALUE, "ID after a write");

      // Strobes and field widths
      reg_write(REG_CTRL, 32'hffff_ffff, 4'b0001);
      reg_check(REG_CTRL, 32'hf1, "CTRL after a full write");
      reg_write(REG_CTRL, 32'h0000_0000, 4'b1110);
      reg_check(REG_CTRL, 32'hf1, "CTRL after a write with byte 0 off");
      reg_write(REG_CTRL, 32'h0000_0030, 4'b0001);
      reg_check(REG_CTRL, 32'h30, "CTRL");
      for (int b = 0; b < 4; b++) reg_write(REG_KEY0 + 12'd4, 32'h11 << (8 * b) | 32'h0, 4'(1 << b));
      reg_check(REG_KEY0 + 12'd4, 32'h1111_1111, "KEY0_1 built byte by byte");
      reg_write(REG_KEY1 + 12'd8, 32'hdead_beef, 4'b1010);
      reg_check(REG_KEY1 + 12'd8, 32'hde00_be00, "KEY1_2 with strobes 1010");
      reg_write(REG_MSS + 12'd12, 32'hffff_abcd, 4'b0010);
      reg_check(REG_MSS + 12'd12, image_read(REG_MSS + 12'd12), "MSS3 with strobe 0010");
      reg_write(REG_SLOT_LEN, 32'h0);
      reg_check(REG_SLOT_LEN, 32'h1, "SLOT_LEN written 0");
      reg_write(REG_SLOT_LEN, 32'h0001_2345);
      reg_check(REG_SLOT_LEN, 32'h2345, "SLOT_LEN");
      reg_write(REG_TS_PRESCALE, 32'hffff_ffff);
      reg_check(REG_TS_PRESCALE, 32'hff_ffff, "TS_PRESCALE");
      reg_write(REG_KEY_PTR, 32'hffff_fffe);
      reg_check(REG_KEY_PTR, 32'h0, "KEY_PTR");
      axi_write(REG_KEY0, 32'h0102_0304, 4'hf, resp, 1);
      axi_write(REG_KEY0 + 12'd12, 32'h0506_0708, 4'hf, resp, 2);
      reg_check(REG_KEY0, 32'h0102_0304, "KEY0_0 with the address first");
      reg_check(REG_KEY0 + 12'd12, 32'h0506_0708, "KEY0_3 with the data first");

      // A read and a write of one register together
      old = image_read(REG_MSS + 12'd20);
      fork
        axi_write(REG_MSS + 12'd20, 32'd999, 4'hf, wresp);
        axi_read(REG_MSS + 12'd20, data, resp);
      join
      if (wresp != 2'b00 || resp != 2'b00) fail("joint read and write of MSS5 answered with an error");
      write_cycle = (aw_cycle > w_cycle) ? aw_cycle : w_cycle;
      if (ar_cycle == write_cycle && data != old) fail($sformatf("read taken with a write returned %0d, expected the old %0d", data, old));
      if (ar_cycle != write_cycle) note("read and write of one register were not taken in the same cycle");
      reg_check(REG_MSS + 12'd20, 32'd999, "MSS5 after the joint write");

      // Settings for traffic, then the core leaves reset.
      for (int i = 0; i < 4; i++) reg_write(REG_KEY0 + 12'(4 * i), rng.next32());
      for (int i = 0; i < 4; i++) reg_write(REG_KEY1 + 12'(4 * i), rng.next32());
      reg_write(REG_TS_PRESCALE, 32'd3);
      reg_write(REG_SLOT_LEN, 32'd500);
      reg_write(REG_CTRL, 32'h91);
      for (int i = 0; i < 8; i++) reg_write(REG_MSS + 12'(4 * i), 32'(500 + 1000 * i));
      release_core(0);
      tick(20);
      status_check(1'b1);
      wait_ready();
      status_check(1'b0);

      add_flows(64, 16, 7);
      mix_first_flow = 0;
      mix_last_flow = 63;
      mix_op_period = 120;
      mix_for(1200);
      status_check(1'b0);
      mix_for(1200);
      mix_op_period = 0;
      drain();
      counters_check("after traffic");

      // Core reset alone clears the counters and keeps the settings.
      keep = image_read(REG_KEY1);
      vif.core_rst_n = 1'b0;
      vif.flm_rst_n = 1'b0;
      tick(10);
      release_core(0);
      wait_ready();
      counters_check("after the core reset");
      reg_check(REG_KEY1, keep, "KEY1_0 after the core reset");
      reg_check(REG_CTRL, 32'h91, "CTRL after the core reset");
      mix_for(800);
      drain();

      // Register reset alone, with a write and a read offered through it
      // The second pass ends its reset one cfg_clk cycle later relative to the offer, so a ready that
      // toggles under the reset is late in one of them.
      reg_write(REG_KEY_PTR, 32'h1);
      for (int pass = 0; pass < 2; pass++) begin
        bit [11:0] write_addr;
        bit [11:0] read_addr;
        bit [31:0] want;
        write_addr = pass ? REG_KEY0 + 12'd4 : REG_MSS + 12'd8;
        read_addr = pass ? REG_CTRL : REG_KEY1;
        vif.cfg_rst_n = 1'b0;
        image_reset();
        new_version(cycle + 2);
        want = image_read(read_addr);
        while (!cfg_rst_now) tick();
        tick(2);
        fork
          axi_write(write_addr, 32'h1234_5678 + 32'(pass), 4'hf, wresp);
          axi_read(read_addr, data, resp);
          begin
            tick(10 + 2 * pass);
            vif.cfg_rst_n = 1'b1;
          end
        join
        if (wresp != 2'b00) fail($sformatf("write to %h offered through the register reset answered %0d", write_addr,
                                           wresp));
        if (resp != 2'b00 || data != want) begin
          fail($sformatf("read of %h offered through the register reset returned %h (%0d), expected %h", read_addr, data,
                         resp, want));
        end
        if (aw_cycle != cfg_reset_end || w_cycle != cfg_reset_end || ar_cycle != cfg_reset_end) begin
          fail($sformatf("transfers offered through the register reset taken %0d, %0d and %0d cycles after it ended",
                         aw_cycle - cfg_reset_end, w_cycle - cfg_reset_end, ar_cycle - cfg_reset_end));
        end
      end
      counters_check("after the register reset");
      for (int i = 1; i < 24; i++) begin
        bit [11:0] addr;
        addr = 12'(4 * i);
        if (reg_mask(addr) != 0) reg_check(addr, image_read(addr), $sformatf("register %h after the register reset", addr));
      end
      final_checks();
    endtask

    task automatic run_test();
      note($sformatf("test %s, seed %0d, period %0.4f ns", test_name, seed, period_ns));
      case (test_name)
        "workload": test_workload();
        "handshake": test_handshake();
        "evictions": test_evictions();
        "credits": test_credits();
        "insert": test_insert();
        "rollover": test_rollover();
        "sink": test_sink();
        "core_reset": test_core_reset();
        "cfg_reset": test_cfg_reset();
        "framing": test_framing();
        "registers": test_registers();
        "protocol": test_protocol();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    function real watchdog_ns();
      return period_ns * 400000.0;
    endfunction


    // SET-UP AND RESULT
    function void setup();
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8333;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      dump = $test$plusargs("dump");
      trace = $test$plusargs("trace");
      void'($value$plusargs("print_limit=%d", print_limit));
      rng = new({32'd0, seed} ^ 64'h5eed);
      sink_rng = new({32'd0, seed} ^ 64'h51ff);
      model = new();
      timebase = new();
      timebase.reset(1'b0);
      options = new();
      image_reset();
      new_version(0);
      for (int g = 0; g < 64; g++) begin
        group_inflight[g] = 0;
        group_locked[g] = 0;
      end
      for (int i = 0; i < 8; i++) verdict_seen[i] = 0;
      vif.core_rst_n = 1'b0;
      vif.cfg_rst_n = 1'b0;
      vif.flm_rst_n = 1'b0;
      vif.cfg_clken = 1'b0;
      vif.hdr_in_valid = 1'b0;
      vif.hdr_in_data = '0;
      vif.hdr_in_meta = '0;
      vif.hdr_in_last = 1'b0;
      vif.hdr_out_ready = 1'b0;
      vif.flm_rx_valid = 1'b0;
      vif.flm_rx_data = '0;
      vif.flm_rx_credit = 1'b0;
      vif.axi_awvalid = 1'b0;
      vif.axi_awaddr = '0;
      vif.axi_wvalid = 1'b0;
      vif.axi_wdata = '0;
      vif.axi_wstrb = '0;
      vif.axi_bready = 1'b0;
      vif.axi_arvalid = 1'b0;
      vif.axi_araddr = '0;
      vif.axi_rready = 1'b0;
      if (!siphash_selftest()) fail("reference SipHash-2-4 disagrees with the test vector of the SipHash paper");
      else $display("reference SipHash-2-4 matches the test vector of the SipHash paper");
    endfunction

    task automatic run();
      run_test();
      summary();
      if (errors == 0 && flm.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d mismatches", errors + flm.errors);
        $error("%0d mismatches", errors + flm.errors);
      end
    endtask

    function void summary();
      $display("test %s: %0d headers accepted, %0d checked, %0d header messages, %0d operation messages, %0d cycles",
               test_name, accepted_headers, headers_checked, header_messages, op_messages, cycle);
      $display("verdicts pass %0d reflect %0d to-server %0d translated %0d punt %0d hold %0d drop %0d",
               verdict_seen[0], verdict_seen[1], verdict_seen[2], verdict_seen[3], verdict_seen[4], verdict_seen[5],
               verdict_seen[6]);
    endfunction
  endclass

endpackage
