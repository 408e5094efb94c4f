// Timestamp counter, time slot, epoch and the key pointer of each slot.
module synp_timebase
  import synp_pkg::*;
(
  input  logic      clk,
  input  logic      rst,
  input  settings_t settings,
  output timebase_t timebase
);

  logic [23:0] cycles_left;              // core cycles to the next tick
  logic [15:0] ticks_left;               // ticks to the end of the slot
  logic        tick;                     // last cycle of a tick
  logic        last_tick;                // the next tick ends the slot
  logic        slot_end;
  logic [1:0]  next_slot;

  // Both counters run down and flag their end a cycle ahead, so no wide compare sits in front
  // of the time registers. A new prescaler or slot length takes effect at the next reload.
  assign slot_end = tick & last_tick;
  assign next_slot = timebase.slot + 2'd1;

  // TICKS
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles_left <= settings.ts_prescale;
      tick <= settings.ts_prescale == '0;
    end else if (tick) begin
      cycles_left <= settings.ts_prescale;
      tick <= settings.ts_prescale == '0;
    end else begin
      cycles_left <= cycles_left - 24'd1;
      tick <= cycles_left == 24'd1;
    end
  end

  // SLOTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ticks_left <= settings.slot_len - 16'd1;
      last_tick <= settings.slot_len <= 16'd1;
    end else if (tick) begin
      if (last_tick) begin
        ticks_left <= settings.slot_len - 16'd1;
        last_tick <= settings.slot_len <= 16'd1;
      end else begin
        ticks_left <= ticks_left - 16'd1;
        last_tick <= ticks_left == 16'd1;
      end
    end
  end

  // TIME
  always_ff @(posedge clk) begin
    if (rst) begin
      timebase.ts <= '0;
      timebase.slot <= '0;
      timebase.epoch <= '0;
      timebase.slot_key <= {4{settings.key_ptr}};
    end else begin
      if (tick) begin
        timebase.ts <= timebase.ts + 32'd1;
      end
      if (slot_end) begin
        timebase.slot <= next_slot;
        timebase.epoch <= timebase.epoch + 4'd1;
        timebase.slot_key[next_slot] <= settings.key_ptr;
      end
    end
  end

endmodule
