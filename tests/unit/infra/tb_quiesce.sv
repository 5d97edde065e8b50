// Quiesce handshake bench

`timescale 1ps / 1ps

module tb_quiesce;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_fec = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_fec_n = 1'b0;
  logic adc_running = 1'b1;

  // Generate clk_cfg as clk_core divided by two, edge-aligned
  always #4166 clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;
  always #5208 clk_adc = adc_running ? ~clk_adc : clk_adc;
  always #5000 clk_fec = ~clk_fec;

  logic        in_valid = 1'b0;
  logic [9:0]  in_i = '0;
  logic [9:0]  in_q = '0;
  logic        m_axis_tvalid;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [8:0]  m_axis_tuser;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic [7:0]  scan_out;

  demod dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_adc        (clk_adc),
    .clk_fec        (clk_fec),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_adc_n      (rst_adc_n),
    .rst_fec_n      (rst_fec_n),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;

  int checks = 0;
  int failures = 0;
  int done_drops = 0;
  bit watch_done = 1'b0;

  task automatic check(input string name, input bit ok);
    checks++;
    if (ok) begin
      $display("CHECK %s PASS", name);
    end else begin
      failures++;
      $display("CHECK %s FAIL", name);
    end
  endtask

  // Send noise at about 40 Msym/s, so the core searches and takes words
  always @(posedge clk_adc) begin
    in_valid <= $urandom_range(99) < 42;
    in_i <= 10'($urandom_range(1023));
    in_q <= 10'($urandom_range(1023));
  end

  // Count every core cycle in which a held QUIESCE_DONE has dropped
  always @(posedge clk_core) begin
    if (watch_done && dut.quiesce_done !== 1'b1) begin
      done_drops++;
    end
  end

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(posedge clk_cfg);
    awvalid <= 1'b1;
    awaddr <= address;
    wvalid <= 1'b1;
    wdata <= data;
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      if (awvalid && awready) begin
        address_done = 1'b1;
        awvalid <= 1'b0;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
        wvalid <= 1'b0;
      end
    end
    bready <= 1'b1;
    @(posedge clk_cfg iff bvalid);
    bready <= 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    @(posedge clk_cfg);
    arvalid <= 1'b1;
    araddr <= address;
    @(posedge clk_cfg iff arready);
    arvalid <= 1'b0;
    rready <= 1'b1;
    @(posedge clk_cfg iff rvalid);
    data = rdata;
    rready <= 1'b0;
  endtask

  // Poll STATUS until QUIESCE_DONE has the given value
  task automatic wait_done(input logic value, output bit seen);
    logic [31:0] status;
    seen = 1'b0;
    for (int poll = 0; poll < 100 && !seen; poll++) begin
      read_register(REG_STATUS, status);
      seen = status[0] === value;
    end
  endtask

  initial begin
    bit seen;
    int symbols_before;

    repeat (4) @(posedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_fec_n = 1'b1;
    repeat (200) @(posedge clk_core);

    $display("QUIESCE set with traffic running");
    check("core_takes_input", dut.symbols_in > 0);
    write_register(REG_CONTROL, 32'h1);
    wait_done(1'b1, seen);
    check("done_rises", seen);
    symbols_before = dut.symbols_in;
    watch_done = 1'b1;

    $display("rst_adc_n pulses while quiesced");
    for (int round = 0; round < 8; round++) begin
      repeat ($urandom_range(60, 20)) @(posedge clk_core);
      #($urandom_range(9999));
      rst_adc_n = 1'b0;
      #($urandom_range(30000, 11000));
      rst_adc_n = 1'b1;
    end
    repeat (100) @(posedge clk_core);
    check("done_held_over_adc_resets", done_drops == 0);

    $display("clk_adc stopped while quiesced");
    adc_running = 1'b0;
    repeat (100) @(posedge clk_core);
    adc_running = 1'b1;
    repeat (100) @(posedge clk_core);
    check("done_held_over_clock_stop", done_drops == 0);
    check("no_symbol_taken", dut.symbols_in == symbols_before);

    $display("QUIESCE cleared");
    watch_done = 1'b0;
    write_register(REG_CONTROL, 32'h0);
    wait_done(1'b0, seen);
    check("done_falls", seen);
    repeat (200) @(posedge clk_core);
    check("core_takes_input_again", dut.symbols_in > symbols_before);

    $display("QUIESCE set again");
    write_register(REG_CONTROL, 32'h1);
    wait_done(1'b1, seen);
    check("done_rises_again", seen);

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
