// SYN cookie pipeline: SipHash-2-4 of the flow key and time slot, cookie build and cookie check.
module synp_cookie
  import synp_pkg::*;
(
  input  logic      clk,
  input  logic      rst,
  input  logic      advance,
  input  early_t    early,
  input  front_t    front,
  input  settings_t settings,
  input  timebase_t timebase,
  output cookie_t   cookie
);

  localparam logic [63:0] INIT_V0 = 64'h736f_6d65_7073_6575;
  localparam logic [63:0] INIT_V1 = 64'h646f_7261_6e64_6f6d;
  localparam logic [63:0] INIT_V2 = 64'h6c79_6765_6e65_7261;
  localparam logic [63:0] INIT_V3 = 64'h7465_6462_7974_6573;
  localparam logic [7:0]  MESSAGE_BYTES = 8'd13;

  typedef struct packed {
    logic        syn;
    logic [1:0]  slot;                   // slot byte of the message
    logic        in_window;              // cookie slot is the current or the previous slot
    logic [29:0] operand;                // SYN: seq, otherwise ack - seq
    logic [25:0] ts_high;                // ts[31:6] at c4
  } header_t;

  typedef struct packed {
    logic [2:0]  syn_index;              // largest MSS table entry within the client MSS
    logic [5:0]  low_bits;               // SYN: TSval bits 5:0, otherwise the echoed window scale, SACK, ECN
  } options_t;

  function automatic logic [31:0] swap_bytes(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  logic [12:5]           valid_at;        // a header is in this stage
  header_t               header_c5;
  header_t               header_c7;
  header_t               header_c9;
  header_t               header_c11;
  logic [63:0]           first_block_c5;
  logic [31:0]           ports_c5;
  logic [31:0]           ports_c7;
  options_t              options_c8;
  options_t              options_c9;
  options_t              options_c11;
  logic [3:0][3:0][63:0] state;           // [unit][word], the output register of each round unit

  // VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_at <= '0;
    end else if (advance) begin
      valid_at <= {valid_at[11:5], early.valid};
    end
  end

  // C4: MESSAGE, SLOT AND KEY
  logic              syn;
  logic [1:0]        cookie_slot;
  logic [1:0]        message_slot;
  logic              key_select;
  logic [63:0]       first_block;
  logic [31:0]       ports;
  logic [3:0][63:0]  key0_start;
  logic [3:0][63:0]  key1_start;
  logic [29:0]       difference_inverted;      // ~(ack - seq)
  header_t           header;

  assign syn = early.cls == CLS_SYN;

  // Slot bits of the cookie ack - 1, without a full 32-bit decrement.
  assign cookie_slot = early.ack[31:30] - {1'b0, early.ack[29:0] == 30'd0};
  assign message_slot = syn ? timebase.slot : cookie_slot;
  assign key_select = timebase.slot_key[message_slot];

  assign first_block = {swap_bytes(early.key.server_ip), swap_bytes(early.key.client_ip)};
  assign ports = {early.key.server_port[7:0], early.key.server_port[15:8], early.key.client_port[7:0], early.key.client_port[15:8]};

  assign key0_start[0] = settings.key0[63:0] ^ INIT_V0;
  assign key0_start[1] = settings.key0[127:64] ^ INIT_V1;
  assign key0_start[2] = settings.key0[63:0] ^ INIT_V2;
  assign key0_start[3] = settings.key0[127:64] ^ INIT_V3;
  assign key1_start[0] = settings.key1[63:0] ^ INIT_V0;
  assign key1_start[1] = settings.key1[127:64] ^ INIT_V1;
  assign key1_start[2] = settings.key1[63:0] ^ INIT_V2;
  assign key1_start[3] = settings.key1[127:64] ^ INIT_V3 ^ first_block;

  // ~ack + seq is the complement of ack - seq, so the adder needs no carry input.
  synp_prefix_adder #(.WIDTH(30)) u_difference (
    .a   (~early.ack[29:0]),
    .b   (early.seq[29:0]),
    .sum (difference_inverted)
  );

  assign header.syn = syn;
  assign header.slot = message_slot;
  assign header.in_window = (cookie_slot == timebase.slot) | (cookie_slot == timebase.slot - 2'd1);
  assign header.operand = syn ? early.seq[29:0] : ~difference_inverted;
  assign header.ts_high = timebase.ts[31:6];

  // HEADER CONTEXT
  // Headers are at least two cycles apart, so each context stage is loaded once per header and read for two cycles.
  always_ff @(posedge clk) begin
    if (advance) begin
      if (early.valid) begin
        header_c5 <= header;
        first_block_c5 <= first_block;
        ports_c5 <= ports;
      end
      if (valid_at[6]) begin
        header_c7 <= header_c5;
        ports_c7 <= ports_c5;
      end
      if (valid_at[8]) begin
        header_c9 <= header_c7;
        options_c9 <= options_c8;
      end
      if (valid_at[10]) begin
        header_c11 <= header_c9;
        options_c11 <= options_c9;
      end
    end
  end

  // C7: OPTIONS OF THE HEADER
  logic [7:0] mss_fits;
  options_t   options;

  for (genvar index = 0; index < 8; index++) begin : g_mss
    assign mss_fits[index] = front.mss_ok & (settings.mss[index] <= front.mss);
  end

  always_comb begin
    options.syn_index = 3'd0;
    for (int index = 1; index < 8; index++) begin
      if (mss_fits[index]) begin
        options.syn_index = 3'(index);
      end
    end
  end

  always_comb begin
    if (header_c7.syn) begin
      options.low_bits = {front.ws_ok ? front.ws : 4'd15, front.sack_perm, front.ecn};
    end else if (front.ts_ok) begin
      options.low_bits = front.tsecr[5:0];
    end else begin
      options.low_bits = {4'd15, 1'b0, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (valid_at[7]) begin
        options_c8 <= options;
      end
    end
  end

  // ROUND UNIT 0: ROUNDS 0 AND 1
  // The key select settles late in c4, so the first half of round 0 is built for both keys and chosen afterwards.
  // Key 0 is loaded into the unit register in every cycle without a header at c4, which keeps a multiplexer off
  // the unit input. Key 0 is therefore sampled in c3 and key 1 in c4.
  logic [3:0][63:0] unit0_in;
  logic [3:0][63:0] unit0_half;
  logic [3:0][63:0] key1_half;
  logic [3:0][63:0] unit0_middle;
  logic [3:0][63:0] unit0_out;
  logic             use_key1;

  assign unit0_in[2:0] = state[0][2:0];
  assign unit0_in[3] = state[0][3] ^ (early.valid ? first_block : 64'd0);

  synp_siphash_half #(.ROTATE_B(13), .ROTATE_D(16)) u_unit0_first (
    .a_in  (unit0_in[0]),
    .b_in  (unit0_in[1]),
    .c_in  (unit0_in[2]),
    .d_in  (unit0_in[3]),
    .a_out (unit0_half[0]),
    .b_out (unit0_half[1]),
    .c_out (unit0_half[2]),
    .d_out (unit0_half[3])
  );

  synp_siphash_half #(.ROTATE_B(13), .ROTATE_D(16)) u_key1_first (
    .a_in  (key1_start[0]),
    .b_in  (key1_start[1]),
    .c_in  (key1_start[2]),
    .d_in  (key1_start[3]),
    .a_out (key1_half[0]),
    .b_out (key1_half[1]),
    .c_out (key1_half[2]),
    .d_out (key1_half[3])
  );

  assign use_key1 = early.valid & key_select;
  assign unit0_middle = use_key1 ? key1_half : unit0_half;

  synp_siphash_half #(.ROTATE_B(17), .ROTATE_D(21)) u_unit0_second (
    .a_in  (unit0_middle[2]),
    .b_in  (unit0_middle[1]),
    .c_in  (unit0_middle[0]),
    .d_in  (unit0_middle[3]),
    .a_out (unit0_out[2]),
    .b_out (unit0_out[1]),
    .c_out (unit0_out[0]),
    .d_out (unit0_out[3])
  );

  // ROUND UNITS 1 TO 3: ROUNDS 2 TO 7
  logic [3:1][3:0][63:0] unit_out;

  for (genvar unit = 1; unit < 4; unit++) begin : g_unit
    synp_siphash_round u_round (
      .state_in  (state[unit]),
      .state_out (unit_out[unit])
    );
  end

  // MESSAGE AND FINALIZATION WORDS
  logic [3:0][63:0] after_round1;
  logic [3:0][63:0] after_round3;
  logic [29:0]      digest;                // MAC bits that enter the cookie

  assign after_round1[0] = unit0_out[0] ^ first_block_c5;
  assign after_round1[1] = unit0_out[1];
  assign after_round1[2] = unit0_out[2];
  assign after_round1[3] = unit0_out[3] ^ {MESSAGE_BYTES, 22'd0, header_c5.slot, ports_c5};
  assign after_round3[0] = unit_out[1][0] ^ {MESSAGE_BYTES, 22'd0, header_c7.slot, ports_c7};
  assign after_round3[1] = unit_out[1][1];
  assign after_round3[2] = unit_out[1][2] ^ 64'hff;
  assign after_round3[3] = unit_out[1][3];
  assign digest = unit_out[3][0][29:0] ^ unit_out[3][1][29:0] ^ unit_out[3][2][29:0] ^ unit_out[3][3][29:0];

  // UNIT REGISTERS
  // A unit works on its own register. In the second cycle of a slot the register takes the result of the
  // unit before it, so the choice sits at the end of the round, where its select has long settled.
  logic [29:0] mac;

  always_ff @(posedge clk) begin
    if (advance) begin
      state[0] <= early.valid ? unit0_out : key0_start;
      state[1] <= valid_at[5] ? after_round1 : unit_out[1];
      state[2] <= valid_at[7] ? after_round3 : unit_out[2];
      state[3] <= valid_at[9] ? unit_out[2] : unit_out[3];
      if (valid_at[11]) begin
        mac <= digest;
      end
    end
  end

  // C12: COOKIE BUILD AND CHECK
  logic [29:0] isn_low;
  logic [29:0] isn_offset;
  logic [2:0]  ack_index;
  logic        ack_match;
  logic [2:0]  mss_index;

  assign isn_offset = {options_c11.syn_index ^ mac[29:27], mac[26:0]};

  synp_prefix_adder #(.WIDTH(30)) u_isn (
    .a   (isn_offset),
    .b   (header_c11.operand),
    .sum (isn_low)
  );

  assign ack_index = header_c11.operand[29:27] ^ mac[29:27];
  assign ack_match = header_c11.operand[26:0] == mac[26:0];
  assign mss_index = header_c11.syn ? options_c11.syn_index : ack_index;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (valid_at[12]) begin
        cookie.syn_isn <= {header_c11.slot, isn_low};
        cookie.syn_tsval <= {header_c11.ts_high, options_c11.low_bits};
        cookie.mss_idx <= mss_index;
        cookie.mss <= settings.mss[mss_index];
        cookie.ack_ok <= header_c11.in_window & ack_match;
        cookie.ack_ws <= options_c11.low_bits[5:2];
        cookie.ack_sack <= options_c11.low_bits[1];
        cookie.ack_ecn <= options_c11.low_bits[0];
        cookie.enable <= settings.enable;
      end
    end
  end

endmodule
