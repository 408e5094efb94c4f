// Timestamp counter, time slot, epoch and the key pointer of each slot.
module synp_timebase
  import synp_pkg::*;
(
  input  logic      clk,
  input  logic      rst,
  input  settings_t settings,
  output timebase_t timebase
);

  logic [23:0] cycle_count;              // core cycles into the current tick
  logic [15:0] tick_count;               // ticks into the current slot
  logic        tick;
  logic        slot_end;
  logic [1:0]  next_slot;

  // A lowered limit ends the running period at once instead of letting the count wrap.
  assign tick = cycle_count >= settings.ts_prescale;
  assign slot_end = tick & ({1'b0, tick_count} + 17'd1 >= {1'b0, settings.slot_len});
  assign next_slot = timebase.slot + 2'd1;

  // The time base runs whether or not the pipeline advances.
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
      tick_count <= '0;
      timebase.ts <= '0;
      timebase.slot <= '0;
      timebase.epoch <= '0;
      timebase.slot_key <= {4{settings.key_ptr}};
    end else begin
      cycle_count <= tick ? 24'd0 : cycle_count + 24'd1;
      if (tick) begin
        timebase.ts <= timebase.ts + 32'd1;
        tick_count <= slot_end ? 16'd0 : tick_count + 16'd1;
      end
      if (slot_end) begin
        timebase.slot <= next_slot;
        timebase.epoch <= timebase.epoch + 4'd1;
        timebase.slot_key[next_slot] <= settings.key_ptr;
      end
    end
  end

endmodule
