// Reset tree check case

module demod (clk_core, clk_cfg, clk_adc, clk_fec, rst_core_n, rst_cfg_n, rst_adc_n, rst_fec_n, test_mode);
  input clk_core;
  input clk_cfg;
  input clk_adc;
  input clk_fec;
  input rst_core_n;
  input rst_cfg_n;
  input rst_adc_n;
  input rst_fec_n;
  input test_mode;

  wire one;
  wire core_stage1;
  wire core_stage2;
  wire core_rst_n;
  wire core_branch_0;
  wire core_branch_1;
  wire core_data_0;
  wire core_data_1;
  wire core_data_2;
  wire core_data_3;
  wire core_data_4;
  wire core_data_5;
  wire core_data_6;
  wire core_data_7;
  wire core_data_8;
  wire core_crossing_stage1;
  wire core_crossing_stage2;
  wire core_crossing_rst_n;
  wire core_crossing_data;
  wire cfg_stage1;
  wire cfg_stage2;
  wire cfg_rst_n;
  wire cfg_data;
  wire cfg_crossing_stage1;
  wire cfg_crossing_stage2;
  wire cfg_crossing_rst_n;
  wire cfg_crossing_data;
  wire adc_stage1;
  wire adc_stage2;
  wire adc_rst_n;
  wire adc_data;
  wire fec_stage1;
  wire fec_stage2;
  wire fec_rst_n;
  wire fec_data;

  sg13g2_tiehi tie_one (.L_HI(one));

  sg13g2_dfrbpq_1 \u_core_reset.sync_stage1$_DFF_PN0_ (.CLK(clk_core), .D(one), .RESET_B(rst_core_n), .Q(core_stage1));
  sg13g2_dfrbpq_1 \u_core_reset.sync_stage2$_DFF_PN0_ (.CLK(clk_core), .D(core_stage1), .RESET_B(rst_core_n), .Q(core_stage2));
  sg13g2_mux2_1 core_mux (.A0(core_stage2), .A1(rst_core_n), .S(test_mode), .X(core_rst_n));
  sg13g2_buf_1 core_buffer_0 (.A(core_rst_n), .X(core_branch_0));
  sg13g2_buf_1 core_buffer_1 (.A(core_rst_n), .X(core_branch_1));
  sg13g2_dfrbpq_1 core_flop_0 (.CLK(clk_core), .D(one), .RESET_B(core_branch_0), .Q(core_data_0));
  sg13g2_dfrbpq_1 core_flop_1 (.CLK(clk_core), .D(one), .RESET_B(core_branch_0), .Q(core_data_1));
  sg13g2_dfrbpq_1 core_flop_2 (.CLK(clk_core), .D(one), .RESET_B(core_branch_0), .Q(core_data_2));
  sg13g2_dfrbpq_1 core_flop_3 (.CLK(clk_core), .D(one), .RESET_B(core_branch_0), .Q(core_data_3));
  sg13g2_dfrbpq_1 core_flop_4 (.CLK(clk_core), .D(one), .RESET_B(core_branch_0), .Q(core_data_4));
  sg13g2_dfrbpq_1 core_flop_5 (.CLK(clk_core), .D(one), .RESET_B(core_branch_1), .Q(core_data_5));
  sg13g2_dfrbpq_1 core_flop_6 (.CLK(clk_core), .D(one), .RESET_B(core_branch_1), .Q(core_data_6));
  sg13g2_dfrbpq_1 core_flop_7 (.CLK(clk_core), .D(one), .RESET_B(core_branch_1), .Q(core_data_7));
  sg13g2_dfrbpq_1 core_flop_8 (.CLK(clk_core), .D(one), .RESET_B(core_branch_1), .Q(core_data_8));

  sg13g2_dfrbpq_1 \u_core_crossing_reset.sync_stage1$_DFF_P_ (.CLK(clk_core), .D(rst_core_n), .RESET_B(one), .Q(core_crossing_stage1));
  sg13g2_dfrbpq_1 \u_core_crossing_reset.sync_stage2$_DFF_P_ (.CLK(clk_core), .D(core_crossing_stage1), .RESET_B(one), .Q(core_crossing_stage2));
  sg13g2_mux2_1 core_crossing_mux (.A0(core_crossing_stage2), .A1(rst_core_n), .S(test_mode), .X(core_crossing_rst_n));
  sg13g2_dfrbpq_1 core_crossing_flop (.CLK(clk_core), .D(one), .RESET_B(core_crossing_rst_n), .Q(core_crossing_data));

  sg13g2_dfrbpq_1 \u_cfg_reset.sync_stage1$_DFF_PN0_ (.CLK(clk_cfg), .D(one), .RESET_B(rst_cfg_n), .Q(cfg_stage1));
  sg13g2_dfrbpq_1 \u_cfg_reset.sync_stage2$_DFF_PN0_ (.CLK(clk_cfg), .D(cfg_stage1), .RESET_B(rst_cfg_n), .Q(cfg_stage2));
  sg13g2_mux2_1 cfg_mux (.A0(cfg_stage2), .A1(rst_cfg_n), .S(test_mode), .X(cfg_rst_n));
  sg13g2_dfrbpq_1 cfg_flop (.CLK(clk_cfg), .D(one), .RESET_B(cfg_rst_n), .Q(cfg_data));

  sg13g2_dfrbpq_1 \u_cfg_crossing_reset.sync_stage1$_DFF_P_ (.CLK(clk_cfg), .D(rst_cfg_n), .RESET_B(one), .Q(cfg_crossing_stage1));
  sg13g2_dfrbpq_1 \u_cfg_crossing_reset.sync_stage2$_DFF_P_ (.CLK(clk_cfg), .D(cfg_crossing_stage1), .RESET_B(one), .Q(cfg_crossing_stage2));
  sg13g2_mux2_1 cfg_crossing_mux (.A0(cfg_crossing_stage2), .A1(rst_cfg_n), .S(test_mode), .X(cfg_crossing_rst_n));
  sg13g2_dfrbpq_1 cfg_crossing_flop (.CLK(clk_cfg), .D(one), .RESET_B(cfg_crossing_rst_n), .Q(cfg_crossing_data));

  sg13g2_dfrbpq_1 \u_adc_reset.sync_stage1$_DFF_PN0_ (.CLK(clk_adc), .D(one), .RESET_B(rst_adc_n), .Q(adc_stage1));
  sg13g2_dfrbpq_1 \u_adc_reset.sync_stage2$_DFF_PN0_ (.CLK(clk_adc), .D(adc_stage1), .RESET_B(rst_adc_n), .Q(adc_stage2));
  sg13g2_mux2_1 adc_mux (.A0(adc_stage2), .A1(rst_adc_n), .S(test_mode), .X(adc_rst_n));
  sg13g2_dfrbpq_1 adc_flop (.CLK(clk_adc), .D(one), .RESET_B(adc_rst_n), .Q(adc_data));

  sg13g2_dfrbpq_1 \u_fec_reset.sync_stage1$_DFF_PN0_ (.CLK(clk_fec), .D(one), .RESET_B(rst_fec_n), .Q(fec_stage1));
  sg13g2_dfrbpq_1 \u_fec_reset.sync_stage2$_DFF_PN0_ (.CLK(clk_fec), .D(fec_stage1), .RESET_B(rst_fec_n), .Q(fec_stage2));
  sg13g2_mux2_1 fec_mux (.A0(fec_stage2), .A1(rst_fec_n), .S(test_mode), .X(fec_rst_n));
  sg13g2_dfrbpq_1 fec_flop (.CLK(clk_fec), .D(one), .RESET_B(fec_rst_n), .Q(fec_data));

endmodule
