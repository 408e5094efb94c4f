// Single-port SRAM wrapper, 256x64, registered read data.
module synp_sram_256x64 (
  input  logic           clk,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata
);

  logic gated_clk;

  // The macro draws its clock pin's energy at every edge, with chip enable or without, so its clock
  // is gated by the chip enable. The flow ties the gate's test enable to scan_en.
  synp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
