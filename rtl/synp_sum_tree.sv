// Carry-save reduction of a list of words to a sum and a carry word.
module synp_sum_tree #(
  parameter int COUNT = 3,
  parameter int WIDTH = 16
) (
  input  logic [COUNT-1:0][WIDTH-1:0] words,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  function automatic int rounds_for(input int count);
    int remaining;
    int rounds;
    remaining = count;
    rounds = 0;
    while (remaining > 2) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
      rounds++;
    end
    return rounds;
  endfunction

  localparam int ROUNDS = rounds_for(COUNT);
  localparam int SLOTS = (COUNT > 2) ? COUNT : 2;

  logic [SLOTS-1:0][WIDTH-1:0] work;
  logic [SLOTS-1:0][WIDTH-1:0] next;
  logic [WIDTH-1:0]            a;
  logic [WIDTH-1:0]            b;
  logic [WIDTH-1:0]            c;
  int                          remaining;
  int                          groups;

  // THREE TO TWO ROUNDS
  always_comb begin
    work = '0;
    work[COUNT-1:0] = words;
    remaining = COUNT;
    for (int round = 0; round < ROUNDS; round++) begin
      next = '0;
      groups = remaining / 3;
      for (int group = 0; group < SLOTS / 3; group++) begin
        if (group < groups) begin
          a = work[3*group];
          b = work[3*group+1];
          c = work[3*group+2];
          next[2*group] = a ^ b ^ c;
          next[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (rest < remaining % 3) begin
          next[2*groups+rest] = work[3*groups+rest];
        end
      end
      work = next;
      remaining = 2 * groups + remaining % 3;
    end
    sum = work[0];
    carry = work[1];
  end

endmodule
