// Slot of the last displaced established entry for each group of sets.
module synp_cookie_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [5:0]  read_index,
  input  logic [1:0]  slot,
  output logic        filtered,
  input  logic        write_enable,
  input  logic [5:0]  write_index
);

  logic [63:0][1:0]  taken_slot;
  logic [63:0]       live;              // the stamp is the current or the previous slot
  logic [1:0]        entry_slot;
  logic [1:0]        previous_slot;

  assign entry_slot = taken_slot[read_index];
  assign previous_slot = slot - 2'd1;

  always_ff @(posedge clk) begin
    if (load) begin
      filtered <= live[read_index] && (entry_slot == slot || entry_slot == previous_slot);
    end
  end

  // The reset marks every entry with slot 0, the slot at which the time base restarts, because
  // the flow manager may hold displaced flows of any set whose cookies still check. A stamp dies
  // once it is older than the previous slot, since the two-bit slot would match it again four
  // slots later.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_slot <= '0;
      live <= '1;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (write_enable && write_index == 6'(i)) begin
          taken_slot[i] <= slot;
          live[i] <= 1'b1;
        end else if (taken_slot[i] != slot && taken_slot[i] != previous_slot) begin
          live[i] <= 1'b0;
        end
      end
    end
  end

endmodule
