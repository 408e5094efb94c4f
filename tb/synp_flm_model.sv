`timescale 1ns/1ps
package synp_flm_model;
  import synp_pkg::*;

  // LINK MESSAGE AS RECEIVED
  typedef struct {
    bit [1:0][127:0] beats;
    int              count;
    longint          cycle;
    int              index;
  } message_t;

  typedef struct {
    bit [127:0] beat;
    int         op;                      // operation number on its last beat, else -1
    longint     not_before;              // first cycle in which the beat may be sent
  } send_t;

  // The flow manager's end of the link: it takes the block's beats into a finite queue and returns their
  // credits, and sends INSERT and DELETE with the credits that the block grants.
  class flm_model;
    virtual synp_tb_if vif;

    // SETTINGS FROM THE TEST
    int         depth = 24;              // receive queue, beats
    bit         hold = 1'b0;             // keep beats and their credits
    int         drain_period = 1;        // cycles per beat taken from the queue
    int         return_min = 0;          // cycles from a beat's arrival to its credit, when return_max is set
    int         return_max = 0;
    bit         trace = 1'b0;

    // STATE
    bit         in_reset = 1'b1;
    longint     cycle = 0;
    longint     reset_end = 0;           // first cycle out of reset
    longint     last_take = 0;
    int         wait_count = 0;
    int         grants_left = 0;
    int         granted = 0;             // credits out at the block, not yet used
    int         credits = 0;             // credits for the block's receive queue
    int         credits_total = 0;       // credits received since the reset
    bit [127:0] queue[$];
    longint     queue_due[$];            // first cycle in which each queued beat may be taken
    bit [31:0]  delay_state = 32'h2545_f491;
    bit [127:0] partial;
    bit         have_partial = 1'b0;
    send_t      send_queue[$];
    message_t   received[$];
    int         message_count = 0;
    int         errors = 0;
    int         ops_sent = 0;
    longint     op_sent_cycle[int];
    bit         sending = 1'b0;

    function new(virtual synp_tb_if vif_in);
      vif = vif_in;
    endfunction

    function void error(string text);
      errors++;
      $display("MISMATCH flow manager at cycle %0d: %s", cycle, text);
    endfunction

    // OPERATIONS FROM A TEST
    function int insert(entry_high_t high, entry_low_t low, longint body_not_before = 0);
      send_t beat;
      beat.beat = synp_ref::head_beat(MSG_INSERT, 4'd0, 2'd0, 1'b0, high.key);
      beat.op = -1;
      beat.not_before = 0;
      send_queue.push_back(beat);
      beat.beat = synp_ref::body_beat(high, low);
      beat.op = ops_sent;
      beat.not_before = body_not_before;
      send_queue.push_back(beat);
      ops_sent++;
      return ops_sent - 1;
    endfunction

    function int delete(flow_key_t key);
      send_t beat;
      beat.beat = synp_ref::head_beat(MSG_DELETE, 4'd0, 2'd0, 1'b0, key);
      beat.op = ops_sent;
      beat.not_before = 0;
      send_queue.push_back(beat);
      ops_sent++;
      return ops_sent - 1;
    endfunction

    function int return_delay();
      if (return_max <= 0) return 0;
      delay_state ^= delay_state << 13;
      delay_state ^= delay_state >> 17;
      delay_state ^= delay_state << 5;
      return return_min + int'(delay_state % 32'(return_max - return_min + 1));
    endfunction

    function bit idle();
      return send_queue.size() == 0 && queue.size() == 0 && !have_partial;
    endfunction

    // At the rising edge, before the block's registers change.
    function void sample();
      cycle++;
      if (vif.flm_rst_n !== 1'b1) begin
        in_reset = 1'b1;
        wait_count = 0;
        grants_left = 0;
        granted = 0;
        credits = 0;
        credits_total = 0;
        queue.delete();
        queue_due.delete();
        have_partial = 1'b0;
        send_queue.delete();
        sending = 1'b0;
        return;
      end
      if (in_reset) begin
        in_reset = 1'b0;
        reset_end = cycle;
        wait_count = CREDIT_WAIT - 1;
        grants_left = depth;
      end

      // Beats from the block
      if (vif.flm_tx_valid === 1'b1) begin
        if (granted == 0) begin
          error("beat without a credit");
        end else begin
          granted--;
          queue.push_back(vif.flm_tx_data);
          queue_due.push_back(cycle + return_delay());
        end
      end else if (vif.flm_tx_valid !== 1'b0) begin
        error("flm_tx_valid unknown");
      end

      // Credits from the block
      if (vif.flm_tx_credit === 1'b1) begin
        credits++;
        credits_total++;
        if (credits > RX_DEPTH) error($sformatf("%0d credits for a receive queue of %0d", credits, RX_DEPTH));
      end else if (vif.flm_tx_credit !== 1'b0) begin
        error("flm_tx_credit unknown");
      end

      // The beat driven in this cycle is taken.
      if (sending && send_queue.size() > 0) void'(send_queue.pop_front());
    endfunction

    // At the falling edge.
    function void drive();
      bit credit;
      sending = 1'b0;
      credit = 1'b0;
      if (!in_reset && vif.flm_rst_n === 1'b1) begin

        // Take one beat and return its credit
        if (!hold && queue.size() > 0 && cycle - last_take >= drain_period && cycle >= queue_due[0]) begin
          void'(queue_due.pop_front());
          take_beat(queue.pop_front());
          grants_left++;
          last_take = cycle;
        end
        if (wait_count > 0) begin
          wait_count--;
        end else if (grants_left > 0) begin
          grants_left--;
          granted++;
          credit = 1'b1;
        end

        // Send one beat when a credit is held
        if (send_queue.size() > 0 && credits > 0 && cycle >= send_queue[0].not_before) begin
          credits--;
          sending = 1'b1;
          vif.flm_rx_data = send_queue[0].beat;
          if (send_queue[0].op >= 0) op_sent_cycle[send_queue[0].op] = cycle;
        end
      end
      vif.flm_rx_valid = sending;
      vif.flm_rx_credit = credit;
    endfunction

    function void take_beat(bit [127:0] beat);
      message_t message;
      link_head_t head;
      if (!have_partial) begin
        head = beat;
        if (head.msg_type == MSG_EVICT) begin
          partial = beat;
          have_partial = 1'b1;
          return;
        end
        message.beats[0] = beat;
        message.beats[1] = '0;
        message.count = 1;
      end else begin
        message.beats[0] = partial;
        message.beats[1] = beat;
        message.count = 2;
        have_partial = 1'b0;
      end
      message.cycle = cycle;
      message.index = message_count;
      message_count++;
      if (trace) $display("flow manager: message %0d at cycle %0d: %s", message.index, cycle,
                          synp_ref::msg_text(message.beats, message.count));
      received.push_back(message);
    endfunction
  endclass

endpackage
