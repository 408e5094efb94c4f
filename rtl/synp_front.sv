// Header capture, field extraction and option walk.
module synp_front
  import synp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          advance,
  input  logic          admit,

  // HEADER IN
  input  logic          hdr_in_valid,
  output logic          hdr_in_ready,
  input  logic [511:0]  hdr_in_data,
  input  logic [63:0]   hdr_in_meta,
  input  logic          hdr_in_last,

  // SCHEDULE
  output logic          phase,
  output logic          started,

  // DELAY LINE WRITE, c3
  output logic          dl_wr_valid,
  output logic [1023:0] dl_wr_data,
  output logic [63:0]   dl_wr_meta,

  // RECORDS
  output early_t        early,
  output front_t        front
);

  logic              capture_valid;
  logic [1023:0]     capture_data;
  logic [7:0]        capture_l3_off;
  logic [7:3]        capture_l4_off;
  logic              header_valid;
  logic              header_framing_err;
  logic [39:0][7:0]  option_bytes;
  logic [3:0]        option_doff;
  logic              framing_err;
  logic              mgr_return;
  logic [7:0]        flags;
  logic [15:0]       window;
  logic [15:0]       tcp_csum;
  logic [7:0]        l3_off;
  logic [7:0]        l4_off;
  logic [3:0]        ihl;
  logic [3:0]        ihl_c3;
  logic [63:0]       ingress_meta;
  logic [3:0]        doff;
  logic [7:0]        ttl;
  logic [15:0]       ip_len;
  logic [15:0]       ip_csum;
  logic              ecn;
  logic              malformed;

  synp_ingress u_ingress (
    .clk                (clk),
    .rst                (rst),
    .advance            (advance),
    .admit              (admit),
    .hdr_in_valid       (hdr_in_valid),
    .hdr_in_ready       (hdr_in_ready),
    .hdr_in_data        (hdr_in_data),
    .hdr_in_meta        (hdr_in_meta),
    .hdr_in_last        (hdr_in_last),
    .phase              (phase),
    .started            (started),
    .capture_valid      (capture_valid),
    .capture_data       (capture_data),
    .capture_l3_off     (capture_l3_off),
    .capture_l4_off     (capture_l4_off),
    .header_valid       (header_valid),
    .header_framing_err (header_framing_err),
    .dl_wr_valid        (dl_wr_valid),
    .dl_wr_data         (dl_wr_data),
    .dl_wr_meta         (ingress_meta)
  );

  // The IHL goes in the unused top bits of the write metadata.
  assign dl_wr_meta = {ihl_c3, ingress_meta[59:0]};

  synp_extract u_extract (
    .clk                (clk),
    .rst                (rst),
    .advance            (advance),
    .capture_valid      (capture_valid),
    .capture_data       (capture_data),
    .capture_l3_off     (capture_l3_off),
    .capture_l4_off     (capture_l4_off),
    .header_valid       (header_valid),
    .header_meta        (ingress_meta[19:0]),
    .header_framing_err (header_framing_err),
    .fields_valid       (dl_wr_valid),
    .option_bytes       (option_bytes),
    .option_doff        (option_doff),
    .early              (early),
    .framing_err        (framing_err),
    .mgr_return         (mgr_return),
    .flags              (flags),
    .window             (window),
    .tcp_csum           (tcp_csum),
    .l3_off             (l3_off),
    .l4_off             (l4_off),
    .ihl                (ihl),
    .ihl_c3             (ihl_c3),
    .doff               (doff),
    .ttl                (ttl),
    .ip_len             (ip_len),
    .ip_csum            (ip_csum),
    .ecn                (ecn),
    .malformed          (malformed)
  );

  synp_options u_options (
    .clk                (clk),
    .rst                (rst),
    .advance            (advance),
    .option_valid       (dl_wr_valid),
    .option_bytes       (option_bytes),
    .option_doff        (option_doff),
    .early              (early),
    .framing_err        (framing_err),
    .mgr_return         (mgr_return),
    .flags              (flags),
    .window             (window),
    .tcp_csum           (tcp_csum),
    .l3_off             (l3_off),
    .l4_off             (l4_off),
    .ihl                (ihl),
    .doff               (doff),
    .ttl                (ttl),
    .ip_len             (ip_len),
    .ip_csum            (ip_csum),
    .ecn                (ecn),
    .malformed          (malformed),
    .front              (front)
  );

endmodule
