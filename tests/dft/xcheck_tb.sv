// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF_NS = 4.1665;
  localparam real ADC_HALF_NS = 5.2085;
  localparam real FEC_HALF_NS = 5.0;
  localparam int  SETTLE_EDGES = 3;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_fec = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic rst_adc_n = 1'b1;
  logic rst_fec_n = 1'b1;

  logic        m_axis_tvalid;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [8:0]  m_axis_tuser;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arready;
  logic        s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic [7:0]  scan_out;

  // Inputs stay idle: no symbol, no bus request, the decoder ready
  demod dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_adc        (clk_adc),
    .clk_fec        (clk_fec),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_adc_n      (rst_adc_n),
    .rst_fec_n      (rst_fec_n),
    .in_valid       (1'b0),
    .in_i           (10'd0),
    .in_q           (10'd0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  // clk_cfg toggles in the same step as clk_core rises, so that the two stay
  // edge-aligned with no delta race between them.
  initial begin
    forever begin
      #(CORE_HALF_NS);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_HALF_NS);
      clk_core = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever #(ADC_HALF_NS) clk_adc = ~clk_adc;
  end

  initial begin
    #3.3;
    forever #(FEC_HALF_NS) clk_fec = ~clk_fec;
  end

  // Checking windows, one per output clock
  bit check_core;
  bit check_cfg;
  bit check_fec;
  int edges_core;
  int edges_cfg;
  int edges_fec;

  always @(posedge clk_core) edges_core++;
  always @(posedge clk_cfg) edges_cfg++;
  always @(posedge clk_fec) edges_fec++;

  localparam int OUTPUTS = 11;
  string output_name [OUTPUTS] = '{"m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "s_axil_awready",
                                   "s_axil_wready", "s_axil_bvalid", "s_axil_bresp", "s_axil_arready",
                                   "s_axil_rvalid", "s_axil_rresp", "scan_out"};
  int checked [OUTPUTS];
  int unknown [OUTPUTS];

  // Count a sample of one output
  function automatic void sample(int index, bit is_unknown);
    checked[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        $display("xcheck: %s unknown at %0.3f ns", output_name[index], $realtime);
      end
      unknown[index]++;
    end
  endfunction

  // Sample each output on the falling edge of its own clock
  always @(negedge clk_fec) begin
    if (check_fec) begin
      sample(0, $isunknown(m_axis_tvalid));
      sample(1, $isunknown(m_axis_tlast));
      sample(2, $isunknown(m_axis_tuser));
    end
  end

  always @(negedge clk_cfg) begin
    if (check_cfg) begin
      sample(3, $isunknown(s_axil_awready));
      sample(4, $isunknown(s_axil_wready));
      sample(5, $isunknown(s_axil_bvalid));
      sample(6, $isunknown(s_axil_bresp));
      sample(7, $isunknown(s_axil_arready));
      sample(8, $isunknown(s_axil_rvalid));
      sample(9, $isunknown(s_axil_rresp));
    end
  end

  always @(negedge clk_core) begin
    if (check_core) begin
      sample(10, $isunknown(scan_out));
    end
  end

  // Open the windows a few edges after the last release
  task automatic open_windows();
    int core_start;
    int cfg_start;
    int fec_start;
    core_start = edges_core + SETTLE_EDGES;
    cfg_start = edges_cfg + SETTLE_EDGES;
    fec_start = edges_fec + SETTLE_EDGES;
    fork
      begin
        wait (edges_core >= core_start);
        check_core = 1'b1;
      end
      begin
        wait (edges_cfg >= cfg_start);
        check_cfg = 1'b1;
      end
      begin
        wait (edges_fec >= fec_start);
        check_fec = 1'b1;
      end
    join_none
  endtask

  // Pulse the chosen resets together, each for its own length
  task automatic pulse_resets(string label, bit [3:0] chosen, real core_ns, real cfg_ns, real adc_ns,
                              real fec_ns);
    $display("xcheck: asserting %s at %0.3f ns", label, $realtime);
    fork
      if (chosen[0]) begin
        rst_core_n = 1'b0;
        #(core_ns) rst_core_n = 1'b1;
      end
      if (chosen[1]) begin
        rst_cfg_n = 1'b0;
        #(cfg_ns) rst_cfg_n = 1'b1;
      end
      if (chosen[2]) begin
        rst_adc_n = 1'b0;
        #(adc_ns) rst_adc_n = 1'b1;
      end
      if (chosen[3]) begin
        rst_fec_n = 1'b0;
        #(fec_ns) rst_fec_n = 1'b1;
      end
    join
    $display("xcheck: %s released at %0.3f ns", label, $realtime);
  endtask

  initial begin
    string scenario;
    string omit;
    real core_ns;
    real cfg_ns;
    real adc_ns;
    real fec_ns;
    int cycles;
    int failed;
    bit [3:0] together;
    bit [3:0] alone;

    // Read the scenario and the minimum lengths
    if (!$value$plusargs("scenario=%s", scenario)) $fatal(1, "xcheck: no +scenario");
    if (!$value$plusargs("rst_core_ns=%f", core_ns)) $fatal(1, "xcheck: no +rst_core_ns");
    if (!$value$plusargs("rst_cfg_ns=%f", cfg_ns)) $fatal(1, "xcheck: no +rst_cfg_ns");
    if (!$value$plusargs("rst_adc_ns=%f", adc_ns)) $fatal(1, "xcheck: no +rst_adc_ns");
    if (!$value$plusargs("rst_fec_ns=%f", fec_ns)) $fatal(1, "xcheck: no +rst_fec_ns");
    cycles = 400;
    void'($value$plusargs("cycles=%d", cycles));
    omit = "";
    void'($value$plusargs("omit=%s", omit));
    if (!(scenario inside {"all", "core", "cfg", "adc", "fec"})) $fatal(1, "xcheck: unknown scenario %s", scenario);
    $display("xcheck: scenario %s, minimum lengths core %0.1f, cfg %0.1f, adc %0.1f, fec %0.1f ns",
             scenario, core_ns, cfg_ns, adc_ns, fec_ns);

    // Leave one reset out to see the check fail
    together = 4'b1111;
    case (omit)
      "":     ;
      "core": together[0] = 1'b0;
      "cfg":  together[1] = 1'b0;
      "adc":  together[2] = 1'b0;
      "fec":  together[3] = 1'b0;
      default: $fatal(1, "xcheck: unknown reset %s to omit", omit);
    endcase
    if (omit != "") $display("xcheck: leaving rst_%s_n unasserted", omit);

    // Reset from an unknown state as the clocks start
    // The design's assertions fail on the unknown state of a domain that has
    // not been reset yet, so they stay off until the reset under test ends.
    $assertoff(0, dut);
    if (scenario == "all") begin
      pulse_resets("all resets", together, core_ns, cfg_ns, adc_ns, fec_ns);
      $asserton(0, dut);
      open_windows();
    end else begin
      alone = scenario == "core" ? 4'b0001 : scenario == "cfg" ? 4'b0010 : scenario == "adc" ? 4'b0100 : 4'b1000;

      // Bring up the other domains first, leaving this one unknown
      pulse_resets("the other resets", together & ~alone, core_ns, cfg_ns, adc_ns, fec_ns);

      // Pulse this reset alone at an instant off every clock edge
      #1000.37;
      pulse_resets({"rst_", scenario, "_n alone"}, alone, core_ns, cfg_ns, adc_ns, fec_ns);
      $asserton(0, dut);
      open_windows();

      // Pulse it again with every domain known
      #1000.59;
      pulse_resets({"rst_", scenario, "_n alone"}, alone, core_ns, cfg_ns, adc_ns, fec_ns);
    end

    // Run idle for the checking window
    repeat (cycles) @(posedge clk_cfg);
    repeat (SETTLE_EDGES) @(posedge clk_cfg);

    // Report each output
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("xcheck: %s checked %0d unknown %0d %s", output_name[index], checked[index], unknown[index],
               (unknown[index] == 0 && checked[index] >= cycles) ? "PASS" : "FAIL");
      if (unknown[index] != 0 || checked[index] < cycles) failed++;
    end
    $display("xcheck: %0d passed, %0d failed", OUTPUTS - failed, failed);
    if (failed != 0) $error("xcheck: scenario %s has %0d outputs unknown or unchecked", scenario, failed);
    $finish;
  end

endmodule
