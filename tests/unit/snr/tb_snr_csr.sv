// Signal-to-noise register unit testbench

module tb_snr_csr;
  import demod_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_crossing_n = 1'b0;

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  settings_t   settings;
  logic        quiesce;
  logic [11:0] lock_threshold;
  logic [2:0]  lock_window;
  logic [3:0]  snr_window;
  logic [7:0]  clear_request;
  logic [7:0]  clear_ack = '0;
  logic [7:0]  snr_sequence = '0;
  logic [23:0] snr_signal = '0;
  logic [23:0] snr_noise = '0;

  csr dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_crossing_n    (rst_crossing_n),
    .scan_en           (1'b0),
    .s_axil_awvalid    (awvalid),
    .s_axil_awready    (awready),
    .s_axil_awaddr     (awaddr),
    .s_axil_wvalid     (wvalid),
    .s_axil_wready     (wready),
    .s_axil_wdata      (wdata),
    .s_axil_wstrb      (wstrb),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (1'b1),
    .s_axil_bresp      (bresp),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_araddr     (araddr),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (1'b1),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp),
    .settings          (settings),
    .quiesce           (quiesce),
    .lock_threshold    (lock_threshold),
    .lock_window       (lock_window),
    .snr_window        (snr_window),
    .clear_request     (clear_request),
    .clear_ack         (clear_ack),
    .quiesce_done      (1'b0),
    .sync_locked       (1'b0),
    .adc_clock_stopped (1'b0),
    .fec_idle          (1'b0),
    .carrier_locked    (1'b0),
    .lock_lost         (1'b0),
    .lock_metric       (12'h0AB),
    .last_header       (7'h11),
    .frames_decoded    (16'h2222),
    .frames_aborted    (16'h3333),
    .symbols_in        (32'h4444_4444),
    .symbols_dropped   (16'h5555),
    .frames_sent       (16'h6666),
    .frames_erased     (16'h7777),
    .snr_sequence      (snr_sequence),
    .snr_signal        (snr_signal),
    .snr_noise         (snr_noise)
  );

  always #5 clk = ~clk;

  int checks = 0;
  int failures = 0;

  task automatic check(input string name, input bit ok, input string detail = "");
    checks++;
    if (ok) begin
      $display("PASS %s", name);
    end else begin
      failures++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    tick();
    while (awvalid || wvalid) begin
      if (awready) awvalid = 1'b0;
      if (wready) wvalid = 1'b0;
      tick();
    end
    while (!bvalid) tick();
    response = bresp;
    tick();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    arvalid = 1'b1;
    araddr = address;
    tick();
    while (!arready) tick();
    arvalid = 1'b0;
    while (!rvalid) tick();
    data = rdata;
    response = rresp;
    tick();
  endtask

  task automatic expect_read(input string name, input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    logic [1:0]  response;
    read_register(address, data, response);
    check(name, data == want && response == 2'b00,
          $sformatf("read 0x%08h resp %0d, want 0x%08h resp 0", data, response, want));
  endtask

  // Core side of request 7, acknowledging a cycle after it sees the request
  int core_clears = 0;
  bit acknowledge = 1'b1;

  always @(posedge clk) begin
    if (clear_request[7] && !clear_ack[7] && acknowledge) core_clears++;
    clear_ack[7] <= clear_request[7] && acknowledge;
  end

  initial begin
    logic [1:0]  response;
    logic [31:0] data;

    repeat (3) tick();
    rst_n = 1'b1;
    rst_crossing_n = 1'b1;
    repeat (2) tick();

    // Identity and reset values
    expect_read("ID reads 0x564D4434", 12'h000, 32'h564D_4434);
    expect_read("SNR_CONFIG resets to WINDOW 6", 12'h02C, 32'h0000_0006);
    check("WINDOW output resets to 6", snr_window == 4'd6, $sformatf("%0d", snr_window));
    expect_read("SNR_SIGNAL reads 0 after reset", 12'h058, 32'h0);
    expect_read("SNR_NOISE reads 0 after reset", 12'h05C, 32'h0);

    // WINDOW writes, strobes and unused bits
    write_register(12'h02C, 32'hFFFF_FFF3, 4'hF, response);
    check("SNR_CONFIG write answers OKAY", response == 2'b00);
    expect_read("SNR_CONFIG keeps WINDOW only", 12'h02C, 32'h0000_0003);
    check("WINDOW output follows the write", snr_window == 4'd3, $sformatf("%0d", snr_window));
    write_register(12'h02C, 32'h0000_000C, 4'hE, response);
    expect_read("SNR_CONFIG ignores a write without byte 0", 12'h02C, 32'h0000_0003);
    write_register(12'h02C, 32'h0000_000F, 4'h1, response);
    expect_read("SNR_CONFIG takes WINDOW 15", 12'h02C, 32'h0000_000F);
    expect_read("LOCK_CONFIG unchanged by SNR_CONFIG", 12'h024, {17'd0, 3'd4, 12'd1024});

    // Read-only estimate with the sequence count in both registers
    snr_sequence = 8'hA5;
    snr_signal = 24'hFD2F00;
    snr_noise = 24'h19_5000;
    tick();
    expect_read("SNR_SIGNAL holds SEQ and SIGNAL", 12'h058, 32'hA5FD_2F00);
    expect_read("SNR_NOISE holds SEQ and NOISE", 12'h05C, 32'hA519_5000);
    write_register(12'h058, 32'h1234_5678, 4'hF, response);
    check("SNR_SIGNAL write answers OKAY", response == 2'b00);
    expect_read("SNR_SIGNAL ignores writes", 12'h058, 32'hA5FD_2F00);
    snr_sequence = 8'h3C;
    tick();
    expect_read("SNR_SIGNAL follows SEQ", 12'h058, 32'h3CFD_2F00);
    expect_read("SNR_NOISE follows SEQ", 12'h05C, 32'h3C19_5000);

    // Clear request 7 held until the core acknowledges
    acknowledge = 1'b0;
    write_register(12'h00C, 32'h0000_0080, 4'h1, response);
    check("COUNTER_CLEAR bit 7 raises request 7 alone", clear_request == 8'h80, $sformatf("0x%02h", clear_request));
    repeat (5) tick();
    check("request 7 holds until acknowledged", clear_request[7]);
    acknowledge = 1'b1;
    repeat (4) tick();
    check("request 7 falls after the acknowledge", !clear_request[7]);
    check("one clear reaches the core", core_clears == 1, $sformatf("%0d", core_clears));
    expect_read("COUNTER_CLEAR reads 0", 12'h00C, 32'h0);
    write_register(12'h00C, 32'h0000_007F, 4'h1, response);
    repeat (4) tick();
    check("bits 0 to 6 leave request 7 alone", core_clears == 1, $sformatf("%0d", core_clears));

    // The configuration reset restores WINDOW and drops a pending request
    acknowledge = 1'b0;
    write_register(12'h00C, 32'h0000_0080, 4'h1, response);
    check("request 7 pending before the reset", clear_request[7]);
    rst_n = 1'b0;
    rst_crossing_n = 1'b0;
    repeat (2) tick();
    check("WINDOW returns to 6 in reset", snr_window == 4'd6, $sformatf("%0d", snr_window));
    check("request 7 is lost in reset", !clear_request[7]);
    rst_n = 1'b1;
    rst_crossing_n = 1'b1;
    acknowledge = 1'b1;
    repeat (2) tick();
    expect_read("SNR_CONFIG reads 6 after the configuration reset", 12'h02C, 32'h0000_0006);
    expect_read("SNR_SIGNAL keeps the core's value across it", 12'h058, 32'h3CFD_2F00);

    $display("tb_snr_csr: %0d checks, %0d failed", checks, failures);
    if (failures != 0) $error("tb_snr_csr: %0d checks failed", failures);
    $finish;
  end

endmodule
