// AXI4-Lite master

  localparam int AXIL_TIMEOUT = 64;

  bit axil_random_ready = 1'b0;
  int axil_drop_percent = 0;
  int bready_hold = 0;
  int rready_hold = 0;
  longint ar_core_cycle = 0;
  bit axil_busy = 1'b0;
  int cfg_resets = 0;

  always @(negedge rst_cfg_n) cfg_resets++;

  // Ready with drops, mostly single cycles
  function automatic bit next_ready(inout int hold, input bit random_drops, input int percent);
    if (!random_drops) return 1'b1;
    if (hold > 0) begin
      hold--;
      return 1'b0;
    end
    if ($urandom_range(99) < percent) begin
      hold = ($urandom_range(3) == 0) ? $urandom_range(4) : 0;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk_cfg) begin
    #(READY_DELAY);
    s_axil_bready = next_ready(bready_hold, axil_random_ready, axil_drop_percent);
    s_axil_rready = next_ready(rready_hold, axil_random_ready, axil_drop_percent);
  end

  task automatic cfg_step();
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
  endtask

  // Give up on a handshake after the time-out, quietly when a bus reset has cut it
  function automatic bit handshake_lost(input int waited, input int resets_before,
                                        input string what);
    if (cfg_resets != resets_before) return 1'b1;
    if (waited <= AXIL_TIMEOUT) return 1'b0;
    fail($sformatf("%s within %0d cycles", what, AXIL_TIMEOUT));
    return 1'b1;
  endfunction

  // A handshake seen after one edge takes place at the next edge
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            output logic [1:0] response, input logic [3:0] strobe = 4'hF);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int waited;
    int resets_before;

    wait (!axil_busy);
    axil_busy = 1'b1;
    resets_before = cfg_resets;
    cfg_step();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;

    // Address and data
    while (!(address_done && data_done)) begin
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      cfg_step();
      if (address_taken) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 12'($urandom);
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = $urandom;
      end
      waited++;
      if (!(address_done && data_done) &&
          handshake_lost(waited, resets_before, $sformatf("write to 0x%03h not taken", address))) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        response = 2'bxx;
        axil_busy = 1'b0;
        return;
      end
    end

    // Response
    waited = 0;
    do begin
      response_taken = s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1;
      response = s_axil_bresp;
      cfg_step();
      waited++;
      if (!response_taken &&
          handshake_lost(waited, resets_before, $sformatf("no write response for 0x%03h", address))) begin
        response = 2'bxx;
        axil_busy = 1'b0;
        return;
      end
    end while (!response_taken);
    axil_busy = 1'b0;
  endtask

  // An immediate read presents its address at once, for the first cycle after a reset ends
  task automatic axil_read(input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] response, input bit immediate = 1'b0);
    bit address_taken;
    bit data_taken;
    int waited;
    int resets_before;

    wait (!axil_busy);
    axil_busy = 1'b1;
    resets_before = cfg_resets;
    if (!immediate) cfg_step();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    waited = 0;

    // Address
    do begin
      address_taken = s_axil_arready === 1'b1;
      cfg_step();
      waited++;
      if (!address_taken &&
          handshake_lost(waited, resets_before, $sformatf("read of 0x%03h not taken", address))) begin
        s_axil_arvalid = 1'b0;
        data = 'x;
        response = 2'bxx;
        axil_busy = 1'b0;
        return;
      end
    end while (!address_taken);
    ar_core_cycle = core_cycles;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'($urandom);

    // Data, with a watchdog on rvalid
    waited = 0;
    do begin
      data_taken = s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1;
      data = s_axil_rdata;
      response = s_axil_rresp;
      cfg_step();
      waited++;
      if (!data_taken &&
          handshake_lost(waited, resets_before, $sformatf("no read data for 0x%03h", address))) begin
        data = 'x;
        response = 2'bxx;
        axil_busy = 1'b0;
        return;
      end
    end while (!data_taken);
    axil_busy = 1'b0;
  endtask

  // Present a write and a read of one address in the same cycle
  task automatic axil_write_and_read(input logic [11:0] address, input logic [31:0] data,
                                     output logic [31:0] read_data, output bit same_cycle);
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit response_taken;
    bit read_data_taken;
    int write_cycle;
    int read_cycle;
    int waited;

    wait (!axil_busy);
    axil_busy = 1'b1;
    cfg_step();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    write_cycle = -1;
    read_cycle = -1;
    response_taken = 1'b0;
    read_data_taken = 1'b0;
    read_data = 'x;

    for (waited = 0; waited < AXIL_TIMEOUT && !(response_taken && read_data_taken); waited++) begin
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      read_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) response_taken = 1'b1;
      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1 && !read_data_taken) begin
        read_data_taken = 1'b1;
        read_data = s_axil_rdata;
      end
      cfg_step();
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        write_cycle = waited;
      end
      if (read_taken) begin
        s_axil_arvalid = 1'b0;
        read_cycle = waited;
      end
    end
    if (!(response_taken && read_data_taken)) begin
      fail($sformatf("write and read of 0x%03h not both answered within %0d cycles", address,
                     AXIL_TIMEOUT));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
    end
    same_cycle = write_cycle == read_cycle;
    axil_busy = 1'b0;
  endtask

  // Write one register and present a read of another in the cycle after the write data is taken
  task automatic axil_write_then_read(input logic [11:0] write_address, input logic [31:0] data,
                                      input logic [11:0] read_address, output logic [31:0] read_data,
                                      output int read_lag);
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit response_taken;
    bit read_data_taken;
    int write_cycle;
    int read_cycle;
    int waited;

    wait (!axil_busy);
    axil_busy = 1'b1;
    cfg_step();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = write_address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    write_cycle = -1;
    read_cycle = -1;
    response_taken = 1'b0;
    read_data_taken = 1'b0;
    read_data = 'x;

    for (waited = 0; waited < AXIL_TIMEOUT && !(response_taken && read_data_taken); waited++) begin
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      read_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) response_taken = 1'b1;
      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1 && !read_data_taken) begin
        read_data_taken = 1'b1;
        read_data = s_axil_rdata;
      end
      cfg_step();
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        write_cycle = waited;
        s_axil_arvalid = 1'b1;
        s_axil_araddr = read_address;
      end
      if (read_taken) begin
        s_axil_arvalid = 1'b0;
        read_cycle = waited;
      end
    end
    if (!(response_taken && read_data_taken)) begin
      fail($sformatf("write of 0x%03h and read of 0x%03h not both answered within %0d cycles",
                     write_address, read_address, AXIL_TIMEOUT));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
    end
    read_lag = read_cycle - write_cycle;
    axil_busy = 1'b0;
  endtask

  // Register access with a checked response
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, response);
    if (response !== RESP_OKAY)
      fail($sformatf("write 0x%08h to 0x%03h answered %b", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== RESP_OKAY) fail($sformatf("read of 0x%03h answered %b", address, response));
    if ($isunknown(data)) fail($sformatf("read of 0x%03h returned 0x%08h", address, data));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, data, value, mask));
  endtask

  // Write the case's register group for one moment (-1: after reset)
  task automatic write_case_registers(input int when = -1);
    foreach (case_registers[k]) begin
      if (case_registers[k].when == when)
        write_register(case_registers[k].address, case_registers[k].data);
    end
  endtask

  // Wait out the lag of the counters kept in clk_adc and clk_fec
  // A read started now is taken on the second clk_cfg edge or later, so waiting three cycles after the
  // event makes it execute after the four clk_cfg cycles in which the counter may still change.
  localparam int COUNTER_LAG_CYCLES = 4;

  task automatic wait_counter_lag(input real event_time);
    real settled;
    settled = event_time + (COUNTER_LAG_CYCLES - 1) * 2.0 * core_period;
    if ($realtime < settled) wait_ns(settled - $realtime);
  endtask

  // Poll STATUS until the given bit reaches a value
  task automatic wait_status(input int bit_index, input bit value, input int max_reads,
                             input string name);
    logic [31:0] data;
    for (int k = 0; k < max_reads; k++) begin
      read_register(REG_STATUS, data);
      if (data[bit_index] === value) return;
    end
    fail($sformatf("%s did not become %0d within %0d status reads", name, value, max_reads));
  endtask
