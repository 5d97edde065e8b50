// Header correlator and decoder testbench

`timescale 1ns / 1ps

module demod_header_tb;

  localparam logic [11:0] REG_SYNC_CONFIG = 12'h018;
  localparam logic [11:0] REG_LAST_HEADER = 12'h030;
  localparam logic [11:0] REG_FRAMES_DECODED = 12'h040;

  // Header codes (ETSI EN 302 307-1, sections 5.5.2.1 and 5.5.2.4)
  localparam logic [25:0] SOF = 26'h18D2E82;
  localparam logic [63:0] PLSC_SCRAMBLE = 64'h719D83C953422DFA;

  // MODCOD 28 short frames without pilots carry 36 slots of 90 symbols after the header
  localparam int MODCOD = 28;
  localparam bit SHORT_FRAME = 1'b1;
  localparam int PAYLOAD = 3240;
  localparam logic [31:0] LAST_HEADER_SENT = 32'h0000_003C;

  string test_name = "threshold";
  int fail_count = 0;
  real core_period = 8.333;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_fec = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_fec_n = 1'b0;

  logic in_valid = 1'b0;
  logic [9:0] in_i = '0;
  logic [9:0] in_q = '0;

  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [15:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [8:0] m_axis_tuser;

  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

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

  function automatic void fail(input string message);
    fail_count++;
    $display("BENCH ERROR %0t: %s", $realtime, message);
  endfunction

  // Generate the clocks
  // clk_cfg toggles on every clk_core rising edge, so the two stay edge-aligned.
  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #1.7;
    forever #(10.417 / 2.0) clk_adc = ~clk_adc;
  end

  initial begin
    #3.1;
    forever #(10.0 / 2.0) clk_fec = ~clk_fec;
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog at %0t in run %s", $realtime, test_name);
    $fatal(1, "watchdog");
  end

  // Access a register
  // Ready and valid outputs come from registers, so they are sampled at the falling clk_cfg edge.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_taken;
    bit data_taken;
    @(posedge clk_cfg);
    #1.0;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    while (!(address_done && data_done)) begin
      @(negedge clk_cfg);
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      @(posedge clk_cfg);
      #1.0;
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
    end
    do @(negedge clk_cfg); while (!s_axil_bvalid);
    if (s_axil_bresp != 2'b00) fail($sformatf("write to 0x%03h answered %0d", address, s_axil_bresp));
    @(posedge clk_cfg);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit address_taken;
    @(posedge clk_cfg);
    #1.0;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    do begin
      @(negedge clk_cfg);
      address_taken = s_axil_arready;
      @(posedge clk_cfg);
      #1.0;
    end while (!address_taken);
    s_axil_arvalid = 1'b0;
    do @(negedge clk_cfg); while (!s_axil_rvalid);
    data = s_axil_rdata;
    if (s_axil_rresp != 2'b00) fail($sformatf("read of 0x%03h answered %0d", address, s_axil_rresp));
    @(posedge clk_cfg);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    $display("run %s: %s reads 0x%0h", test_name, name, value);
    if (value !== expected) fail($sformatf("%s reads 0x%0h, expected 0x%0h", name, value, expected));
  endtask

  // Send one symbol every third clk_adc cycle (32 Msym/s)
  task automatic send_symbol(input int i_value, input int q_value);
    @(posedge clk_adc);
    #1.0;
    in_valid = 1'b1;
    in_i = 10'(i_value);
    in_q = 10'(q_value);
    @(posedge clk_adc);
    #1.0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    @(posedge clk_adc);
  endtask

  function automatic int round_to_int(input real value);
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
  endfunction

  // Transmitted bit of header symbol k, from the SOF or the scrambled PLS code without pilots
  function automatic bit header_bit(input int k);
    int pair;
    int word;
    if (k < 26) return SOF[25 - k];
    pair = (k - 26) / 2;
    word = 0;
    for (int b = 0; b < 5; b++) word |= ((MODCOD >> (4 - b)) & 1) << b;
    return ^(5'(word) & 5'(pair)) ^ SHORT_FRAME ^ PLSC_SCRAMBLE[63 - (k - 26)];
  endfunction

  // Radius and phase of the SOF, of SOF symbols 10 to 15 and of the PLS code
  real sof_radius = 400.0;
  real sof_phase = 0.0;
  real middle_radius = 400.0;
  real middle_phase = 0.0;
  real plsc_radius = 400.0;
  real plsc_phase = 0.0;

  // Send a pi/2-BPSK header of that shape and a payload of zeros
  task automatic send_frame();
    real angle;
    real radius;
    real phase;
    real sign;
    for (int k = 0; k < 90; k++) begin
      sign = header_bit(k) ? -1.0 : 1.0;
      if (k >= 26) begin
        radius = plsc_radius;
        phase = plsc_phase;
      end else if (k >= 10 && k <= 15) begin
        radius = middle_radius;
        phase = middle_phase;
      end else begin
        radius = sof_radius;
        phase = sof_phase;
      end
      angle = (phase / 180.0 + ((k % 2 == 0) ? 0.25 : 0.75)) * 3.14159265358979;
      send_symbol(round_to_int(sign * radius * $cos(angle)), round_to_int(sign * radius * $sin(angle)));
    end
    repeat (PAYLOAD) send_symbol(0, 0);
  endtask

  // Release the resets, rst_fec_n last as at power-up
  task automatic reset_all();
    repeat (8) @(posedge clk_cfg);
    #1.1;
    rst_cfg_n = 1'b1;
    @(posedge clk_core);
    #1.1;
    rst_core_n = 1'b1;
    @(posedge clk_adc);
    #1.1;
    rst_adc_n = 1'b1;
    @(posedge clk_fec);
    #1.1;
    rst_fec_n = 1'b1;
    repeat (8) @(posedge clk_cfg);
  endtask

  // Send headers against thresholds just under their metric
  // A clean header at radius 400 puts all 25 SOF and 32 PLSC terms of the correlator at 3, 171 in all,
  // and at radius 180 at 2, 114 in all. The thresholds of 168 and 112 let through no partial sum
  // that is 3 or more too small. The two radii set different bits of the partial sums.
  task automatic run_threshold();
    write_register(REG_SYNC_CONFIG, 32'd168);
    $display("run %s: SYNC_CONFIG THRESHOLD 168, radius 400", test_name);
    sof_radius = 400.0;
    middle_radius = 400.0;
    plsc_radius = 400.0;
    repeat (200) send_symbol(0, 0);
    for (int frame = 1; frame <= 3; frame++) begin
      send_frame();
      $display("run %s: frame %0d sent", test_name, frame);
    end
    repeat (400) send_symbol(0, 0);
    expect_register(REG_FRAMES_DECODED, 32'd3, "FRAMES_DECODED");

    write_register(REG_SYNC_CONFIG, 32'd112);
    $display("run %s: SYNC_CONFIG THRESHOLD 112, radius 180", test_name);
    sof_radius = 180.0;
    middle_radius = 180.0;
    plsc_radius = 180.0;
    for (int frame = 4; frame <= 6; frame++) begin
      send_frame();
      $display("run %s: frame %0d sent", test_name, frame);
    end
    repeat (400) send_symbol(0, 0);
    expect_register(REG_FRAMES_DECODED, 32'd6, "FRAMES_DECODED");
  endtask

  // Check the SOF reference over all 26 symbols with a weak PLS code
  // SOF symbols 10 to 15 are sent at radius 450 and 90 degrees, the other 20 at radius 200 and 0
  // degrees, so the reference (about 5,640 and 3,816) lies on the diagonal. Without symbols 10 to 15
  // it would lie on the real axis. The PLS code at radius 20 and 45 degrees projects each pair to
  // about 80 on the diagonal, +1 or -2 after the shift by 6, and to about 40 on the axis, where the
  // sent word would tie with word 0. The header still reaches a metric of 51 and no other position
  // more than 19.
  task automatic run_reference();
    write_register(REG_SYNC_CONFIG, 32'd40);
    $display("run %s: SYNC_CONFIG THRESHOLD 40", test_name);
    sof_radius = 200.0;
    middle_radius = 450.0;
    middle_phase = 90.0;
    plsc_radius = 20.0;
    plsc_phase = 45.0;
    repeat (200) send_symbol(0, 0);
    send_frame();
    $display("run %s: frame 1 sent", test_name);
    expect_register(REG_LAST_HEADER, LAST_HEADER_SENT, "LAST_HEADER");
    send_frame();
    $display("run %s: frame 2 sent", test_name);
    repeat (400) send_symbol(0, 0);
    expect_register(REG_LAST_HEADER, LAST_HEADER_SENT, "LAST_HEADER");
    expect_register(REG_FRAMES_DECODED, 32'd2, "FRAMES_DECODED");
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    $display("run %s: clk_core period %0.3f ns", test_name, core_period);
    reset_all();
    case (test_name)
      "threshold": run_threshold();
      "reference": run_reference();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (fail_count == 0) begin
      $display("run %s done at %0t", test_name, $realtime);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", fail_count, test_name);
      $fatal(1, "run %s failed", test_name);
    end
  end

endmodule
