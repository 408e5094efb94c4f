`timescale 1ns/1ps

module xprop_tb;

  // Three synchronizer stages and the reset edge itself take four edges of each clock, which is
  // eight core cycles in the register domain. Outputs are judged from the tenth core edge on.
  localparam int ResetCycles = 16;
  localparam int ActedCycles = 10;
  localparam int IdleCycles = 300;
  localparam int ReadTimeout = 64;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_clken = 1'b0;
  logic         hdr_in_ready;
  logic         hdr_out_valid;
  logic [511:0] hdr_out_data;
  logic [63:0]  hdr_out_meta;
  logic         hdr_out_last;
  logic         flm_tx_valid;
  logic [127:0] flm_tx_data;
  logic         flm_tx_credit;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [15:0]  scan_out;

  synp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_clken     (cfg_clken),
    .hdr_in_valid  (1'b0),
    .hdr_in_ready  (hdr_in_ready),
    .hdr_in_data   ('0),
    .hdr_in_meta   ('0),
    .hdr_in_last   (1'b0),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_ready (1'b1),
    .hdr_out_data  (hdr_out_data),
    .hdr_out_meta  (hdr_out_meta),
    .hdr_out_last  (hdr_out_last),
    .flm_tx_valid  (flm_tx_valid),
    .flm_tx_data   (flm_tx_data),
    .flm_tx_credit (flm_tx_credit),
    .flm_rx_valid  (1'b0),
    .flm_rx_data   ('0),
    .flm_rx_credit (1'b0),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    ('0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     ('0),
    .axi_wstrb     ('0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // cfg_clken is high in every other cycle, as the clock generator drives it.
  always #0.5 core_clk = ~core_clk;

  always @(negedge core_clk) begin
    cfg_clken <= ~cfg_clken;
  end

  // OUTPUT RECORD
  // Every cycle from the one in which reset has acted prints the control outputs for the judge.
  logic [13:0] control;
  int cycle = 0;
  bit judged = 1'b0;

  assign control = {hdr_in_ready, hdr_out_valid, hdr_out_last, flm_tx_valid, flm_tx_credit,
                    axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp};

  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (judged) begin
      $display("XPROP cycle %0d control %b", cycle, control);
    end
  end

  // The register domain's clock edge is a core edge in which cfg_clken was high.
  task automatic cfg_edge();
    do begin
      @(posedge core_clk);
    end while (cfg_clken !== 1'b1);
  endtask

  // AXI READ
  task automatic axi_read(input logic [11:0] address);
    int waited;
    @(negedge core_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    do begin
      cfg_edge();
      waited++;
    end while (axi_arready !== 1'b1 && waited < ReadTimeout);
    @(negedge core_clk);
    axi_arvalid = 1'b0;
    if (waited >= ReadTimeout) begin
      $display("XPROP read 0x%03h not accepted", address);
      return;
    end
    waited = 0;
    do begin
      cfg_edge();
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < ReadTimeout);
    if (waited >= ReadTimeout) begin
      $display("XPROP read 0x%03h gave no response", address);
      return;
    end
    $display("XPROP read 0x%03h data %h resp %b", address, axi_rdata, axi_rresp);
  endtask

  // SEQUENCE
  initial begin
    repeat (ActedCycles) @(posedge core_clk);
    judged = 1'b1;
    repeat (ResetCycles - ActedCycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    repeat (IdleCycles) @(posedge core_clk);
    axi_read(12'h000);
    axi_read(12'h004);
    axi_read(12'h014);
    axi_read(12'h080);
    axi_read(12'h0FC);
    repeat (16) @(posedge core_clk);
    $display("XPROP done cycles %0d", cycle);
    $finish;
  end

endmodule
