// Port registers for samples and cells, with the burst check of the FFT stream.
module sf_input_stage
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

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

  always_ff @(posedge clk) begin
    s_tuner <= smp_tuner;
    s_i     <= smp_i;
    s_q     <= smp_q;
  end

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
  logic [1:0][4:0] quiet_count;

  always_ff @(posedge clk) begin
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

  // The mode and occupancy with which c_first and c_last were found travel with the cell
  always_ff @(posedge clk) begin
    c_tuner     <= fft_tuner;
    c_symbol    <= fft_symbol;
    c_carrier   <= fft_carrier;
    c_i         <= fft_i;
    c_q         <= fft_q;
    c_mode      <= fs_mode[fft_tuner];
    c_occupancy <= cfg_occupancy[fft_tuner];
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

  always_ff @(posedge clk) begin
    if (reset) begin
      in_burst     <= 1'b0;
      burst_tuner  <= 1'b0;
      burst_symbol <= '0;
      next_carrier <= '0;
      burst_ok     <= 1'b0;
      cell_before  <= 1'b0;
    end else begin
      cell_before <= c_valid;
      if (start_now) begin
        in_burst     <= 1'b1;
        burst_tuner  <= c_tuner;
        burst_symbol <= c_symbol;
        next_carrier <= c_carrier + 10'd1;
        burst_ok     <= c_first & ~cell_before;
      end else if (end_now) begin
        in_burst <= 1'b0;
      end else if (c_valid) begin
        next_carrier <= c_carrier + 10'd1;
      end
    end
  end

  // BURST END AND SYMBOL GAP
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_end       <= 1'b0;
      burst_end_tuner <= 1'b0;
      burst_complete  <= 1'b0;
      burst_gap       <= 1'b0;
      last_known      <= '0;
      last_symbol     <= '0;
    end else begin
      burst_end       <= end_now;
      burst_end_tuner <= end_tuner;
      burst_complete  <= end_now & end_complete;
      burst_gap       <= end_now & last_known[end_tuner] & (end_symbol != last_symbol[end_tuner] + 5'd1);
      if (end_now && end_complete) begin
        last_known[end_tuner]  <= 1'b1;
        last_symbol[end_tuner] <= end_symbol;
      end
    end
  end

endmodule
