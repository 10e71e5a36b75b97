// Lock-step comparison of LP against the base, port by port in every core cycle.
`timescale 1ns / 1ps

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

  // OUTPUTS OF THE BASE
  logic [15:0]  base_scan_out;
  logic         base_corr_valid_fg;
  logic [23:0]  base_corr_word_fg;
  logic         base_corr_valid_bg;
  logic [23:0]  base_corr_word_bg;
  logic         base_msc_valid;
  logic         base_msc_tuner;
  logic [4:0]   base_msc_symbol;
  logic [9:0]   base_msc_carrier;
  logic [11:0]  base_msc_cell_i;
  logic [11:0]  base_msc_cell_q;
  logic [15:0]  base_msc_est_i;
  logic [15:0]  base_msc_est_q;
  logic [7:0]   base_msc_csi;
  logic         base_fac_valid;
  logic         base_fac_tuner;
  logic [71:0]  base_fac_word;
  logic [2:0]   base_fac_alarm_fg;
  logic [2:0]   base_fac_alarm_bg;
  logic         base_s_axi_awready;
  logic         base_s_axi_wready;
  logic [1:0]   base_s_axi_bresp;
  logic         base_s_axi_bvalid;
  logic         base_s_axi_arready;
  logic [31:0]  base_s_axi_rdata;
  logic [1:0]   base_s_axi_rresp;
  logic         base_s_axi_rvalid;

  // BOTH COPIES ON THE SAME INPUTS
  // LP drives the ports, so the bench judges LP.
  sardinia_fac_lp #(
    .FI_TAPS (FI_TAPS)
  ) u_lp (
    .*
  );

  sardinia_fac_base #(
    .FI_TAPS (FI_TAPS)
  ) u_base (
    .*,
    .scan_out      (base_scan_out),
    .corr_valid_fg (base_corr_valid_fg),
    .corr_word_fg  (base_corr_word_fg),
    .corr_valid_bg (base_corr_valid_bg),
    .corr_word_bg  (base_corr_word_bg),
    .msc_valid     (base_msc_valid),
    .msc_tuner     (base_msc_tuner),
    .msc_symbol    (base_msc_symbol),
    .msc_carrier   (base_msc_carrier),
    .msc_cell_i    (base_msc_cell_i),
    .msc_cell_q    (base_msc_cell_q),
    .msc_est_i     (base_msc_est_i),
    .msc_est_q     (base_msc_est_q),
    .msc_csi       (base_msc_csi),
    .fac_valid     (base_fac_valid),
    .fac_tuner     (base_fac_tuner),
    .fac_word      (base_fac_word),
    .fac_alarm_fg  (base_fac_alarm_fg),
    .fac_alarm_bg  (base_fac_alarm_bg),
    .s_axi_awready (base_s_axi_awready),
    .s_axi_wready  (base_s_axi_wready),
    .s_axi_bresp   (base_s_axi_bresp),
    .s_axi_bvalid  (base_s_axi_bvalid),
    .s_axi_arready (base_s_axi_arready),
    .s_axi_rdata   (base_s_axi_rdata),
    .s_axi_rresp   (base_s_axi_rresp),
    .s_axi_rvalid  (base_s_axi_rvalid)
  );

  // COMPARISON
  // Each rising edge of core_clk is checked on the values that it samples, before any register of that edge
  // updates. The bench drives its inputs at the falling edge, so an output that logic forms from an input has
  // settled by then as well. axi_clk rises with every other core edge.
  // Outputs are arbitrary until the first reset reaches them, so the comparison starts once both reset ports
  // have been low for RESET_EDGES core edges, and then runs to the end, through every later reset. Values are
  // compared in four states, and an unknown bit on either side is a mismatch too, even where both sides hold
  // the same unknown.
  localparam int RESET_EDGES = 8;      // three synchronizer stages and the output register, in AXI cycles
  localparam int PRINT_LIMIT = 40;     // beyond it, only the first mismatch of each output is printed

  longint cycle = 0;
  longint compare_from = 0;
  int     reset_edges = 0;
  longint mismatches = 0;
  longint output_mismatches [string];
  longint output_first_cycle [string];

  task automatic compare(input string name, input logic [71:0] lp, input logic [71:0] base);
    if (lp === base && !$isunknown(base))
      return;
    mismatches++;
    if (!output_mismatches.exists(name)) begin
      output_mismatches[name] = 0;
      output_first_cycle[name] = cycle;
    end
    output_mismatches[name]++;
    if (output_mismatches[name] == 1 || mismatches <= PRINT_LIMIT)
      $error("LOCKSTEP MISMATCH %s in cycle %0d at %0.3f ns: LP %0h, base %0h", name, cycle, $realtime, lp, base);
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (compare_from == 0) begin
      reset_edges = (!core_rst_n && !axi_rst_n) ? reset_edges + 1 : 0;
      if (reset_edges == RESET_EDGES)
        compare_from = cycle + 1;
    end
    if (compare_from != 0 && cycle >= compare_from) begin
      compare("scan_out", scan_out, base_scan_out);
      compare("corr_valid_fg", corr_valid_fg, base_corr_valid_fg);
      compare("corr_word_fg", corr_word_fg, base_corr_word_fg);
      compare("corr_valid_bg", corr_valid_bg, base_corr_valid_bg);
      compare("corr_word_bg", corr_word_bg, base_corr_word_bg);
      compare("msc_valid", msc_valid, base_msc_valid);
      compare("msc_tuner", msc_tuner, base_msc_tuner);
      compare("msc_symbol", msc_symbol, base_msc_symbol);
      compare("msc_carrier", msc_carrier, base_msc_carrier);
      compare("msc_cell_i", msc_cell_i, base_msc_cell_i);
      compare("msc_cell_q", msc_cell_q, base_msc_cell_q);
      compare("msc_est_i", msc_est_i, base_msc_est_i);
      compare("msc_est_q", msc_est_q, base_msc_est_q);
      compare("msc_csi", msc_csi, base_msc_csi);
      compare("fac_valid", fac_valid, base_fac_valid);
      compare("fac_tuner", fac_tuner, base_fac_tuner);
      compare("fac_word", fac_word, base_fac_word);
      compare("fac_alarm_fg", fac_alarm_fg, base_fac_alarm_fg);
      compare("fac_alarm_bg", fac_alarm_bg, base_fac_alarm_bg);
      compare("s_axi_awready", s_axi_awready, base_s_axi_awready);
      compare("s_axi_wready", s_axi_wready, base_s_axi_wready);
      compare("s_axi_bresp", s_axi_bresp, base_s_axi_bresp);
      compare("s_axi_bvalid", s_axi_bvalid, base_s_axi_bvalid);
      compare("s_axi_arready", s_axi_arready, base_s_axi_arready);
      compare("s_axi_rdata", s_axi_rdata, base_s_axi_rdata);
      compare("s_axi_rresp", s_axi_rresp, base_s_axi_rresp);
      compare("s_axi_rvalid", s_axi_rvalid, base_s_axi_rvalid);
    end
  end

  // UNKNOWN MEMORY WRITES
  // Writes of an unknown address or word into either tuner's gain-reference memory, counted for each design
  // over the compared cycles. They fail no run by themselves: an unknown word that a later output reads shows
  // at that output, where the comparison fails it.
  longint unknown_writes_lp = 0;
  longint unknown_writes_base = 0;
  longint first_unknown_write_lp = 0;

  always @(posedge core_clk) begin
    if (compare_from != 0 && cycle >= compare_from) begin
      if ((u_lp.u_estimator.u_gain_ref.gr_fg_en && u_lp.u_estimator.u_gain_ref.gr_fg_we
           && $isunknown({u_lp.u_estimator.u_gain_ref.gr_fg_addr, u_lp.u_estimator.u_gain_ref.gr_fg_wdata}))
          || (u_lp.u_estimator.u_gain_ref.gr_bg_en && u_lp.u_estimator.u_gain_ref.gr_bg_we
           && $isunknown({u_lp.u_estimator.u_gain_ref.gr_bg_addr, u_lp.u_estimator.u_gain_ref.gr_bg_wdata}))) begin
        if (unknown_writes_lp == 0)
          first_unknown_write_lp = cycle;
        unknown_writes_lp++;
      end
      if ((u_base.u_estimator.u_gain_ref.gr_fg_en && u_base.u_estimator.u_gain_ref.gr_fg_we
           && $isunknown({u_base.u_estimator.u_gain_ref.gr_fg_addr, u_base.u_estimator.u_gain_ref.gr_fg_wdata}))
          || (u_base.u_estimator.u_gain_ref.gr_bg_en && u_base.u_estimator.u_gain_ref.gr_bg_we
           && $isunknown({u_base.u_estimator.u_gain_ref.gr_bg_addr, u_base.u_estimator.u_gain_ref.gr_bg_wdata})))
        unknown_writes_base++;
    end
  end

  // GAIN-REFERENCE PORTS
  // The unit's own comparison: both copies' gain-reference outputs in every compared cycle, in four states, so
  // an unknown bit on one side only is a difference. The request's address is compared while it is enabled,
  // its word while it writes, and the grid data while it is valid. A difference here fails no run by itself;
  // make s125-unit-compare judges it.
  longint unit_differences = 0;
  longint first_unit_difference = 0;
  string  unit_fields = "";

  task automatic unit_compare(input string name, input logic [63:0] lp, input logic [63:0] base);
    if (lp === base)
      return;
    if (unit_differences == 0) begin
      first_unit_difference = cycle;
      unit_fields = name;
    end
    unit_differences++;
  endtask

  always @(posedge core_clk) begin
    if (compare_from != 0 && cycle >= compare_from) begin
      unit_compare("gr_fg_en/we", {u_lp.u_estimator.u_gain_ref.gr_fg_en, u_lp.u_estimator.u_gain_ref.gr_fg_we},
                   {u_base.u_estimator.u_gain_ref.gr_fg_en, u_base.u_estimator.u_gain_ref.gr_fg_we});
      unit_compare("gr_bg_en/we", {u_lp.u_estimator.u_gain_ref.gr_bg_en, u_lp.u_estimator.u_gain_ref.gr_bg_we},
                   {u_base.u_estimator.u_gain_ref.gr_bg_en, u_base.u_estimator.u_gain_ref.gr_bg_we});
      if (u_base.u_estimator.u_gain_ref.gr_fg_en !== 1'b0)
        unit_compare("gr_fg_addr", u_lp.u_estimator.u_gain_ref.gr_fg_addr, u_base.u_estimator.u_gain_ref.gr_fg_addr);
      if (u_base.u_estimator.u_gain_ref.gr_bg_en !== 1'b0)
        unit_compare("gr_bg_addr", u_lp.u_estimator.u_gain_ref.gr_bg_addr, u_base.u_estimator.u_gain_ref.gr_bg_addr);
      if (u_base.u_estimator.u_gain_ref.gr_fg_en !== 1'b0 && u_base.u_estimator.u_gain_ref.gr_fg_we !== 1'b0)
        unit_compare("gr_fg_wdata", u_lp.u_estimator.u_gain_ref.gr_fg_wdata, u_base.u_estimator.u_gain_ref.gr_fg_wdata);
      if (u_base.u_estimator.u_gain_ref.gr_bg_en !== 1'b0 && u_base.u_estimator.u_gain_ref.gr_bg_we !== 1'b0)
        unit_compare("gr_bg_wdata", u_lp.u_estimator.u_gain_ref.gr_bg_wdata, u_base.u_estimator.u_gain_ref.gr_bg_wdata);
      unit_compare("grid_valid", u_lp.u_estimator.u_gain_ref.grid_valid, u_base.u_estimator.u_gain_ref.grid_valid);
      for (int tuner = 0; tuner < 2; tuner++)
        if (u_base.u_estimator.u_gain_ref.grid_valid[tuner] !== 1'b0)
          unit_compare(tuner == 0 ? "grid_fg" : "grid_bg",
                       {u_lp.u_estimator.u_gain_ref.grid_i[tuner], u_lp.u_estimator.u_gain_ref.grid_q[tuner]},
                       {u_base.u_estimator.u_gain_ref.grid_i[tuner], u_base.u_estimator.u_gain_ref.grid_q[tuner]});
    end
  end

  // SUMMARY
  final begin
    $display("LOCKSTEP gain-reference ports: %0d differences (first in cycle %0d%s)", unit_differences,
             first_unit_difference, unit_differences == 0 ? "" : {", ", unit_fields});
    $display("LOCKSTEP unknown gain-reference writes: %0d of the second design (first in cycle %0d), %0d of the base",
             unknown_writes_lp, first_unknown_write_lp, unknown_writes_base);
    $display("LOCKSTEP %0d cycles compared from cycle %0d, %0d mismatches",
             compare_from == 0 ? 0 : cycle - compare_from + 1, compare_from, mismatches);
    foreach (output_mismatches[name])
      $display("LOCKSTEP %s differs in %0d cycles, first in cycle %0d", name, output_mismatches[name],
               output_first_cycle[name]);
  end

endmodule
