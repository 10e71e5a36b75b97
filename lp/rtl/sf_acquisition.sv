// Acquisition group: guard and time-reference correlators, frame sync and pilot tracker.
module sf_acquisition (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              s_valid,
  input  logic              s_tuner,
  input  logic [15:0]       s_i,
  input  logic [15:0]       s_q,

  input  logic              c_valid,
  input  logic              c_tuner,
  input  logic [4:0]        c_symbol,
  input  logic [9:0]        c_carrier,
  input  logic [11:0]       c_i,
  input  logic [11:0]       c_q,
  input  logic              c_first,
  input  logic              c_last,
  input  logic              burst_end,
  input  logic              burst_end_tuner,
  input  logic              burst_complete,
  input  logic              burst_gap,

  input  logic [1:0]        cfg_enable,
  input  logic [1:0]        cfg_mode_auto,
  input  logic [1:0][1:0]   cfg_mode,
  input  logic [3:0]        cfg_guard_threshold,
  input  logic [3:0]        cfg_tref_threshold,
  input  logic [2:0]        cfg_offset_range,
  input  logic [3:0]        cfg_kp_shift,
  input  logic [3:0]        cfg_ki_shift,

  output logic              gdl_fg_en,
  output logic              gdl_fg_we,
  output logic [8:0]        gdl_fg_addr,
  output logic [63:0]       gdl_fg_wdata,
  input  logic [63:0]       gdl_fg_rdata,
  output logic              gdl_bg_en,
  output logic              gdl_bg_we,
  output logic [8:0]        gdl_bg_addr,
  output logic [63:0]       gdl_bg_wdata,
  input  logic [63:0]       gdl_bg_rdata,

  output logic              trp_fg_en,
  output logic              trp_fg_we,
  output logic [8:0]        trp_fg_addr,
  output logic [31:0]       trp_fg_wdata,
  input  logic [31:0]       trp_fg_rdata,
  output logic              trp_bg_en,
  output logic              trp_bg_we,
  output logic [8:0]        trp_bg_addr,
  output logic [31:0]       trp_bg_wdata,
  input  logic [31:0]       trp_bg_rdata,

  output logic [1:0][1:0]   gc_mode,
  output logic [1:0]        gc_locked,
  output logic [1:0][10:0]  gc_timing,
  output logic [1:0][1:0]   fs_mode,
  output logic [1:0]        fs_synced,
  output logic [1:0][4:0]   fs_frame_pos,
  output logic [1:0]        fs_restart,
  output logic [1:0][7:0]   fs_offset,
  output logic [1:0]        fs_mode_change,
  output logic [1:0]        fs_sync_lost,
  output logic [1:0]        corr_valid,
  output logic [1:0][23:0]  corr_word
);

  // GUARD-INTERVAL CORRELATOR
  logic [1:0]       gdl_en;
  logic             gdl_we;
  logic [8:0]       gdl_addr;
  logic [63:0]      gdl_wdata;
  logic [1:0][63:0] gdl_rdata;

  assign gdl_fg_en    = gdl_en[0];
  assign gdl_bg_en    = gdl_en[1];
  assign gdl_fg_we    = gdl_we;
  assign gdl_bg_we    = gdl_we;
  assign gdl_fg_addr  = gdl_addr;
  assign gdl_bg_addr  = gdl_addr;
  assign gdl_fg_wdata = gdl_wdata;
  assign gdl_bg_wdata = gdl_wdata;
  assign gdl_rdata    = {gdl_bg_rdata, gdl_fg_rdata};

  sf_guard_corr u_guard (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .s_valid             (s_valid),
    .s_tuner             (s_tuner),
    .s_i                 (s_i),
    .s_q                 (s_q),
    .cfg_guard_threshold (cfg_guard_threshold),
    .gdl_en              (gdl_en),
    .gdl_we              (gdl_we),
    .gdl_addr            (gdl_addr),
    .gdl_wdata           (gdl_wdata),
    .gdl_rdata           (gdl_rdata),
    .gc_mode             (gc_mode),
    .gc_locked           (gc_locked),
    .gc_timing           (gc_timing)
  );

  // TIME-REFERENCE CORRELATOR
  logic [1:0]        trp_en;
  logic [1:0]        trp_we;
  logic [1:0][8:0]   trp_addr;
  logic [31:0]       trp_wdata;
  logic [1:0][31:0]  trp_rdata;

  logic              check_pass;
  logic              sweep_done;
  logic              sweep_done_tuner;
  logic              sweep_found;
  logic signed [3:0] sweep_offset;
  logic [1:0]        sweep_request;
  logic [1:0]        tuner_hold;
  logic [1:0]        frame_found;

  assign trp_fg_en    = trp_en[0];
  assign trp_bg_en    = trp_en[1];
  assign trp_fg_we    = trp_we[0];
  assign trp_bg_we    = trp_we[1];
  assign trp_fg_addr  = trp_addr[0];
  assign trp_bg_addr  = trp_addr[1];
  assign trp_fg_wdata = trp_wdata;
  assign trp_bg_wdata = trp_wdata;
  assign trp_rdata    = {trp_bg_rdata, trp_fg_rdata};

  sf_tref_corr u_tref (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .c_valid            (c_valid),
    .c_tuner            (c_tuner),
    .c_carrier          (c_carrier),
    .c_i                (c_i),
    .c_q                (c_q),
    .c_first            (c_first),
    .burst_end          (burst_end),
    .fs_mode            (fs_mode),
    .cfg_tref_threshold (cfg_tref_threshold),
    .cfg_offset_range   (cfg_offset_range),
    .sweep_request      (sweep_request),
    .tuner_hold         (tuner_hold),
    .check_pass         (check_pass),
    .sweep_done         (sweep_done),
    .sweep_done_tuner   (sweep_done_tuner),
    .sweep_found        (sweep_found),
    .sweep_offset       (sweep_offset),
    .trp_en             (trp_en),
    .trp_we             (trp_we),
    .trp_addr           (trp_addr),
    .trp_wdata          (trp_wdata),
    .trp_rdata          (trp_rdata)
  );

  // FRAME SYNC
  sf_frame_sync u_frame_sync (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .c_valid          (c_valid),
    .c_tuner          (c_tuner),
    .c_symbol         (c_symbol),
    .c_last           (c_last),
    .burst_end        (burst_end),
    .burst_end_tuner  (burst_end_tuner),
    .burst_complete   (burst_complete),
    .burst_gap        (burst_gap),
    .cfg_enable       (cfg_enable),
    .cfg_mode_auto    (cfg_mode_auto),
    .cfg_mode         (cfg_mode),
    .gc_mode          (gc_mode),
    .gc_locked        (gc_locked),
    .check_pass       (check_pass),
    .sweep_done       (sweep_done),
    .sweep_done_tuner (sweep_done_tuner),
    .sweep_found      (sweep_found),
    .sweep_offset     (sweep_offset),
    .sweep_request    (sweep_request),
    .tuner_hold       (tuner_hold),
    .frame_found      (frame_found),
    .fs_mode          (fs_mode),
    .fs_synced        (fs_synced),
    .fs_frame_pos     (fs_frame_pos),
    .fs_restart       (fs_restart),
    .fs_offset        (fs_offset),
    .fs_mode_change   (fs_mode_change),
    .fs_sync_lost     (fs_sync_lost)
  );

  // FREQUENCY-PILOT TRACKER
  sf_pilot_track u_tracker (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .c_valid         (c_valid),
    .c_tuner         (c_tuner),
    .c_carrier       (c_carrier),
    .c_i             (c_i),
    .c_q             (c_q),
    .burst_end       (burst_end),
    .burst_end_tuner (burst_end_tuner),
    .burst_complete  (burst_complete),
    .burst_gap       (burst_gap),
    .fs_mode         (fs_mode),
    .fs_synced       (fs_synced),
    .frame_found     (frame_found),
    .found_offset    (sweep_offset),
    .cfg_kp_shift    (cfg_kp_shift),
    .cfg_ki_shift    (cfg_ki_shift),
    .corr_valid      (corr_valid),
    .corr_word       (corr_word)
  );

endmodule
