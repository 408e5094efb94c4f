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
  input  logic        op_reserved,
  input  logic        insert_want,
  input  logic        op_waiting,
  output logic        insert_take,
  output logic        admit,
  output logic        count_forced
);

  logic        started_late;
  logic [3:0]  in_flight;
  logic [6:0]  reserved;
  logic        slot_end;
  logic        room_two;
  logic        room_four;
  logic        force_slot;
  logic        forcing;
  logic        force_hold;
  logic        need_four;
  logic [7:0]  wait_count;

  // RESERVATION
  // Two beats for every header from c0 until its message is queued at the end of c16, two for a
  // taken INSERT, plus every beat queued or deferred.
  assign reserved = 7'(held) + {2'b0, in_flight, 1'b0} + {5'b0, started_late, 1'b0} + {5'b0, op_reserved, 1'b0};
  assign room_two = reserved <= 7'(TX_DEPTH - 2);
  assign room_four = reserved <= 7'(TX_DEPTH - 4);
  assign slot_end = advance && phase;

  // An INSERT is taken at the end of a slot, ahead of the header that the next slot may start.
  assign insert_take = slot_end && insert_want && room_two && !clearing;
  assign force_slot = slot_end && op_waiting && wait_count == 8'(FORCE_SLOTS - 1);

  // The forced slot holds admit low until an empty phase-0 cycle has advanced.
  assign force_hold = force_slot || (forcing && !(advance && !phase));

  // After a phase-0 cycle the count may still miss a header that started in it.
  assign need_four = insert_take || (advance && !phase);

  always_ff @(posedge clk) begin
    if (rst) begin
      started_late <= 1'b0;
      in_flight <= '0;
      wait_count <= '0;
      admit <= 1'b0;
      forcing <= 1'b0;
      count_forced <= 1'b0;
    end else begin
      started_late <= started && advance;
      in_flight <= in_flight + 4'(started_late) - 4'(release_slot);
      if (slot_end) begin
        wait_count <= (op_waiting && !force_slot) ? wait_count + 8'd1 : '0;
      end
      admit <= (need_four ? room_four : room_two) && !clearing && !force_hold;
      forcing <= force_hold;
      count_forced <= force_slot;
    end
  end

endmodule
