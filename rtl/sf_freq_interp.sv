// Frequency interpolation over the pilot grid and channel state information.
module sf_freq_interp
  import sf_pkg::*;
  import sf_estimator_pkg::*;
#(
  parameter int FI_TAPS = 4
) (
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              reset,

  // TUNER CONTEXT
  input  logic [1:0]        c_mode,
  input  logic [2:0]        c_occupancy,
  input  logic [1:0]        context_load,    // first cell of the tuner on the cell bus
  input  logic [3:0]        cfg_csi_shift,

  // CELL AT THE INTERPOLATOR INPUT
  input  logic              interp_tuner,
  input  logic [8:0]        interp_offset,   // k - Kmin

  // TIME-INTERPOLATED GRID VALUES
  input  logic [1:0]        grid_valid,
  input  logic [1:0][15:0]  grid_i,
  input  logic [1:0][15:0]  grid_q,

  // ESTIMATE AT THE OUTPUT STAGE
  output logic [15:0]       estimate_i,
  output logic [15:0]       estimate_q,
  output logic [7:0]        csi
);

  localparam int CW = 9;   // coefficient width, units of 1/128

  // Window order is W[0] newest. Unused entries are zero.
  function automatic logic [3:0][CW-1:0] coefficients(input logic [1:0] quarter, input logic lower,
                                                      input logic upper, input logic last, input logic hole);
    logic [3:0][CW-1:0] c;
    c = '0;
    if (FI_TAPS >= 4) begin
      if (last)
        c = {9'sd0, 9'sd0, 9'sd0, 9'sd128};
      else if (hole)
        c = {9'sd64, 9'sd0, 9'sd64, 9'sd0};
      else if (quarter == 2'd0 && upper)
        c = {9'sd0, 9'sd0, 9'sd128, 9'sd0};
      else if (quarter == 2'd0)
        c = {9'sd0, 9'sd128, 9'sd0, 9'sd0};
      else if (lower)
        case (quarter)
          2'd1:    c = {9'sd0, 9'sd84, 9'sd56, -9'sd12};
          2'd2:    c = {9'sd0, 9'sd48, 9'sd96, -9'sd16};
          default: c = {9'sd0, 9'sd20, 9'sd120, -9'sd12};
        endcase
      else if (upper)
        case (quarter)
          2'd1:    c = {9'sd0, -9'sd12, 9'sd120, 9'sd20};
          2'd2:    c = {9'sd0, -9'sd16, 9'sd96, 9'sd48};
          default: c = {9'sd0, -9'sd12, 9'sd56, 9'sd84};
        endcase
      else
        case (quarter)
          2'd1:    c = {-9'sd7, 9'sd105, 9'sd35, -9'sd5};
          2'd2:    c = {-9'sd8, 9'sd72, 9'sd72, -9'sd8};
          default: c = {-9'sd5, 9'sd35, 9'sd105, -9'sd7};
        endcase
    end else if (FI_TAPS == 3) begin
      if (last)
        c = {9'sd0, 9'sd0, 9'sd0, 9'sd128};
      else if (hole)
        c = {9'sd0, 9'sd64, 9'sd0, 9'sd64};
      else if (quarter == 2'd0)
        c = {9'sd0, 9'sd0, 9'sd128, 9'sd0};
      else if (lower)
        case (quarter)
          2'd1:    c = {9'sd0, 9'sd0, 9'sd96, 9'sd32};
          2'd2:    c = {9'sd0, 9'sd0, 9'sd64, 9'sd64};
          default: c = {9'sd0, 9'sd0, 9'sd32, 9'sd96};
        endcase
      else
        case (quarter)
          2'd1:    c = {9'sd0, -9'sd12, 9'sd120, 9'sd20};
          2'd2:    c = {9'sd0, -9'sd16, 9'sd96, 9'sd48};
          default: c = {9'sd0, -9'sd12, 9'sd56, 9'sd84};
        endcase
    end else begin
      if (last || hole)
        c = {9'sd0, 9'sd0, 9'sd0, 9'sd128};
      else
        case (quarter)
          2'd0:    c = {9'sd0, 9'sd0, 9'sd128, 9'sd0};
          2'd1:    c = {9'sd0, 9'sd0, 9'sd96, 9'sd32};
          2'd2:    c = {9'sd0, 9'sd0, 9'sd64, 9'sd64};
          default: c = {9'sd0, 9'sd0, 9'sd32, 9'sd96};
        endcase
    end
    return c;
  endfunction

  // TUNER CONTEXT
  logic [1:0][1:0]  context_mode;
  logic [1:0][8:0]  context_span;        // Kmax - Kmin
  logic [1:0][8:0]  context_zero;        // offset of carrier 0

  logic [8:0]  bus_span;
  logic [8:0]  bus_zero;

  assign bus_span = carrier_span(c_mode, c_occupancy);
  assign bus_zero = 9'(-carrier_min(c_mode, c_occupancy));

  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_context
    always_ff @(posedge clk) begin
      if (reset) begin
        context_mode[tuner] <= MODE_A;
        context_span[tuner] <= '0;
        context_zero[tuner] <= '0;
      end else if (context_load[tuner]) begin
        context_mode[tuner] <= c_mode;
        context_span[tuner] <= bus_span;
        context_zero[tuner] <= bus_zero;
      end
    end
  end

  // WINDOWS
  logic [1:0][FI_TAPS-1:0][15:0]  window_i;
  logic [1:0][FI_TAPS-1:0][15:0]  window_q;
  logic [1:0][FI_TAPS-1:0][15:0]  window_next_i;
  logic [1:0][FI_TAPS-1:0][15:0]  window_next_q;

  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_window
    always_comb begin
      window_next_i[tuner] = window_i[tuner];
      window_next_q[tuner] = window_q[tuner];
      if (grid_valid[tuner]) begin
        window_next_i[tuner] = {window_i[tuner][FI_TAPS-2:0], grid_i[tuner]};
        window_next_q[tuner] = {window_q[tuner][FI_TAPS-2:0], grid_q[tuner]};
      end
    end

    always_ff @(posedge gated_clk) begin
      window_i[tuner] <= window_next_i[tuner];
      window_q[tuner] <= window_next_q[tuner];
    end
  end

  // INPUT REGISTER
  logic [1:0]          mode;
  logic [8:0]          span;
  logic [1:0]          quarter;
  logic                lower;
  logic                upper;
  logic                last;
  logic                hole;
  logic [3:0][CW-1:0]  coefficient;

  assign mode = context_mode[interp_tuner];
  assign span = context_span[interp_tuner];
  assign lower = interp_offset < 9'(grid_spacing(mode));
  assign last = interp_offset == span;
  assign upper = interp_offset + 9'(grid_spacing(mode)) >= span;
  assign hole = mode == MODE_D && interp_offset == context_zero[interp_tuner];
  assign coefficient = coefficients(quarter, lower, upper, last, hole);

  always_comb begin
    case (mode)
      MODE_A:  quarter = interp_offset[1:0];
      MODE_D:  quarter = 2'd0;
      default: quarter = {interp_offset[0], 1'b0};
    endcase
  end

  logic signed [FI_TAPS-1:0][CW-1:0]  tap_coefficient;
  logic signed [FI_TAPS-1:0][15:0]    tap_i;
  logic signed [FI_TAPS-1:0][15:0]    tap_q;

  // A window value under a zero coefficient is cleared, so that stale or never
  // written grid values cannot reach a valid estimate.
  always_ff @(posedge gated_clk) begin
    for (int tap = 0; tap < FI_TAPS; tap++) begin
      tap_coefficient[tap] <= coefficient[tap];
      if (coefficient[tap] == '0) begin
        tap_i[tap] <= '0;
        tap_q[tap] <= '0;
      end else begin
        tap_i[tap] <= window_next_i[interp_tuner][tap];
        tap_q[tap] <= window_next_q[interp_tuner][tap];
      end
    end
  end

  // MULTIPLY-ACCUMULATE
  logic signed [26:0]  sum_i;
  logic signed [26:0]  sum_q;

  always_comb begin
    sum_i = 27'sd64;
    sum_q = 27'sd64;
    for (int tap = 0; tap < FI_TAPS; tap++) begin
      sum_i = sum_i + $signed(tap_coefficient[tap]) * $signed(tap_i[tap]);
      sum_q = sum_q + $signed(tap_coefficient[tap]) * $signed(tap_q[tap]);
    end
  end

  logic signed [15:0]  channel_i;
  logic signed [15:0]  channel_q;

  always_ff @(posedge gated_clk) begin
    channel_i <= 16'(sum_i >>> 7);
    channel_q <= 16'(sum_q >>> 7);
  end

  // CSI
  logic signed [31:0]  square_i;
  logic signed [31:0]  square_q;
  logic [31:0]         magnitude;
  logic [31:0]         magnitude_scaled;

  assign square_i = channel_i * channel_i;
  assign square_q = channel_q * channel_q;

  always_ff @(posedge gated_clk) begin
    magnitude <= square_i + square_q;
    estimate_i <= channel_i;
    estimate_q <= channel_q;
  end

  assign magnitude_scaled = magnitude >> {cfg_csi_shift, 1'b0};
  assign csi = (magnitude_scaled[31:8] != '0) ? 8'd255 : magnitude_scaled[7:0];

endmodule
