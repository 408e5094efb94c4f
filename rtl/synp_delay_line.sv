// Header delay line: the raw header waits in four single-port macros from c3 to c21.
module synp_delay_line (
  input  logic          clk,
  input  logic          rst,
  input  logic          advance,
  input  logic          wr_valid,      // c3
  input  logic [1023:0] wr_data,
  input  logic [59:0]   wr_meta,
  input  logic          meta_pop,      // c19
  input  logic          rd_valid,      // c20
  input  logic          line_valid,    // c21
  output logic [1023:0] header,        // c22
  output logic [59:0]   meta           // c22
);

  logic [5:0]  write_ptr;
  logic [5:0]  read_ptr;
  logic [5:0]  last_addr;
  logic        ram_ce;
  logic        ram_we;
  logic [5:0]  ram_addr;
  logic [1023:0] rd_data;
  logic [59:0] meta_read;
  logic [59:0] meta_c20;
  logic [59:0] meta_c21;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else if (advance) begin
      if (wr_valid) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (rd_valid) begin
        read_ptr <= read_ptr + 6'd1;
      end
    end
  end

  // MACRO ACCESS
  // Writes fall in phase-1 cycles and reads in phase-0 cycles, so they never meet.
  // A stalled cycle repeats the previous access as a read, because the macro
  // output is unknown after a cycle without chip enable and c21 data must hold.
  assign ram_ce = !advance || wr_valid || rd_valid;
  assign ram_we = advance && wr_valid;
  assign ram_addr = !advance ? last_addr : (wr_valid ? write_ptr : read_ptr);

  always_ff @(posedge clk) begin
    last_addr <= ram_addr;
  end

  for (genvar i = 0; i < 4; i++) begin : g_ram
    synp_sram_64x256 u_ram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (wr_data[256*i +: 256]),
      .rdata (rd_data[256*i +: 256])
    );
  end

  // The macro outputs go straight into the c22 register, which holds through c23
  // for the second beat.
  always_ff @(posedge clk) begin
    if (advance && line_valid) begin
      header <= rd_data;
    end
  end

  // METADATA
  // Eight headers at most are between the push at c3 and the pop at c19.
  synp_slot_queue #(
    .WIDTH (60),
    .DEPTH (8)
  ) u_meta_queue (
    .clk       (clk),
    .rst       (rst),
    .advance   (advance),
    .push      (wr_valid),
    .push_data (wr_meta),
    .pop       (meta_pop),
    .pop_data  (meta_read)
  );

  always_ff @(posedge clk) begin
    if (advance && meta_pop) begin
      meta_c20 <= meta_read;
    end
    if (advance && rd_valid) begin
      meta_c21 <= meta_c20;
    end
    if (advance && line_valid) begin
      meta <= meta_c21;
    end
  end

endmodule
