// Bypass of the write in flight, victim choice and way select of the flow table.
module synp_table_lookup
  import synp_pkg::*;
#(
  parameter int WAY_BITS = 2
)
(
  input  logic                          clk,
  input  logic                          load,
  input  flow_key_t                     key,
  input  logic [3:0]                    epoch,

  // WAY THAT THE WRITE IN FLIGHT REPLACES
  input  logic [WAYS-1:0]               bypass,

  // RESULTS OF THE WAYS
  input  logic [WAYS-1:0]               way_hit,
  input  logic [WAYS-1:0]               way_used,
  input  entry_high_t [WAYS-1:0]        way_high,
  input  entry_low_t  [WAYS-1:0]        way_low,
  input  entry_high_t                   write_high,
  input  entry_low_t                    write_low,

  // SELECTED ENTRY
  output logic                          hit,
  output logic [WAY_BITS-1:0]           way,
  output entry_high_t                   entry_high,
  output entry_low_t                    entry_low
);

  logic                         write_used;
  logic                         write_hit;
  logic                         write_match;
  logic [WAYS-1:0]              hit_kept;
  logic [WAYS-1:0]              used;
  logic [WAYS-1:0]              match;
  logic [WAYS-1:0][3:0]         gap;
  logic [WAYS-1:0]              first_free;
  logic [WAYS-1:0]              oldest;
  logic [WAYS-1:0]              victim;
  logic [WAYS-1:0]              select;
  logic [WAYS-1:0]              take_way;
  logic                         take_write;
  logic                         any_match;
  logic                         any_free;
  entry_high_t                  select_high;
  entry_low_t                   select_low;
  logic [WAY_BITS-1:0]          select_way;

  // BYPASS
  // The write in flight replaces one way of this set, so that way is judged by the written entry.
  assign write_used = write_low.state != ST_INVALID;
  assign write_hit = write_used && (write_high.key == key);
  assign write_match = write_hit && (bypass != '0);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hit_kept[w] = way_hit[w] && !bypass[w];
      match[w] = hit_kept[w] || (bypass[w] && write_hit);
      used[w] = bypass[w] ? write_used : way_used[w];
      gap[w] = epoch - (bypass[w] ? write_low.age : way_low[w].age);
    end
  end

  // VICTIM
  // The lowest free way wins, else the largest epoch distance, lowest way on a tie.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      first_free[w] = !used[w];
      oldest[w] = 1'b1;
      for (int j = 0; j < WAYS; j++) begin
        if (j < w) begin
          first_free[w] = first_free[w] && used[j];
          oldest[w] = oldest[w] && (gap[w] > gap[j]);
        end else if (j > w) begin
          oldest[w] = oldest[w] && (gap[w] >= gap[j]);
        end
      end
    end
    any_free = |first_free;
    victim = any_free ? first_free : oldest;
  end

  // WAY SELECT
  // One-hot selects of the written entry and of each way's macro entry. A way's own hit drives
  // its select directly, and only the victim waits for the other ways.
  always_comb begin
    any_match = (hit_kept != '0) || write_match;
    select = any_match ? match : victim;
    take_way = hit_kept | ({WAYS{!any_match}} & victim & ~bypass);
    take_write = write_match || (!any_match && (victim & bypass) != '0);
    select_high = {$bits(entry_high_t){take_write}} & write_high;
    select_low = {$bits(entry_low_t){take_write}} & write_low;
    select_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      select_high = select_high | ({$bits(entry_high_t){take_way[w]}} & way_high[w]);
      select_low = select_low | ({$bits(entry_low_t){take_way[w]}} & way_low[w]);
      select_way = select_way | ({WAY_BITS{select[w]}} & WAY_BITS'(w));
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hit <= any_match;
      way <= select_way;
      entry_high <= select_high;
      entry_low <= select_low;
    end
  end

endmodule
