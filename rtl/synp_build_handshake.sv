// TCP header of a SYN-ACK, a server SYN or a server ACK, with a zero checksum.
// The server SYN keeps the ports and window of the ACK, which are left zero here.
module synp_build_handshake
  import synp_pkg::*;
(
  input  logic [1:0]       kind,           // build_e code of the handshake header
  input  logic             ts_ok,
  input  logic             sack_perm,
  input  logic             ws_ok,
  input  logic             ecn,
  input  logic [31:0]      seq,
  input  logic [31:0]      ack,
  input  logic [31:0]      tsval,
  input  logic [31:0]      tsecr,
  input  logic [31:0]      ports,
  input  logic [31:0]      cookie_isn,
  input  logic [31:0]      cookie_tsval,
  input  logic [15:0]      mss,
  input  logic [3:0]       ack_ws,
  input  logic             ack_sack,
  input  logic             ack_ecn,
  input  logic [15:0]      client_window,
  input  logic [3:0]       wscale,
  output logic [39:0][7:0] payload
);

  logic        synack;
  logic        server_syn;
  logic [31:0] seq_step;
  logic [31:0] seq_new;
  logic [31:0] ack_new;
  logic [7:0]  offset_byte;
  logic [7:0]  flags;
  logic [15:0] window_new;
  logic        offer_sack;
  logic        offer_ws;
  logic [3:0]  ws_new;
  logic [31:0] tsval_new;
  logic [31:0] tsecr_new;
  logic        server_ecn;

  assign synack = kind == BUILD_SYNACK[1:0];
  assign server_syn = kind == BUILD_SERVER_SYN[1:0];
  assign seq_step = server_syn ? seq - 32'd1 : seq + 32'd1;
  assign server_ecn = ack_ecn && ts_ok;

  // FIXED HEADER FIELDS
  always_comb begin
    if (synack) begin
      seq_new = cookie_isn;
      ack_new = seq_step;
      offset_byte = 8'hA0;
      flags = {1'b0, ecn, 6'b010010};
      window_new = 16'hFFFF;
    end else if (server_syn) begin
      seq_new = seq_step;
      ack_new = 32'd0;
      offset_byte = 8'hA0;
      flags = {server_ecn, server_ecn, 6'b000010};
      window_new = 16'd0;
    end else begin
      seq_new = ack;
      ack_new = seq_step;
      offset_byte = ts_ok ? 8'h80 : 8'h50;
      flags = 8'h10;
      window_new = client_window;
    end
  end

  // OFFERED OPTIONS
  assign offer_sack = synack ? sack_perm : ack_sack;
  assign offer_ws = synack ? ws_ok : (ack_ws != 4'd15);
  assign ws_new = synack ? wscale : ack_ws;
  assign tsval_new = synack ? cookie_tsval : tsval;
  assign tsecr_new = synack ? tsval : 32'd0;

  // BYTES
  always_comb begin
    payload = '0;
    for (int b = 0; b < 2; b++) begin
      payload[b] = ports[31-8*b -: 8];
      payload[2+b] = ports[15-8*b -: 8];
      payload[14+b] = window_new[15-8*b -: 8];
    end
    for (int b = 0; b < 4; b++) begin
      payload[4+b] = seq_new[31-8*b -: 8];
      payload[8+b] = ack_new[31-8*b -: 8];
    end
    payload[12] = offset_byte;
    payload[13] = flags;

    if (!synack && !server_syn) begin
      // server ACK: two NOPs and timestamps, echoing the SYN-ACK's
      payload[20] = 8'd1;
      payload[21] = 8'd1;
      payload[22] = 8'd8;
      payload[23] = 8'd10;
      for (int b = 0; b < 4; b++) begin
        payload[24+b] = tsecr[31-8*b -: 8];
        payload[28+b] = tsval[31-8*b -: 8];
      end
    end else begin
      payload[20] = 8'd2;
      payload[21] = 8'd4;
      payload[22] = mss[15:8];
      payload[23] = mss[7:0];
      for (int b = 24; b < 40; b++) begin
        payload[b] = 8'd1;
      end
      if (ts_ok) begin
        if (offer_sack) begin
          payload[24] = 8'd4;
          payload[25] = 8'd2;
        end
        payload[26] = 8'd8;
        payload[27] = 8'd10;
        for (int b = 0; b < 4; b++) begin
          payload[28+b] = tsval_new[31-8*b -: 8];
          payload[32+b] = tsecr_new[31-8*b -: 8];
        end
        if (offer_ws) begin
          payload[37] = 8'd3;
          payload[38] = 8'd3;
          payload[39] = {4'd0, ws_new};
        end
      end
    end
  end

endmodule
