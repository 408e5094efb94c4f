`timescale 1ns/1ps
module synp_tb;
  import synp_flm_model::*;
  import synp_tb_pkg::*;

  real       period_ns = 0.8333;
  logic      core_clk = 1'b0;
  logic [15:0] scan_out;
  synp_bench bench;
  flm_model  manager;

  synp_tb_if bus (.core_clk(core_clk));

  synp dut (
    .core_clk      (core_clk),
    .core_rst_n    (bus.core_rst_n),
    .cfg_rst_n     (bus.cfg_rst_n),
    .cfg_clken     (bus.cfg_clken),
    .hdr_in_valid  (bus.hdr_in_valid),
    .hdr_in_ready  (bus.hdr_in_ready),
    .hdr_in_data   (bus.hdr_in_data),
    .hdr_in_meta   (bus.hdr_in_meta),
    .hdr_in_last   (bus.hdr_in_last),
    .hdr_out_valid (bus.hdr_out_valid),
    .hdr_out_ready (bus.hdr_out_ready),
    .hdr_out_data  (bus.hdr_out_data),
    .hdr_out_meta  (bus.hdr_out_meta),
    .hdr_out_last  (bus.hdr_out_last),
    .flm_tx_valid  (bus.flm_tx_valid),
    .flm_tx_data   (bus.flm_tx_data),
    .flm_tx_credit (bus.flm_tx_credit),
    .flm_rx_valid  (bus.flm_rx_valid),
    .flm_rx_data   (bus.flm_rx_data),
    .flm_rx_credit (bus.flm_rx_credit),
    .axi_awvalid   (bus.axi_awvalid),
    .axi_awready   (bus.axi_awready),
    .axi_awaddr    (bus.axi_awaddr),
    .axi_wvalid    (bus.axi_wvalid),
    .axi_wready    (bus.axi_wready),
    .axi_wdata     (bus.axi_wdata),
    .axi_wstrb     (bus.axi_wstrb),
    .axi_bvalid    (bus.axi_bvalid),
    .axi_bready    (bus.axi_bready),
    .axi_bresp     (bus.axi_bresp),
    .axi_arvalid   (bus.axi_arvalid),
    .axi_arready   (bus.axi_arready),
    .axi_araddr    (bus.axi_araddr),
    .axi_rvalid    (bus.axi_rvalid),
    .axi_rready    (bus.axi_rready),
    .axi_rdata     (bus.axi_rdata),
    .axi_rresp     (bus.axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  initial begin
    manager = new(bus);
    bench = new(bus, manager);
    bench.setup();
    period_ns = bench.period_ns;
  end

  // CLOCK
  initial begin
    #(period_ns / 2.0);
    forever begin
      core_clk = ~core_clk;
      #(period_ns / 2.0);
    end
  end

  // Both models sample before the block's registers change and drive at the falling edge.
  always @(posedge core_clk) begin
    manager.sample();
    bench.sample();
  end

  always @(negedge core_clk) begin
    bench.drive();
    manager.drive();
  end

  // The chip's clock generator enables cfg_clk in every other cycle. The enable changes just after the rising
  // edge, while the gate's latch is closed.
  always @(posedge core_clk) begin
    bus.cfg_clken <= ~bus.cfg_clken;
  end

  initial begin
    #1;
    bench.run_generators();
  end

  initial begin
    #1;
    bench.run();
    $finish;
  end

  initial begin
    #1;
    #(bench.watchdog_ns());
    bench.summary();
    $display("BENCH FAIL watchdog expired in test %s at cycle %0d", bench.test_name, bench.cycle);
    $finish;
  end

endmodule
