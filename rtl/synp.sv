// TCP SYN proxy and sequence translator for one 400GbE port.
module synp
  import synp_pkg::*;
(
  // CLOCK AND CONTROL
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,
  input  logic          cfg_clken,

  // HEADER IN
  input  logic          hdr_in_valid,
  output logic          hdr_in_ready,
  input  logic [511:0]  hdr_in_data,
  input  logic [63:0]   hdr_in_meta,
  input  logic          hdr_in_last,

  // HEADER OUT
  output logic          hdr_out_valid,
  input  logic          hdr_out_ready,
  output logic [511:0]  hdr_out_data,
  output logic [63:0]   hdr_out_meta,
  output logic          hdr_out_last,

  // FLOW LINK
  output logic          flm_tx_valid,
  output logic [127:0]  flm_tx_data,
  output logic          flm_tx_credit,
  input  logic          flm_rx_valid,
  input  logic [127:0]  flm_rx_data,
  input  logic          flm_rx_credit,

  // REGISTERS
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  // SCAN
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic        cfg_clk;
  logic        core_rst;
  logic        cfg_rst;
  logic        advance;
  logic        phase;
  logic        admit;
  logic        started;
  logic        clearing;
  logic        est_taken;
  logic        dl_wr_valid;
  logic [1023:0] dl_wr_data;
  logic [63:0] dl_wr_meta;
  early_t      early;
  front_t      front;
  cookie_t     cookie;
  decision_t   decision;
  settings_t   settings;
  timebase_t   timebase;
  logic        count_valid;
  verdict_e    count_verdict;
  logic        count_framing;
  logic        count_miss;
  logic        count_evict;
  logic        count_insert;
  logic        count_forced;
  logic [NUM_COUNTERS-1:0][31:0] counters;
  logic        link_valid;
  logic [127:0] link_data;
  logic        link_credit;

  // Chains are stitched after placement; the RTL ports stay unconnected.
  assign scan_out = '0;

  // The link outputs are held low during scan shift, so that shift data never reaches the flow
  // manager. Their registers are clocked early for the link budget, and would otherwise change the
  // ports before the mean clock arrival that shift-mode hold is measured from.
  assign flm_tx_valid = link_valid & ~scan_en;
  assign flm_tx_data = link_data & {128{~scan_en}};
  assign flm_tx_credit = link_credit & ~scan_en;

  // CLOCKS AND RESETS
  synp_clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (cfg_clken),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  synp_reset_sync u_core_reset (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .rst     (core_rst)
  );

  synp_reset_sync u_cfg_reset (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .rst     (cfg_rst)
  );

  // CAPTURE, FIELDS AND OPTIONS
  synp_front u_front (
    .clk          (core_clk),
    .rst          (core_rst),
    .advance      (advance),
    .admit        (admit),
    .hdr_in_valid (hdr_in_valid),
    .hdr_in_ready (hdr_in_ready),
    .hdr_in_data  (hdr_in_data),
    .hdr_in_meta  (hdr_in_meta),
    .hdr_in_last  (hdr_in_last),
    .phase        (phase),
    .started      (started),
    .dl_wr_valid  (dl_wr_valid),
    .dl_wr_data   (dl_wr_data),
    .dl_wr_meta   (dl_wr_meta),
    .early        (early),
    .front        (front)
  );

  // TIME AND COOKIE
  synp_timebase u_timebase (
    .clk      (core_clk),
    .rst      (core_rst),
    .settings (settings),
    .timebase (timebase)
  );

  synp_cookie u_cookie (
    .clk      (core_clk),
    .rst      (core_rst),
    .advance  (advance),
    .early    (early),
    .front    (front),
    .settings (settings),
    .timebase (timebase),
    .cookie   (cookie)
  );

  // FLOW TABLE AND LINK
  synp_table u_table (
    .clk           (core_clk),
    .rst           (core_rst),
    .advance       (advance),
    .phase         (phase),
    .started       (started),
    .front         (front),
    .cookie        (cookie),
    .timebase      (timebase),
    .admit         (admit),
    .clearing      (clearing),
    .est_taken     (est_taken),
    .decision      (decision),
    .flm_tx_valid  (link_valid),
    .flm_tx_data   (link_data),
    .flm_tx_credit (link_credit),
    .flm_rx_valid  (flm_rx_valid),
    .flm_rx_data   (flm_rx_data),
    .flm_rx_credit (flm_rx_credit),
    .count_miss    (count_miss),
    .count_evict   (count_evict),
    .count_insert  (count_insert),
    .count_forced  (count_forced)
  );

  // DELAY LINE, BUILDER AND EGRESS
  synp_back u_back (
    .clk           (core_clk),
    .rst           (core_rst),
    .advance       (advance),
    .dl_wr_valid   (dl_wr_valid),
    .dl_wr_data    (dl_wr_data),
    .dl_wr_meta    (dl_wr_meta),
    .front         (front),
    .cookie        (cookie),
    .decision      (decision),
    .settings      (settings),
    .est_taken     (est_taken),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_ready (hdr_out_ready),
    .hdr_out_data  (hdr_out_data),
    .hdr_out_meta  (hdr_out_meta),
    .hdr_out_last  (hdr_out_last),
    .count_valid   (count_valid),
    .count_verdict (count_verdict),
    .count_framing (count_framing)
  );

  // REGISTERS AND COUNTERS
  synp_counters u_counters (
    .clk           (core_clk),
    .rst           (core_rst),
    .count_valid   (count_valid),
    .count_verdict (count_verdict),
    .count_framing (count_framing),
    .count_miss    (count_miss),
    .count_evict   (count_evict),
    .count_insert  (count_insert),
    .count_forced  (count_forced),
    .counters      (counters)
  );

  synp_regs u_regs (
    .clk         (cfg_clk),
    .rst         (cfg_rst),
    .core_rst    (core_rst),
    .timebase    (timebase),
    .clearing    (clearing),
    .counters    (counters),
    .settings    (settings),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

endmodule
