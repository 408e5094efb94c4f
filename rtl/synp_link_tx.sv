// Transmit queue of the flow-manager link, with its credits and the hold of ESTABLISHED messages.
module synp_link_tx
  import synp_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // SLOT MESSAGE
  input  logic            push,
  input  logic            push_two,
  input  logic            push_hold,     // ESTABLISHED, sent only after its header is taken
  input  logic [106:0]    push_beat0,
  input  logic [95:0]     push_beat1,

  input  logic            est_taken,

  // LINK
  output logic            flm_tx_valid,
  output logic [127:0]    flm_tx_data,
  input  logic            flm_rx_credit,

  output logic [5:0]      held,
  output logic            sending
);

  // A stored beat drops bits [116:96], which are zero in every message.
  localparam int BEAT_BITS = 107;

  logic [BEAT_BITS-1:0]        queue [TX_DEPTH];
  logic [TX_DEPTH-1:0]         hold;
  logic [TX_DEPTH-1:0]         head;          // one-hot
  logic [TX_DEPTH-1:0]         head_step;
  logic [TX_DEPTH-1:0]         head_next;
  logic [4:0]                  tail;
  logic [4:0]                  tail_next;
  logic [4:0]                  count;
  logic [7:0]                  credits;
  logic                        credit_in;
  logic                        send;
  logic [1:0]                  entering;
  logic [1:0][BEAT_BITS-1:0]   lane;
  logic [BEAT_BITS-1:0]        head_beat;
  logic                        head_hold;
  logic                        hold_stay;
  logic                        hold_step;
  logic [4:0]                  releases;
  logic                        use_release;

  // ENQUEUE
  assign entering = push ? (push_two ? 2'd2 : 2'd1) : 2'd0;
  assign tail_next = (tail == 5'(TX_DEPTH - 1)) ? '0 : tail + 5'd1;

  // Entries of even and odd index have a lane each, because two beats always land on both parities.
  assign lane[0] = tail[0] ? {11'b0, push_beat1} : push_beat0;
  assign lane[1] = tail[0] ? push_beat0 : {11'b0, push_beat1};

  always_ff @(posedge clk) begin
    for (int e = 0; e < TX_DEPTH; e++) begin
      if ((push && tail == 5'(e)) || (push && push_two && tail_next == 5'(e))) begin
        queue[e] <= lane[e % 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= '0;
    end else begin
      for (int e = 0; e < TX_DEPTH; e++) begin
        if (push && tail == 5'(e)) begin
          hold[e] <= push_hold;
        end else if (push && push_two && tail_next == 5'(e)) begin
          hold[e] <= 1'b0;
        end
      end
    end
  end

  // HOLD AT THE HEAD
  // The link's launch registers are clocked early, so the head is one-hot and its hold bit is
  // registered, to keep the send decision and the head select as short as they can be. A beat that
  // enters at the next head in this cycle gives its bit directly.
  assign head_step = {head[TX_DEPTH-2:0], head[TX_DEPTH-1]};
  assign head_next = send ? head_step : head;

  always_comb begin
    hold_stay = |(head & hold);
    hold_step = |(head_step & hold);
    if (push && head[tail]) begin
      hold_stay = push_hold;
    end else if (push && push_two && head[tail_next]) begin
      hold_stay = 1'b0;
    end
    if (push && head_step[tail]) begin
      hold_step = push_hold;
    end else if (push && push_two && head_step[tail_next]) begin
      hold_step = 1'b0;
    end
  end

  // RELEASES
  // Headers are taken in order, so the n-th release belongs to the n-th ESTABLISHED. A release that
  // comes while its message is still behind others waits in the count.
  assign use_release = send && head_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      releases <= '0;
    end else begin
      releases <= releases + 5'(est_taken) - 5'(use_release);
    end
  end

  // SEND
  // A held ESTABLISHED blocks the head, so the messages behind it keep their order.
  assign send = count != '0 && credits != '0 && (!head_hold || releases != '0);

  always_comb begin
    head_beat = '0;
    for (int e = 0; e < TX_DEPTH; e++) begin
      head_beat = head_beat | ({BEAT_BITS{head[e]}} & queue[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= TX_DEPTH'(1);
      head_hold <= 1'b0;
      tail <= '0;
      count <= '0;
      credits <= '0;
      credit_in <= 1'b0;
      flm_tx_valid <= 1'b0;
    end else begin
      credit_in <= flm_rx_credit;
      credits <= credits + 8'(credit_in) - 8'(send);
      count <= count + 5'(entering) - 5'(send);
      flm_tx_valid <= send;
      head <= head_next;
      head_hold <= send ? hold_step : hold_stay;
      if (entering == 2'd1) begin
        tail <= tail_next;
      end else if (entering == 2'd2) begin
        tail <= (tail_next == 5'(TX_DEPTH - 1)) ? '0 : tail_next + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      flm_tx_data <= {head_beat[106:96], 21'b0, head_beat[95:0]};
    end
  end

  assign held = 6'(count);
  assign sending = send;

endmodule
