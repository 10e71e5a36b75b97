// Shared constants and mode tables of the DRM robustness modes.
package sf_pkg;

  // MODE CODES
  localparam logic [1:0] MODE_A = 2'd0;
  localparam logic [1:0] MODE_B = 2'd1;
  localparam logic [1:0] MODE_C = 2'd2;
  localparam logic [1:0] MODE_D = 2'd3;

  localparam int TUNER_FG = 0;
  localparam int TUNER_BG = 1;

  // OFDM SYMBOL TIMING AT 48 KHZ
  function automatic logic [10:0] useful_samples(input logic [1:0] mode);
    case (mode)
      MODE_A:  return 11'd1152;
      MODE_B:  return 11'd1024;
      MODE_C:  return 11'd704;
      default: return 11'd448;
    endcase
  endfunction

  function automatic logic [10:0] guard_samples(input logic [1:0] mode);
    case (mode)
      MODE_A:  return 11'd128;
      MODE_B:  return 11'd256;
      MODE_C:  return 11'd256;
      default: return 11'd352;
    endcase
  endfunction

  // FRAME AND PILOT GRID
  function automatic logic [4:0] symbols_per_frame(input logic [1:0] mode);
    case (mode)
      MODE_A:  return 5'd15;
      MODE_B:  return 5'd15;
      MODE_C:  return 5'd20;
      default: return 5'd24;
    endcase
  endfunction

  function automatic logic [2:0] grid_spacing(input logic [1:0] mode);
    case (mode)
      MODE_A:  return 3'd4;
      MODE_B:  return 3'd2;
      MODE_C:  return 3'd2;
      default: return 3'd1;
    endcase
  endfunction

  function automatic logic [2:0] pilot_period(input logic [1:0] mode);
    case (mode)
      MODE_A:  return 3'd5;
      MODE_B:  return 3'd3;
      MODE_C:  return 3'd2;
      default: return 3'd3;
    endcase
  endfunction

  // Bursts after a restart before the first valid output symbol
  function automatic logic [2:0] first_valid_symbol(input logic [1:0] mode);
    case (mode)
      MODE_A:  return 3'd4;
      MODE_B:  return 3'd2;
      MODE_C:  return 3'd1;
      default: return 3'd2;
    endcase
  endfunction

  // CARRIER RANGE BY MODE AND SPECTRUM OCCUPANCY
  // Occupancies that a mode does not define fall back to occupancy 3.
  function automatic logic signed [9:0] carrier_min(input logic [1:0] mode, input logic [2:0] occupancy);
    case (mode)
      MODE_A:
        case (occupancy)
          3'd0:    return 10'sd2;
          3'd1:    return 10'sd2;
          3'd2:    return -10'sd102;
          3'd4:    return -10'sd98;
          3'd5:    return -10'sd110;
          default: return -10'sd114;
        endcase
      MODE_B:
        case (occupancy)
          3'd0:    return 10'sd1;
          3'd1:    return 10'sd1;
          3'd2:    return -10'sd91;
          3'd4:    return -10'sd87;
          3'd5:    return -10'sd99;
          default: return -10'sd103;
        endcase
      MODE_C:
        if (occupancy == 3'd5)
          return -10'sd67;
        else
          return -10'sd69;
      default:
        if (occupancy == 3'd5)
          return -10'sd43;
        else
          return -10'sd44;
    endcase
  endfunction

  function automatic logic signed [9:0] carrier_max(input logic [1:0] mode, input logic [2:0] occupancy);
    case (mode)
      MODE_A:
        case (occupancy)
          3'd0:    return 10'sd102;
          3'd1:    return 10'sd114;
          3'd2:    return 10'sd102;
          3'd4:    return 10'sd314;
          3'd5:    return 10'sd350;
          default: return 10'sd114;
        endcase
      MODE_B:
        case (occupancy)
          3'd0:    return 10'sd91;
          3'd1:    return 10'sd103;
          3'd2:    return 10'sd91;
          3'd4:    return 10'sd279;
          3'd5:    return 10'sd311;
          default: return 10'sd103;
        endcase
      MODE_C:
        if (occupancy == 3'd5)
          return 10'sd213;
        else
          return 10'sd69;
      default:
        if (occupancy == 3'd5)
          return 10'sd135;
        else
          return 10'sd44;
    endcase
  endfunction

  // Cell and product memories are addressed by k + 114
  localparam int CARRIER_OFFSET = 114;

endpackage
