// FAC decoder with its front end, Viterbi decoder, CRC check and alarms.
module sf_fac_decoder (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // ESTIMATOR OUTPUT
  input  logic             msc_valid,
  input  logic             msc_tuner,
  input  logic [4:0]       msc_symbol,
  input  logic [9:0]       msc_carrier,
  input  logic [11:0]      msc_cell_i,
  input  logic [11:0]      msc_cell_q,
  input  logic [15:0]      msc_est_i,
  input  logic [15:0]      msc_est_q,

  // TUNER CONTEXT AND CONFIGURATION
  input  logic [1:0][1:0]  fs_mode,
  input  logic [1:0]       fs_mode_change,
  input  logic [1:0]       fs_sync_lost,
  input  logic [1:0]       fs_restart,
  input  logic [3:0]       cfg_soft_shift,

  // DECISION MEMORY
  output logic             vit_en,
  output logic             vit_we,
  output logic [7:0]       vit_addr,
  output logic [63:0]      vit_wdata,
  input  logic [63:0]      vit_rdata,

  // FAC OUTPUT
  output logic             fac_valid,
  output logic             fac_tuner,
  output logic [71:0]      fac_word,
  output logic [1:0][2:0]  fac_alarm,
  output logic             fac_done,
  output logic             fac_done_tuner,
  output logic             fac_crc_ok
);

  logic             decoder_idle;
  logic             group_last;
  logic             block_start;
  logic             block_tuner;
  logic [4:0][3:0]  soft_group;
  logic             word_valid;
  logic             word_tuner;
  logic [71:0]      word;

  // FRONT END
  sf_fac_front u_front (
    .clk            (clk),
    .reset          (reset),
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
    .fs_restart     (fs_restart),
    .cfg_soft_shift (cfg_soft_shift),
    .decoder_idle   (decoder_idle),
    .group_last     (group_last),
    .block_start    (block_start),
    .block_tuner    (block_tuner),
    .soft_group     (soft_group)
  );

  // VITERBI DECODER
  sf_viterbi u_viterbi (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .fs_restart   (fs_restart),
    .block_start  (block_start),
    .block_tuner  (block_tuner),
    .soft_group   (soft_group),
    .group_last   (group_last),
    .decoder_idle (decoder_idle),
    .vit_en       (vit_en),
    .vit_we       (vit_we),
    .vit_addr     (vit_addr),
    .vit_wdata    (vit_wdata),
    .vit_rdata    (vit_rdata),
    .word_valid   (word_valid),
    .word_tuner   (word_tuner),
    .word         (word)
  );

  // CRC AND ALARMS
  sf_crc_alarm u_crc_alarm (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_tuner     (word_tuner),
    .word           (word),
    .fs_restart     (fs_restart),
    .fs_mode_change (fs_mode_change),
    .fs_sync_lost   (fs_sync_lost),
    .fac_valid      (fac_valid),
    .fac_tuner      (fac_tuner),
    .fac_word       (fac_word),
    .fac_alarm      (fac_alarm),
    .fac_done       (fac_done),
    .fac_done_tuner (fac_done_tuner),
    .fac_crc_ok     (fac_crc_ok)
  );

endmodule
