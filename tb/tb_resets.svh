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

  // A reset that is already asserted, as at power-up, keeps the time it was asserted at
  function automatic logic reset_level(input int domain);
    case (domain)
      DOMAIN_CORE: return rst_core_n;
      DOMAIN_CFG: return rst_cfg_n;
      DOMAIN_ADC: return rst_adc_n;
      default: return rst_fec_n;
    endcase
  endfunction

  task automatic drive_reset(input int domain, input logic value);
    if (value == 1'b0 && reset_level(domain) !== 1'b0) reset_asserted_at[domain] = $realtime;
    case (domain)
      DOMAIN_CORE: rst_core_n = value;
      DOMAIN_CFG: rst_cfg_n = value;
      DOMAIN_ADC: rst_adc_n = value;
      default: rst_fec_n = value;
    endcase
  endtask

  // Minimum reset lengths of the interface specification, in ns
  localparam real RESET_CORE_NS = 25.0;
  localparam real RESET_CFG_NS = 50.0;
  localparam real RESET_ADC_NS = 10.4;
  localparam real RESET_FEC_NS = 10.0;

  function automatic real minimum_length(input int domain);
    case (domain)
      DOMAIN_CORE: return RESET_CORE_NS;
      DOMAIN_CFG: return RESET_CFG_NS;
      DOMAIN_ADC: return RESET_ADC_NS;
      default: return RESET_FEC_NS;
    endcase
  endfunction

  // Hold a reset for its minimum length in its own clock, then release it between two edges
  // The release waits on until the minimum length in ns has passed as well, which the edge count alone
  // can miss by up to a period.
  task automatic hold_reset(input int domain);
    real held;
    case (domain)
      DOMAIN_CORE: wait_core(RESET_CORE_CYCLES);
      DOMAIN_CFG: wait_cfg(RESET_CFG_CYCLES);
      DOMAIN_ADC: wait_adc(RESET_ADC_CYCLES);
      default: wait_fec(RESET_FEC_CYCLES);
    endcase
    wait_ns(1.1);
    held = $realtime - reset_asserted_at[domain];
    if (held < minimum_length(domain)) wait_ns(minimum_length(domain) - held);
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
  // At power-up rst_fec_n is released only once rst_core_n has been held for its minimum, as the
  // interface specification requires.
  task automatic reset_all(input bit power_up = 1'b0);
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
        if (power_up) wait (rst_core_n === 1'b1);
        rst_fec_n = 1'b1;
        report_released(DOMAIN_FEC);
      end
    join
    $display("%0t: all resets released", $realtime);
  endtask

  // Assert one reset for exactly its minimum length
  // It starts 2 ns after a clk_core edge, so that no release meets a clk_core or clk_cfg edge.
  task automatic exact_reset(input int domain);
    @(posedge clk_core);
    wait_ns(2.0);
    drive_reset(domain, 1'b0);
    report_event("reset_asserted", {"reset=", domain_name(domain)});
    wait_ns(minimum_length(domain));
    drive_reset(domain, 1'b1);
    report_released(domain);
  endtask

  // Assert every reset for exactly its minimum length, together or one after another
  task automatic exact_resets(input bit together, input bit power_up = 1'b0);
    if (!together) begin
      for (int domain = DOMAIN_CORE; domain <= DOMAIN_FEC; domain++) begin
        exact_reset(domain);
        wait_cfg(8);
      end
      $display("%0t: each reset asserted alone for its minimum length", $realtime);
      return;
    end
    @(posedge clk_core);
    wait_ns(2.0);
    for (int domain = DOMAIN_CORE; domain <= DOMAIN_FEC; domain++) begin
      drive_reset(domain, 1'b0);
      report_event("reset_asserted", {"reset=", domain_name(domain)});
    end
    fork
      begin
        wait_ns(RESET_CORE_NS);
        drive_reset(DOMAIN_CORE, 1'b1);
        report_released(DOMAIN_CORE);
      end
      begin
        wait_ns(RESET_CFG_NS);
        drive_reset(DOMAIN_CFG, 1'b1);
        report_released(DOMAIN_CFG);
      end
      begin
        wait_ns(RESET_ADC_NS);
        drive_reset(DOMAIN_ADC, 1'b1);
        report_released(DOMAIN_ADC);
      end
      begin
        wait_ns(RESET_FEC_NS);
        if (power_up) wait (rst_core_n === 1'b1);
        drive_reset(DOMAIN_FEC, 1'b1);
        report_released(DOMAIN_FEC);
      end
    join
    $display("%0t: all resets asserted together for their minimum lengths", $realtime);
  endtask

  // Start from reset with the case's settings written, once the FIFO flushes have closed
  // With exact set, the power-up reset is released after each minimum length, as exact_resets does.
  task automatic start_clean(input bit exact = 1'b0);
    if (exact) exact_resets(1'b1, 1'b1);
    else reset_all(1'b1);
    wait_cfg(16);
    wait_fec(4);
    x_check_on = 1'b1;
    cfg_released = 1'b1;
    fec_released = 1'b1;
    write_case_registers();
  endtask
