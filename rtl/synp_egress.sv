// Output registers, one-beat skid register and the pipeline stall.
module synp_egress
  import synp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  output logic          advance,
  input  logic          beat0_valid,     // c22
  input  logic          beat1_valid,     // c23
  input  logic [511:0]  beat_data,       // beat 0 at c22, beat 1 at c23
  input  logic [63:0]   meta,
  input  logic          est_release,
  input  logic          framing_err,
  output logic          hdr_out_valid,
  input  logic          hdr_out_ready,
  output logic [511:0]  hdr_out_data,
  output logic [63:0]   hdr_out_meta,
  output logic          hdr_out_last,
  output logic          est_taken,
  output logic          count_valid,
  output verdict_e      count_verdict,
  output logic          count_framing
);

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  meta;
  } beat_t;

  typedef struct packed {
    logic last;
    logic est_release;
    logic framing_err;
  } tag_t;

  beat_t incoming;
  beat_t skid;
  tag_t  incoming_tag;
  tag_t  out_tag;
  tag_t  skid_tag;
  logic  skid_valid;
  logic  push;
  logic  take;
  logic  out_free;

  assign incoming.data = beat_data;
  assign incoming.meta = meta;
  assign incoming_tag.last = beat1_valid;
  assign incoming_tag.est_release = est_release;
  assign incoming_tag.framing_err = framing_err;

  assign push = advance && (beat0_valid || beat1_valid);
  assign take = hdr_out_valid && hdr_out_ready;
  assign out_free = !hdr_out_valid || take;

  // HANDSHAKE AND STALL
  // The stall follows a beat that was offered and not taken. The beat that
  // arrives in that same cycle waits in the skid register, and the skid is
  // always empty again before the pipeline advances.
  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b1;
      hdr_out_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_tag <= '0;
      skid_tag <= '0;
    end else begin
      advance <= !(hdr_out_valid && !hdr_out_ready);
      if (out_free) begin
        hdr_out_valid <= skid_valid || push;
        skid_valid <= 1'b0;
        if (skid_valid) begin
          out_tag <= skid_tag;
        end else if (push) begin
          out_tag <= incoming_tag;
        end
      end else if (push) begin
        skid_valid <= 1'b1;
        skid_tag <= incoming_tag;
      end
    end
  end

  // BEAT REGISTERS
  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      {hdr_out_data, hdr_out_meta} <= skid;
    end else if (out_free && push) begin
      {hdr_out_data, hdr_out_meta} <= incoming;
    end
    if (!out_free && push) begin
      skid <= incoming;
    end
  end

  assign hdr_out_last = out_tag.last;

  // TAKEN HEADERS
  // The counters sit beside the register file, across the die from the output ports, so the
  // taken beat is registered here first and counted a cycle later.
  logic       taken;
  tag_t       taken_tag;
  logic [3:0] taken_verdict;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= take;
    end
    if (take) begin
      taken_tag <= out_tag;
      taken_verdict <= hdr_out_meta[63:60];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_taken <= 1'b0;
      count_valid <= 1'b0;
      count_verdict <= V_PASS;
      count_framing <= 1'b0;
    end else begin
      est_taken <= take && out_tag.last && out_tag.est_release;
      count_valid <= taken && !taken_tag.last;
      if (taken && !taken_tag.last) begin
        count_verdict <= verdict_e'(taken_verdict);
      end
      count_framing <= taken && !taken_tag.last && taken_tag.framing_err;
    end
  end

endmodule
