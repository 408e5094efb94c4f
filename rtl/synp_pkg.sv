// Parameters, types and message formats of the SYN proxy slice.
package synp_pkg;

  // SIZE
  parameter int WAYS = 4;
  parameter int SETS = 512;
  parameter int SET_BITS = 9;
  parameter int BANK_WORDS = 256;

  // LINK AND TABLE TIMING
  parameter int TX_DEPTH = 24;           // transmit queue, beats
  parameter int RX_DEPTH = 8;            // receive queue, beats
  parameter int CREDIT_WAIT = 32;        // cycles after reset before credits are granted
  parameter int FORCE_SLOTS = 256;       // waiting slots before a forced slot
  parameter int CLEAR_CYCLES = 256;      // table clear after core reset
  parameter int DL_DEPTH = 64;           // delay line entries
  parameter int LATENCY = 23;            // beat 1 accepted to output beat 0 valid

  // REGISTER MAP
  parameter logic [11:0] REG_ID          = 12'h000;
  parameter logic [11:0] REG_CTRL        = 12'h004;
  parameter logic [11:0] REG_KEY_PTR     = 12'h008;
  parameter logic [11:0] REG_SLOT_LEN    = 12'h00C;
  parameter logic [11:0] REG_TS_PRESCALE = 12'h010;
  parameter logic [11:0] REG_STATUS      = 12'h014;
  parameter logic [11:0] REG_KEY0        = 12'h020;
  parameter logic [11:0] REG_KEY1        = 12'h030;
  parameter logic [11:0] REG_MSS         = 12'h040;
  parameter logic [11:0] REG_COUNTERS    = 12'h080;
  parameter int NUM_COUNTERS = 12;
  parameter logic [31:0] ID_VALUE = 32'h5359_4E50;

  // COUNTER INDEX
  parameter int CNT_MISS = 7;
  parameter int CNT_EVICT = 8;
  parameter int CNT_INSERT = 9;
  parameter int CNT_FRAMING = 10;
  parameter int CNT_FORCED = 11;

  // VERDICTS
  typedef enum logic [3:0] {
    V_PASS       = 4'd0,
    V_REFLECT    = 4'd1,
    V_TO_SERVER  = 4'd2,
    V_TRANSLATED = 4'd3,
    V_PUNT       = 4'd4,
    V_HOLD       = 4'd5,
    V_DROP       = 4'd6
  } verdict_e;

  typedef enum logic [1:0] {
    CLS_OTHER  = 2'd0,
    CLS_SYN    = 2'd1,
    CLS_SYNACK = 2'd2,
    CLS_ACK    = 2'd3
  } tcp_class_e;

  typedef enum logic [2:0] {
    BUILD_NONE       = 3'd0,
    BUILD_SYNACK     = 3'd1,
    BUILD_SERVER_SYN = 3'd2,
    BUILD_SERVER_ACK = 3'd3,
    BUILD_TRANSLATE  = 3'd4
  } build_e;

  typedef enum logic [1:0] {
    ST_INVALID     = 2'd0,
    ST_PENDING     = 2'd1,
    ST_ESTABLISHED = 2'd2
  } entry_state_e;

  typedef enum logic [3:0] {
    MSG_MISS        = 4'd1,
    MSG_EVICT       = 4'd2,
    MSG_ESTABLISHED = 4'd3,
    MSG_INSERTED    = 4'd4,
    MSG_INSERT      = 4'd8,
    MSG_DELETE      = 4'd9
  } msg_type_e;

  parameter int FLAG_CLOSED = 3;
  parameter int FLAG_INSERTED = 2;

  // FLOW KEY, client oriented
  typedef struct packed {
    logic [31:0] client_ip;
    logic [31:0] server_ip;
    logic [15:0] client_port;
    logic [15:0] server_port;
  } flow_key_t;

  // TABLE ENTRY: 128-bit word is {key, seq_delta}, 64-bit word is entry_low_t
  typedef struct packed {
    logic [31:0] ts_delta;               // cookie TSval while pending
    logic [15:0] window;                 // client window while pending
    logic [1:0]  state;
    logic [3:0]  age;
    logic [3:0]  wscale_c;               // 15 when absent
    logic [3:0]  wscale_s;               // 15 when absent
    logic        sack_ok;
    logic        ts_ok;
  } entry_low_t;

  typedef struct packed {
    flow_key_t   key;
    logic [31:0] seq_delta;              // cookie ISN while pending
  } entry_high_t;

  // LINK BEAT 0
  typedef struct packed {
    logic [3:0]  msg_type;
    logic [3:0]  flags;
    logic [1:0]  cls;
    logic        dir;
    logic [20:0] zero;
    flow_key_t   key;
  } link_head_t;

  // LINK BEAT 1 of EVICT and INSERT
  typedef struct packed {
    logic [31:0] zero;
    logic [31:0] seq_delta;
    entry_low_t  low;
  } link_body_t;

  // INPUT METADATA
  typedef struct packed {
    logic [3:0]  verdict;
    logic [39:0] opaque;
    logic        mgr_return;
    logic        dir;
    logic        tcp;
    logic        ipv4;
    logic [7:0]  l4_off;
    logic [7:0]  l3_off;
  } meta_t;

  // FIELDS AT c4, for the cookie pipeline
  typedef struct packed {
    logic        valid;                  // a header is in this slot
    logic        tcp;                    // parser says IPv4 and TCP
    logic        dir;
    tcp_class_e  cls;
    flow_key_t   key;
    logic [31:0] seq;
    logic [31:0] ack;
  } early_t;

  // FIELDS AT c7, after the option walk
  typedef struct packed {
    logic        valid;
    logic        framing_err;
    logic        tcp;
    logic        malformed;
    logic        dir;
    logic        mgr_return;
    tcp_class_e  cls;
    logic [7:0]  flags;                  // CWR ECE URG ACK PSH RST SYN FIN
    flow_key_t   key;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [15:0] window;
    logic [15:0] tcp_csum;
    logic [7:0]  l3_off;
    logic [7:0]  l4_off;
    logic [3:0]  ihl;
    logic [3:0]  doff;
    logic [7:0]  ttl;
    logic [15:0] ip_len;
    logic [15:0] ip_csum;
    logic        mss_ok;
    logic [15:0] mss;
    logic        ws_ok;
    logic [3:0]  ws;
    logic        sack_perm;
    logic        ts_ok;
    logic [5:0]  ts_off;                 // byte of TSval from the TCP header start
    logic [31:0] tsval;
    logic [31:0] tsecr;
    logic [2:0]  sack_n;                 // SACK blocks, 0 to 4
    logic [5:0]  sack_off;               // byte of the first left edge from the TCP header start
    logic [3:0][1:0][31:0] sack_edge;    // [block][0 left, 1 right]
    logic        ecn;                    // SYN with ECE and CWR
  } front_t;

  // COOKIE RESULT AT c14
  typedef struct packed {
    logic [31:0] syn_isn;                // SYN: cookie ISN
    logic [31:0] syn_tsval;              // SYN: TSval of the SYN-ACK
    logic [2:0]  mss_idx;                // SYN: chosen, ACK: decoded
    logic [15:0] mss;                    // MSS[mss_idx]
    logic        ack_ok;                 // ACK: cookie valid
    logic [3:0]  ack_ws;                 // ACK: client window scale, 15 when absent
    logic        ack_sack;
    logic        ack_ecn;
    logic        enable;                 // CTRL.ENABLE for this header
  } cookie_t;

  // TABLE DECISION AT c17
  typedef struct packed {
    logic        valid;
    verdict_e    verdict;
    build_e      build;
    logic [31:0] seq_delta;
    logic [31:0] ts_delta;
    logic [15:0] window;                 // server ACK: client window
    logic        est_release;            // taking this header releases an ESTABLISHED
  } decision_t;

  // SETTINGS FROM THE REGISTER BLOCK
  typedef struct packed {
    logic              enable;
    logic [3:0]        wscale;
    logic              key_ptr;
    logic [15:0]       slot_len;
    logic [23:0]       ts_prescale;
    logic [127:0]      key0;
    logic [127:0]      key1;
    logic [7:0][15:0]  mss;
  } settings_t;

  // TIME BASE
  typedef struct packed {
    logic [31:0] ts;
    logic [1:0]  slot;
    logic [3:0]  epoch;
    logic [3:0]  slot_key;               // key pointer latched for each slot value
  } timebase_t;

  function automatic logic [SET_BITS-1:0] key_hash(input flow_key_t key);
    logic [SET_BITS-1:0] folded;
    folded = '0;
    for (int bit_index = 0; bit_index < 96; bit_index++) begin
      folded[bit_index % SET_BITS] ^= key[bit_index];
    end
    return folded;
  endfunction

endpackage
