// DVB-S2 inner demodulator

module demod
  import demod_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_adc,
  input  logic        clk_fec,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_adc_n,
  input  logic        rst_fec_n,

  input  logic        in_valid,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [8:0]  m_axis_tuser,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Domain resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic adc_rst_n;
  logic fec_rst_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .async_rst_n (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_n       (cfg_rst_n)
  );

  reset_sync u_adc_reset (
    .clk         (clk_adc),
    .async_rst_n (rst_adc_n),
    .test_mode   (test_mode),
    .rst_n       (adc_rst_n)
  );

  reset_sync u_fec_reset (
    .clk         (clk_fec),
    .async_rst_n (rst_fec_n),
    .test_mode   (test_mode),
    .rst_n       (fec_rst_n)
  );

  // Registers read across the clk_cfg and clk_core boundary take a reset that
  // is synchronized on both edges, so they change only on a clock edge and the
  // paths between the two clocks stay timed.
  logic core_crossing_sync;
  logic cfg_crossing_sync;
  logic core_crossing_rst_n;
  logic cfg_crossing_rst_n;

  sync_bit u_core_crossing_reset (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_crossing_sync)
  );

  sync_bit u_cfg_crossing_reset (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (rst_cfg_n),
    .q     (cfg_crossing_sync)
  );

  assign core_crossing_rst_n = test_mode ? rst_core_n : core_crossing_sync;
  assign cfg_crossing_rst_n  = test_mode ? rst_cfg_n : cfg_crossing_sync;

  // Control registers
  settings_t   settings;
  logic        quiesce;
  logic [5:0]  clear_request;
  logic [5:0]  clear_ack;
  logic        quiesce_done;
  logic        sync_locked;
  logic        adc_clock_stopped;
  logic        fec_idle;
  logic [6:0]  last_header;
  logic [15:0] frames_decoded;
  logic [15:0] frames_aborted;
  logic [31:0] symbols_in;
  logic [15:0] symbols_dropped;
  logic [15:0] frames_sent;
  logic [15:0] frames_erased;

  csr u_csr (
    .clk               (clk_cfg),
    .rst_n             (cfg_rst_n),
    .rst_crossing_n    (cfg_crossing_rst_n),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .settings          (settings),
    .quiesce           (quiesce),
    .clear_request     (clear_request),
    .clear_ack         (clear_ack),
    .quiesce_done      (quiesce_done),
    .sync_locked       (sync_locked),
    .adc_clock_stopped (adc_clock_stopped),
    .fec_idle          (fec_idle),
    .last_header       (last_header),
    .frames_decoded    (frames_decoded),
    .frames_aborted    (frames_aborted),
    .symbols_in        (symbols_in),
    .symbols_dropped   (symbols_dropped),
    .frames_sent       (frames_sent),
    .frames_erased     (frames_erased)
  );

  // Input FIFO
  logic       fifo_valid;
  logic       fifo_ready;
  logic [9:0] fifo_i;
  logic [9:0] fifo_q;
  logic       fifo_gap;
  logic       adc_drop;
  logic       adc_flush_restart;
  logic       watchdog_restart;
  logic       input_restart;

  in_fifo u_in_fifo (
    .write_clk   (clk_adc),
    .write_rst_n (adc_rst_n),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .drop        (adc_drop),
    .read_clk    (clk_core),
    .read_rst_n  (core_rst_n),
    .discard     (watchdog_restart),
    .out_ready   (fifo_ready),
    .out_valid   (fifo_valid),
    .out_i       (fifo_i),
    .out_q       (fifo_q),
    .out_gap     (fifo_gap),
    .restart     (adc_flush_restart)
  );

  assign input_restart = watchdog_restart | adc_flush_restart;

  // Watchdog on clk_adc
  logic       adc_toggle;
  logic       adc_toggle_sync;
  logic       adc_toggle_seen;
  logic [4:0] adc_quiet_cycles;
  logic       adc_stopped;

  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      adc_toggle <= 1'b0;
    end else begin
      adc_toggle <= ~adc_toggle;
    end
  end

  sync_bit u_adc_toggle_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (adc_toggle),
    .q     (adc_toggle_sync)
  );

  // Declare the clock stopped after 32 core cycles without a toggle
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adc_toggle_seen <= 1'b0;
      adc_quiet_cycles <= '0;
      adc_stopped <= 1'b0;
      watchdog_restart <= 1'b0;
    end else begin
      adc_toggle_seen <= adc_toggle_sync;
      watchdog_restart <= 1'b0;
      if (adc_toggle_sync != adc_toggle_seen) begin
        adc_quiet_cycles <= '0;
        adc_stopped <= 1'b0;
      end else if (adc_quiet_cycles != 5'd31) begin
        adc_quiet_cycles <= adc_quiet_cycles + 5'd1;
      end else if (!adc_stopped) begin
        adc_stopped <= 1'b1;
        watchdog_restart <= 1'b1;
      end
    end
  end

  // Frame synchronizer
  logic       sync_valid;
  logic       sync_first;
  logic       sync_last;
  logic       sync_abort;
  logic [1:0] sync_kind;
  logic [9:0] sync_i;
  logic [9:0] sync_q;
  logic [1:0] sync_scr;
  logic       sync_hbit;
  frame_tag_t sync_tag;
  logic       sync_locked_core;
  logic       event_frame;
  logic       event_abort;
  logic       event_symbol;
  logic       sync_idle;

  frame_sync u_frame_sync (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .in_valid   (fifo_valid),
    .in_ready   (fifo_ready),
    .in_i       (fifo_i),
    .in_q       (fifo_q),
    .in_gap     (fifo_gap),
    .in_restart (input_restart),
    .quiesce    (quiesce),
    .settings   (settings),
    .out_valid  (sync_valid),
    .out_first  (sync_first),
    .out_last   (sync_last),
    .out_abort  (sync_abort),
    .out_kind   (sync_kind),
    .out_i      (sync_i),
    .out_q      (sync_q),
    .out_scr    (sync_scr),
    .out_hbit   (sync_hbit),
    .out_tag    (sync_tag),
    .locked     (sync_locked_core),
    .ev_frame   (event_frame),
    .ev_abort   (event_abort),
    .ev_symbol  (event_symbol),
    .idle       (sync_idle)
  );

  // Equalizer
  logic       eq_valid;
  logic       eq_first;
  logic       eq_last;
  logic       eq_abort;
  logic [1:0] eq_kind;
  logic [7:0] eq_i;
  logic [7:0] eq_q;
  logic [1:0] eq_scr;
  logic       eq_hbit;
  frame_tag_t eq_tag;
  logic       eq_idle;

  equalizer #(
    .TAPS (4)
  ) u_equalizer (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (sync_valid),
    .in_first  (sync_first),
    .in_last   (sync_last),
    .in_abort  (sync_abort),
    .in_kind   (sync_kind),
    .in_i      (sync_i),
    .in_q      (sync_q),
    .in_scr    (sync_scr),
    .in_hbit   (sync_hbit),
    .in_tag    (sync_tag),
    .out_valid (eq_valid),
    .out_first (eq_first),
    .out_last  (eq_last),
    .out_abort (eq_abort),
    .out_kind  (eq_kind),
    .out_i     (eq_i),
    .out_q     (eq_q),
    .out_scr   (eq_scr),
    .out_hbit  (eq_hbit),
    .out_tag   (eq_tag),
    .idle      (eq_idle)
  );

  // Pilot-aided phase
  logic        phase_valid;
  logic        phase_first;
  logic        phase_last;
  logic        phase_abort;
  logic [7:0]  phase_i;
  logic [7:0]  phase_q;
  logic [11:0] phase_correction;
  frame_tag_t  phase_tag;
  logic        phase_idle;

  pilot_phase u_pilot_phase (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (eq_valid),
    .in_first  (eq_first),
    .in_last   (eq_last),
    .in_abort  (eq_abort),
    .in_kind   (eq_kind),
    .in_i      (eq_i),
    .in_q      (eq_q),
    .in_scr    (eq_scr),
    .in_hbit   (eq_hbit),
    .in_tag    (eq_tag),
    .out_valid (phase_valid),
    .out_first (phase_first),
    .out_last  (phase_last),
    .out_abort (phase_abort),
    .out_i     (phase_i),
    .out_q     (phase_q),
    .out_phase (phase_correction),
    .out_tag   (phase_tag),
    .idle      (phase_idle)
  );

  // Decision-directed carrier loop
  logic       loop_valid;
  logic       loop_first;
  logic       loop_last;
  logic       loop_abort;
  logic [7:0] loop_i;
  logic [7:0] loop_q;
  frame_tag_t loop_tag;
  logic       loop_idle;

  carrier_loop u_carrier_loop (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (phase_valid),
    .in_first  (phase_first),
    .in_last   (phase_last),
    .in_abort  (phase_abort),
    .in_i      (phase_i),
    .in_q      (phase_q),
    .in_phase  (phase_correction),
    .in_tag    (phase_tag),
    .out_valid (loop_valid),
    .out_first (loop_first),
    .out_last  (loop_last),
    .out_abort (loop_abort),
    .out_i     (loop_i),
    .out_q     (loop_q),
    .out_tag   (loop_tag),
    .idle      (loop_idle)
  );

  // Output FIFO and framer
  logic output_write_idle;
  logic output_read_idle;
  logic frame_sent;
  logic frame_erased;

  out_fifo u_out_fifo (
    .write_clk     (clk_core),
    .write_rst_n   (core_rst_n),
    .in_valid      (loop_valid),
    .in_first      (loop_first),
    .in_last       (loop_last),
    .in_abort      (loop_abort),
    .in_i          (loop_i),
    .in_q          (loop_q),
    .in_tag        (loop_tag),
    .write_idle    (output_write_idle),
    .read_clk      (clk_fec),
    .read_rst_n    (fec_rst_n),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .frame_sent    (frame_sent),
    .frame_erased  (frame_erased),
    .read_idle     (output_read_idle)
  );

  // Status read by csr
  logic core_idle;

  assign core_idle = sync_idle & eq_idle & phase_idle & loop_idle & output_write_idle;

  always_ff @(posedge clk_core or negedge core_crossing_rst_n) begin
    if (!core_crossing_rst_n) begin
      quiesce_done <= 1'b0;
      sync_locked <= 1'b0;
      adc_clock_stopped <= 1'b0;
      last_header <= '0;
    end else begin
      // Hold QUIESCE_DONE until QUIESCE falls. An input restart while
      // quiesced sends an event through frame_sync that would clear it for a
      // cycle, although no symbol can enter the core.
      quiesce_done <= quiesce & (quiesce_done | core_idle);
      sync_locked <= sync_locked_core;
      adc_clock_stopped <= adc_stopped;
      if (sync_valid && sync_first && sync_kind == KIND_HEADER) begin
        last_header <= {sync_tag.pilots, sync_tag.short_frame, sync_tag.modcod};
      end
    end
  end

  sync_bit u_fec_idle_sync (
    .clk   (clk_cfg),
    .rst_n (cfg_rst_n),
    .d     (output_read_idle),
    .q     (fec_idle)
  );

  // Core event counters, cleared once on a rising request with the clear winning
  logic [2:0] core_clear;
  logic [2:0] core_clear_ack;
  logic [2:0] async_clear_ack;

  assign core_clear = clear_request[2:0] & ~core_clear_ack;
  assign clear_ack = {async_clear_ack, core_clear_ack};

  always_ff @(posedge clk_core or negedge core_crossing_rst_n) begin
    if (!core_crossing_rst_n) begin
      core_clear_ack <= '0;
      frames_decoded <= '0;
      frames_aborted <= '0;
      symbols_in <= '0;
    end else begin
      core_clear_ack <= clear_request[2:0];
      if (core_clear[0]) begin
        frames_decoded <= '0;
      end else if (event_frame) begin
        frames_decoded <= frames_decoded + 16'd1;
      end
      if (core_clear[1]) begin
        frames_aborted <= '0;
      end else if (event_abort) begin
        frames_aborted <= frames_aborted + 16'd1;
      end
      if (core_clear[2]) begin
        symbols_in <= '0;
      end else if (event_symbol) begin
        symbols_in <= symbols_in + 32'd1;
      end
    end
  end

  // Counters of the asynchronous domains
  gray_counter_sync u_symbols_dropped (
    .source_clk    (clk_adc),
    .source_rst_n  (adc_rst_n),
    .event_pulse   (adc_drop),
    .read_clk      (clk_cfg),
    .read_rst_n    (cfg_rst_n),
    .clear_request (clear_request[3]),
    .clear_ack     (async_clear_ack[0]),
    .value         (symbols_dropped)
  );

  gray_counter_sync u_frames_sent (
    .source_clk    (clk_fec),
    .source_rst_n  (fec_rst_n),
    .event_pulse   (frame_sent),
    .read_clk      (clk_cfg),
    .read_rst_n    (cfg_rst_n),
    .clear_request (clear_request[4]),
    .clear_ack     (async_clear_ack[1]),
    .value         (frames_sent)
  );

  gray_counter_sync u_frames_erased (
    .source_clk    (clk_fec),
    .source_rst_n  (fec_rst_n),
    .event_pulse   (frame_erased),
    .read_clk      (clk_cfg),
    .read_rst_n    (cfg_rst_n),
    .clear_request (clear_request[5]),
    .clear_ack     (async_clear_ack[2]),
    .value         (frames_erased)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Check that no symbol enters a quiesced core
  assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
    !(quiesce && quiesce_done && event_symbol))
    else $error("demod: symbol taken while QUIESCE_DONE is held");

endmodule
