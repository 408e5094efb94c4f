// Event counters of the slice, one 32-bit wrapping counter per verdict and link event.
module synp_counters
  import synp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          count_valid,
  input  verdict_e                      count_verdict,
  input  logic                          count_framing,
  input  logic                          count_miss,
  input  logic                          count_evict,
  input  logic                          count_insert,
  input  logic                          count_forced,
  output logic [NUM_COUNTERS-1:0][31:0] counters
);

  logic [NUM_COUNTERS-1:0] increment;

  // EVENTS
  always_comb begin
    for (int index = 0; index < CNT_MISS; index++) begin
      increment[index] = count_valid && count_verdict == verdict_e'(index);
    end
    increment[CNT_MISS] = count_miss;
    increment[CNT_EVICT] = count_evict;
    increment[CNT_INSERT] = count_insert;
    increment[CNT_FRAMING] = count_framing;
    increment[CNT_FORCED] = count_forced;
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      if (rst) begin
        counters[index] <= '0;
      end else if (increment[index]) begin
        counters[index] <= counters[index] + 32'd1;
      end
    end
  end

endmodule
