// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 20.0;

  logic       shift_clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  int         chain_length [CHAINS];
  bit         chain_inverted [CHAINS];
  bit         pattern [CHAINS][$];
  int         mismatches [CHAINS];
  int         unknowns [CHAINS];
  int         margin;
  int         cycles;
  int         failed;
  logic [31:0] lfsr [CHAINS];

  always #(HALF_PERIOD_NS) shift_clock = ~shift_clock;

  // Every clock port carries the shift clock, and every reset is inactive
  demod dut (
    .clk_core       (shift_clock),
    .clk_cfg        (shift_clock),
    .clk_adc        (shift_clock),
    .clk_fec        (shift_clock),
    .rst_core_n     (1'b1),
    .rst_cfg_n      (1'b1),
    .rst_adc_n      (1'b1),
    .rst_fec_n      (1'b1),
    .in_valid       (1'b0),
    .in_i           (10'd0),
    .in_q           (10'd0),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (),
    .m_axis_tlast   (),
    .m_axis_tuser   (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Draw the next pattern bit of a chain
  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    int longest;
    int inverted;
    int seed;

    // Read the traced chains
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain])) begin
        $fatal(1, "scan shift: no +chain_length%0d", chain);
      end
      inverted = 0;
      void'($value$plusargs($sformatf("chain_inverted%0d=%%d", chain), inverted));
      chain_inverted[chain] = inverted != 0;
      if (chain_length[chain] < 1) begin
        $fatal(1, "scan shift: chain %0d has no flops", chain);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    margin = 64;
    void'($value$plusargs("margin=%d", margin));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cycles = longest + margin;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles of %0.1f ns",
             CHAINS, longest, cycles, 2.0 * HALF_PERIOD_NS);

    // Seed one pattern per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (chain * 32'h1357_9BDF);
      if (lfsr[chain] == 0) lfsr[chain] = 1;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    // Shift, checking each scan_out against the bit sent a chain length earlier
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0) @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - chain_length[chain]] ^ chain_inverted[chain];
          if (scan_out[chain] !== expected) begin
            if ($isunknown(scan_out[chain])) unknowns[chain]++;
            if (mismatches[chain] < 4) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)",
                       chain, cycle, scan_out[chain], expected, cycle - chain_length[chain]);
            end
            mismatches[chain]++;
          end
        end
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle > 0 && cycle % 256 == 0) begin
        $display("scan shift: %0d of %0d cycles at %0.0f ns", cycle, cycles, $realtime);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      compared = cycles + 1 - chain_length[chain];
      $display("scan shift: chain %0d length %0d compared %0d mismatches %0d unknown %0d %s",
               chain, chain_length[chain], compared, mismatches[chain], unknowns[chain],
               mismatches[chain] == 0 ? "PASS" : "FAIL");
      if (mismatches[chain] != 0) failed++;
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
