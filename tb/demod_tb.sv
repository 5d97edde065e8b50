// Demodulator top-level testbench

`timescale 1ns / 1ps

module demod_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] REG_EQ_CONFIG = 12'h010;
  localparam logic [11:0] REG_LOOP_CONFIG = 12'h014;
  localparam logic [11:0] REG_SYNC_CONFIG = 12'h018;
  localparam logic [11:0] REG_SCRAMBLE_X0 = 12'h01C;
  localparam logic [11:0] REG_SCRAMBLE_X1 = 12'h020;
  localparam logic [11:0] REG_LAST_HEADER = 12'h030;
  localparam logic [11:0] REG_FRAMES_DECODED = 12'h040;
  localparam logic [11:0] REG_FRAMES_ABORTED = 12'h044;
  localparam logic [11:0] REG_SYMBOLS_IN = 12'h048;
  localparam logic [11:0] REG_SYMBOLS_DROPPED = 12'h04C;
  localparam logic [11:0] REG_FRAMES_SENT = 12'h050;
  localparam logic [11:0] REG_FRAMES_ERASED = 12'h054;

  localparam logic [31:0] ID_VALUE = 32'h564D_4431;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int STATUS_QUIESCE_DONE = 0;
  localparam int STATUS_SYNC_LOCKED = 1;
  localparam int STATUS_ADC_CLOCK_STOPPED = 2;
  localparam int STATUS_FEC_IDLE = 3;

  // Minimum reset lengths in cycles of each domain's own clock
  localparam int RESET_CORE_CYCLES = 3;
  localparam int RESET_CFG_CYCLES = 3;
  localparam int RESET_ADC_CYCLES = 1;
  localparam int RESET_FEC_CYCLES = 1;

  // Offsets after a clock edge at which the bench drives and samples
  // The simulator may apply the design's edge updates before a bench process that waited on the same
  // edge resumes, so every drive and sample happens a little after the edge instead.
  localparam real READY_DELAY = 0.5;
  localparam real DRIVE_DELAY = 1.0;
  localparam real MONITOR_DELAY = 2.0;

  // Run control
  string test_name = "workload";
  int seed = 1;
  int fail_count = 0;
  bit setup_done = 1'b0;
  real watchdog_us = 400.0;

  // Clock periods and start offsets (ns)
  real core_period = 8.333;
  real adc_period = 10.417;
  real fec_period = 10.0;
  real adc_start = 1.7;
  real fec_start = 3.1;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_fec = 1'b0;

  bit core_enable = 1'b1;
  bit adc_enable = 1'b1;
  bit fec_enable = 1'b1;

  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_fec_n = 1'b0;

  // Symbol input
  logic in_valid = 1'b0;
  logic [9:0] in_i = '0;
  logic [9:0] in_q = '0;

  // Output stream
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [15:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [8:0] m_axis_tuser;

  // Control bus
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  // Test ports, in functional mode unless a run sets test_mode
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  demod dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .clk_adc(clk_adc),
    .clk_fec(clk_fec),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_adc_n(rst_adc_n),
    .rst_fec_n(rst_fec_n),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Report and finish
  function automatic void fail(input string message);
    fail_count++;
    $display("BENCH ERROR %0t: %s", $realtime, message);
    if (fail_count >= 20) begin
      $display("BENCH FAIL: %0d errors, run %s stopped", fail_count, test_name);
      $fatal(1, "run %s failed", test_name);
    end
  endfunction

  // End with a non-zero exit status on failure
  // $finish always exits with status 0, so a failed run stops through $fatal once BENCH FAIL is printed.
  function automatic void finish_bench();
    if (fail_count == 0) begin
      $display("run %s done at %0t after %0d clk_core cycles", test_name, $realtime, core_cycles);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", fail_count, test_name);
      $fatal(1, "run %s failed", test_name);
    end
  endfunction

  // Count clk_core cycles
  longint core_cycles = 0;

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  // Generate clk_core and clk_cfg
  // Both come from one loop so that every clk_cfg edge meets a clk_core rising edge. clk_core is
  // gated low while stopped and clk_cfg keeps running.
  initial begin
    wait (setup_done);
    forever begin
      clk_cfg = ~clk_cfg;
      if (core_enable) clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  // Generate clk_adc
  // A stopped clock restarts at the moment it is enabled again, so a restart can move its phase.
  initial begin
    wait (setup_done);
    #(adc_start);
    forever begin
      if (!adc_enable) wait (adc_enable);
      clk_adc = 1'b1;
      #(adc_period / 2.0);
      clk_adc = 1'b0;
      #(adc_period / 2.0);
    end
  end

  // Generate clk_fec
  initial begin
    wait (setup_done);
    #(fec_start);
    forever begin
      if (!fec_enable) wait (fec_enable);
      clk_fec = 1'b1;
      #(fec_period / 2.0);
      clk_fec = 1'b0;
      #(fec_period / 2.0);
    end
  end

  // Cycle waits
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
  endtask

  task automatic wait_adc(input int cycles);
    repeat (cycles) @(posedge clk_adc);
  endtask

  task automatic wait_fec(input int cycles);
    repeat (cycles) @(posedge clk_fec);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  `include "tb_case.svh"
  `include "tb_axil.svh"
  `include "tb_stream.svh"
  `include "tb_protocol.svh"
  `include "tb_resets.svh"
  `include "tb_runs.svh"

  // Watchdog
  initial begin
    wait (setup_done);
    forever begin
      #1000.0;
      if ($realtime > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog: run %s still busy after %0.1f us", test_name, watchdog_us));
        finish_bench();
      end
    end
  end

  // Select and start the run
  initial begin
    real value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    if ($value$plusargs("adc_phase=%f", value)) adc_start = value;
    if ($value$plusargs("rate=%f", value)) run_rate = value >= 60.0 ? RATE_FULL : value;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    $display("run %s: seed %0d, clk_core period %0.3f ns, clk_adc starts at %0.2f ns", test_name, seed,
             core_period, adc_start);
    setup_done = 1'b1;
    run_test(test_name);
    finish_bench();
  end

endmodule
