// Protocol and unknown-value checks

  // Set once every domain has seen its first reset
  bit x_check_on = 1'b0;
  bit fec_released = 1'b0;
  bit cfg_released = 1'b0;

  // Stream handshake
  logic fec_reset_held = 1'b0;
  logic axis_stalled = 1'b0;
  logic [25:0] axis_held = '0;

  always @(posedge clk_fec) begin
    #(MONITOR_DELAY);
    if (x_check_on && $isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser}))
      fail($sformatf("stream control unknown: tvalid %b tlast %b tuser %b", m_axis_tvalid,
                     m_axis_tlast, m_axis_tuser));
    if (x_check_on && m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
      fail($sformatf("tdata unknown while valid: %b", m_axis_tdata));
    if (fec_reset_held && rst_fec_n === 1'b0 && x_check_on && m_axis_tvalid !== 1'b0)
      fail("tvalid asserted while rst_fec_n is asserted");
    fec_reset_held = rst_fec_n === 1'b0;

    if (axis_stalled && fec_released) begin
      if (m_axis_tvalid !== 1'b1)
        fail("tvalid dropped before tready took the symbol");
      else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== axis_held)
        fail($sformatf("stalled symbol changed from %07h to %07h", axis_held,
                       {m_axis_tlast, m_axis_tuser, m_axis_tdata}));
    end
    axis_stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1 && rst_fec_n === 1'b1;
    axis_held = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  end

  always @(negedge rst_fec_n) axis_stalled = 1'b0;

  // Control bus handshakes
  logic cfg_reset_held = 1'b0;
  logic write_stalled = 1'b0;
  logic read_stalled = 1'b0;
  logic [1:0] write_held = '0;
  logic [33:0] read_held = '0;
  int writes_open = 0;
  int reads_open = 0;
  int address_writes = 0;
  int data_writes = 0;

  // Handshakes seen after one edge take place at the next
  bit address_write_seen = 1'b0;
  bit data_write_seen = 1'b0;
  bit response_seen = 1'b0;
  bit address_read_seen = 1'b0;
  bit read_data_seen = 1'b0;

  event write_data_taken;

  always @(posedge clk_cfg) begin
    if (data_write_seen) -> write_data_taken;
    if (cfg_released) begin
      if (address_write_seen) address_writes++;
      if (data_write_seen) data_writes++;
      if (response_seen) begin
        if (address_writes == 0 || data_writes == 0) fail("write response without a write");
        else begin
          address_writes--;
          data_writes--;
        end
      end
      if (address_read_seen) reads_open++;
      if (read_data_seen) begin
        if (reads_open == 0) fail("read data without a read");
        else reads_open--;
      end
      if (reads_open > 2) fail($sformatf("%0d reads accepted and not answered", reads_open));
    end

    // Sample just before the next edge, since an access that follows a reset may start mid-cycle
    #(2.0 * core_period - READY_DELAY);
    if (x_check_on && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                                  s_axil_rvalid}))
      fail($sformatf("control bus handshake unknown: aw %b w %b b %b ar %b r %b", s_axil_awready,
                     s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    if (x_check_on && s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
      fail("bresp unknown while bvalid");
    if (x_check_on && s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata}))
      fail("rdata or rresp unknown while rvalid");

    // Nothing is accepted while the bus logic is in reset
    if (cfg_reset_held && rst_cfg_n === 1'b0 && x_check_on &&
        (s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1))
      fail("a control bus ready is asserted while rst_cfg_n is asserted");

    if (cfg_released && rst_cfg_n === 1'b1) begin
      if (write_stalled && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== write_held))
        fail("write response dropped or changed before bready took it");
      if (read_stalled && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== read_held))
        fail("read data dropped or changed before rready took it");
    end

    // Each request answered exactly once
    address_write_seen = s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1 && rst_cfg_n === 1'b1;
    data_write_seen = s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1 && rst_cfg_n === 1'b1;
    response_seen = s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1 && rst_cfg_n === 1'b1;
    address_read_seen = s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1 && rst_cfg_n === 1'b1;
    read_data_seen = s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1 && rst_cfg_n === 1'b1;

    cfg_reset_held = rst_cfg_n === 1'b0;
    write_stalled = s_axil_bvalid === 1'b1 && s_axil_bready !== 1'b1 && rst_cfg_n === 1'b1;
    read_stalled = s_axil_rvalid === 1'b1 && s_axil_rready !== 1'b1 && rst_cfg_n === 1'b1;
    write_held = s_axil_bresp;
    read_held = {s_axil_rresp, s_axil_rdata};
  end

  // A bus reset discards open requests
  always @(negedge rst_cfg_n) begin
    write_stalled = 1'b0;
    read_stalled = 1'b0;
    address_write_seen = 1'b0;
    data_write_seen = 1'b0;
    response_seen = 1'b0;
    address_read_seen = 1'b0;
    read_data_seen = 1'b0;
    address_writes = 0;
    data_writes = 0;
    reads_open = 0;
  end

  // Scan outputs stay low in functional mode
  // After chain stitching each output follows its last flop while test_mode is 1, so the check pauses
  // during the test-mode reset.
  always @(posedge clk_core) begin
    #(MONITOR_DELAY);
    if (x_check_on && test_mode === 1'b0 && scan_out !== 8'h00)
      fail($sformatf("scan_out 0x%02h in functional mode", scan_out));
  end
