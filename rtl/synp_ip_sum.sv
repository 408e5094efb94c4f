// One's-complement sum of the IPv4 header, taken from the raw header at c3 and ready at c7.
module synp_ip_sum (
  input  logic          clk,
  input  logic          advance,
  input  logic          valid_c3,
  input  logic          valid_c4,
  input  logic          valid_c5,
  input  logic          valid_c6,
  input  logic [1023:0] header,        // c3
  input  logic [7:0]    l3_off,
  input  logic [3:0]    ihl,
  output logic [15:0]   sum            // c7, in IPv4 word order
);

  logic [8:0]            l3_end;
  logic [127:0]          in_header;
  logic [63:0][15:0]     words;
  logic [13:0][19:0]     partial_next;
  logic [13:0][21:0]     partial_wide;
  logic [13:0][19:0]     partial;       // c4
  logic [21:0]           pair_sum;
  logic [21:0]           pair_carry;
  logic [21:0]           pair_sum_q;    // c5
  logic [21:0]           pair_carry_q;
  logic [21:0]           total;         // c6
  logic [16:0]           fold_once;
  logic [15:0]           folded;
  logic                  odd_c4;
  logic                  odd_c5;
  logic                  odd_c6;

  // MASKED WORDS
  // The header runs over IHL words from the L3 offset. Words are taken at even
  // header bytes, so an odd L3 offset gives the byte-swapped sum.
  assign l3_end = {1'b0, l3_off} + {3'd0, ihl, 2'b00};

  always_comb begin
    for (int k = 0; k < 128; k++) begin
      in_header[k] = (k >= l3_off) && (9'(k) < l3_end);
    end
    for (int w = 0; w < 64; w++) begin
      words[w][15:8] = header[16*w +: 8] & {8{in_header[2*w]}};
      words[w][7:0] = header[16*w+8 +: 8] & {8{in_header[2*w+1]}};
    end
  end

  // FIRST REDUCTION, c3
  for (genvar g = 0; g < 7; g++) begin : g_group
    localparam int FIRST = 9 * g;
    localparam int COUNT = (g == 6) ? 10 : 9;

    logic [COUNT-1:0][19:0] group_words;

    for (genvar w = 0; w < COUNT; w++) begin : g_word
      assign group_words[w] = {4'd0, words[FIRST+w]};
    end

    synp_sum_tree #(
      .COUNT (COUNT),
      .WIDTH (20)
    ) u_tree (
      .words (group_words),
      .sum   (partial_next[2*g]),
      .carry (partial_next[2*g+1])
    );
  end

  always_ff @(posedge clk) begin
    if (advance && valid_c3) begin
      partial <= partial_next;
      odd_c4 <= l3_off[0];
    end
  end

  // SECOND REDUCTION, c4
  for (genvar w = 0; w < 14; w++) begin : g_widen
    assign partial_wide[w] = {2'd0, partial[w]};
  end

  synp_sum_tree #(
    .COUNT (14),
    .WIDTH (22)
  ) u_pair_tree (
    .words (partial_wide),
    .sum   (pair_sum),
    .carry (pair_carry)
  );

  always_ff @(posedge clk) begin
    if (advance && valid_c4) begin
      pair_sum_q <= pair_sum;
      pair_carry_q <= pair_carry;
      odd_c5 <= odd_c4;
    end
  end

  // ADD, c5
  always_ff @(posedge clk) begin
    if (advance && valid_c5) begin
      total <= pair_sum_q + pair_carry_q;
      odd_c6 <= odd_c5;
    end
  end

  // FOLD, c6
  assign fold_once = {1'b0, total[15:0]} + {11'd0, total[21:16]};
  assign folded = fold_once[15:0] + {15'd0, fold_once[16]};

  always_ff @(posedge clk) begin
    if (advance && valid_c6) begin
      sum <= odd_c6 ? {folded[7:0], folded[15:8]} : folded;
    end
  end

endmodule
