`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int Margin = 64;          // bits compared past the longest chain

  logic        core_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Functional inputs stay idle: with scan_en high every flop loads its scan input.
  synp dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b0),
    .cfg_rst_n     (1'b0),
    .cfg_clken     (1'b0),
    .hdr_in_valid  (1'b0),
    .hdr_in_ready  (),
    .hdr_in_data   ('0),
    .hdr_in_meta   ('0),
    .hdr_in_last   (1'b0),
    .hdr_out_valid (),
    .hdr_out_ready (1'b0),
    .hdr_out_data  (),
    .hdr_out_meta  (),
    .hdr_out_last  (),
    .flm_tx_valid  (),
    .flm_tx_data   (),
    .flm_tx_credit (),
    .flm_rx_valid  (1'b0),
    .flm_rx_data   ('0),
    .flm_rx_credit (1'b0),
    .axi_awvalid   (1'b0),
    .axi_awready   (),
    .axi_awaddr    ('0),
    .axi_wvalid    (1'b0),
    .axi_wready    (),
    .axi_wdata     ('0),
    .axi_wstrb     ('0),
    .axi_bvalid    (),
    .axi_bready    (1'b0),
    .axi_bresp     (),
    .axi_arvalid   (1'b0),
    .axi_arready   (),
    .axi_araddr    ('0),
    .axi_rvalid    (),
    .axi_rready    (1'b0),
    .axi_rdata     (),
    .axi_rresp     (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // 100 MHz shift clock
  always #5 core_clk = ~core_clk;

  int length [Chains];
  int inverted [Chains];
  int output_port [Chains];
  bit [Chains-1:0] listed;
  bit [Chains-1:0] failed;
  bit history [Chains][$];
  int compared;
  int passed;

  // CHAIN LIST
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int chain_output;
    int fields;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "chain %d length %d inverted %d out %d\n", chain, chain_length, chain_inverted, chain_output);
      if (fields != 4) begin
        break;
      end
      if (chain < 0 || chain >= Chains || chain_output < 0 || chain_output >= Chains || chain_length < 1) begin
        $fatal(1, "scan_shift: bad line for chain %0d in %s", chain, path);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted;
      output_port[chain] = chain_output;
      listed[chain] = 1'b1;
    end
    $fclose(file);
    if (listed != '1) begin
      $fatal(1, "scan_shift: %s lists chains %b, expected all %0d", path, listed, Chains);
    end
  endtask

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, so a bit driven in cycle t leaves a
  // chain of n flops in cycle t + n, inverted once for each flop (QN) and inverter on the way.
  initial begin
    int longest;
    int cycles;
    bit expected;
    logic observed;
    read_chains();
    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + Margin;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        observed = scan_out[output_port[chain]];
        if (cycle >= length[chain]) begin
          expected = history[chain][cycle - length[chain]] ^ inverted[chain][0];
          compared++;
          if (observed !== expected && !failed[chain]) begin
            failed[chain] = 1'b1;
            $display("scan_shift: chain %0d (length %0d) scan_out[%0d] is %b in cycle %0d, expected %b",
                     chain, length[chain], output_port[chain], observed, cycle, expected);
          end
        end
      end
      for (int chain = 0; chain < Chains; chain++) begin
        history[chain].push_back(1'($urandom));
        scan_in[chain] = history[chain][cycle];
      end
    end

    passed = Chains - $countones(failed);
    $display("scan_shift_chains_passed %0d (of %0d, %0d bits compared, %0d cycles)", passed, Chains, compared, cycles);
    if (failed != '0) begin
      $fatal(1, "scan_shift: %0d chains failed", $countones(failed));
    end
    $finish;
  end

endmodule
