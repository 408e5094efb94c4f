// AXI4-Lite register block with the slice's keys, settings, status and counters.
module synp_regs
  import synp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          core_rst,
  input  timebase_t                     timebase,
  input  logic                          clearing,
  input  logic [NUM_COUNTERS-1:0][31:0] counters,
  output settings_t                     settings,

  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [11:0]                   axi_awaddr,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  input  logic [31:0]                   axi_wdata,
  input  logic [3:0]                    axi_wstrb,
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  output logic [1:0]                    axi_bresp,
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  input  logic [11:0]                   axi_araddr,
  output logic                          axi_rvalid,
  input  logic                          axi_rready,
  output logic [31:0]                   axi_rdata,
  output logic [1:0]                    axi_rresp
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aw_ready;
  logic        aw_held;
  logic [11:2] aw_word;
  logic        w_ready;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        b_valid;
  logic        ar_ready;
  logic        ar_held;
  logic [11:2] ar_word;
  logic        r_valid;
  logic [31:0] r_data;
  logic        r_error;

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        b_waiting;
  logic        r_waiting;
  logic        write_now;
  logic [11:0] write_addr;
  logic [11:0] read_addr;
  logic [15:0] slot_len_new;
  logic [31:0] read_value;
  logic        read_core;

  settings_t   config_q;

  // Handshakes are taken from the registered ready, and every ready and valid
  // output is also masked by the reset itself, so nothing is offered or
  // accepted in the first cycle of a reset either.
  assign axi_awready = aw_ready & ~rst;
  assign axi_wready = w_ready & ~rst;
  assign axi_arready = ar_ready & ~rst;
  assign axi_bvalid = b_valid & ~rst;
  assign axi_rvalid = r_valid & ~rst;
  assign axi_bresp = RESP_OKAY;
  assign axi_rresp = r_error ? RESP_SLVERR : RESP_OKAY;
  assign axi_rdata = r_data;

  assign aw_fire = axi_awvalid & aw_ready;
  assign w_fire = axi_wvalid & w_ready;
  assign ar_fire = axi_arvalid & ar_ready;
  assign b_waiting = b_valid & ~axi_bready;
  assign r_waiting = r_valid & ~axi_rready;

  // WRITE CHANNELS
  // Address and data wait in their own registers, the write lands one cycle
  // after the later of the two, and neither channel opens again before B is taken.
  assign write_now = aw_held & w_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_ready <= 1'b1;
      w_ready <= 1'b1;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      aw_ready <= ~aw_fire & ~aw_held & ~b_waiting;
      w_ready <= ~w_fire & ~w_held & ~b_waiting;
      aw_held <= aw_fire | (aw_held & ~write_now);
      w_held <= w_fire | (w_held & ~write_now);
      b_valid <= write_now | b_waiting;
    end
  end

  // The holding registers load in every cycle in which their channel is open,
  // so the valid inputs reach no enable and every input goes straight to a D pin.
  always_ff @(posedge clk) begin
    if (aw_ready) begin
      aw_word <= axi_awaddr[11:2];
    end
    if (w_ready) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
  end

  // READ CHANNELS
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_ready <= 1'b1;
      ar_held <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      ar_ready <= ~ar_fire & ~ar_held & ~r_waiting;
      ar_held <= ar_fire;
      r_valid <= ar_held | r_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_ready) begin
      ar_word <= axi_araddr[11:2];
    end
  end

  // REGISTER WRITES
  // The low address bits only name byte lanes, which the strobes give, so
  // registers are decoded on the word address.
  assign write_addr = {aw_word, 2'b00};

  // The slot length is merged first because a result of 0 is stored as 1, so
  // the time base never sees a zero length.
  assign slot_len_new[15:8] = w_strb[1] ? w_data[15:8] : config_q.slot_len[15:8];
  assign slot_len_new[7:0] = w_strb[0] ? w_data[7:0] : config_q.slot_len[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      config_q.enable <= 1'b0;
      config_q.wscale <= 4'd7;
      config_q.key_ptr <= 1'b0;
      config_q.slot_len <= 16'h0400;
      config_q.ts_prescale <= 24'h124F7F;
      config_q.key0 <= '0;
      config_q.key1 <= '0;
      config_q.mss <= {16'd8960, 16'd1460, 16'd1452, 16'd1440, 16'd1400, 16'd1360, 16'd1220, 16'd536};
    end else if (write_now) begin
      if (write_addr == REG_CTRL && w_strb[0]) begin
        config_q.enable <= w_data[0];
        config_q.wscale <= w_data[7:4];
      end
      if (write_addr == REG_KEY_PTR && w_strb[0]) begin
        config_q.key_ptr <= w_data[0];
      end
      if (write_addr == REG_SLOT_LEN) begin
        config_q.slot_len <= (slot_len_new == 16'd0) ? 16'd1 : slot_len_new;
      end
      for (int lane = 0; lane < 3; lane++) begin
        if (write_addr == REG_TS_PRESCALE && w_strb[lane]) begin
          config_q.ts_prescale[8*lane +: 8] <= w_data[8*lane +: 8];
        end
      end
      // Word offsets are constants here, because a write through a variable part-select of a
      // wide register is read differently by different synthesis front ends.
      for (int word = 0; word < 4; word++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_addr == REG_KEY0 + 12'(4 * word) && w_strb[lane]) begin
            config_q.key0[32*word + 8*lane +: 8] <= w_data[8*lane +: 8];
          end
          if (write_addr == REG_KEY1 + 12'(4 * word) && w_strb[lane]) begin
            config_q.key1[32*word + 8*lane +: 8] <= w_data[8*lane +: 8];
          end
        end
      end
      for (int index = 0; index < 8; index++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (write_addr == REG_MSS + 12'(4 * index) && w_strb[lane]) begin
            config_q.mss[index][8*lane +: 8] <= w_data[8*lane +: 8];
          end
        end
      end
    end
  end

  assign settings = config_q;

  // READ DATA
  // STATUS and the counters live in the core domain. They are sampled here
  // directly, since cfg_clk is derived from core_clk and the path is timed.
  assign read_addr = {ar_word, 2'b00};

  always_comb begin
    read_value = '0;
    read_core = 1'b0;
    if (read_addr[11:4] == REG_KEY0[11:4]) begin
      read_value = config_q.key0[32*read_addr[3:2] +: 32];
    end
    if (read_addr[11:4] == REG_KEY1[11:4]) begin
      read_value = config_q.key1[32*read_addr[3:2] +: 32];
    end
    if (read_addr[11:5] == REG_MSS[11:5]) begin
      read_value = {16'b0, config_q.mss[read_addr[4:2]]};
    end
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      if (read_addr == REG_COUNTERS + 12'(4 * index)) begin
        read_value = counters[index];
        read_core = 1'b1;
      end
    end
    case (read_addr)
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_CTRL: begin
        read_value = {24'b0, config_q.wscale, 3'b0, config_q.enable};
      end
      REG_KEY_PTR: begin
        read_value = {31'b0, config_q.key_ptr};
      end
      REG_SLOT_LEN: begin
        read_value = {16'b0, config_q.slot_len};
      end
      REG_TS_PRESCALE: begin
        read_value = {8'b0, config_q.ts_prescale};
      end
      REG_STATUS: begin
        read_value = {23'b0, clearing, 2'b0, timebase.epoch, timebase.slot};
        read_core = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_data <= '0;
      r_error <= 1'b0;
    end else if (ar_held) begin
      r_data <= (read_core && core_rst) ? 32'd0 : read_value;
      r_error <= read_core && core_rst;
    end
  end

endmodule
