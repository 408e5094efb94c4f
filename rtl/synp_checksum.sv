// TCP checksum of a built or translated header, from c19 to c21.
module synp_checksum (
  input  logic             clk,
  input  logic             advance,
  input  logic             valid_c19,
  input  logic             valid_c20,
  input  logic [19:0][15:0] words,        // c19, zero where not summed
  input  logic [2:0][20:0] extra,          // further terms
  output logic [15:0]      checksum        // c21
);

  logic [22:0][23:0] terms;
  logic [23:0]       tree_sum;
  logic [23:0]       tree_carry;
  logic [23:0]       sum_c20;
  logic [23:0]       carry_c20;
  logic [23:0]       total;             // c21
  logic [16:0]       fold_once;
  logic [15:0]       folded;

  // TERMS, c19
  always_comb begin
    for (int i = 0; i < 20; i++) begin
      terms[i] = {8'd0, words[i]};
    end
    for (int i = 0; i < 3; i++) begin
      terms[20+i] = {3'd0, extra[i]};
    end
  end

  synp_sum_tree #(
    .COUNT (23),
    .WIDTH (24)
  ) u_tree (
    .words (terms),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    if (advance && valid_c19) begin
      sum_c20 <= tree_sum;
      carry_c20 <= tree_carry;
    end
  end

  // ADD, c20
  always_ff @(posedge clk) begin
    if (advance && valid_c20) begin
      total <= sum_c20 + carry_c20;
    end
  end

  // FOLD, c21
  assign fold_once = {1'b0, total[15:0]} + {9'd0, total[23:16]};
  assign folded = fold_once[15:0] + {15'd0, fold_once[16]};
  assign checksum = ~folded;

endmodule
