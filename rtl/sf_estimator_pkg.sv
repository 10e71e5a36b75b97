// Constants and small functions shared by the channel-estimator units.
package sf_estimator_pkg;

  import sf_pkg::*;
  import sf_drm_pkg::*;

  // PIPELINE TAPS
  // Cycles after the cell bus at which a cell reaches each step.
  localparam int TAP_INTERP = 21;
  localparam int TAP_OUTPUT = 24;
  localparam int STREAM_TAPS = TAP_OUTPUT + 1;

  // Cycles the gate stays open after the last cell on the bus
  localparam logic [4:0] ACTIVE_CYCLES = 5'd31;

  // Most time references in a symbol of any mode
  localparam int TIME_REF_LIMIT = 21;

  // GRID AND PILOT PERIOD
  function automatic logic [4:0] pilot_spacing(input logic [1:0] mode);
    return 5'(grid_spacing(mode)) * 5'(pilot_period(mode));
  endfunction

  // Slots per grid carrier
  function automatic logic [1:0] slot_count(input logic [1:0] mode);
    if (mode == MODE_C)
      return 2'd3;
    else
      return 2'd2;
  endfunction

  // Counted bursts after which the slot pattern repeats
  function automatic logic [3:0] slot_cycle(input logic [1:0] mode);
    return 4'(pilot_period(mode)) * 4'(slot_count(mode));
  endfunction

  // Slot of the pilot received at slot position v, v taken modulo the slot cycle
  function automatic logic [1:0] slot_of(input logic [1:0] mode, input logic [5:0] position);
    case (mode)
      MODE_A:  return 2'((position % 6'd10) / 6'd5);
      MODE_C:  return 2'((position % 6'd6) / 6'd2);
      default: return 2'((position % 6'd6) / 6'd3);
    endcase
  endfunction

  // Remainder modulo the pilot period
  function automatic logic [2:0] period_remainder(input logic [1:0] mode, input logic [5:0] value);
    case (mode)
      MODE_A:  return 3'(value % 6'd5);
      MODE_C:  return 3'(value % 6'd2);
      default: return 3'(value % 6'd3);
    endcase
  endfunction

  // Quotient by the pilot period, for symbol positions below 24
  function automatic logic [3:0] period_quotient(input logic [1:0] mode, input logic [4:0] value);
    case (mode)
      MODE_A:  return 4'(value / 5'd5);
      MODE_C:  return 4'(value / 5'd2);
      default: return 4'(value / 5'd3);
    endcase
  endfunction

  // Quotient by the pilot spacing x y, exact for values below 1024
  function automatic logic [6:0] spacing_quotient(input logic [1:0] mode, input logic [9:0] value);
    case (mode)
      MODE_A:  return 7'((20'(value) * 20'd205) >> 12);
      MODE_B:  return 7'((20'(value) * 20'd683) >> 12);
      MODE_C:  return 7'(value >> 2);
      default: return 7'((20'(value) * 20'd683) >> 11);
    endcase
  endfunction

  // 240 / (x y), which keeps the dividend positive
  function automatic logic [6:0] spacing_offset(input logic [1:0] mode);
    case (mode)
      MODE_A:  return 7'd12;
      MODE_B:  return 7'd40;
      MODE_C:  return 7'd60;
      default: return 7'd80;
    endcase
  endfunction

  function automatic logic [8:0] slot_base(input logic [1:0] mode, input logic [1:0] slot);
    if (mode == MODE_C)
      return 9'(slot * 9'd160);
    else
      return {slot[0], 8'd0};
  endfunction

  // Distance d of the carriers whose pilot arrives with symbol n+4
  function automatic logic [2:0] arrival_distance(input logic [1:0] mode);
    case (mode)
      MODE_A:  return 3'd1;
      MODE_C:  return 3'd0;
      default: return 3'd2;
    endcase
  endfunction

  // Lag of the gain-reference schedule behind mode A with four taps
  function automatic logic [3:0] schedule_lag(input logic [1:0] mode, input int half_taps);
    return 4'(16 - 2 * half_taps * int'(grid_spacing(mode)));
  endfunction

  // Later pilot's share d / P in units of 1/256
  function automatic logic [7:0] time_weight(input logic [1:0] mode, input logic [2:0] distance);
    case (mode)
      MODE_A:
        case (distance)
          3'd1:    return 8'd51;
          3'd2:    return 8'd102;
          3'd3:    return 8'd154;
          3'd4:    return 8'd205;
          default: return 8'd0;
        endcase
      MODE_C:
        if (distance == 3'd1)
          return 8'd128;
        else
          return 8'd0;
      default:
        case (distance)
          3'd1:    return 8'd85;
          3'd2:    return 8'd171;
          default: return 8'd0;
        endcase
    endcase
  endfunction

  // Bursts counted before the first valid output, 4 plus the first valid symbol
  function automatic logic [3:0] valid_burst_count(input logic [1:0] mode);
    return 4'd4 + 4'(first_valid_symbol(mode));
  endfunction

  // CARRIER RANGE
  function automatic logic [8:0] carrier_span(input logic [1:0] mode, input logic [2:0] occupancy);
    return 9'(carrier_max(mode, occupancy) - carrier_min(mode, occupancy));
  endfunction

  // Words of one symbol in the cell memories
  function automatic logic [8:0] symbol_words(input logic [1:0] mode, input logic [2:0] occupancy);
    return 9'((10'(carrier_span(mode, occupancy)) + 10'd2) >> 1);
  endfunction

  // REFERENCE PHASES THAT OVERRIDE A GAIN REFERENCE
  // Bit 10 flags a hit, bits 9:0 hold the phase.
  function automatic logic [10:0] time_ref_lookup(input logic [1:0] mode, input logic signed [9:0] carrier);
    logic [10:0] result;
    result = '0;
    for (int index = 0; index < TIME_REF_LIMIT; index++) begin
      if (5'(index) < time_ref_count(mode) && time_ref_carrier(mode, 5'(index)) == carrier)
        result = {1'b1, time_ref_phase(mode, 5'(index))};
    end
    return result;
  endfunction

  function automatic logic [10:0] freq_pilot_lookup(input logic [1:0] mode, input logic signed [9:0] carrier, input logic odd_symbol);
    logic [10:0] result;
    result = '0;
    for (int index = 0; index < 3; index++) begin
      if (freq_pilot_carrier(mode, 2'(index)) == carrier)
        result = {1'b1, freq_pilot_phase(mode, 2'(index), odd_symbol)};
    end
    return result;
  endfunction

endpackage
