// Control and status registers

module csr
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_crossing_n,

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

  output settings_t   settings,
  output logic        quiesce,
  output logic [5:0]  clear_request,
  input  logic [5:0]  clear_ack,

  input  logic        quiesce_done,
  input  logic        sync_locked,
  input  logic        adc_clock_stopped,
  input  logic        fec_idle,
  input  logic [6:0]  last_header,
  input  logic [15:0] frames_decoded,
  input  logic [15:0] frames_aborted,
  input  logic [31:0] symbols_in,
  input  logic [15:0] symbols_dropped,
  input  logic [15:0] frames_sent,
  input  logic [15:0] frames_erased
);

  localparam logic [31:0] ID_VALUE         = 32'h564D_4431;
  localparam logic [3:0]  EQ_MU_RESET      = 4'd6;
  localparam logic [3:0]  LOOP_KP_RESET    = 4'd4;
  localparam logic [3:0]  LOOP_KI_RESET    = 4'd9;
  localparam logic [11:0] THRESHOLD_RESET  = 12'd96;
  localparam logic [17:0] SCRAMBLE_X0_RESET = 18'h00001;
  localparam logic [17:0] SCRAMBLE_X1_RESET = 18'h01008;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] ADDR_ID              = 10'h000;
  localparam logic [9:0] ADDR_CONTROL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS          = 10'h002;
  localparam logic [9:0] ADDR_COUNTER_CLEAR   = 10'h003;
  localparam logic [9:0] ADDR_EQ_CONFIG       = 10'h004;
  localparam logic [9:0] ADDR_LOOP_CONFIG     = 10'h005;
  localparam logic [9:0] ADDR_SYNC_CONFIG     = 10'h006;
  localparam logic [9:0] ADDR_SCRAMBLE_X0     = 10'h007;
  localparam logic [9:0] ADDR_SCRAMBLE_X1     = 10'h008;
  localparam logic [9:0] ADDR_LAST_HEADER     = 10'h00C;
  localparam logic [9:0] ADDR_FRAMES_DECODED  = 10'h010;
  localparam logic [9:0] ADDR_FRAMES_ABORTED  = 10'h011;
  localparam logic [9:0] ADDR_SYMBOLS_IN      = 10'h012;
  localparam logic [9:0] ADDR_SYMBOLS_DROPPED = 10'h013;
  localparam logic [9:0] ADDR_FRAMES_SENT     = 10'h014;
  localparam logic [9:0] ADDR_FRAMES_ERASED   = 10'h015;

  // Address and data holding registers
  logic        write_address_held;
  logic [9:0]  write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_address_held;
  logic [9:0]  read_address;

  logic        write_go;
  logic        read_go;
  logic        write_space;
  logic        read_space;
  logic        write_address_next;
  logic        write_data_next;
  logic        read_address_next;

  // Hold a write while an older or simultaneous read waits, so that the read
  // returns the value from before the write.
  assign read_go  = read_address_held & read_space;
  assign write_go = write_address_held & write_data_held & write_space & ~(read_address_held & ~read_space);

  assign write_address_next = (write_address_held & ~write_go) | (s_axil_awvalid & s_axil_awready);
  assign write_data_next    = (write_data_held & ~write_go) | (s_axil_wvalid & s_axil_wready);
  assign read_address_next  = (read_address_held & ~read_go) | (s_axil_arvalid & s_axil_arready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      write_address_held <= write_address_next;
      write_data_held <= write_data_next;
      read_address_held <= read_address_next;
      s_axil_awready <= ~write_address_next;
      s_axil_wready <= ~write_data_next;
      s_axil_arready <= ~read_address_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_awvalid & s_axil_awready) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid & s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (s_axil_arvalid & s_axil_arready) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  // Write decode
  logic        write_mapped;
  logic [3:0]  eq_mu;
  logic        eq_freeze;
  logic [3:0]  loop_kp;
  logic [3:0]  loop_ki;
  logic [11:0] sync_threshold;
  logic [17:0] scramble_x0;
  logic [17:0] scramble_x1;
  logic [5:0]  clear_write;

  always_comb begin
    unique case (write_address)
      ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_COUNTER_CLEAR, ADDR_EQ_CONFIG, ADDR_LOOP_CONFIG,
      ADDR_SYNC_CONFIG, ADDR_SCRAMBLE_X0, ADDR_SCRAMBLE_X1, ADDR_LAST_HEADER, ADDR_FRAMES_DECODED,
      ADDR_FRAMES_ABORTED, ADDR_SYMBOLS_IN, ADDR_SYMBOLS_DROPPED, ADDR_FRAMES_SENT,
      ADDR_FRAMES_ERASED: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  // Settings and QUIESCE cross into clk_core, so they take the edge-timed reset
  always_ff @(posedge clk or negedge rst_crossing_n) begin
    if (!rst_crossing_n) begin
      quiesce <= 1'b0;
      eq_mu <= EQ_MU_RESET;
      eq_freeze <= 1'b0;
      loop_kp <= LOOP_KP_RESET;
      loop_ki <= LOOP_KI_RESET;
      sync_threshold <= THRESHOLD_RESET;
      scramble_x0 <= SCRAMBLE_X0_RESET;
      scramble_x1 <= SCRAMBLE_X1_RESET;
    end else if (write_go) begin
      case (write_address)
        ADDR_CONTROL: begin
          if (write_strobe[0])
            quiesce <= write_data[0];
        end
        ADDR_EQ_CONFIG: begin
          if (write_strobe[0])
            eq_mu <= write_data[3:0];
          if (write_strobe[1])
            eq_freeze <= write_data[8];
        end
        ADDR_LOOP_CONFIG: begin
          if (write_strobe[0])
            loop_kp <= write_data[3:0];
          if (write_strobe[1])
            loop_ki <= write_data[11:8];
        end
        ADDR_SYNC_CONFIG: begin
          if (write_strobe[0])
            sync_threshold[7:0] <= write_data[7:0];
          if (write_strobe[1])
            sync_threshold[11:8] <= write_data[11:8];
        end
        ADDR_SCRAMBLE_X0: begin
          if (write_strobe[0])
            scramble_x0[7:0] <= write_data[7:0];
          if (write_strobe[1])
            scramble_x0[15:8] <= write_data[15:8];
          if (write_strobe[2])
            scramble_x0[17:16] <= write_data[17:16];
        end
        ADDR_SCRAMBLE_X1: begin
          if (write_strobe[0])
            scramble_x1[7:0] <= write_data[7:0];
          if (write_strobe[1])
            scramble_x1[15:8] <= write_data[15:8];
          if (write_strobe[2])
            scramble_x1[17:16] <= write_data[17:16];
        end
        default: begin
        end
      endcase
    end
  end

  assign settings.eq_mu          = eq_mu;
  assign settings.eq_freeze      = eq_freeze;
  assign settings.loop_kp        = loop_kp;
  assign settings.loop_ki        = loop_ki;
  assign settings.sync_threshold = sync_threshold;
  assign settings.scramble_x0    = scramble_x0;
  assign settings.scramble_x1    = scramble_x1;

  // Counter clear requests, held as levels until acknowledged
  logic [5:0] clear_again;
  logic [5:0] clear_issue;

  assign clear_write = (write_go && write_address == ADDR_COUNTER_CLEAR && write_strobe[0]) ? write_data[5:0] : 6'd0;
  assign clear_issue = ~clear_request & ~clear_ack & (clear_write | clear_again);

  always_ff @(posedge clk or negedge rst_crossing_n) begin
    if (!rst_crossing_n) begin
      clear_request <= '0;
      clear_again <= '0;
    end else begin
      clear_request <= clear_issue | (clear_request & ~clear_ack);
      clear_again <= (clear_again | (clear_write & (clear_request | clear_ack))) & ~clear_issue;
    end
  end

  // Read decode
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    unique case (read_address)
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_CONTROL:         read_value = {31'd0, quiesce};
      ADDR_STATUS:          read_value = {28'd0, fec_idle, adc_clock_stopped, sync_locked, quiesce_done};
      ADDR_COUNTER_CLEAR:   read_value = '0;
      ADDR_EQ_CONFIG:       read_value = {23'd0, eq_freeze, 4'd0, eq_mu};
      ADDR_LOOP_CONFIG:     read_value = {20'd0, loop_ki, 4'd0, loop_kp};
      ADDR_SYNC_CONFIG:     read_value = {20'd0, sync_threshold};
      ADDR_SCRAMBLE_X0:     read_value = {14'd0, scramble_x0};
      ADDR_SCRAMBLE_X1:     read_value = {14'd0, scramble_x1};
      ADDR_LAST_HEADER:     read_value = {25'd0, last_header};
      ADDR_FRAMES_DECODED:  read_value = {16'd0, frames_decoded};
      ADDR_FRAMES_ABORTED:  read_value = {16'd0, frames_aborted};
      ADDR_SYMBOLS_IN:      read_value = symbols_in;
      ADDR_SYMBOLS_DROPPED: read_value = {16'd0, symbols_dropped};
      ADDR_FRAMES_SENT:     read_value = {16'd0, frames_sent};
      ADDR_FRAMES_ERASED:   read_value = {16'd0, frames_erased};
      default:              read_mapped = 1'b0;
    endcase
  end

  // Write responses
  logic [1:0] write_count;
  logic       write_push_index;
  logic       write_pop_index;
  logic [1:0] write_entry [2];
  logic       write_pop;

  assign write_space = (write_count != 2'd2);
  assign write_pop   = (write_count != 2'd0) & (~s_axil_bvalid | s_axil_bready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_push_index <= 1'b0;
      write_pop_index <= 1'b0;
      write_entry[0] <= RESP_OKAY;
      write_entry[1] <= RESP_OKAY;
    end else begin
      write_count <= write_count + {1'b0, write_go} - {1'b0, write_pop};
      if (write_go) begin
        write_entry[write_push_index] <= write_mapped ? RESP_OKAY : RESP_SLVERR;
        write_push_index <= ~write_push_index;
      end
      if (write_pop) begin
        write_pop_index <= ~write_pop_index;
      end
    end
  end

  // Response stage, enabled by bready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else if (~s_axil_bvalid | s_axil_bready) begin
      s_axil_bvalid <= write_pop;
      if (write_pop) begin
        s_axil_bresp <= write_entry[write_pop_index];
      end
    end
  end

  // Read responses
  logic [1:0]  read_count;
  logic        read_push_index;
  logic        read_pop_index;
  logic [33:0] read_entry [2];
  logic        read_pop;

  assign read_space = (read_count != 2'd2);
  assign read_pop   = (read_count != 2'd0) & (~s_axil_rvalid | s_axil_rready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      read_push_index <= 1'b0;
      read_pop_index <= 1'b0;
      read_entry[0] <= '0;
      read_entry[1] <= '0;
    end else begin
      read_count <= read_count + {1'b0, read_go} - {1'b0, read_pop};
      if (read_go) begin
        read_entry[read_push_index] <= {read_mapped ? RESP_OKAY : RESP_SLVERR, read_value};
        read_push_index <= ~read_push_index;
      end
      if (read_pop) begin
        read_pop_index <= ~read_pop_index;
      end
    end
  end

  // Data stage, enabled by rready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else if (~s_axil_rvalid | s_axil_rready) begin
      s_axil_rvalid <= read_pop;
      if (read_pop) begin
        {s_axil_rresp, s_axil_rdata} <= read_entry[read_pop_index];
      end
    end
  end

endmodule
