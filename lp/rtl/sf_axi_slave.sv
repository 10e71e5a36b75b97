// AXI4-Lite slave with the configuration registers and the status read mux.
module sf_axi_slave (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              core_reset,         // core domain, masks status reads

  // AXI4-LITE
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]       s_axi_awaddr,       // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]       s_axi_araddr,       // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,

  // CONFIGURATION
  output logic [1:0]        cfg_enable,
  output logic [1:0]        cfg_mode_auto,
  output logic [1:0][1:0]   cfg_mode,
  output logic [1:0][2:0]   cfg_occupancy,
  output logic [3:0]        cfg_guard_threshold,
  output logic [3:0]        cfg_tref_threshold,
  output logic [2:0]        cfg_offset_range,
  output logic [3:0]        cfg_kp_shift,
  output logic [3:0]        cfg_ki_shift,
  output logic [3:0]        cfg_csi_shift,
  output logic [3:0]        cfg_soft_shift,
  output logic [1:0]        clear_alarm_req,
  output logic [1:0]        clear_count_req,

  // STATUS, CORE DOMAIN
  input  logic [1:0][1:0]   gc_mode,
  input  logic [1:0]        gc_locked,
  input  logic [1:0][10:0]  gc_timing,
  input  logic [1:0][1:0]   fs_mode,
  input  logic [1:0]        fs_synced,
  input  logic [1:0][4:0]   fs_frame_pos,
  input  logic [1:0][7:0]   fs_offset,
  input  logic [1:0][23:0]  corr_word,
  input  logic [1:0][15:0]  st_fac_good,
  input  logic [1:0][15:0]  st_fac_bad,
  input  logic [1:0][2:0]   st_alarm,
  input  logic [1:0][71:0]  st_fac_word
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID                 = 12'h000;
  localparam logic [11:0] ADDR_TUNER_CONFIG_FG    = 12'h010;
  localparam logic [11:0] ADDR_TUNER_CONFIG_BG    = 12'h014;
  localparam logic [11:0] ADDR_ACQUISITION_CONFIG = 12'h020;
  localparam logic [11:0] ADDR_TRACKER_CONFIG     = 12'h024;
  localparam logic [11:0] ADDR_ESTIMATOR_CONFIG   = 12'h028;
  localparam logic [11:0] ADDR_SYNC_STATUS_FG     = 12'h040;
  localparam logic [11:0] ADDR_SYNC_STATUS_BG     = 12'h044;
  localparam logic [11:0] ADDR_TIMING_FG          = 12'h048;
  localparam logic [11:0] ADDR_TIMING_BG          = 12'h04C;
  localparam logic [11:0] ADDR_CORRECTION_FG      = 12'h050;
  localparam logic [11:0] ADDR_CORRECTION_BG      = 12'h054;
  localparam logic [11:0] ADDR_FAC_COUNT_FG       = 12'h060;
  localparam logic [11:0] ADDR_FAC_COUNT_BG       = 12'h064;
  localparam logic [11:0] ADDR_FAC_COUNT_CLEAR    = 12'h068;
  localparam logic [11:0] ADDR_ALARM              = 12'h070;
  localparam logic [11:0] ADDR_FAC_WORD_FG_0      = 12'h080;
  localparam logic [11:0] ADDR_FAC_WORD_FG_1      = 12'h084;
  localparam logic [11:0] ADDR_FAC_WORD_FG_2      = 12'h088;
  localparam logic [11:0] ADDR_FAC_WORD_BG_0      = 12'h090;
  localparam logic [11:0] ADDR_FAC_WORD_BG_1      = 12'h094;
  localparam logic [11:0] ADDR_FAC_WORD_BG_2      = 12'h098;

  localparam logic [31:0] ID_VALUE = 32'h5346_0100;   // "SF", version 1.0

  function automatic logic address_mapped(input logic [11:0] address);
    case (address)
      ADDR_ID,
      ADDR_TUNER_CONFIG_FG,
      ADDR_TUNER_CONFIG_BG,
      ADDR_ACQUISITION_CONFIG,
      ADDR_TRACKER_CONFIG,
      ADDR_ESTIMATOR_CONFIG,
      ADDR_SYNC_STATUS_FG,
      ADDR_SYNC_STATUS_BG,
      ADDR_TIMING_FG,
      ADDR_TIMING_BG,
      ADDR_CORRECTION_FG,
      ADDR_CORRECTION_BG,
      ADDR_FAC_COUNT_FG,
      ADDR_FAC_COUNT_BG,
      ADDR_FAC_COUNT_CLEAR,
      ADDR_ALARM,
      ADDR_FAC_WORD_FG_0,
      ADDR_FAC_WORD_FG_1,
      ADDR_FAC_WORD_FG_2,
      ADDR_FAC_WORD_BG_0,
      ADDR_FAC_WORD_BG_1,
      ADDR_FAC_WORD_BG_2:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // WRITE CHANNEL
  logic        write_response_valid;
  logic        write_error;
  logic        write_address_held;
  logic [11:2] write_address_buffer;
  logic        write_data_held;
  logic [31:0] write_data_buffer;
  logic [3:0]  write_strobe_buffer;
  logic        write_address_accept;
  logic        write_data_accept;
  logic        write_commit;
  logic [11:0] write_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] write_data;             // only field bits are used
  logic [3:0]  write_strobe;
  // verilator lint_on UNUSEDSIGNAL

  assign s_axi_awready = ~reset & ~write_address_held & ~write_response_valid;
  assign s_axi_wready  = ~reset & ~write_data_held & ~write_response_valid;

  assign write_address_accept = s_axi_awvalid & s_axi_awready;
  assign write_data_accept    = s_axi_wvalid & s_axi_wready;

  // The write acts in the cycle in which the later of AW and W is accepted.
  assign write_commit  = (write_address_held | write_address_accept) & (write_data_held | write_data_accept);
  assign write_address = {write_address_held ? write_address_buffer : s_axi_awaddr[11:2], 2'b00};
  assign write_data    = write_data_held ? write_data_buffer : s_axi_wdata;
  assign write_strobe  = write_data_held ? write_strobe_buffer : s_axi_wstrb;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
    end else if (write_commit) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
    end else begin
      if (write_address_accept)
        write_address_held <= 1'b1;
      if (write_data_accept)
        write_data_held <= 1'b1;
    end
  end

  // The buffers have no reset, and neither handshake is accepted during reset, so their gates
  // take the accept alone.
  logic write_address_clk;
  logic write_data_clk;

  sf_clock_gate u_write_address_gate (
    .clk       (clk),
    .enable    (write_address_accept),
    .scan_en   (scan_en),
    .gated_clk (write_address_clk)
  );

  sf_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (write_data_accept),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address_buffer <= s_axi_awaddr[11:2];
  end

  always_ff @(posedge write_data_clk) begin
    write_data_buffer   <= s_axi_wdata;
    write_strobe_buffer <= s_axi_wstrb;
  end

  // WRITE RESPONSE
  // The valid outputs are gated with the reset, so that every handshake output
  // is low from the cycle in which the synchronized reset rises.
  assign s_axi_bvalid = write_response_valid & ~reset;
  assign s_axi_bresp  = {write_error, 1'b0};           // OKAY or SLVERR

  always_ff @(posedge clk) begin
    if (reset)
      write_response_valid <= 1'b0;
    else if (write_commit)
      write_response_valid <= 1'b1;
    else if (s_axi_bready)
      write_response_valid <= 1'b0;
  end

  // CONFIGURATION REGISTERS
  // The write error and every configuration field load only in reset or on a committed write.
  logic             config_enable;
  logic             config_clk;
  logic [1:0][11:0] tuner_config_address;

  assign config_enable = reset | write_commit;

  sf_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset)
      write_error <= 1'b0;
    else
      write_error <= ~address_mapped(write_address);
  end

  assign tuner_config_address[0] = ADDR_TUNER_CONFIG_FG;
  assign tuner_config_address[1] = ADDR_TUNER_CONFIG_BG;

  always_ff @(posedge config_clk) begin
    if (reset) begin
      cfg_enable    <= 2'b11;
      cfg_mode_auto <= 2'b00;
      cfg_mode      <= {sf_pkg::MODE_A, sf_pkg::MODE_A};
      cfg_occupancy <= {3'd3, 3'd3};
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (write_address == tuner_config_address[t] && write_strobe[0]) begin
          cfg_enable[t]    <= write_data[0];
          cfg_mode_auto[t] <= write_data[1];
          cfg_mode[t]      <= write_data[5:4];
        end
        if (write_address == tuner_config_address[t] && write_strobe[1])
          cfg_occupancy[t] <= write_data[10:8];
      end
    end
  end

  always_ff @(posedge config_clk) begin
    if (reset) begin
      cfg_guard_threshold <= 4'd8;
      cfg_tref_threshold  <= 4'd8;
      cfg_offset_range    <= 3'd4;
      cfg_kp_shift        <= 4'd4;
      cfg_ki_shift        <= 4'd8;
      cfg_csi_shift       <= 4'd4;
      cfg_soft_shift      <= 4'd4;
    end else begin
      case (write_address)
        ADDR_ACQUISITION_CONFIG: begin
          if (write_strobe[0])
            cfg_guard_threshold <= write_data[3:0];
          if (write_strobe[1])
            cfg_tref_threshold <= write_data[11:8];
          if (write_strobe[2])
            cfg_offset_range <= write_data[18:16];
        end
        ADDR_TRACKER_CONFIG: begin
          if (write_strobe[0])
            cfg_kp_shift <= write_data[3:0];
          if (write_strobe[1])
            cfg_ki_shift <= write_data[11:8];
        end
        ADDR_ESTIMATOR_CONFIG: begin
          if (write_strobe[0])
            cfg_csi_shift <= write_data[3:0];
          if (write_strobe[1])
            cfg_soft_shift <= write_data[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  // CLEAR REQUESTS
  logic write_alarm;
  logic write_count_clear;

  assign write_alarm       = write_commit && write_address == ADDR_ALARM;
  assign write_count_clear = write_commit && write_address == ADDR_FAC_COUNT_CLEAR;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_alarm_req <= 2'b00;
      clear_count_req <= 2'b00;
    end else begin
      clear_alarm_req[0] <= write_alarm & write_strobe[0] & (|write_data[2:0]);
      clear_alarm_req[1] <= write_alarm & write_strobe[1] & (|write_data[10:8]);
      clear_count_req[0] <= write_count_clear & write_strobe[0] & write_data[0];
      clear_count_req[1] <= write_count_clear & write_strobe[0] & write_data[1];
    end
  end

  // READ CHANNEL
  logic        read_response_valid;
  logic        read_error;
  logic        read_pending;
  logic [11:2] read_word_address;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic        read_status;

  assign s_axi_arready = ~reset & ~read_pending & ~read_response_valid;
  assign s_axi_rvalid  = read_response_valid & ~reset;
  assign s_axi_rresp   = {read_error, 1'b0};
  assign read_address  = {read_word_address, 2'b00};

  logic read_address_enable;
  logic read_address_clk;

  assign read_address_enable = s_axi_arvalid & s_axi_arready;

  sf_clock_gate u_read_address_gate (
    .clk       (clk),
    .enable    (read_address_enable),
    .scan_en   (scan_en),
    .gated_clk (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_word_address <= s_axi_araddr[11:2];
  end

  // READ MUX
  always_comb begin
    read_value  = '0;
    read_status = 1'b0;
    case (read_address)
      ADDR_ID:
        read_value = ID_VALUE;
      ADDR_TUNER_CONFIG_FG:
        read_value = {21'd0, cfg_occupancy[0], 2'd0, cfg_mode[0], 2'd0, cfg_mode_auto[0], cfg_enable[0]};
      ADDR_TUNER_CONFIG_BG:
        read_value = {21'd0, cfg_occupancy[1], 2'd0, cfg_mode[1], 2'd0, cfg_mode_auto[1], cfg_enable[1]};
      ADDR_ACQUISITION_CONFIG:
        read_value = {13'd0, cfg_offset_range, 4'd0, cfg_tref_threshold, 4'd0, cfg_guard_threshold};
      ADDR_TRACKER_CONFIG:
        read_value = {20'd0, cfg_ki_shift, 4'd0, cfg_kp_shift};
      ADDR_ESTIMATOR_CONFIG:
        read_value = {20'd0, cfg_soft_shift, 4'd0, cfg_csi_shift};
      ADDR_SYNC_STATUS_FG: begin
        read_value  = {8'd0, fs_offset[0], 3'd0, fs_frame_pos[0], 1'd0, fs_synced[0], fs_mode[0], 1'd0, gc_locked[0], gc_mode[0]};
        read_status = 1'b1;
      end
      ADDR_SYNC_STATUS_BG: begin
        read_value  = {8'd0, fs_offset[1], 3'd0, fs_frame_pos[1], 1'd0, fs_synced[1], fs_mode[1], 1'd0, gc_locked[1], gc_mode[1]};
        read_status = 1'b1;
      end
      ADDR_TIMING_FG: begin
        read_value  = {21'd0, gc_timing[0]};
        read_status = 1'b1;
      end
      ADDR_TIMING_BG: begin
        read_value  = {21'd0, gc_timing[1]};
        read_status = 1'b1;
      end
      ADDR_CORRECTION_FG: begin
        read_value  = {8'd0, corr_word[0]};
        read_status = 1'b1;
      end
      ADDR_CORRECTION_BG: begin
        read_value  = {8'd0, corr_word[1]};
        read_status = 1'b1;
      end
      ADDR_FAC_COUNT_FG: begin
        read_value  = {st_fac_bad[0], st_fac_good[0]};
        read_status = 1'b1;
      end
      ADDR_FAC_COUNT_BG: begin
        read_value  = {st_fac_bad[1], st_fac_good[1]};
        read_status = 1'b1;
      end
      ADDR_ALARM: begin
        read_value  = {21'd0, st_alarm[1], 5'd0, st_alarm[0]};
        read_status = 1'b1;
      end
      ADDR_FAC_WORD_FG_0: begin
        read_value  = st_fac_word[0][31:0];
        read_status = 1'b1;
      end
      ADDR_FAC_WORD_FG_1: begin
        read_value  = st_fac_word[0][63:32];
        read_status = 1'b1;
      end
      ADDR_FAC_WORD_FG_2: begin
        read_value  = {24'd0, st_fac_word[0][71:64]};
        read_status = 1'b1;
      end
      ADDR_FAC_WORD_BG_0: begin
        read_value  = st_fac_word[1][31:0];
        read_status = 1'b1;
      end
      ADDR_FAC_WORD_BG_1: begin
        read_value  = st_fac_word[1][63:32];
        read_status = 1'b1;
      end
      ADDR_FAC_WORD_BG_2: begin
        read_value  = {24'd0, st_fac_word[1][71:64]};
        read_status = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // READ RESPONSE
  // Status is sampled one cycle after AR, from a stable address, so that the
  // core-to-axi path holds only the mux. During a core reset status reads as zero.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending        <= 1'b0;
      read_response_valid <= 1'b0;
    end else begin
      read_pending <= s_axi_arvalid & s_axi_arready;
      if (read_pending)
        read_response_valid <= 1'b1;
      else if (s_axi_rready)
        read_response_valid <= 1'b0;
    end
  end

  logic read_data_enable;
  logic read_data_clk;

  assign read_data_enable = reset | read_pending;

  sf_clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (read_data_enable),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (reset) begin
      read_error  <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      read_error  <= ~address_mapped(read_address);
      s_axi_rdata <= (read_status && core_reset) ? '0 : read_value;
    end
  end

endmodule
