// Clock gate check case

module demod (clk_core, clk_cfg, rst_core_n, rst_cfg_n, test_mode, scan_en, load_core, load_cfg, data_in);
  input clk_core;
  input clk_cfg;
  input rst_core_n;
  input rst_cfg_n;
  input test_mode;
  input scan_en;
  input load_core;
  input load_cfg;
  input data_in;

  wire one;
  wire scan_en_buffered;
  wire core_stage1;
  wire core_stage2;
  wire core_rst_n;
  wire core_branch_0;
  wire core_branch_1;
  wire core_in_reset;
  wire core_enable;
  wire core_gated;
  wire core_gated_leaf;
  wire core_data_0;
  wire core_data_1;
  wire core_data_2;
  wire data_gated;
  wire data_0;
  wire data_1;
  wire cfg_stage1;
  wire cfg_stage2;
  wire cfg_rst_n;
  wire cfg_load_held;
  wire cfg_enable;
  wire cfg_gated;
  wire cfg_data_0;
  wire cfg_data_1;

  sg13g2_tiehi tie_one (.L_HI(one));
  sg13g2_buf_1 scan_buffer (.A(scan_en), .X(scan_en_buffered));

  // Core reset synchronizer and tree
  sg13g2_dfrbpq_1 \u_core_reset.sync_stage1$_DFF_PN0_ (.CLK(clk_core), .D(one), .RESET_B(rst_core_n), .Q(core_stage1));
  sg13g2_dfrbpq_1 \u_core_reset.sync_stage2$_DFF_PN0_ (.CLK(clk_core), .D(core_stage1), .RESET_B(rst_core_n), .Q(core_stage2));
  sg13g2_mux2_1 core_mux (.A0(core_stage2), .A1(rst_core_n), .S(test_mode), .X(core_rst_n));
  sg13g2_buf_1 core_buffer_0 (.A(core_rst_n), .X(core_branch_0));
  sg13g2_buf_1 core_buffer_1 (.A(core_rst_n), .X(core_branch_1));

  // Core bank, open on its load and while the reset is asserted
  sg13g2_inv_1 core_reset_asserted (.A(core_branch_1), .Y(core_in_reset));
  sg13g2_or2_1 core_open (.A(load_core), .B(core_in_reset), .X(core_enable));
  sg13g2_slgcp_1 \u_core_bank_gate.u_cell (.CLK(clk_core), .GATE(core_enable), .SCE(scan_en_buffered), .GCLK(core_gated));
  sg13g2_buf_1 core_clock_buffer (.A(core_gated), .X(core_gated_leaf));
  sg13g2_dfrbpq_1 core_bank_0 (.CLK(core_gated_leaf), .D(data_in), .RESET_B(core_branch_0), .Q(core_data_0));
  sg13g2_dfrbpq_1 core_bank_1 (.CLK(core_gated_leaf), .D(core_data_0), .RESET_B(core_branch_0), .Q(core_data_1));
  sg13g2_dfrbpq_1 core_bank_2 (.CLK(core_gated_leaf), .D(core_data_1), .RESET_B(core_branch_1), .Q(core_data_2));

  // Core data bank without reset, open on its load alone
  sg13g2_slgcp_1 \u_data_gate.u_cell (.CLK(clk_core), .GATE(load_core), .SCE(scan_en), .GCLK(data_gated));
  sg13g2_dfrbpq_1 data_bank_0 (.CLK(data_gated), .D(core_data_2), .RESET_B(one), .Q(data_0));
  sg13g2_dfrbpq_1 data_bank_1 (.CLK(data_gated), .D(data_0), .RESET_B(one), .Q(data_1));

  // Configuration reset synchronizer
  sg13g2_dfrbpq_1 \u_cfg_reset.sync_stage1$_DFF_PN0_ (.CLK(clk_cfg), .D(one), .RESET_B(rst_cfg_n), .Q(cfg_stage1));
  sg13g2_dfrbpq_1 \u_cfg_reset.sync_stage2$_DFF_PN0_ (.CLK(clk_cfg), .D(cfg_stage1), .RESET_B(rst_cfg_n), .Q(cfg_stage2));
  sg13g2_mux2_1 cfg_mux (.A0(cfg_stage2), .A1(rst_cfg_n), .S(test_mode), .X(cfg_rst_n));

  // Configuration bank, open on a held load or while the reset is asserted
  sg13g2_dfrbpq_1 cfg_load_flop (.CLK(clk_cfg), .D(load_cfg), .RESET_B(cfg_rst_n), .Q(cfg_load_held));
  sg13g2_nand2b_1 cfg_open (.A_N(cfg_load_held), .B(cfg_rst_n), .Y(cfg_enable));
  sg13g2_slgcp_1 \u_cfg_bank_gate.u_cell (.CLK(clk_cfg), .GATE(cfg_enable), .SCE(scan_en), .GCLK(cfg_gated));
  sg13g2_dfrbpq_1 cfg_bank_0 (.CLK(cfg_gated), .D(data_in), .RESET_B(cfg_rst_n), .Q(cfg_data_0));
  sg13g2_dfrbpq_1 cfg_bank_1 (.CLK(cfg_gated), .D(cfg_data_0), .RESET_B(cfg_rst_n), .Q(cfg_data_1));

endmodule
