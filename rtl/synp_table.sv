// Flow table, verdict decision and flow-manager link of the SYN proxy slice.
module synp_table
  import synp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          advance,
  input  logic          phase,
  input  logic          started,
  input  front_t        front,
  input  cookie_t       cookie,
  input  timebase_t     timebase,
  output logic          admit,
  output logic          clearing,
  input  logic          est_taken,
  output decision_t     decision,
  output logic          flm_tx_valid,
  output logic [127:0]  flm_tx_data,
  output logic          flm_tx_credit,
  input  logic          flm_rx_valid,
  input  logic [127:0]  flm_rx_data,
  input  logic          flm_rx_credit,
  output logic          count_miss,
  output logic          count_evict,
  output logic          count_insert,
  output logic          count_forced
);

  localparam int WAY_BITS = (WAYS > 1) ? $clog2(WAYS) : 1;

  // Header fields that the table needs, carried at slot rate from c8 to c17.
  typedef struct packed {
    verdict_e    quick;                  // verdict of a header that needs no table
    logic        dir;
    tcp_class_e  cls;
    logic        tcp_reset;
    logic        mgr_return;
    logic        ts_ok;
    flow_key_t   key;
    logic [31:0] isn;                    // ACK: ack - 1, SYN-ACK: seq
    logic [31:0] ts;                     // ACK: TSecr, SYN-ACK: TSval
    logic [15:0] window;
    logic [3:0]  wscale;                 // 15 when absent
  } slot_t;

  typedef struct packed {
    logic valid;
    logic lookup;                        // the header needs the table
    logic client_syn;
  } slot_ctrl_t;

  logic                          syn;
  logic                          plain;
  slot_ctrl_t                    front_ctrl;
  slot_t                         front_slot;
  slot_ctrl_t                    ctrl8;
  slot_ctrl_t                    ctrl10;
  slot_ctrl_t                    ctrl12;
  slot_ctrl_t                    ctrl14;
  slot_ctrl_t                    ctrl16;
  slot_t                         slot8;
  slot_t                         slot10;
  slot_t                         slot12;
  slot_t                         slot14;
  slot_t                         slot16;
  logic                          op14;
  logic                          op16;
  logic [SET_BITS-1:0]           set14;
  logic [SET_BITS-1:0]           set16;
  logic                          table14;
  logic                          claim;
  logic                          insert_slot;
  logic                          slot_free;

  logic                          enable15;
  logic                          ack_ok15;
  logic [3:0]                    ack_ws15;
  logic                          ack_sack15;

  logic                          insert_want;
  logic                          insert_take;
  logic                          op_valid;
  logic                          op_insert;
  flow_key_t                     op_key;
  logic [SET_BITS-1:0]           op_set;
  logic [95:0]                   op_body;
  logic                          op_done;
  logic                          op_waiting;
  logic                          op_reserved;

  logic                          hit;
  logic [WAY_BITS-1:0]           hit_way;
  entry_high_t                   entry_high;
  entry_low_t                    entry_low;
  logic                          filtered;
  logic                          write_next;
  logic [WAYS-1:0]               bypass;
  logic [WAYS-1:0][2:0]          source;
  logic                          filter_write;

  logic                          write_valid;
  logic [WAY_BITS-1:0]           write_way;
  logic [SET_BITS-1:0]           write_set;
  entry_high_t                   write_high;
  entry_low_t                    write_low;

  logic                          decision_valid;
  verdict_e                      decision_verdict;
  build_e                        decision_build;
  logic                          decision_release;

  logic                          tx_push;
  logic                          tx_two;
  logic                          tx_hold;
  logic [106:0]                  tx_beat0;
  logic [95:0]                   tx_beat1;
  logic [5:0]                    held;
  logic                          sending;

  logic [7:0]                    clear_address;
  logic                          clear_write;
  logic [7:0]                    address_live;
  logic [7:0]                    address_last;
  logic [7:0]                    ram_address;
  logic [WAYS-1:0][1:0]          ram_enable;
  logic [WAYS-1:0][1:0]          ram_write;
  logic [WAYS-1:0][1:0][127:0]   read_high;
  logic [WAYS-1:0][1:0][63:0]    read_low;

  // FIELDS AT c7
  assign syn = front.cls == CLS_SYN;
  assign plain = !front.framing_err && front.tcp && !front.malformed;
  assign front_ctrl.valid = front.valid;
  assign front_ctrl.lookup = front.valid && plain && !syn;
  assign front_ctrl.client_syn = front.valid && plain && syn && !front.dir;

  always_comb begin
    if (front.framing_err) begin
      front_slot.quick = V_DROP;
    end else if (!front.tcp) begin
      front_slot.quick = V_PASS;
    end else if (front.malformed) begin
      front_slot.quick = V_DROP;
    end else if (front.dir) begin
      front_slot.quick = V_PASS;
    end else begin
      front_slot.quick = V_REFLECT;
    end
    front_slot.dir = front.dir;
    front_slot.cls = front.cls;
    front_slot.tcp_reset = front.flags[2];
    front_slot.mgr_return = front.mgr_return;
    front_slot.ts_ok = front.ts_ok;
    front_slot.key = front.key;
    // An ACK without timestamps leaves a cookie TSval of zero in its pending entry.
    if (front.cls == CLS_ACK) begin
      front_slot.isn = front.ack - 32'd1;
      front_slot.ts = front.ts_ok ? front.tsecr : 32'd0;
    end else begin
      front_slot.isn = front.seq;
      front_slot.ts = front.tsval;
    end
    front_slot.window = front.window;
    front_slot.wscale = front.ws_ok ? front.ws : 4'd15;
  end

  // SLOT PIPELINE
  // Registers load at the end of phase 1 only, so each holds one header for its two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl8 <= '0;
      ctrl10 <= '0;
      ctrl12 <= '0;
      ctrl14 <= '0;
      ctrl16 <= '0;
      op14 <= 1'b0;
      op16 <= 1'b0;
    end else if (advance && phase) begin
      ctrl8 <= front_ctrl;
      ctrl10 <= ctrl8;
      ctrl12 <= ctrl10;
      ctrl14 <= ctrl12;
      ctrl16 <= ctrl14;
      op14 <= claim;
      op16 <= op14;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && phase) begin
      slot8 <= front_slot;
      slot10 <= slot8;
      slot12 <= slot10;
      slot14 <= slot12;
      slot16 <= slot14;
      set14 <= claim ? op_set : key_hash(slot12.key);
      set16 <= set14;
    end
  end

  // MANAGER OPERATION CLAIM AT c13
  // A staged operation takes a slot whose header needs no table. An INSERT avoids a client SYN only
  // while ENABLE is clear, because its MISS would make two messages in one slot. The cookie record
  // holds the header's ENABLE from c13, the same value that its decision uses in c16.
  assign slot_free = !ctrl12.lookup && !(op_insert && ctrl12.client_syn && !cookie.enable);
  assign claim = op_valid && slot_free && !clearing;

  // An INSERT is taken from the receive queue when the slot now at c11 looks free, so that it claims
  // that slot two cycles later and its reservation rarely lasts longer. The ENABLE of the header
  // before stands in for the one of a client SYN, which is only known at c13.
  assign insert_slot = !ctrl10.lookup && (!ctrl10.client_syn || cookie.enable);
  assign table14 = ctrl14.lookup || op14;

  // COOKIE AT c14
  always_ff @(posedge clk) begin
    if (advance && !phase) begin
      enable15 <= cookie.enable;
      ack_ok15 <= cookie.ack_ok;
      ack_ws15 <= cookie.ack_ws;
      ack_sack15 <= cookie.ack_sack;
    end
  end

  // TABLE CLEAR
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing && advance) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'(BANK_WORDS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_write = clearing && !rst;

  // MACRO ACCESS
  // Reads at phase 0 (c14), writes at phase 1 (c17). A stalled cycle repeats the last address as a
  // read, because the macro's read data is lost after a cycle without chip enable.
  assign address_live = clear_write ? clear_address : (phase ? write_set[SET_BITS-1:1] : set14[SET_BITS-1:1]);
  assign ram_address = advance ? address_live : address_last;

  always_ff @(posedge clk) begin
    if (advance) begin
      address_last <= address_live;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int b = 0; b < 2; b++) begin
        ram_write[w][b] = advance && (clear_write
                          || (phase && write_valid && write_way == WAY_BITS'(w) && write_set[0] == b[0]));
        ram_enable[w][b] = !advance || ram_write[w][b] || (!phase && table14 && set14[0] == b[0]);
      end
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    for (genvar b = 0; b < 2; b++) begin : g_bank
      synp_sram_256x128 u_ram_high (
        .clk   (clk),
        .ce    (ram_enable[w][b]),
        .we    (ram_write[w][b]),
        .addr  (ram_address),
        .wdata (write_high),
        .rdata (read_high[w][b])
      );

      synp_sram_256x64 u_ram_low (
        .clk   (clk),
        .ce    (ram_enable[w][b]),
        .we    (ram_write[w][b]),
        .addr  (ram_address),
        .wdata (write_low),
        .rdata (read_low[w][b])
      );
    end
  end

  // WAY SOURCES FOR c15
  // The write that c16 decides in this cycle is the one in flight during the compare, so its
  // bypass is chosen here and registered with the bank select.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      bypass[w] = write_next && hit_way == WAY_BITS'(w) && set16 == set14;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && !phase) begin
      for (int w = 0; w < WAYS; w++) begin
        source[w] <= {bypass[w], !bypass[w] && set14[0], !bypass[w] && !set14[0]};
      end
    end
  end

  // COMPARE AT c15
  synp_table_lookup #(
    .WAY_BITS (WAY_BITS)
  ) u_lookup (
    .clk         (clk),
    .load        (advance && phase && table14),
    .key         (op14 ? op_key : slot14.key),
    .epoch       (timebase.epoch),
    .source      (source),
    .read_high   (read_high),
    .read_low    (read_low),
    .write_high  (write_high),
    .write_low   (write_low),
    .hit         (hit),
    .way         (hit_way),
    .entry_high  (entry_high),
    .entry_low   (entry_low)
  );

  synp_cookie_filter u_filter (
    .clk          (clk),
    .rst          (rst),
    .load         (advance && phase),
    .read_index   (set14[5:0]),
    .slot         (timebase.slot),
    .filtered     (filtered),
    .write_enable (filter_write),
    .write_index  (set16[5:0])
  );

  // UPDATE AT c16
  synp_table_update #(
    .WAY_BITS (WAY_BITS)
  ) u_update (
    .clk              (clk),
    .rst              (rst),
    .advance          (advance),
    .phase            (phase),
    .epoch            (timebase.epoch),
    .valid            (ctrl16.valid),
    .lookup           (ctrl16.lookup),
    .client_syn       (ctrl16.client_syn),
    .quick            (slot16.quick),
    .dir              (slot16.dir),
    .cls              (slot16.cls),
    .tcp_reset        (slot16.tcp_reset),
    .mgr_return       (slot16.mgr_return),
    .ts_ok            (slot16.ts_ok),
    .key              (slot16.key),
    .isn              (slot16.isn),
    .ts               (slot16.ts),
    .window           (slot16.window),
    .wscale           (slot16.wscale),
    .enable           (enable15),
    .ack_ok           (ack_ok15),
    .ack_ws           (ack_ws15),
    .ack_sack         (ack_sack15),
    .op               (op16),
    .op_insert        (op_insert),
    .op_key           (op_key),
    .op_body          (op_body),
    .set              (set16),
    .hit              (hit),
    .way              (hit_way),
    .entry_high       (entry_high),
    .entry_low        (entry_low),
    .filtered         (filtered),
    .write_next       (write_next),
    .write_valid      (write_valid),
    .write_way        (write_way),
    .write_set        (write_set),
    .write_high       (write_high),
    .write_low        (write_low),
    .decision_valid   (decision_valid),
    .decision_verdict (decision_verdict),
    .decision_build   (decision_build),
    .decision_release (decision_release),
    .tx_push          (tx_push),
    .tx_two           (tx_two),
    .tx_hold          (tx_hold),
    .tx_beat0         (tx_beat0),
    .tx_beat1         (tx_beat1),
    .filter_write     (filter_write),
    .op_done          (op_done),
    .count_miss       (count_miss),
    .count_evict      (count_evict),
    .count_insert     (count_insert)
  );

  // The deltas and window come straight from the lookup registers, which hold through c17.
  assign decision.valid = decision_valid;
  assign decision.verdict = decision_verdict;
  assign decision.build = decision_build;
  assign decision.seq_delta = entry_high.seq_delta;
  assign decision.ts_delta = entry_low.ts_delta;
  assign decision.window = entry_low.window;
  assign decision.est_release = decision_release;

  // LINK
  synp_link_tx u_link_tx (
    .clk           (clk),
    .rst           (rst),
    .push          (tx_push),
    .push_two      (tx_two),
    .push_hold     (tx_hold),
    .push_beat0    (tx_beat0),
    .push_beat1    (tx_beat1),
    .est_taken     (est_taken),
    .flm_tx_valid  (flm_tx_valid),
    .flm_tx_data   (flm_tx_data),
    .flm_rx_credit (flm_rx_credit),
    .held          (held),
    .sending       (sending)
  );

  synp_link_rx u_link_rx (
    .clk           (clk),
    .rst           (rst),
    .flm_rx_valid  (flm_rx_valid),
    .flm_rx_data   (flm_rx_data),
    .flm_tx_credit (flm_tx_credit),
    .insert_want   (insert_want),
    .insert_take   (insert_take),
    .op_valid      (op_valid),
    .op_insert     (op_insert),
    .op_key        (op_key),
    .op_set        (op_set),
    .op_body       (op_body),
    .op_claim      (advance && phase && claim),
    .op_shared     (ctrl12.valid),
    .op_done       (op_done),
    .op_waiting    (op_waiting),
    .op_reserved   (op_reserved)
  );

  // ADMISSION
  synp_table_admit u_admit (
    .clk          (clk),
    .rst          (rst),
    .advance      (advance),
    .phase        (phase),
    .started      (started),
    .clearing     (clearing),
    .release_slot (advance && !phase && ctrl16.valid),
    .held         (held),
    .sending      (sending),
    .op_reserved  (op_reserved),
    .insert_want  (insert_want),
    .insert_slot  (insert_slot),
    .op_waiting   (op_waiting),
    .insert_take  (insert_take),
    .admit        (admit),
    .count_forced (count_forced)
  );

endmodule
