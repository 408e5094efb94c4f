// Register queue that carries per-header fields between two pipeline stages.
module synp_slot_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             advance,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data
);

  localparam int PTR_BITS = (DEPTH > 2) ? $clog2(DEPTH) : 1;
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else if (advance) begin
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (advance && push) begin
      entry[write_ptr] <= push_data;
    end
  end

  // READ
  // Compares against each entry, so a depth that is no power of two leaves no
  // pointer value without an entry.
  always_comb begin
    pop_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr == PTR_BITS'(i)) begin
        pop_data = entry[i];
      end
    end
  end

endmodule
