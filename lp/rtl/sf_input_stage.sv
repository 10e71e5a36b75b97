// Port registers for samples and cells, with the burst check of the FFT stream.
module sf_input_stage
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             smp_valid,
  input  logic             smp_tuner,
  input  logic [15:0]      smp_i,
  input  logic [15:0]      smp_q,

  input  logic             fft_valid,
  input  logic             fft_tuner,
  input  logic [4:0]       fft_symbol,
  input  logic [9:0]       fft_carrier,
  input  logic [11:0]      fft_i,
  input  logic [11:0]      fft_q,

  input  logic [1:0]       cfg_enable,
  input  logic [1:0][2:0]  cfg_occupancy,
  input  logic [1:0][1:0]  fs_mode,

  output logic             s_valid,
  output logic             s_tuner,
  output logic [15:0]      s_i,
  output logic [15:0]      s_q,

  output logic             c_valid,
  output logic             c_tuner,
  output logic [4:0]       c_symbol,
  output logic [9:0]       c_carrier,
  output logic [11:0]      c_i,
  output logic [11:0]      c_q,
  output logic             c_first,
  output logic             c_last,
  output logic [1:0]       c_mode,
  output logic [2:0]       c_occupancy,

  output logic             burst_end,
  output logic             burst_end_tuner,
  output logic             burst_complete,
  output logic             burst_gap
);

  // SAMPLE REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      s_valid <= 1'b0;
    else
      s_valid <= smp_valid & cfg_enable[smp_tuner];
  end

  // The sample word loads on every edge, so its gate opens only when the port word differs from the
  // register. Readers outside this unit then see the same value in every cycle, valid or not.
  // Bits 6 to 0 of I and Q are rounded away by the guard correlator and removed in synthesis, so they
  // stay out of the comparison and on the free clock.
  logic [15:7] s_i_high;
  logic [15:7] s_q_high;
  logic [6:0]  s_i_low;
  logic [6:0]  s_q_low;
  logic        sample_enable;
  logic        sample_clk;

  assign sample_enable = reset | ({smp_tuner, smp_i[15:7], smp_q[15:7]} != {s_tuner, s_i_high, s_q_high});

  sf_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_enable),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    s_tuner  <= smp_tuner;
    s_i_high <= smp_i[15:7];
    s_q_high <= smp_q[15:7];
  end

  always_ff @(posedge clk) begin
    s_i_low <= smp_i[6:0];
    s_q_low <= smp_q[6:0];
  end

  assign s_i = {s_i_high, s_i_low};
  assign s_q = {s_q_high, s_q_low};

  // CELL REGISTER
  // The carrier is compared with the bounds of both tuners, and fft_tuner only picks a result, because the port
  // inputs arrive late in the cycle.
  logic       port_valid;
  logic [1:0] first_hit;
  logic [1:0] last_hit;
  logic [1:0] spaced;

  assign port_valid = fft_valid & cfg_enable[fft_tuner];

  always_comb begin
    for (int tuner = 0; tuner < 2; tuner++) begin
      first_hit[tuner] = fft_carrier == carrier_min(fs_mode[tuner], cfg_occupancy[tuner]);
      last_hit[tuner]  = fft_carrier == carrier_max(fs_mode[tuner], cfg_occupancy[tuner]);
    end
  end

  // SPACING OF A TUNER'S BURSTS
  // A cell at Kmin is a first cell only when no cell of its tuner was at the port in the 31 cycles
  // before it. A burst closer than that is then incomplete, and no unit latches state at its first cell
  // while the burst before still has cells in the pipeline.
  // The counters' gate opens on a cell and while a count runs.
  logic [1:0][4:0] quiet_count;
  logic            quiet_enable;
  logic            quiet_clk;

  assign quiet_enable = reset | port_valid | (quiet_count[0] != 5'd0) | (quiet_count[1] != 5'd0);

  sf_clock_gate u_quiet_gate (
    .clk       (clk),
    .enable    (quiet_enable),
    .scan_en   (scan_en),
    .gated_clk (quiet_clk)
  );

  always_ff @(posedge quiet_clk) begin
    for (int tuner = 0; tuner < 2; tuner++) begin
      if (reset)
        quiet_count[tuner] <= '0;
      else if (port_valid && fft_tuner == 1'(tuner))
        quiet_count[tuner] <= 5'd31;
      else if (quiet_count[tuner] != 5'd0)
        quiet_count[tuner] <= quiet_count[tuner] - 5'd1;
    end
  end

  always_comb begin
    for (int tuner = 0; tuner < 2; tuner++)
      spaced[tuner] = quiet_count[tuner] == 5'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_last  <= 1'b0;
    end else begin
      c_valid <= port_valid;
      c_first <= port_valid & first_hit[fft_tuner] & spaced[fft_tuner];
      c_last  <= port_valid & last_hit[fft_tuner];
    end
  end

  // Gated like the sample word, on a change of the port word. The mode and occupancy with which
  // c_first and c_last were found travel with the cell.
  logic [1:0] port_mode;
  logic [2:0] port_occupancy;
  logic       cell_enable;
  logic       cell_clk;

  assign port_mode = fs_mode[fft_tuner];
  assign port_occupancy = cfg_occupancy[fft_tuner];
  assign cell_enable = reset | ({fft_tuner, fft_symbol, fft_carrier, fft_i, fft_q, port_mode, port_occupancy}
                                != {c_tuner, c_symbol, c_carrier, c_i, c_q, c_mode, c_occupancy});

  sf_clock_gate u_cell_gate (
    .clk       (clk),
    .enable    (cell_enable),
    .scan_en   (scan_en),
    .gated_clk (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    c_tuner     <= fft_tuner;
    c_symbol    <= fft_symbol;
    c_carrier   <= fft_carrier;
    c_i         <= fft_i;
    c_q         <= fft_q;
    c_mode      <= port_mode;
    c_occupancy <= port_occupancy;
  end

  // BURST CHECK
  logic       in_burst;
  logic       burst_tuner;
  logic [4:0] burst_symbol;
  logic [9:0] next_carrier;
  logic       burst_ok;
  logic       cell_before;
  logic [1:0] last_known;
  logic [1:0][4:0] last_symbol;

  logic       cell_fits;
  logic       end_now;
  logic       end_complete;
  logic       end_tuner;
  logic [4:0] end_symbol;
  logic       start_now;

  assign cell_fits = ~cell_before & (c_tuner == burst_tuner) & (c_symbol == burst_symbol) &
                     (c_carrier == next_carrier);

  always_comb begin
    end_now      = 1'b0;
    end_complete = 1'b0;
    end_tuner    = burst_tuner;
    end_symbol   = burst_symbol;
    start_now    = 1'b0;
    if (in_burst) begin
      if (c_valid) begin
        if (cell_fits) begin
          end_now      = c_last;
          end_complete = burst_ok;
        end else begin
          end_now   = 1'b1;
          start_now = c_first;
        end
      end else if (!cell_before) begin
        end_now = 1'b1;
      end
    end else if (c_valid) begin
      start_now = ~c_last;
      end_now   = c_last;
      end_tuner  = c_tuner;
      end_symbol = c_symbol;
    end
  end

  // BURST START
  logic start_enable;
  logic start_clk;

  assign start_enable = reset | start_now | end_now;

  sf_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start_enable),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (reset) begin
      in_burst     <= 1'b0;
      burst_tuner  <= 1'b0;
      burst_symbol <= '0;
      burst_ok     <= 1'b0;
    end else if (start_now) begin
      in_burst     <= 1'b1;
      burst_tuner  <= c_tuner;
      burst_symbol <= c_symbol;
      burst_ok     <= c_first & ~cell_before;
    end else begin
      in_burst <= 1'b0;
    end
  end

  // NEXT CARRIER
  logic carrier_enable;
  logic carrier_clk;

  assign carrier_enable = reset | start_now | (c_valid & ~end_now);

  sf_clock_gate u_carrier_gate (
    .clk       (clk),
    .enable    (carrier_enable),
    .scan_en   (scan_en),
    .gated_clk (carrier_clk)
  );

  always_ff @(posedge carrier_clk) begin
    if (reset)
      next_carrier <= '0;
    else
      next_carrier <= c_carrier + 10'd1;
  end

  // BURST END AND SYMBOL GAP
  // Between bursts (no cell now or in the last cycle, no burst open, no end pending) these registers
  // reload their own values: burst_end_tuner already equals burst_tuner there, and the end flags are
  // low and stay low.
  logic end_enable;
  logic end_clk;

  assign end_enable = reset | c_valid | cell_before | in_burst | burst_end;

  sf_clock_gate u_end_gate (
    .clk       (clk),
    .enable    (end_enable),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  always_ff @(posedge end_clk) begin
    if (reset) begin
      cell_before     <= 1'b0;
      burst_end       <= 1'b0;
      burst_end_tuner <= 1'b0;
      burst_complete  <= 1'b0;
      burst_gap       <= 1'b0;
    end else begin
      cell_before     <= c_valid;
      burst_end       <= end_now;
      burst_end_tuner <= end_tuner;
      burst_complete  <= end_now & end_complete;
      burst_gap       <= end_now & last_known[end_tuner] & (end_symbol != last_symbol[end_tuner] + 5'd1);
    end
  end

  // LAST COMPLETE SYMBOL
  logic symbol_enable;
  logic symbol_clk;

  assign symbol_enable = reset | (end_now & end_complete);

  sf_clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (symbol_enable),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (reset) begin
      last_known  <= '0;
      last_symbol <= '0;
    end else begin
      last_known[end_tuner]  <= 1'b1;
      last_symbol[end_tuner] <= end_symbol;
    end
  end

endmodule
