// Reset sequences

  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_CFG = 1;
  localparam int DOMAIN_ADC = 2;
  localparam int DOMAIN_FEC = 3;

  function automatic string domain_name(input int domain);
    case (domain)
      DOMAIN_CORE: return "rst_core_n";
      DOMAIN_CFG: return "rst_cfg_n";
      DOMAIN_ADC: return "rst_adc_n";
      default: return "rst_fec_n";
    endcase
  endfunction

  // Time at which each reset was last asserted
  real reset_asserted_at [4] = '{default: 0.0};

  task automatic drive_reset(input int domain, input logic value);
    if (value == 1'b0) reset_asserted_at[domain] = $realtime;
    case (domain)
      DOMAIN_CORE: rst_core_n = value;
      DOMAIN_CFG: rst_cfg_n = value;
      DOMAIN_ADC: rst_adc_n = value;
      default: rst_fec_n = value;
    endcase
  endtask

  // Hold a reset for its minimum length in its own clock, then release it between two edges
  task automatic hold_reset(input int domain);
    case (domain)
      DOMAIN_CORE: wait_core(RESET_CORE_CYCLES);
      DOMAIN_CFG: wait_cfg(RESET_CFG_CYCLES);
      DOMAIN_ADC: wait_adc(RESET_ADC_CYCLES);
      default: wait_fec(RESET_FEC_CYCLES);
    endcase
    wait_ns(1.1);
  endtask

  // Assert one reset asynchronously, hold it for its minimum length and release it
  task automatic pulse_reset(input int domain);
    wait_ns(0.3 + 0.1 * $urandom_range(40));
    drive_reset(domain, 1'b0);
    $display("%0t: %s asserted", $realtime, domain_name(domain));
    hold_reset(domain);
    drive_reset(domain, 1'b1);
    $display("%0t: %s released", $realtime, domain_name(domain));
  endtask

  function automatic void report_released(input int domain);
    report_event("reset_released", $sformatf("reset=%s length_ns=%0.1f", domain_name(domain),
                                             $realtime - reset_asserted_at[domain]));
  endfunction

  // Assert every reset, each for at least its own minimum length
  task automatic reset_all();
    wait_ns(0.3 + 0.1 * $urandom_range(40));
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_fec_n = 1'b0;
    foreach (reset_asserted_at[domain]) reset_asserted_at[domain] = $realtime;
    $display("%0t: all resets asserted", $realtime);
    foreach (reset_asserted_at[domain]) report_event("reset_asserted", {"reset=", domain_name(domain)});
    fork
      begin
        hold_reset(DOMAIN_CORE);
        rst_core_n = 1'b1;
        report_released(DOMAIN_CORE);
      end
      begin
        hold_reset(DOMAIN_CFG);
        rst_cfg_n = 1'b1;
        report_released(DOMAIN_CFG);
      end
      begin
        hold_reset(DOMAIN_ADC);
        rst_adc_n = 1'b1;
        report_released(DOMAIN_ADC);
      end
      begin
        hold_reset(DOMAIN_FEC);
        rst_fec_n = 1'b1;
        report_released(DOMAIN_FEC);
      end
    join
    $display("%0t: all resets released", $realtime);
  endtask

  // Start from reset with the case's settings written, once the FIFO flushes have closed
  task automatic start_clean();
    reset_all();
    wait_cfg(16);
    wait_fec(4);
    x_check_on = 1'b1;
    cfg_released = 1'b1;
    fec_released = 1'b1;
    write_case_registers();
  endtask
