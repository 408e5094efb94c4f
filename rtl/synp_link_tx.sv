// Transmit queue of the flow-manager link with its credits and the deferred ESTABLISHED messages.
module synp_link_tx
  import synp_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            advance,
  input  logic            phase,

  // SLOT MESSAGE
  input  logic            push,
  input  logic            push_two,
  input  logic [106:0]    push_beat0,
  input  logic [95:0]     push_beat1,

  // ESTABLISHED
  input  logic            est_push,
  input  flow_key_t       est_key,
  input  logic            est_taken,

  // LINK
  output logic            flm_tx_valid,
  output logic [127:0]    flm_tx_data,
  input  logic            flm_rx_credit,

  output logic [5:0]      held
);

  // A stored beat drops bits [116:96], which are zero in every message.
  localparam int BEAT_BITS = 107;
  localparam int EST_DEPTH = 4;

  logic [BEAT_BITS-1:0]        queue [TX_DEPTH];
  logic [4:0]                  head;
  logic [4:0]                  tail;
  logic [4:0]                  tail_next;
  logic [4:0]                  count;
  logic [7:0]                  credits;
  logic                        credit_in;
  logic                        send;
  logic [1:0]                  entering;
  logic [1:0][BEAT_BITS-1:0]   lane;
  logic [BEAT_BITS-1:0]        first;
  logic [BEAT_BITS-1:0]        second;
  logic [BEAT_BITS-1:0]        head_beat;

  flow_key_t                   est_queue [EST_DEPTH];
  logic [1:0]                  est_head;
  logic [1:0]                  est_tail;
  logic [2:0]                  est_count;
  logic [2:0]                  released;
  logic                        est_move;

  // ENQUEUE
  // Slot messages enter only at the end of c16, so a released ESTABLISHED takes any other cycle.
  assign est_move = released != '0 && est_count != '0 && !(advance && !phase);
  assign entering = est_move ? 2'd1 : (push ? (push_two ? 2'd2 : 2'd1) : 2'd0);
  assign tail_next = (tail == 5'(TX_DEPTH - 1)) ? '0 : tail + 5'd1;
  assign first = est_move ? {MSG_ESTABLISHED, 4'b0, CLS_OTHER, 1'b0, est_queue[est_head]} : push_beat0;
  assign second = {11'b0, push_beat1};

  // Entries of even and odd index have a lane each, because two beats always land on both parities.
  assign lane[0] = tail[0] ? second : first;
  assign lane[1] = tail[0] ? first : second;

  always_ff @(posedge clk) begin
    for (int e = 0; e < TX_DEPTH; e++) begin
      if ((entering != '0 && tail == 5'(e)) || (entering == 2'd2 && tail_next == 5'(e))) begin
        queue[e] <= lane[e % 2];
      end
    end
  end

  // SEND
  assign send = count != '0 && credits != '0;
  always_comb begin
    head_beat = '0;
    for (int e = 0; e < TX_DEPTH; e++) begin
      head_beat = head_beat | ({BEAT_BITS{head == 5'(e)}} & queue[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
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
      if (send) begin
        head <= (head == 5'(TX_DEPTH - 1)) ? '0 : head + 5'd1;
      end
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

  // DEFERRED ESTABLISHED
  always_ff @(posedge clk) begin
    if (rst) begin
      est_head <= '0;
      est_tail <= '0;
      est_count <= '0;
      released <= '0;
    end else begin
      est_count <= est_count + 3'(est_push) - 3'(est_move);
      released <= released + 3'(est_taken) - 3'(est_move);
      if (est_push) begin
        est_tail <= est_tail + 2'd1;
      end
      if (est_move) begin
        est_head <= est_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (est_push) begin
      est_queue[est_tail] <= est_key;
    end
  end

  assign held = 6'(count) + 6'(est_count);

endmodule
