// Verdict, entry update and link message of one table slot.
module synp_table_update
  import synp_pkg::*;
#(
  parameter int WAY_BITS = 2
)
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   advance,
  input  logic                   phase,
  input  logic [3:0]             epoch,

  // HEADER OF THE SLOT
  input  logic                   valid,
  input  logic                   lookup,
  input  logic                   client_syn,
  input  verdict_e               quick,
  input  logic                   dir,
  input  tcp_class_e             cls,
  input  logic                   tcp_reset,
  input  logic                   mgr_return,
  input  logic                   ts_ok,
  input  flow_key_t              key,
  input  logic [31:0]            isn,             // ACK: cookie ISN, SYN-ACK: server ISN
  input  logic [31:0]            ts,              // ACK: TSecr, SYN-ACK: TSval
  input  logic [15:0]            window,
  input  logic [3:0]             wscale,

  // COOKIE
  input  logic                   enable,
  input  logic                   ack_ok,
  input  logic [3:0]             ack_ws,
  input  logic                   ack_sack,

  // MANAGER OPERATION OF THE SLOT
  input  logic                   op,
  input  logic                   op_insert,
  input  flow_key_t              op_key,
  input  logic [95:0]            op_body,
  input  logic [SET_BITS-1:0]    set,

  // LOOKUP RESULT
  input  logic                   hit,
  input  logic [WAY_BITS-1:0]    way,
  input  entry_high_t            entry_high,
  input  entry_low_t             entry_low,
  input  logic                   filtered,

  // TABLE WRITE AT c17
  output logic                   write_next,
  output logic                   write_valid,
  output logic [WAY_BITS-1:0]    write_way,
  output logic [SET_BITS-1:0]    write_set,
  output entry_high_t            write_high,
  output entry_low_t             write_low,

  // DECISION AT c17
  output logic                   decision_valid,
  output verdict_e               decision_verdict,
  output build_e                 decision_build,
  output logic                   decision_release,

  // LINK AND FILTER
  output logic                   tx_push,
  output logic                   tx_two,
  output logic                   tx_hold,
  output logic [106:0]           tx_beat0,
  output logic [95:0]            tx_beat1,
  output logic                   filter_write,
  output logic                   op_done,

  output logic                   count_miss,
  output logic                   count_evict,
  output logic                   count_insert
);

  logic         update;
  logic         occupied;
  logic         established;
  logic         closing;
  logic         completing;
  logic         holding;
  logic         starting;
  logic         missing;
  logic         syn_punt;
  logic         inserting;
  logic         deleting;
  logic         refresh;
  logic         displacing;
  logic         send_miss;
  logic         send_evict;
  logic         send_inserted;
  logic         write;
  logic [31:0]  seq_delta;
  logic [31:0]  ts_delta;
  entry_high_t  new_high;
  entry_low_t   new_low;
  entry_low_t   insert_low;
  verdict_e     verdict;
  build_e       build;
  msg_type_e    message;
  logic [3:0]   flags;
  flow_key_t    message_key;

  assign update = advance && !phase;

  // OUTCOME
  assign occupied = entry_low.state != ST_INVALID;
  assign established = entry_low.state == ST_ESTABLISHED;
  assign closing = lookup && hit && established && tcp_reset;
  assign completing = lookup && hit && !established && dir && cls == CLS_SYNACK;
  assign holding = lookup && hit && !established && !completing;
  assign starting = lookup && !hit && !dir && cls == CLS_ACK && ack_ok && enable && (!filtered || mgr_return);
  assign missing = lookup && !hit && !starting;
  assign syn_punt = client_syn && !enable;
  assign inserting = op && op_insert;
  assign deleting = op && !op_insert && hit;
  assign refresh = lookup && hit && !closing && !completing && entry_low.age != epoch;
  assign displacing = (starting || (inserting && !hit)) && occupied;
  assign write = closing || completing || refresh || starting || inserting || deleting;
  assign write_next = write;

  // VERDICT
  always_comb begin
    verdict = quick;
    build = BUILD_NONE;
    if (!lookup) begin
      if (client_syn) begin
        verdict = enable ? V_REFLECT : V_PUNT;
        build = enable ? BUILD_SYNACK : BUILD_NONE;
      end
    end else if (hit && established) begin
      verdict = V_TRANSLATED;
      build = BUILD_TRANSLATE;
    end else if (completing) begin
      verdict = V_TO_SERVER;
      build = BUILD_SERVER_ACK;
    end else if (holding) begin
      verdict = V_HOLD;
    end else if (starting) begin
      verdict = V_TO_SERVER;
      build = BUILD_SERVER_SYN;
    end else begin
      verdict = V_PUNT;
    end
  end

  // NEW ENTRY
  assign seq_delta = isn - entry_high.seq_delta;
  assign ts_delta = (entry_low.ts_ok && ts_ok) ? ts - entry_low.ts_delta : 32'd0;
  assign insert_low = op_body[63:0];

  always_comb begin
    new_high = entry_high;
    new_low = entry_low;
    new_low.age = epoch;
    if (closing || deleting) begin
      new_low.state = ST_INVALID;
    end
    if (completing) begin
      new_high.seq_delta = seq_delta;
      new_low.ts_delta = ts_delta;
      new_low.state = ST_ESTABLISHED;
      new_low.wscale_s = wscale;
    end
    if (starting) begin
      new_high.key = key;
      new_high.seq_delta = isn;
      new_low.ts_delta = ts;
      new_low.window = window;
      new_low.state = ST_PENDING;
      new_low.wscale_c = ack_ws;
      new_low.wscale_s = 4'd15;
      new_low.sack_ok = ack_sack;
      new_low.ts_ok = ts_ok;
    end
    if (inserting) begin
      new_high.key = op_key;
      new_high.seq_delta = op_body[95:64];
      new_low = insert_low;
      new_low.age = epoch;
    end
  end

  // MESSAGE
  assign send_miss = missing || syn_punt;
  assign send_evict = closing || displacing;
  assign send_inserted = inserting && !displacing;

  always_comb begin
    message = MSG_INSERTED;
    message_key = op_key;
    if (send_miss) begin
      message = MSG_MISS;
      message_key = key;
    end else if (send_evict) begin
      message = MSG_EVICT;
      message_key = entry_high.key;
    end else if (completing) begin
      message = MSG_ESTABLISHED;
      message_key = key;
    end
    flags = '0;
    flags[FLAG_CLOSED] = closing;
    flags[FLAG_INSERTED] = inserting && displacing;
  end

  // Class and direction are only meaningful for a punted header, so other messages carry zeros there.
  assign tx_beat0 = {message, flags, send_miss ? cls : CLS_OTHER, send_miss && dir, message_key};
  assign tx_beat1 = {entry_high.seq_delta, entry_low};
  assign tx_push = update && (send_miss || send_evict || send_inserted || completing);
  assign tx_two = send_evict;
  assign tx_hold = completing;
  assign filter_write = update && displacing && established;
  assign op_done = update && op;

  // REGISTERS AT c17
  // The write data is cleared by reset because the table clear writes it to every word.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_high <= '0;
      write_low <= '0;
    end else if (update) begin
      write_valid <= write;
      if (write) begin
        write_high <= new_high;
        write_low <= new_low;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update && write) begin
      write_way <= way;
      write_set <= set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
    end else if (advance) begin
      decision_valid <= !phase && valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      decision_verdict <= verdict;
      decision_build <= build;
      decision_release <= completing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_miss <= 1'b0;
      count_evict <= 1'b0;
      count_insert <= 1'b0;
    end else begin
      count_miss <= update && send_miss;
      count_evict <= update && send_evict;
      count_insert <= update && inserting;
    end
  end

endmodule
