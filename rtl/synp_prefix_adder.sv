// Sklansky parallel-prefix adder, sum modulo 2^WIDTH.
module synp_prefix_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]           half_sum;

  // BIT GENERATE AND PROPAGATE
  assign half_sum = a ^ b;
  assign group_generate[0] = a & b;
  assign group_propagate[0] = half_sum;

  // PREFIX TREE
  // At each level the upper half of every block takes the carry of the top bit of its lower half.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (((position >> level) & 1) == 1) begin : g_node
        localparam int LOWER = ((position >> level) << level) - 1;
        assign group_generate[level+1][position] = group_generate[level][position] | (group_propagate[level][position] & group_generate[level][LOWER]);
        if (level < LEVELS - 1) begin : g_propagate
          assign group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][LOWER];
        end
      end else begin : g_pass
        assign group_generate[level+1][position] = group_generate[level][position];
        if (level < LEVELS - 1) begin : g_propagate
          assign group_propagate[level+1][position] = group_propagate[level][position];
        end
      end
    end
  end

  // SUM
  assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
