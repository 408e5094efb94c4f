// Header capture at the input port and the slot phase.
module synp_ingress (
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

  // CAPTURED HEADER, c1
  output logic          capture_valid,
  output logic [1023:0] capture_data,
  output logic [7:0]    capture_l3_off,
  output logic [7:3]    capture_l4_off,

  // HEADER REGISTER, c2 and c3
  output logic          header_valid,
  output logic          header_framing_err,
  output logic          dl_wr_valid,
  output logic [1023:0] dl_wr_data,
  output logic [63:0]   dl_wr_meta
);

  logic         open;                    // ready as far as the capture state goes
  logic         held;                    // beat 0 waits in the capture register
  logic         single;                  // that beat had last set
  logic         discard;                 // beats are dropped up to the next last
  logic         phase_next;
  logic         held_next;
  logic         single_next;
  logic         accept;
  logic         take_first;
  logic         take_second;
  logic         complete_single;
  logic [511:0] first_data;
  logic [59:0]  first_meta;
  logic [511:0] second_data;
  logic         capture_err;
  logic [59:0]  header_meta;

  // PORT HANDSHAKE
  // Beat 1 only goes in a phase-0 cycle, so ready falls in phase 1 while beat 0 is
  // held. That term has a register of its own, because the output delay of the
  // port takes 40% of the cycle.
  assign hdr_in_ready = ~rst & advance & admit & open;
  assign accept = hdr_in_valid & hdr_in_ready;
  assign take_first = accept & ~held & ~discard;
  assign take_second = accept & held;

  // A one-beat header starts in the next admitted phase-0 cycle without a port beat.
  assign complete_single = ~rst & advance & admit & ~phase & single;
  assign started = take_second | complete_single;

  // CONTROL
  always_comb begin
    phase_next = ~phase;
    held_next = held;
    single_next = single;
    if (take_first) begin
      held_next = 1'b1;
      single_next = hdr_in_last;
    end else if (started) begin
      held_next = 1'b0;
      single_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      held <= 1'b0;
      single <= 1'b0;
      open <= 1'b1;
      discard <= 1'b0;
      capture_valid <= 1'b0;
      header_valid <= 1'b0;
      dl_wr_valid <= 1'b0;
    end else if (advance) begin
      phase <= phase_next;
      held <= held_next;
      single <= single_next;
      open <= ~single_next & ~(held_next & phase_next);
      if (take_second) begin
        discard <= ~hdr_in_last;
      end else if (accept && hdr_in_last) begin
        discard <= 1'b0;
      end
      capture_valid <= started;
      header_valid <= capture_valid;
      dl_wr_valid <= header_valid;
    end
  end

  // CAPTURE REGISTERS
  always_ff @(posedge clk) begin
    if (advance && take_first) begin
      first_data <= hdr_in_data;
      first_meta <= hdr_in_meta[59:0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && started) begin
      second_data <= single ? '0 : hdr_in_data;
      capture_err <= single | ~hdr_in_last;
    end
  end

  // Beat 0 stays in its capture register through c1, so the next beat 0 can
  // already be taken in c1 and the header still moves on whole.
  assign capture_data = {second_data, first_data};
  assign capture_l3_off = first_meta[7:0];
  assign capture_l4_off = first_meta[15:11];

  // HEADER REGISTER
  always_ff @(posedge clk) begin
    if (advance && capture_valid) begin
      dl_wr_data <= {second_data, first_data};
      header_meta <= first_meta;
      header_framing_err <= capture_err;
    end
  end

  assign dl_wr_meta = {4'b0000, header_meta};

endmodule
