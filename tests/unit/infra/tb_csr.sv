// Control register unit bench

`timescale 1ps / 1ps

module tb_csr;

  import demod_pkg::*;

  logic        clk_cfg = 1'b0;
  logic        clk_core = 1'b0;
  logic        clk_fec = 1'b0;
  logic        fec_running = 1'b1;
  logic        rst_cfg_port_n = 1'b0;
  logic        fec_rst_n = 1'b0;
  logic        cfg_rst_n;
  logic        cfg_crossing_sync;
  logic        cfg_crossing_rst_n;

  // clk_cfg is clk_core divided by two, edge aligned
  always #4166 clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;
  always #5000 clk_fec = fec_running ? ~clk_fec : clk_fec;

  reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .async_rst_n (rst_cfg_port_n),
    .test_mode   (1'b0),
    .rst_n       (cfg_rst_n)
  );

  sync_bit u_cfg_crossing (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (rst_cfg_port_n),
    .q     (cfg_crossing_sync)
  );

  assign cfg_crossing_rst_n = cfg_crossing_sync;

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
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

  settings_t   settings;
  logic        quiesce;
  logic [5:0]  clear_request;
  logic [5:0]  clear_ack;
  logic [2:0]  core_ack = '0;
  logic [2:0]  async_ack;
  logic [15:0] frames_sent;
  logic [15:0] unused_erased;
  logic [15:0] unused_dropped;
  logic        fec_event = 1'b0;

  assign clear_ack = {async_ack, core_ack};

  csr dut (
    .clk               (clk_cfg),
    .rst_n             (cfg_rst_n),
    .rst_crossing_n    (cfg_crossing_rst_n),
    .s_axil_awvalid    (awvalid),
    .s_axil_awready    (awready),
    .s_axil_awaddr     (awaddr),
    .s_axil_wvalid     (wvalid),
    .s_axil_wready     (wready),
    .s_axil_wdata      (wdata),
    .s_axil_wstrb      (wstrb),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (bready),
    .s_axil_bresp      (bresp),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_araddr     (araddr),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (rready),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp),
    .settings          (settings),
    .quiesce           (quiesce),
    .clear_request     (clear_request),
    .clear_ack         (clear_ack),
    .quiesce_done      (1'b1),
    .sync_locked       (1'b0),
    .adc_clock_stopped (1'b1),
    .fec_idle          (1'b0),
    .last_header       (7'h55),
    .frames_decoded    (16'h1234),
    .frames_aborted    (16'h5678),
    .symbols_in        (32'h9ABC_DEF0),
    .symbols_dropped   (unused_dropped),
    .frames_sent       (frames_sent),
    .frames_erased     (unused_erased)
  );

  // One counter of an asynchronous domain, with its clear across clocks
  gray_counter_sync u_frames_sent (
    .source_clk    (clk_fec),
    .source_rst_n  (fec_rst_n),
    .event_pulse   (fec_event),
    .read_clk      (clk_cfg),
    .read_rst_n    (cfg_rst_n),
    .clear_request (clear_request[4]),
    .clear_ack     (async_ack[1]),
    .value         (frames_sent)
  );

  assign async_ack[0] = clear_request[3];
  assign async_ack[2] = clear_request[5];
  assign unused_dropped = 16'h0BAD;
  assign unused_erased = 16'h0E0E;

  always @(posedge clk_fec) begin
    fec_event <= ($urandom_range(9) == 0);
  end

  // Core side of the clear handshake, acting once per rising request
  int core_clears [3];

  always @(posedge clk_core) begin
    for (int k = 0; k < 3; k++) begin
      if (clear_request[k] && !core_ack[k]) begin
        core_clears[k]++;
      end
    end
    core_ack <= clear_request[2:0];
  end

  int checks = 0;
  int failures = 0;
  int ready_percent = 60;
  int protocol_errors = 0;

  task automatic check(input string name, input bit ok);
    checks++;
    if (ok) begin
      $display("CHECK %s PASS", name);
    end else begin
      failures++;
      $display("CHECK %s FAIL", name);
    end
  endtask

  // Random ready drops on the response channels
  always @(posedge clk_cfg) begin
    bready <= ($urandom_range(99) < ready_percent);
    rready <= ($urandom_range(99) < ready_percent);
  end

  // Responses hold while stalled
  logic        b_stalled = 1'b0;
  logic [1:0]  b_held;
  logic        r_stalled = 1'b0;
  logic [33:0] r_held;

  always @(posedge clk_cfg) begin
    if (b_stalled && (!bvalid || bresp != b_held)) protocol_errors++;
    if (r_stalled && (!rvalid || {rresp, rdata} != r_held)) protocol_errors++;
    b_stalled <= bvalid && !bready;
    b_held <= bresp;
    r_stalled <= rvalid && !rready;
    r_held <= {rresp, rdata};
  end

  // Bus master, driving just after each clk_cfg edge
  task automatic tick();
    @(posedge clk_cfg);
    #1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response);
    int timeout;
    int data_delay;
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    tick();
    repeat ($urandom_range(1)) tick();
    awvalid = 1'b1;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    data_delay = $urandom_range(2);
    address_done = 0;
    data_done = 0;
    timeout = 0;
    while (!(address_done && data_done) && timeout < 1000) begin
      if (!data_done && data_delay == 0) wvalid = 1'b1;
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      tick();
      timeout++;
      if (data_delay > 0) data_delay--;
      if (address_taken) begin
        awvalid = 1'b0;
        address_done = 1;
      end
      if (data_taken) begin
        wvalid = 1'b0;
        data_done = 1;
      end
    end
    response = 2'b11;
    timeout = 0;
    while (timeout < 1000) begin
      bit taken;
      taken = bvalid && bready;
      response = bresp;
      tick();
      timeout++;
      if (taken) break;
    end
    if (timeout >= 1000) response = 2'b11;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int timeout;
    bit taken;
    tick();
    arvalid = 1'b1;
    araddr = address;
    do begin
      taken = arready;
      tick();
    end while (!taken);
    arvalid = 1'b0;
    timeout = 0;
    while (timeout < 1000) begin
      taken = rvalid && rready;
      data = rdata;
      response = rresp;
      tick();
      timeout++;
      if (taken) break;
    end
    if (timeout >= 1000) response = 2'b11;
  endtask

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      12'h004: return 32'h0;
      12'h010: return 32'h6;
      12'h014: return 32'h904;
      12'h018: return 32'd96;
      12'h01C: return 32'h1;
      12'h020: return 32'h1008;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] writable(input logic [11:0] address);
    case (address)
      12'h004: return 32'h1;
      12'h010: return 32'h10F;
      12'h014: return 32'hF0F;
      12'h018: return 32'hFFF;
      12'h01C: return 32'h3FFFF;
      12'h020: return 32'h3FFFF;
      default: return 32'h0;
    endcase
  endfunction

  logic [11:0] settings_addresses [6] = '{12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020};

  task automatic check_defaults(input string label);
    logic [31:0] data;
    logic [1:0]  response;
    bit          ok;
    ok = 1;
    foreach (settings_addresses[n]) begin
      read_register(settings_addresses[n], data, response);
      if (data != reset_value(settings_addresses[n]) || response != 2'b00) begin
        $display("  %h reads %h, expected %h", settings_addresses[n], data, reset_value(settings_addresses[n]));
        ok = 0;
      end
    end
    check(label, ok);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] shadow [6];
    bit          ok;
    bit          ready_seen;

    $display("ready outputs in reset");
    ready_seen = 0;
    repeat (6) begin
      @(posedge clk_cfg);
      ready_seen |= awready | wready | arready;
    end
    check("ready_low_in_reset", !ready_seen);
    @(negedge clk_cfg);
    rst_cfg_port_n = 1'b1;
    fec_rst_n = 1'b1;

    // Access in the first cycle after the reset synchronizer releases
    @(posedge cfg_rst_n);
    #1;
    arvalid = 1'b1;
    araddr = 12'h000;
    while (!arready) tick();
    tick();
    arvalid = 1'b0;
    while (!(rvalid && rready)) tick();
    check("first_access_after_reset", rdata == 32'h564D_4431 && rresp == 2'b00);

    $display("identity and defaults");
    read_register(12'h000, data, response);
    check("id_value", data == 32'h564D_4431 && response == 2'b00);
    check_defaults("reset_values");
    read_register(12'h008, data, response);
    check("status_fields", data == 32'h5 && response == 2'b00);
    read_register(12'h030, data, response);
    check("last_header", data == 32'h55);
    read_register(12'h040, data, response);
    check("frames_decoded", data == 32'h1234);
    read_register(12'h044, data, response);
    check("frames_aborted", data == 32'h5678);
    read_register(12'h048, data, response);
    check("symbols_in", data == 32'h9ABC_DEF0);
    read_register(12'h04C, data, response);
    check("symbols_dropped", data == 32'h0BAD);
    read_register(12'h054, data, response);
    check("frames_erased", data == 32'h0E0E);

    $display("write and read back with strobes");
    ok = 1;
    foreach (settings_addresses[n]) begin
      shadow[n] = reset_value(settings_addresses[n]);
    end
    for (int round = 0; round < 300; round++) begin
      int          pick;
      logic [31:0] value;
      logic [3:0]  strobe;
      logic [31:0] mask;
      pick = $urandom_range(5);
      value = $urandom;
      strobe = 4'($urandom);
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}} & writable(settings_addresses[pick]);
      write_register(settings_addresses[pick], value, strobe, response);
      if (response != 2'b00) ok = 0;
      shadow[pick] = (shadow[pick] & ~mask) | (value & mask);
      pick = $urandom_range(5);
      read_register(settings_addresses[pick], data, response);
      if (data != shadow[pick] || response != 2'b00) begin
        ok = 0;
        $display("  round %0d: %h reads %h, expected %h", round, settings_addresses[pick], data, shadow[pick]);
      end
    end
    check("write_readback_strobes", ok);
    check("settings_outputs", settings.eq_mu == shadow[1][3:0] && settings.loop_ki == shadow[2][11:8] &&
          settings.sync_threshold == shadow[3][11:0] && settings.scramble_x1 == shadow[5][17:0] &&
          quiesce == shadow[0][0]);

    $display("unmapped and read-only addresses");
    read_register(12'h024, data, response);
    check("unmapped_read_slverr", data == 0 && response == 2'b10);
    read_register(12'hFFC, data, response);
    check("top_address_slverr", data == 0 && response == 2'b10);
    write_register(12'h100, 32'hFFFF_FFFF, 4'hF, response);
    check("unmapped_write_slverr", response == 2'b10);
    write_register(12'h000, 32'h0, 4'hF, response);
    read_register(12'h000, data, response);
    check("id_read_only", data == 32'h564D_4431);
    read_register(12'h00C, data, response);
    check("counter_clear_reads_zero", data == 0 && response == 2'b00);

    $display("counter clears");
    write_register(12'h00C, 32'h7, 4'h1, response);
    repeat (10) @(posedge clk_cfg);
    check("core_clear_once", core_clears[0] == 1 && core_clears[1] == 1 && core_clears[2] == 1);
    check("core_clear_released", clear_request[2:0] == 0);
    write_register(12'h00C, 32'h1, 4'h1, response);
    write_register(12'h00C, 32'h1, 4'h1, response);
    repeat (10) @(posedge clk_cfg);
    check("core_clear_back_to_back", core_clears[0] == 3 && core_clears[1] == 1);
    write_register(12'h00C, 32'h1, 4'h0, response);
    repeat (10) @(posedge clk_cfg);
    check("core_clear_needs_strobe", core_clears[0] == 3);

    repeat (2000) @(posedge clk_cfg);
    read_register(12'h050, data, response);
    check("async_counter_counts", data > 100);
    write_register(12'h00C, 32'h10, 4'h1, response);
    read_register(12'h050, data, response);
    check("async_counter_cleared", data < 20);
    repeat (40) @(posedge clk_cfg);
    read_register(12'h050, data, response);
    check("async_counter_counts_again", data > 0 && data < 60);

    $display("reads with clk_fec stopped and its reset held");
    fec_running = 1'b0;
    fec_rst_n = 1'b0;
    write_register(12'h00C, 32'h10, 4'h1, response);
    read_register(12'h050, data, response);
    check("read_with_stopped_clock", response == 2'b00);
    fec_running = 1'b1;
    fec_rst_n = 1'b1;

    $display("read and write accepted in one cycle");
    write_register(12'h010, 32'h3, 4'hF, response);
    tick();
    while (!(awready && wready && arready)) tick();
    awvalid = 1'b1;
    awaddr = 12'h010;
    wvalid = 1'b1;
    wdata = 32'h109;
    wstrb = 4'hF;
    arvalid = 1'b1;
    araddr = 12'h010;
    tick();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    while (!(rvalid && rready)) tick();
    check("same_cycle_read_sees_old", rdata == 32'h3);
    repeat (10) @(posedge clk_cfg);
    read_register(12'h010, data, response);
    check("same_cycle_write_lands", data == 32'h109);

    $display("reset in mid transfer");
    write_register(12'h014, 32'h0303, 4'hF, response);
    tick();
    awvalid = 1'b1;
    awaddr = 12'h018;
    wvalid = 1'b1;
    wdata = 32'h7;
    wstrb = 4'hF;
    @(negedge clk_cfg);
    rst_cfg_port_n = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    repeat (3) @(posedge clk_cfg);
    check("ready_low_during_reset", !awready && !wready && !arready && !bvalid && !rvalid);
    @(negedge clk_cfg);
    rst_cfg_port_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    check_defaults("defaults_after_reset");

    check("responses_held_while_stalled", protocol_errors == 0);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #(64'd2000000000);
    $display("CHECK timeout FAIL");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
