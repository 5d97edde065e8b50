// Demodulator with the estimate's registers and ID out of reach

module demod_compare (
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

  // Send accesses to ID, SNR_CONFIG, SNR_SIGNAL and SNR_NOISE to byte 0x034,
  // which neither release maps. Release 2.2 changes what these four answer
  // and nothing else, so the rest of the block is compared in full.
  localparam logic [11:0] UNMAPPED = 12'h034;

  function automatic logic [11:0] filtered(input logic [11:0] address);
    case (address[11:2])
      10'h000, 10'h00B, 10'h016, 10'h017: return UNMAPPED;
      default: return address;
    endcase
  endfunction

  demod u_demod (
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
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (filtered(s_axil_awaddr)),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (filtered(s_axil_araddr)),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
