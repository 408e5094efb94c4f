// Header admission against the transmit reservation, and forced slots for waiting manager operations.
module synp_table_admit
  import synp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        phase,
  input  logic        started,
  input  logic        clearing,
  input  logic        release_slot,
  input  logic [5:0]  held,
  input  logic        sending,
  input  logic        op_reserved,
  input  logic        insert_want,
  input  logic        insert_slot,
  input  logic        op_waiting,
  output logic        insert_take,
  output logic        admit,
  output logic        count_forced
);

  logic        started_late;
  logic [3:0]  in_flight;
  logic [6:0]  reserved;
  logic        slot_end;
  logic        room_none;
  logic        room_two;
  logic        room_four;
  logic        force_slot;
  logic        forcing;
  logic        force_hold;
  logic        need_four;
  logic        insert_reserved;          // beats of a waiting INSERT
  logic [7:0]  wait_count;

  // RESERVATION
  // Two beats for every header from c0 until its message is queued at the end of c16, two for an
  // INSERT from the cycle after it waits at the head of the receive queue until it shares a
  // header's slot or is queued, plus every beat queued.
  assign reserved = 7'(held) + {2'b0, in_flight, 1'b0} + {5'b0, started_late, 1'b0} + {5'b0, op_reserved, 1'b0}
                    + {5'b0, insert_reserved, 1'b0};
  // A beat that leaves in this cycle is free in the next, and no beat enters at the end of a
  // phase-1 cycle.
  assign room_none = sending ? reserved <= 7'(TX_DEPTH + 1) : reserved <= 7'(TX_DEPTH);
  assign room_two = sending ? reserved <= 7'(TX_DEPTH - 1) : reserved <= 7'(TX_DEPTH - 2);
  assign room_four = sending ? reserved <= 7'(TX_DEPTH - 3) : reserved <= 7'(TX_DEPTH - 4);
  assign slot_end = advance && phase;

  // An INSERT is taken at the end of a free slot once the queue holds its reserved beats. Every
  // header admitted while it waits has left room for them, so a forced slot always serves it. In
  // its first cycle it is not reserved yet and also needs room for the header that the next slot
  // may start.
  assign insert_take = slot_end && insert_want && insert_slot && (insert_reserved ? room_none : room_four) && !clearing;
  assign force_slot = slot_end && op_waiting && wait_count == 8'(FORCE_SLOTS - 1);

  // The forced slot holds admit low until an empty phase-0 cycle has advanced.
  assign force_hold = force_slot || (forcing && !(advance && !phase));

  // Only a phase-0 cycle starts a header, so the count in the cycle before it is exact. A header
  // that starts in a phase-0 cycle is covered by the two beats that let it in, and ready in the
  // phase-1 cycle after it only takes a beat 0, which reserves nothing.
  assign need_four = insert_take && !insert_reserved;

  always_ff @(posedge clk) begin
    if (rst) begin
      started_late <= 1'b0;
      in_flight <= '0;
      wait_count <= '0;
      admit <= 1'b0;
      forcing <= 1'b0;
      insert_reserved <= 1'b0;
      count_forced <= 1'b0;
    end else begin
      started_late <= started && advance;
      in_flight <= in_flight + 4'(started_late) - 4'(release_slot);
      if (slot_end) begin
        wait_count <= (op_waiting && !force_slot) ? wait_count + 8'd1 : '0;
      end
      admit <= (need_four ? room_four : room_two) && !clearing && !force_hold;
      forcing <= force_hold;
      insert_reserved <= insert_want && !insert_take;
      count_forced <= force_slot;
    end
  end

endmodule
