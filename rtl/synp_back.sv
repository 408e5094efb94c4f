// Delay line, packet builder and egress of the SYN proxy slice.
module synp_back
  import synp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  output logic          advance,
  input  logic          dl_wr_valid,     // c3
  input  logic [1023:0] dl_wr_data,
  input  logic [63:0]   dl_wr_meta,
  input  front_t        front,           // c7
  input  cookie_t       cookie,          // c14
  input  decision_t     decision,        // c17
  input  settings_t     settings,
  output logic          est_taken,
  output logic          hdr_out_valid,
  input  logic          hdr_out_ready,
  output logic [511:0]  hdr_out_data,
  output logic [63:0]   hdr_out_meta,
  output logic          hdr_out_last,
  output logic          count_valid,
  output verdict_e      count_verdict,
  output logic          count_framing
);

  logic [23:4]      valid_q;             // a header is at stage ck
  logic [1023:0]    line_header;         // c22
  logic [59:0]      line_meta;
  logic [59:0][7:0] tcp_bytes;
  logic [59:0]      tcp_mask;
  logic [7:0]       tcp_base;
  logic [17:0][7:0] ip_bytes;
  logic [17:0]      ip_mask;
  logic [8:0]       ip_base;
  logic             l2_swap;
  logic [3:0]       verdict;
  logic             est_release;
  logic             framing_err;
  logic [511:0]     beat_data;

  // STAGE VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else if (advance) begin
      valid_q <= {valid_q[22:4], dl_wr_valid};
    end
  end

  // DELAY LINE
  synp_delay_line u_delay (
    .clk        (clk),
    .rst        (rst),
    .advance    (advance),
    .wr_valid   (dl_wr_valid),
    .wr_data    (dl_wr_data),
    .wr_meta    (dl_wr_meta[59:0]),
    .meta_pop   (valid_q[19]),
    .rd_valid   (valid_q[20]),
    .line_valid (valid_q[21]),
    .header     (line_header),
    .meta       (line_meta)
  );

  // BUILDER
  synp_builder u_builder (
    .clk         (clk),
    .rst         (rst),
    .advance     (advance),
    .valid_c3    (dl_wr_valid),
    .valid_c4    (valid_q[4]),
    .valid_c5    (valid_q[5]),
    .valid_c6    (valid_q[6]),
    .valid_c7    (valid_q[7]),
    .valid_c8    (valid_q[8]),
    .valid_c9    (valid_q[9]),
    .valid_c14   (valid_q[14]),
    .valid_c17   (valid_q[17]),
    .valid_c18   (valid_q[18]),
    .valid_c19   (valid_q[19]),
    .valid_c20   (valid_q[20]),
    .valid_c21   (valid_q[21]),
    .raw_c3      (dl_wr_data),
    .l3_off_c3   (dl_wr_meta[7:0]),
    .ihl_c3      (dl_wr_meta[63:60]),
    .front       (front),
    .cookie      (cookie),
    .decision    (decision),
    .settings    (settings),
    .tcp_bytes   (tcp_bytes),
    .tcp_mask    (tcp_mask),
    .tcp_base    (tcp_base),
    .ip_bytes    (ip_bytes),
    .ip_mask     (ip_mask),
    .ip_base     (ip_base),
    .l2_swap     (l2_swap),
    .verdict     (verdict),
    .est_release (est_release),
    .framing_err (framing_err)
  );

  // MERGE, c22 and c23
  synp_merge u_merge (
    .beat      (valid_q[23]),
    .raw       (line_header),
    .tcp_bytes (tcp_bytes),
    .tcp_mask  (tcp_mask),
    .tcp_base  (tcp_base),
    .ip_bytes  (ip_bytes),
    .ip_mask   (ip_mask),
    .ip_base   (ip_base),
    .l2_swap   (l2_swap),
    .data      (beat_data)
  );

  // EGRESS
  synp_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .advance       (advance),
    .beat0_valid   (valid_q[22]),
    .beat1_valid   (valid_q[23]),
    .beat_data     (beat_data),
    .meta          ({verdict, line_meta}),
    .est_release   (est_release),
    .framing_err   (framing_err),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_ready (hdr_out_ready),
    .hdr_out_data  (hdr_out_data),
    .hdr_out_meta  (hdr_out_meta),
    .hdr_out_last  (hdr_out_last),
    .est_taken     (est_taken),
    .count_valid   (count_valid),
    .count_verdict (count_verdict),
    .count_framing (count_framing)
  );

endmodule
