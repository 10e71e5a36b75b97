// Channel estimator group: gain reference, frequency interpolator and cell store.
module sf_estimator
  import sf_estimator_pkg::*;
#(
  parameter int FI_TAPS = 4              // frequency-interpolator taps, 2 to 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // CELL BUS
  input  logic              c_valid,
  input  logic              c_tuner,
  input  logic [4:0]        c_symbol,
  input  logic [9:0]        c_carrier,
  input  logic [11:0]       c_i,
  input  logic [11:0]       c_q,
  input  logic              c_first,
  input  logic              c_last,
  input  logic [1:0]        c_mode,
  input  logic [2:0]        c_occupancy,
  input  logic              burst_end,
  input  logic              burst_end_tuner,
  input  logic              burst_complete,

  // CONFIGURATION AND TUNER CONTEXT
  input  logic [1:0][2:0]   cfg_occupancy,
  input  logic [3:0]        cfg_csi_shift,
  input  logic [1:0][1:0]   fs_mode,
  input  logic [1:0]        fs_synced,
  input  logic [1:0][4:0]   fs_frame_pos,
  input  logic [1:0]        fs_restart,

  // GAIN-REFERENCE MEMORIES
  output logic              gr_fg_en,
  output logic              gr_fg_we,
  output logic [8:0]        gr_fg_addr,
  output logic [31:0]       gr_fg_wdata,
  input  logic [31:0]       gr_fg_rdata,
  output logic              gr_bg_en,
  output logic              gr_bg_we,
  output logic [8:0]        gr_bg_addr,
  output logic [31:0]       gr_bg_wdata,
  input  logic [31:0]       gr_bg_rdata,

  // CELL MEMORIES
  output logic              cm0_fg_en,
  output logic              cm0_fg_we,
  output logic [8:0]        cm0_fg_addr,
  output logic [63:0]       cm0_fg_wdata,
  input  logic [63:0]       cm0_fg_rdata,
  output logic              cm1_fg_en,
  output logic              cm1_fg_we,
  output logic [8:0]        cm1_fg_addr,
  output logic [63:0]       cm1_fg_wdata,
  input  logic [63:0]       cm1_fg_rdata,
  output logic              cm0_bg_en,
  output logic              cm0_bg_we,
  output logic [8:0]        cm0_bg_addr,
  output logic [63:0]       cm0_bg_wdata,
  input  logic [63:0]       cm0_bg_rdata,
  output logic              cm1_bg_en,
  output logic              cm1_bg_we,
  output logic [8:0]        cm1_bg_addr,
  output logic [63:0]       cm1_bg_wdata,
  input  logic [63:0]       cm1_bg_rdata,

  // MSC OUT
  output logic              msc_valid,
  output logic              msc_tuner,
  output logic [4:0]        msc_symbol,
  output logic [9:0]        msc_carrier,
  output logic [11:0]       msc_cell_i,
  output logic [11:0]       msc_cell_q,
  output logic [15:0]       msc_est_i,
  output logic [15:0]       msc_est_q,
  output logic [7:0]        msc_csi
);

  logic                    gated_clk;
  logic                    gate_enable;
  logic                    interpolator_enable;
  logic                    interpolator_clk;
  logic [1:0]              context_load;
  logic [1:0][3:0]         slot_position;
  logic [STREAM_TAPS-1:0]  stream_valid;
  logic [STREAM_TAPS-1:0]  stream_tuner;
  logic [STREAM_TAPS-1:0]  stream_first;
  logic                    interp_tuner;
  logic [8:0]              interp_offset;
  logic [1:0]              grid_valid;
  logic [1:0][15:0]        grid_i;
  logic [1:0][15:0]        grid_q;
  logic [15:0]             estimate_i;
  logic [15:0]             estimate_q;
  logic [7:0]              csi;

  // PIPELINE CLOCK
  sf_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // The interpolator stages only carry cells 21 to 23 cycles after the cell bus
  assign interpolator_enable = reset || stream_valid[TAP_INTERP] || stream_valid[TAP_INTERP + 1] || stream_valid[TAP_INTERP + 2];

  sf_clock_gate u_interpolator_gate (
    .clk       (clk),
    .enable    (interpolator_enable),
    .scan_en   (scan_en),
    .gated_clk (interpolator_clk)
  );

  // GAIN REFERENCE AND TIME INTERPOLATION
  sf_gain_ref #(
    .FI_TAPS (FI_TAPS)
  ) u_gain_ref (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .c_valid       (c_valid),
    .c_tuner       (c_tuner),
    .c_carrier     (c_carrier),
    .c_i           (c_i),
    .c_q           (c_q),
    .c_first       (c_first),
    .c_mode        (c_mode),
    .c_occupancy   (c_occupancy),
    .fs_mode       (fs_mode),
    .cfg_occupancy (cfg_occupancy),
    .fs_frame_pos  (fs_frame_pos),
    .context_load  (context_load),
    .slot_position (slot_position),
    .stream_valid  (stream_valid),
    .stream_tuner  (stream_tuner),
    .stream_first  (stream_first),
    .gr_fg_en      (gr_fg_en),
    .gr_fg_we      (gr_fg_we),
    .gr_fg_addr    (gr_fg_addr),
    .gr_fg_wdata   (gr_fg_wdata),
    .gr_fg_rdata   (gr_fg_rdata),
    .gr_bg_en      (gr_bg_en),
    .gr_bg_we      (gr_bg_we),
    .gr_bg_addr    (gr_bg_addr),
    .gr_bg_wdata   (gr_bg_wdata),
    .gr_bg_rdata   (gr_bg_rdata),
    .grid_valid    (grid_valid),
    .grid_i        (grid_i),
    .grid_q        (grid_q)
  );

  // FREQUENCY INTERPOLATOR AND CSI
  sf_freq_interp #(
    .FI_TAPS (FI_TAPS)
  ) u_freq_interp (
    .clk           (clk),
    .gated_clk     (interpolator_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .c_mode        (c_mode),
    .c_occupancy   (c_occupancy),
    .context_load  (context_load),
    .cfg_csi_shift (cfg_csi_shift),
    .interp_tuner  (interp_tuner),
    .interp_offset (interp_offset),
    .grid_valid    (grid_valid),
    .grid_i        (grid_i),
    .grid_q        (grid_q),
    .estimate_i    (estimate_i),
    .estimate_q    (estimate_q),
    .csi           (csi)
  );

  // CELL STORE AND OUTPUT
  sf_cell_store u_cell_store (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .reset           (reset),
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
    .fs_synced       (fs_synced),
    .fs_frame_pos    (fs_frame_pos),
    .fs_restart      (fs_restart),
    .gate_enable     (gate_enable),
    .context_load    (context_load),
    .slot_position   (slot_position),
    .stream_valid    (stream_valid),
    .stream_tuner    (stream_tuner),
    .stream_first    (stream_first),
    .interp_tuner    (interp_tuner),
    .interp_offset   (interp_offset),
    .estimate_i      (estimate_i),
    .estimate_q      (estimate_q),
    .csi             (csi),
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

endmodule
