// Receive queue of the flow-manager link, its credits and the staged manager operation.
module synp_link_rx
  import synp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // LINK
  input  logic                   flm_rx_valid,
  input  logic [127:0]           flm_rx_data,
  output logic                   flm_tx_credit,

  // STAGED OPERATION
  output logic                   insert_want,
  input  logic                   insert_take,
  output logic                   op_valid,
  output logic                   op_insert,
  output flow_key_t              op_key,
  output logic [SET_BITS-1:0]    op_set,
  output logic [95:0]            op_body,
  input  logic                   op_claim,
  input  logic                   op_shared,       // the claimed slot has a header
  input  logic                   op_done,
  output logic                   op_waiting,
  output logic                   op_reserved
);

  // An entry is an INSERT head (bit 96 set), a DELETE head or an INSERT body.
  localparam int ENTRY_BITS = 97;

  logic                    in_valid;
  logic [3:0]              in_type;
  logic [95:0]             in_data;
  logic                    take;
  logic                    insert_head;
  logic                    delete_head;
  logic                    keep;
  logic                    discard;
  logic                    expect_body;

  logic [ENTRY_BITS-1:0]   queue [RX_DEPTH];
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [3:0]              count;
  logic [ENTRY_BITS-1:0]   head;
  logic                    pop;
  logic                    stage_delete;
  logic                    stage_body;

  logic [4:0]              wait_count;
  logic [3:0]              owed;
  logic [3:0]              outstanding;
  logic                    grant;

  logic                    staged;
  logic                    claimed;
  logic                    covered;
  logic                    body_ready;

  // INPUT REGISTER
  // The link arrives late in the cycle, so beats are registered before any decoding.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= flm_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_type <= flm_rx_data[127:124];
    in_data <= flm_rx_data[95:0];
  end

  // FRAMING
  // A beat without a credit is ignored. Messages that arrive during the table clear wait in the
  // queue, because operations are claimed only once the clear has ended.
  assign take = in_valid && outstanding != '0;
  assign insert_head = !expect_body && in_type == MSG_INSERT;
  assign delete_head = !expect_body && in_type == MSG_DELETE;
  assign keep = take && (expect_body || insert_head || delete_head);
  assign discard = take && !keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_body <= 1'b0;
    end else if (take) begin
      expect_body <= insert_head;
    end
  end

  // QUEUE
  assign head = queue[read_pointer];
  assign stage_delete = !staged && count != '0 && !head[96];
  assign insert_want = !staged && count >= 4'd2 && head[96];
  assign stage_body = staged && op_insert && !body_ready && count != '0;
  assign pop = stage_delete || insert_take || stage_body;

  always_ff @(posedge clk) begin
    if (keep) begin
      queue[write_pointer] <= {insert_head, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      count <= count + 4'(keep) - 4'(pop);
      if (keep) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // CREDITS
  assign grant = wait_count == 5'(CREDIT_WAIT - 1) && owed != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      owed <= 4'(RX_DEPTH);
      outstanding <= '0;
      flm_tx_credit <= 1'b0;
    end else begin
      if (wait_count != 5'(CREDIT_WAIT - 1)) begin
        wait_count <= wait_count + 5'd1;
      end
      owed <= owed + 4'(pop) + 4'(discard) - 4'(grant);
      outstanding <= outstanding + 4'(grant) - 4'(take);
      flm_tx_credit <= grant;
    end
  end

  // STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
      claimed <= 1'b0;
      covered <= 1'b0;
      body_ready <= 1'b0;
    end else if (op_done) begin
      staged <= 1'b0;
    end else if (stage_delete || insert_take) begin
      staged <= 1'b1;
      claimed <= 1'b0;
      covered <= 1'b0;
      body_ready <= 1'b0;
    end else begin
      if (stage_body) begin
        body_ready <= 1'b1;
      end
      if (op_claim) begin
        claimed <= 1'b1;
        covered <= op_shared;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_delete || insert_take) begin
      op_insert <= head[96];
      op_key <= head[95:0];
      op_set <= key_hash(head[95:0]);
    end
    if (stage_body) begin
      op_body <= head[95:0];
    end
  end

  assign op_valid = staged && !claimed && (!op_insert || body_ready);
  assign op_waiting = (staged && !claimed) || insert_want;
  // A claimed INSERT shares the two beats of its slot's header, which sends no message of its own.
  assign op_reserved = staged && op_insert && !covered && !(op_claim && op_shared);

endmodule
