// Key compare, bypass of the write in flight, victim choice and way select of the flow table.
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

  // SOURCE OF EACH WAY: BANK 0, BANK 1 OR THE WRITE IN FLIGHT
  input  logic [WAYS-1:0][2:0]          source,

  // REGISTERED READ DATA
  input  logic [WAYS-1:0][1:0][127:0]   read_high,
  input  logic [WAYS-1:0][1:0][63:0]    read_low,
  input  entry_high_t                   write_high,
  input  entry_low_t                    write_low,

  // SELECTED ENTRY
  output logic                          hit,
  output logic [WAY_BITS-1:0]           way,
  output entry_high_t                   entry_high,
  output entry_low_t                    entry_low
);

  entry_high_t [WAYS-1:0]       way_high;
  entry_low_t  [WAYS-1:0]       way_low;
  logic [WAYS-1:0]              from_write;
  logic                         write_used;
  logic                         write_match;
  logic [WAYS-1:0]              read_used;
  logic [WAYS-1:0]              read_match;
  logic                         select_write;
  logic [WAYS-1:0]              used;
  logic [WAYS-1:0]              match;
  logic [WAYS-1:0][3:0]         gap;
  logic [WAYS-1:0]              first_free;
  logic [WAYS-1:0]              oldest;
  logic [WAYS-1:0]              victim;
  logic [WAYS-1:0]              select;
  logic                         any_match;
  logic                         any_free;
  entry_high_t                  select_high;
  entry_low_t                   select_low;
  logic [WAY_BITS-1:0]          select_way;

  // BANK SELECT AND BYPASS
  // The write in flight is compared with the key once, beside its registers, and only the one-bit
  // result goes to the ways. Each way compares its own read data where that data lies. The source
  // of a way is one-hot, so a way that takes the write reads nothing from its banks.
  always_comb begin
    write_used = write_low.state != ST_INVALID;
    write_match = write_used && (write_high.key == key);
    for (int w = 0; w < WAYS; w++) begin
      from_write[w] = source[w][2];
      way_high[w] = ({$bits(entry_high_t){source[w][0]}} & read_high[w][0])
                  | ({$bits(entry_high_t){source[w][1]}} & read_high[w][1]);
      way_low[w] = ({$bits(entry_low_t){source[w][0]}} & read_low[w][0])
                 | ({$bits(entry_low_t){source[w][1]}} & read_low[w][1]);
      read_used[w] = way_low[w].state != ST_INVALID;
      read_match[w] = read_used[w] && (way_high[w].key == key);
      used[w] = from_write[w] ? write_used : read_used[w];
      match[w] = from_write[w] ? write_match : read_match[w];
      gap[w] = epoch - (from_write[w] ? write_low.age : way_low[w].age);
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
    any_match = |match;
    victim = any_free ? first_free : oldest;
    select = any_match ? match : victim;
  end

  // WAY SELECT
  // The write in flight joins the selected entry at the last gate, not through the ways.
  always_comb begin
    select_high = '0;
    select_low = '0;
    select_way = '0;
    select_write = |(select & from_write);
    for (int w = 0; w < WAYS; w++) begin
      select_high = select_high | ({$bits(entry_high_t){select[w] && !from_write[w]}} & way_high[w]);
      select_low = select_low | ({$bits(entry_low_t){select[w] && !from_write[w]}} & way_low[w]);
      select_way = select_way | ({WAY_BITS{select[w]}} & WAY_BITS'(w));
    end
    select_high = select_high | ({$bits(entry_high_t){select_write}} & write_high);
    select_low = select_low | ({$bits(entry_low_t){select_write}} & write_low);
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
