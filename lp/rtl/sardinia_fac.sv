// DRM acquisition, channel estimation and FAC decoding for two tuners.
module sardinia_fac #(
  parameter int FI_TAPS = 2             // frequency-interpolator taps, 2 to 4
) (
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // SAMPLES IN
  input  logic         smp_valid,
  input  logic         smp_tuner,
  input  logic [15:0]  smp_i,
  input  logic [15:0]  smp_q,

  // CELLS IN
  input  logic         fft_valid,
  input  logic         fft_tuner,
  input  logic [4:0]   fft_symbol,
  input  logic [9:0]   fft_carrier,
  input  logic [11:0]  fft_i,
  input  logic [11:0]  fft_q,

  // CORRECTION OUT
  output logic         corr_valid_fg,
  output logic [23:0]  corr_word_fg,
  output logic         corr_valid_bg,
  output logic [23:0]  corr_word_bg,

  // MSC OUT
  output logic         msc_valid,
  output logic         msc_tuner,
  output logic [4:0]   msc_symbol,
  output logic [9:0]   msc_carrier,
  output logic [11:0]  msc_cell_i,
  output logic [11:0]  msc_cell_q,
  output logic [15:0]  msc_est_i,
  output logic [15:0]  msc_est_q,
  output logic [7:0]   msc_csi,

  // FAC OUT
  output logic         fac_valid,
  output logic         fac_tuner,
  output logic [71:0]  fac_word,
  output logic [2:0]   fac_alarm_fg,
  output logic [2:0]   fac_alarm_bg,

  // AXI4-LITE
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  // RESETS
  logic core_reset;
  logic axi_reset;

  sf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  sf_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .test_mode (test_mode),
    .reset     (axi_reset)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // CONFIGURATION, AXI DOMAIN
  logic [1:0]       cfg_enable;           // per tuner, index 0 is fg
  logic [1:0]       cfg_mode_auto;
  logic [1:0][1:0]  cfg_mode;
  logic [1:0][2:0]  cfg_occupancy;
  logic [3:0]       cfg_guard_threshold;
  logic [3:0]       cfg_tref_threshold;
  logic [2:0]       cfg_offset_range;
  logic [3:0]       cfg_kp_shift;
  logic [3:0]       cfg_ki_shift;
  logic [3:0]       cfg_csi_shift;
  logic [3:0]       cfg_soft_shift;
  logic [1:0]       clear_alarm_req;      // one axi_clk cycle per write
  logic [1:0]       clear_count_req;

  // TUNER CONTEXT AND STATUS, CORE DOMAIN
  logic [1:0][1:0]  gc_mode;
  logic [1:0]       gc_locked;
  logic [1:0][10:0] gc_timing;
  logic [1:0][1:0]  fs_mode;
  logic [1:0]       fs_synced;
  logic [1:0][4:0]  fs_frame_pos;
  logic [1:0]       fs_restart;
  logic [1:0][7:0]  fs_offset;
  logic [1:0]       fs_mode_change;
  logic [1:0]       fs_sync_lost;
  logic [1:0]       corr_valid;
  logic [1:0][23:0] corr_word;

  // INPUT STAGE
  logic         s_valid;
  logic         s_tuner;
  logic [15:0]  s_i;
  logic [15:0]  s_q;
  logic         c_valid;
  logic         c_tuner;
  logic [4:0]   c_symbol;
  logic [9:0]   c_carrier;
  logic [11:0]  c_i;
  logic [11:0]  c_q;
  logic         c_first;
  logic         c_last;
  logic [1:0]   c_mode;
  logic [2:0]   c_occupancy;
  logic         burst_end;
  logic         burst_end_tuner;
  logic         burst_complete;
  logic         burst_gap;

  sf_input_stage u_input (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_tuner       (smp_tuner),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .fft_valid       (fft_valid),
    .fft_tuner       (fft_tuner),
    .fft_symbol      (fft_symbol),
    .fft_carrier     (fft_carrier),
    .fft_i           (fft_i),
    .fft_q           (fft_q),
    .cfg_enable      (cfg_enable),
    .cfg_occupancy   (cfg_occupancy),
    .fs_mode         (fs_mode),
    .s_valid         (s_valid),
    .s_tuner         (s_tuner),
    .s_i             (s_i),
    .s_q             (s_q),
    .c_valid         (c_valid),
    .c_tuner         (c_tuner),
    .c_symbol        (c_symbol),
    .c_carrier       (c_carrier),
    .c_i             (c_i),
    .c_q             (c_q),
    .c_first         (c_first),
    .c_last          (c_last),
    .c_mode          (c_mode),
    .c_occupancy     (c_occupancy),
    .burst_end       (burst_end),
    .burst_end_tuner (burst_end_tuner),
    .burst_complete  (burst_complete),
    .burst_gap       (burst_gap)
  );

  // MEMORY PORTS
  logic        gdl_fg_en, gdl_fg_we, gdl_bg_en, gdl_bg_we;
  logic [8:0]  gdl_fg_addr, gdl_bg_addr;
  logic [63:0] gdl_fg_wdata, gdl_fg_rdata, gdl_bg_wdata, gdl_bg_rdata;
  logic        trp_fg_en, trp_fg_we, trp_bg_en, trp_bg_we;
  logic [8:0]  trp_fg_addr, trp_bg_addr;
  logic [31:0] trp_fg_wdata, trp_fg_rdata, trp_bg_wdata, trp_bg_rdata;
  logic        gr_fg_en, gr_fg_we, gr_bg_en, gr_bg_we;
  logic [8:0]  gr_fg_addr, gr_bg_addr;
  logic [31:0] gr_fg_wdata, gr_fg_rdata, gr_bg_wdata, gr_bg_rdata;
  logic        cm0_fg_en, cm0_fg_we, cm1_fg_en, cm1_fg_we;
  logic        cm0_bg_en, cm0_bg_we, cm1_bg_en, cm1_bg_we;
  logic [8:0]  cm0_fg_addr, cm1_fg_addr, cm0_bg_addr, cm1_bg_addr;
  logic [63:0] cm0_fg_wdata, cm0_fg_rdata, cm1_fg_wdata, cm1_fg_rdata;
  logic [63:0] cm0_bg_wdata, cm0_bg_rdata, cm1_bg_wdata, cm1_bg_rdata;
  logic        vit_en, vit_we;
  logic [7:0]  vit_addr;
  logic [63:0] vit_wdata, vit_rdata;

  // ACQUISITION
  sf_acquisition u_acquisition (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .s_valid             (s_valid),
    .s_tuner             (s_tuner),
    .s_i                 (s_i),
    .s_q                 (s_q),
    .c_valid             (c_valid),
    .c_tuner             (c_tuner),
    .c_symbol            (c_symbol),
    .c_carrier           (c_carrier),
    .c_i                 (c_i),
    .c_q                 (c_q),
    .c_first             (c_first),
    .c_last              (c_last),
    .burst_end           (burst_end),
    .burst_end_tuner     (burst_end_tuner),
    .burst_complete      (burst_complete),
    .burst_gap           (burst_gap),
    .cfg_enable          (cfg_enable),
    .cfg_mode_auto       (cfg_mode_auto),
    .cfg_mode            (cfg_mode),
    .cfg_guard_threshold (cfg_guard_threshold),
    .cfg_tref_threshold  (cfg_tref_threshold),
    .cfg_offset_range    (cfg_offset_range),
    .cfg_kp_shift        (cfg_kp_shift),
    .cfg_ki_shift        (cfg_ki_shift),
    .gdl_fg_en           (gdl_fg_en),
    .gdl_fg_we           (gdl_fg_we),
    .gdl_fg_addr         (gdl_fg_addr),
    .gdl_fg_wdata        (gdl_fg_wdata),
    .gdl_fg_rdata        (gdl_fg_rdata),
    .gdl_bg_en           (gdl_bg_en),
    .gdl_bg_we           (gdl_bg_we),
    .gdl_bg_addr         (gdl_bg_addr),
    .gdl_bg_wdata        (gdl_bg_wdata),
    .gdl_bg_rdata        (gdl_bg_rdata),
    .trp_fg_en           (trp_fg_en),
    .trp_fg_we           (trp_fg_we),
    .trp_fg_addr         (trp_fg_addr),
    .trp_fg_wdata        (trp_fg_wdata),
    .trp_fg_rdata        (trp_fg_rdata),
    .trp_bg_en           (trp_bg_en),
    .trp_bg_we           (trp_bg_we),
    .trp_bg_addr         (trp_bg_addr),
    .trp_bg_wdata        (trp_bg_wdata),
    .trp_bg_rdata        (trp_bg_rdata),
    .gc_mode             (gc_mode),
    .gc_locked           (gc_locked),
    .gc_timing           (gc_timing),
    .fs_mode             (fs_mode),
    .fs_synced           (fs_synced),
    .fs_frame_pos        (fs_frame_pos),
    .fs_restart          (fs_restart),
    .fs_offset           (fs_offset),
    .fs_mode_change      (fs_mode_change),
    .fs_sync_lost        (fs_sync_lost),
    .corr_valid          (corr_valid),
    .corr_word           (corr_word)
  );

  assign corr_valid_fg = corr_valid[0];
  assign corr_word_fg  = corr_word[0];
  assign corr_valid_bg = corr_valid[1];
  assign corr_word_bg  = corr_word[1];

  // CHANNEL ESTIMATOR AND OUTPUT
  sf_estimator #(
    .FI_TAPS (FI_TAPS)
  ) u_estimator (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .c_valid         (c_valid),
    .c_tuner         (c_tuner),
    .c_symbol        (c_symbol),
    .c_carrier       (c_carrier),
    .c_i             (c_i),
    .c_q             (c_q),
    .c_first         (c_first),
    .c_last          (c_last),
    .c_mode          (c_mode),
    .c_occupancy     (c_occupancy),
    .burst_end       (burst_end),
    .burst_end_tuner (burst_end_tuner),
    .burst_complete  (burst_complete),
    .cfg_occupancy   (cfg_occupancy),
    .cfg_csi_shift   (cfg_csi_shift),
    .fs_mode         (fs_mode),
    .fs_synced       (fs_synced),
    .fs_frame_pos    (fs_frame_pos),
    .fs_restart      (fs_restart),
    .gr_fg_en        (gr_fg_en),
    .gr_fg_we        (gr_fg_we),
    .gr_fg_addr      (gr_fg_addr),
    .gr_fg_wdata     (gr_fg_wdata),
    .gr_fg_rdata     (gr_fg_rdata),
    .gr_bg_en        (gr_bg_en),
    .gr_bg_we        (gr_bg_we),
    .gr_bg_addr      (gr_bg_addr),
    .gr_bg_wdata     (gr_bg_wdata),
    .gr_bg_rdata     (gr_bg_rdata),
    .cm0_fg_en       (cm0_fg_en),
    .cm0_fg_we       (cm0_fg_we),
    .cm0_fg_addr     (cm0_fg_addr),
    .cm0_fg_wdata    (cm0_fg_wdata),
    .cm0_fg_rdata    (cm0_fg_rdata),
    .cm1_fg_en       (cm1_fg_en),
    .cm1_fg_we       (cm1_fg_we),
    .cm1_fg_addr     (cm1_fg_addr),
    .cm1_fg_wdata    (cm1_fg_wdata),
    .cm1_fg_rdata    (cm1_fg_rdata),
    .cm0_bg_en       (cm0_bg_en),
    .cm0_bg_we       (cm0_bg_we),
    .cm0_bg_addr     (cm0_bg_addr),
    .cm0_bg_wdata    (cm0_bg_wdata),
    .cm0_bg_rdata    (cm0_bg_rdata),
    .cm1_bg_en       (cm1_bg_en),
    .cm1_bg_we       (cm1_bg_we),
    .cm1_bg_addr     (cm1_bg_addr),
    .cm1_bg_wdata    (cm1_bg_wdata),
    .cm1_bg_rdata    (cm1_bg_rdata),
    .msc_valid       (msc_valid),
    .msc_tuner       (msc_tuner),
    .msc_symbol      (msc_symbol),
    .msc_carrier     (msc_carrier),
    .msc_cell_i      (msc_cell_i),
    .msc_cell_q      (msc_cell_q),
    .msc_est_i       (msc_est_i),
    .msc_est_q       (msc_est_q),
    .msc_csi         (msc_csi)
  );

  // FAC DECODER
  logic       fac_done;
  logic       fac_done_tuner;
  logic       fac_crc_ok;
  logic [1:0][2:0] fac_alarm;

  sf_fac_decoder u_fac (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .msc_valid      (msc_valid),
    .msc_tuner      (msc_tuner),
    .msc_symbol     (msc_symbol),
    .msc_carrier    (msc_carrier),
    .msc_cell_i     (msc_cell_i),
    .msc_cell_q     (msc_cell_q),
    .msc_est_i      (msc_est_i),
    .msc_est_q      (msc_est_q),
    .fs_mode        (fs_mode),
    .fs_mode_change (fs_mode_change),
    .fs_sync_lost   (fs_sync_lost),
    .fs_restart     (fs_restart),
    .cfg_soft_shift (cfg_soft_shift),
    .vit_en         (vit_en),
    .vit_we         (vit_we),
    .vit_addr       (vit_addr),
    .vit_wdata      (vit_wdata),
    .vit_rdata      (vit_rdata),
    .fac_valid      (fac_valid),
    .fac_tuner      (fac_tuner),
    .fac_word       (fac_word),
    .fac_alarm      (fac_alarm),
    .fac_done       (fac_done),
    .fac_done_tuner (fac_done_tuner),
    .fac_crc_ok     (fac_crc_ok)
  );

  assign fac_alarm_fg = fac_alarm[0];
  assign fac_alarm_bg = fac_alarm[1];

  // STATUS, CORE DOMAIN
  logic [1:0][15:0] st_fac_good;
  logic [1:0][15:0] st_fac_bad;
  logic [1:0][2:0]  st_alarm;
  logic [1:0][71:0] st_fac_word;

  sf_status_regs u_status (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .fac_valid       (fac_valid),
    .fac_tuner       (fac_tuner),
    .fac_word        (fac_word),
    .fac_alarm       (fac_alarm),
    .fac_done        (fac_done),
    .fac_done_tuner  (fac_done_tuner),
    .fac_crc_ok      (fac_crc_ok),
    .fs_mode_change  (fs_mode_change),
    .fs_sync_lost    (fs_sync_lost),
    .clear_alarm_req (clear_alarm_req),
    .clear_count_req (clear_count_req),
    .st_fac_good     (st_fac_good),
    .st_fac_bad      (st_fac_bad),
    .st_alarm        (st_alarm),
    .st_fac_word     (st_fac_word)
  );

  // AXI4-LITE SLAVE AND CONFIGURATION, AXI DOMAIN
  sf_axi_slave u_axi (
    .clk                 (axi_clk),
    .reset               (axi_reset),
    .scan_en             (scan_en),
    .core_reset          (core_reset),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .cfg_enable          (cfg_enable),
    .cfg_mode_auto       (cfg_mode_auto),
    .cfg_mode            (cfg_mode),
    .cfg_occupancy       (cfg_occupancy),
    .cfg_guard_threshold (cfg_guard_threshold),
    .cfg_tref_threshold  (cfg_tref_threshold),
    .cfg_offset_range    (cfg_offset_range),
    .cfg_kp_shift        (cfg_kp_shift),
    .cfg_ki_shift        (cfg_ki_shift),
    .cfg_csi_shift       (cfg_csi_shift),
    .cfg_soft_shift      (cfg_soft_shift),
    .clear_alarm_req     (clear_alarm_req),
    .clear_count_req     (clear_count_req),
    .gc_mode             (gc_mode),
    .gc_locked           (gc_locked),
    .gc_timing           (gc_timing),
    .fs_mode             (fs_mode),
    .fs_synced           (fs_synced),
    .fs_frame_pos        (fs_frame_pos),
    .fs_offset           (fs_offset),
    .corr_word           (corr_word),
    .st_fac_good         (st_fac_good),
    .st_fac_bad          (st_fac_bad),
    .st_alarm            (st_alarm),
    .st_fac_word         (st_fac_word)
  );

  // MEMORIES
  sf_sram_512x64 gdl_fg (.clk(core_clk), .scan_en(scan_en), .enable(gdl_fg_en), .write(gdl_fg_we), .addr(gdl_fg_addr), .wdata(gdl_fg_wdata), .rdata(gdl_fg_rdata));
  sf_sram_512x64 gdl_bg (.clk(core_clk), .scan_en(scan_en), .enable(gdl_bg_en), .write(gdl_bg_we), .addr(gdl_bg_addr), .wdata(gdl_bg_wdata), .rdata(gdl_bg_rdata));
  sf_sram_512x64 cm0_fg (.clk(core_clk), .scan_en(scan_en), .enable(cm0_fg_en), .write(cm0_fg_we), .addr(cm0_fg_addr), .wdata(cm0_fg_wdata), .rdata(cm0_fg_rdata));
  sf_sram_512x64 cm1_fg (.clk(core_clk), .scan_en(scan_en), .enable(cm1_fg_en), .write(cm1_fg_we), .addr(cm1_fg_addr), .wdata(cm1_fg_wdata), .rdata(cm1_fg_rdata));
  sf_sram_512x64 cm0_bg (.clk(core_clk), .scan_en(scan_en), .enable(cm0_bg_en), .write(cm0_bg_we), .addr(cm0_bg_addr), .wdata(cm0_bg_wdata), .rdata(cm0_bg_rdata));
  sf_sram_512x64 cm1_bg (.clk(core_clk), .scan_en(scan_en), .enable(cm1_bg_en), .write(cm1_bg_we), .addr(cm1_bg_addr), .wdata(cm1_bg_wdata), .rdata(cm1_bg_rdata));
  sf_sram_512x32 gr_fg  (.clk(core_clk), .scan_en(scan_en), .enable(gr_fg_en),  .write(gr_fg_we),  .addr(gr_fg_addr),  .wdata(gr_fg_wdata),  .rdata(gr_fg_rdata));
  sf_sram_512x32 gr_bg  (.clk(core_clk), .scan_en(scan_en), .enable(gr_bg_en),  .write(gr_bg_we),  .addr(gr_bg_addr),  .wdata(gr_bg_wdata),  .rdata(gr_bg_rdata));
  sf_sram_512x32 trp_fg (.clk(core_clk), .scan_en(scan_en), .enable(trp_fg_en), .write(trp_fg_we), .addr(trp_fg_addr), .wdata(trp_fg_wdata), .rdata(trp_fg_rdata));
  sf_sram_512x32 trp_bg (.clk(core_clk), .scan_en(scan_en), .enable(trp_bg_en), .write(trp_bg_we), .addr(trp_bg_addr), .wdata(trp_bg_wdata), .rdata(trp_bg_rdata));
  sf_sram_256x64 vit    (.clk(core_clk), .scan_en(scan_en), .enable(vit_en),    .write(vit_we),    .addr(vit_addr),    .wdata(vit_wdata),    .rdata(vit_rdata));

endmodule
