// Gain-reference pilot estimates, their memory schedule and interpolation in time.
module sf_gain_ref
  import sf_pkg::*;
  import sf_drm_pkg::*;
  import sf_phasor_pkg::*;
  import sf_estimator_pkg::*;
#(
  parameter int FI_TAPS = 4
) (
  input  logic                    clk,
  input  logic                    gated_clk,
  input  logic                    reset,

  // CELL BUS
  input  logic                    c_valid,
  input  logic                    c_tuner,
  input  logic [9:0]              c_carrier,
  input  logic [11:0]             c_i,
  input  logic [11:0]             c_q,
  input  logic                    c_first,
  input  logic [1:0]              c_mode,
  input  logic [2:0]              c_occupancy,

  // TUNER CONTEXT
  input  logic [1:0][1:0]         fs_mode,
  input  logic [1:0][2:0]         cfg_occupancy,
  input  logic [1:0][4:0]         fs_frame_pos,
  input  logic [1:0]              context_load,    // first cell of the tuner on the cell bus
  input  logic [1:0][3:0]         slot_position,   // counted bursts modulo the slot cycle

  // CELL STREAM, INDEX IS CYCLES AFTER THE CELL BUS
  input  logic [STREAM_TAPS-1:0]  stream_valid,
  input  logic [STREAM_TAPS-1:0]  stream_tuner,
  input  logic [STREAM_TAPS-1:0]  stream_first,

  // GAIN-REFERENCE MEMORIES
  output logic                    gr_fg_en,
  output logic                    gr_fg_we,
  output logic [8:0]              gr_fg_addr,
  output logic [31:0]             gr_fg_wdata,
  input  logic [31:0]             gr_fg_rdata,
  output logic                    gr_bg_en,
  output logic                    gr_bg_we,
  output logic [8:0]              gr_bg_addr,
  output logic [31:0]             gr_bg_wdata,
  input  logic [31:0]             gr_bg_rdata,

  // TIME-INTERPOLATED GRID VALUES
  output logic [1:0]              grid_valid,
  output logic [1:0][15:0]        grid_i,
  output logic [1:0][15:0]        grid_q
);

  localparam int HALF_TAPS = FI_TAPS / 2;
  localparam int QUEUE_DEPTH = 3;
  localparam bit NO_LAG = schedule_lag(MODE_A, HALF_TAPS) == 4'd0;   // mode A with four taps

  // TUNER CONTEXT
  // A burst takes its context from its first cell on the bus. The seed of that cell's position
  // follows the live mode and occupancy one cycle late, which are the values it came with.
  logic [1:0][1:0]  context_mode;
  logic [1:0][2:0]  context_occupancy;
  logic [1:0][6:0]  context_start_quotient;   // (Kmin + 240 - k0) / (x y)
  logic [1:0][4:0]  context_start_residue;
  logic [1:0][2:0]  context_grid_phase;       // r(Kmin)
  logic [1:0][7:0]  context_zero_grid;        // grid index of carrier 0 in mode D

  logic signed [9:0]  bus_kmin;
  logic signed [9:0]  bus_kmin_offset;
  logic signed [9:0]  bus_grid;
  logic [2:0]         bus_grid_phase;
  logic [7:0]         bus_zero_grid;

  assign bus_kmin = carrier_min(c_mode, c_occupancy);
  assign bus_kmin_offset = bus_kmin - $signed({8'd0, gain_k0(c_mode)});
  assign bus_grid = bus_kmin_offset >>> (grid_spacing(c_mode) >> 1);
  assign bus_grid_phase = period_remainder(c_mode, 6'(bus_grid + 10'sd60));
  assign bus_zero_grid = 8'(-bus_kmin);

  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_context
    logic [1:0]        live_mode;
    logic [2:0]        live_occupancy;
    logic signed [9:0] live_kmin;
    logic signed [9:0] live_kmin_offset;
    logic [9:0]        live_start;
    logic [6:0]        live_quotient;

    assign live_mode = fs_mode[tuner];
    assign live_occupancy = cfg_occupancy[tuner];
    assign live_kmin = carrier_min(live_mode, live_occupancy);
    assign live_kmin_offset = live_kmin - $signed({8'd0, gain_k0(live_mode)});
    assign live_start = 10'(live_kmin_offset + 10'sd240);
    assign live_quotient = spacing_quotient(live_mode, live_start);

    always_ff @(posedge clk) begin
      if (reset) begin
        context_start_quotient[tuner] <= '0;
        context_start_residue[tuner] <= '0;
      end else begin
        context_start_quotient[tuner] <= live_quotient;
        context_start_residue[tuner] <= 5'(live_start - 10'(live_quotient) * 10'(pilot_spacing(live_mode)));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        context_mode[tuner] <= MODE_A;
        context_occupancy[tuner] <= 3'd3;
        context_grid_phase[tuner] <= '0;
        context_zero_grid[tuner] <= '0;
      end else if (context_load[tuner]) begin
        context_mode[tuner] <= c_mode;
        context_occupancy[tuner] <= c_occupancy;
        context_grid_phase[tuner] <= bus_grid_phase;
        context_zero_grid[tuner] <= bus_zero_grid;
      end
    end
  end

  // PH1, GAIN POSITION AND PHASE TERMS
  // The residue of (k + 240 - k0 - x n) modulo x y is counted along the burst and seeded
  // at its first cell, so that no division sits in this stage.
  logic [1:0]         bus_mode;
  logic [2:0]         bus_occupancy;
  logic [4:0]         bus_symbol;
  logic [2:0]         bus_row;
  logic [3:0]         bus_column;
  logic [4:0]         bus_spacing;
  logic signed [5:0]  start_difference;
  logic [4:0]         start_residue;
  logic [6:0]         start_quotient;
  logic [4:0]         residue;
  logic [6:0]         quotient;
  logic [4:0]         bus_residue;
  logic [6:0]         bus_quotient;
  logic [9:0]         position_index;   // p, two's complement
  logic [10:0]        time_reference;
  logic [10:0]        frequency_pilot;

  assign bus_mode = c_first ? c_mode : context_mode[c_tuner];
  assign bus_occupancy = c_first ? c_occupancy : context_occupancy[c_tuner];
  assign bus_symbol = fs_frame_pos[c_tuner];
  assign bus_row = period_remainder(bus_mode, {1'b0, bus_symbol});
  assign bus_column = period_quotient(bus_mode, bus_symbol);
  assign bus_spacing = pilot_spacing(bus_mode);
  assign start_difference = $signed({1'b0, context_start_residue[c_tuner]}) - $signed(6'(grid_spacing(bus_mode)) * 6'(bus_row));
  assign start_residue = (start_difference < 0) ? 5'(start_difference + $signed({1'b0, bus_spacing})) : 5'(start_difference);
  assign start_quotient = (start_difference < 0) ? context_start_quotient[c_tuner] - 7'd1 : context_start_quotient[c_tuner];
  assign residue = c_first ? start_residue : bus_residue;
  assign quotient = c_first ? start_quotient : bus_quotient;
  assign position_index = 10'($signed(quotient - spacing_offset(bus_mode)));
  assign time_reference = time_ref_lookup(bus_mode, c_carrier);
  assign frequency_pilot = freq_pilot_lookup(bus_mode, c_carrier, bus_symbol[0]);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bus_residue <= '0;
      bus_quotient <= '0;
    end else if (c_valid) begin
      if (residue == bus_spacing - 5'd1) begin
        bus_residue <= '0;
        bus_quotient <= quotient + 7'd1;
      end else begin
        bus_residue <= residue + 5'd1;
        bus_quotient <= quotient;
      end
    end
  end

  logic         ph1_pilot;
  logic         ph1_tuner;
  logic [9:0]   ph1_position;
  logic [9:0]   ph1_position_square;
  logic [9:0]   ph1_symbol_term;
  logic [9:0]   ph1_w;
  logic [7:0]   ph1_z;
  logic         ph1_override;
  logic [9:0]   ph1_override_phase;
  logic         ph1_boosted;
  logic [11:0]  ph1_i;
  logic [11:0]  ph1_q;

  // Only cells of a burst give a pilot, so that no other cell reaches the queue
  always_ff @(posedge gated_clk) begin
    if (reset)
      ph1_pilot <= 1'b0;
    else
      ph1_pilot <= stream_valid[0] && residue == 5'd0 && !(bus_mode == MODE_D && c_carrier == 10'd0);
  end

  always_ff @(posedge gated_clk) begin
    ph1_tuner <= c_tuner;
    ph1_position <= position_index;
    ph1_position_square <= 10'(position_index * position_index);
    ph1_symbol_term <= 10'((10'(bus_symbol) + 10'd1) * 10'(gain_q(bus_mode)));
    ph1_w <= gain_w(bus_mode, bus_row, bus_column);
    ph1_z <= gain_z(bus_mode, bus_row, bus_column);
    ph1_boosted <= gain_boosted(bus_mode, bus_occupancy, c_carrier);
    ph1_i <= c_i;
    ph1_q <= c_q;
    if (bus_symbol == 5'd0 && time_reference[10]) begin
      ph1_override <= 1'b1;
      ph1_override_phase <= time_reference[9:0];
    end else begin
      ph1_override <= frequency_pilot[10];
      ph1_override_phase <= frequency_pilot[9:0];
    end
  end

  // PH2, PHASE MODULO 1024
  logic         ph2_pilot;
  logic         ph2_tuner;
  logic [9:0]   ph2_theta;
  logic         ph2_boosted;
  logic [11:0]  ph2_i;
  logic [11:0]  ph2_q;
  logic [9:0]   gain_phase;

  assign gain_phase = {ph1_z, 2'b00} + ph1_position * ph1_w + ph1_position_square * ph1_symbol_term;

  always_ff @(posedge gated_clk) begin
    if (reset)
      ph2_pilot <= 1'b0;
    else
      ph2_pilot <= ph1_pilot;
  end

  always_ff @(posedge gated_clk) begin
    ph2_tuner <= ph1_tuner;
    ph2_theta <= ph1_override ? ph1_override_phase : gain_phase;
    ph2_boosted <= ph1_boosted && !ph1_override;
    ph2_i <= ph1_i;
    ph2_q <= ph1_q;
  end

  // ROM, PHASOR AND AMPLITUDE
  logic [1:0]          quadrant;
  logic [11:0]         magnitude_direct;
  logic [11:0]         magnitude_mirror;
  logic [11:0]         scaled_direct;
  logic [11:0]         scaled_mirror;
  logic                cos_negative;
  logic                sin_negative;
  logic signed [12:0]  cell_i;
  logic signed [12:0]  cell_q;

  assign quadrant = ph2_theta[9:8];
  assign magnitude_direct = phasor_magnitude({1'b0, ph2_theta[7:0]});
  assign magnitude_mirror = phasor_magnitude(9'd256 - {1'b0, ph2_theta[7:0]});
  assign scaled_direct = ph2_boosted ? 12'((20'(magnitude_direct) * 20'd181 + 20'd128) >> 8) : magnitude_direct;
  assign scaled_mirror = ph2_boosted ? 12'((20'(magnitude_mirror) * 20'd181 + 20'd128) >> 8) : magnitude_mirror;
  assign cos_negative = quadrant[0] ^ quadrant[1];
  assign sin_negative = quadrant[1];
  assign cell_i = 13'($signed(ph2_i));
  assign cell_q = 13'($signed(ph2_q));

  logic                rom_pilot;
  logic                rom_tuner;
  logic [11:0]         rom_cos;
  logic [11:0]         rom_sin;
  logic signed [12:0]  rom_i_cos;   // operand of P_I with cos
  logic signed [12:0]  rom_q_sin;   // operand of P_I with sin
  logic signed [12:0]  rom_q_cos;   // operand of P_Q with cos
  logic signed [12:0]  rom_i_sin;   // operand of P_Q with sin

  always_ff @(posedge gated_clk) begin
    if (reset)
      rom_pilot <= 1'b0;
    else
      rom_pilot <= ph2_pilot;
  end

  always_ff @(posedge gated_clk) begin
    rom_tuner <= ph2_tuner;
    rom_cos <= quadrant[0] ? scaled_mirror : scaled_direct;
    rom_sin <= quadrant[0] ? scaled_direct : scaled_mirror;
    rom_i_cos <= cos_negative ? -cell_i : cell_i;
    rom_q_sin <= sin_negative ? -cell_q : cell_q;
    rom_q_cos <= cos_negative ? -cell_q : cell_q;
    rom_i_sin <= sin_negative ? cell_i : -cell_i;
  end

  // MUL, PILOT ESTIMATE
  logic signed [26:0]  product_i;
  logic signed [26:0]  product_q;

  assign product_i = rom_i_cos * $signed({1'b0, rom_cos}) + rom_q_sin * $signed({1'b0, rom_sin}) + 27'sd256;
  assign product_q = rom_q_cos * $signed({1'b0, rom_cos}) + rom_i_sin * $signed({1'b0, rom_sin}) + 27'sd256;

  logic                mul_pilot;
  logic                mul_tuner;
  logic signed [15:0]  pilot_i;
  logic signed [15:0]  pilot_q;

  always_ff @(posedge gated_clk) begin
    if (reset)
      mul_pilot <= 1'b0;
    else
      mul_pilot <= rom_pilot;
  end

  always_ff @(posedge gated_clk) begin
    mul_tuner <= rom_tuner;
    pilot_i <= 16'(product_i >>> 9);
    pilot_q <= 16'(product_q >>> 9);
  end

  // SCHEDULE, QUEUE AND TIME INTERPOLATION PER TUNER
  logic [1:0]         request_enable;
  logic [1:0]         request_write;
  logic [1:0][8:0]    request_address;
  logic [1:0][31:0]   request_data;
  logic [1:0][31:0]   read_data;

  assign read_data[0] = gr_fg_rdata;
  assign read_data[1] = gr_bg_rdata;

  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_tuner
    logic [1:0]  mode;
    logic [2:0]  grid_phase;
    logic [7:0]  zero_grid;
    logic        bus_context;
    logic [3:0]  lag;
    logic        event_valid;
    logic        event_first;

    // Without a lag the schedule of a first cell runs in the cycle in which its context is
    // being loaded, so it takes the context from the cell bus.
    assign bus_context = NO_LAG && context_load[tuner];
    assign mode = bus_context ? c_mode : context_mode[tuner];
    assign grid_phase = bus_context ? bus_grid_phase : context_grid_phase[tuner];
    assign zero_grid = bus_context ? bus_zero_grid : context_zero_grid[tuner];
    assign lag = schedule_lag(mode, HALF_TAPS);
    assign event_valid = stream_valid[5'(lag)] && stream_tuner[5'(lag)] == 1'(tuner);
    assign event_first = stream_first[5'(lag)];

    // Grid carrier of the output symbol
    logic [1:0]  sequence_phase;
    logic [7:0]  sequence_grid;
    logic [2:0]  sequence_distance;
    logic [3:0]  sequence_position;
    logic [1:0]  phase_now;
    logic        grid_event;
    logic [7:0]  grid_now;
    logic [2:0]  start_distance;
    logic [2:0]  distance_now;
    logic [3:0]  position_now;
    logic        arriving_now;
    logic [1:0]  early_slot;
    logic [1:0]  late_slot;
    logic [1:0]  new_slot;

    assign phase_now = event_first ? 2'd0 : sequence_phase;
    assign grid_event = event_valid && phase_now == 2'd0;
    assign grid_now = event_first ? 8'd0 : sequence_grid + 8'd1;
    // The constant 26 is 30 - 4 for symbol n = b - 4. 30 is a multiple of every pilot period
    // and slot cycle, so it only keeps the operands of the remainders positive.
    assign start_distance = period_remainder(mode, 6'(fs_frame_pos[tuner]) + 6'd26 - 6'(grid_phase));
    assign position_now = event_first ? slot_position[tuner] : sequence_position;
    assign arriving_now = distance_now == arrival_distance(mode) && !(mode == MODE_D && grid_now == zero_grid);
    assign early_slot = slot_of(mode, 6'(position_now) + 6'd26 - 6'(distance_now));
    assign late_slot = slot_of(mode, 6'(position_now) + 6'd26 - 6'(distance_now) + 6'(pilot_period(mode)));
    assign new_slot = slot_of(mode, 6'(position_now));

    always_comb begin
      if (event_first)
        distance_now = start_distance;
      else if (sequence_distance == 3'd0)
        distance_now = pilot_period(mode) - 3'd1;
      else
        distance_now = sequence_distance - 3'd1;
    end

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        sequence_phase <= '0;
        sequence_grid <= '0;
        sequence_distance <= '0;
        sequence_position <= '0;
      end else if (event_valid) begin
        if (phase_now == 2'(grid_spacing(mode) - 3'd1))
          sequence_phase <= 2'd0;
        else
          sequence_phase <= phase_now + 2'd1;
        if (grid_event) begin
          sequence_grid <= grid_now;
          sequence_distance <= distance_now;
          sequence_position <= position_now;
        end
      end
    end

    // Stages s1 to s5 follow one grid carrier from t + 2 to t + 6
    logic [5:1]   stage_valid;
    logic [7:0]   stage_grid [1:5];
    logic [2:0]   stage_distance [1:4];
    logic [5:1]   stage_arriving;
    logic [4:1]   stage_early_second;   // mode A reads E second
    logic [1:0]   stage_late_slot;
    logic [1:0]   stage_new_slot [1:5];

    always_ff @(posedge gated_clk) begin
      if (reset)
        stage_valid <= '0;
      else
        stage_valid <= {stage_valid[4:1], grid_event};
    end

    always_ff @(posedge gated_clk) begin
      stage_grid[1] <= grid_now;
      stage_distance[1] <= distance_now;
      stage_arriving[1] <= arriving_now;
      stage_early_second[1] <= mode == MODE_A && early_slot == 2'd1;
      stage_late_slot <= late_slot;
      stage_new_slot[1] <= new_slot;
      for (int stage = 2; stage <= 5; stage++) begin
        stage_grid[stage] <= stage_grid[stage - 1];
        stage_arriving[stage] <= stage_arriving[stage - 1];
        stage_new_slot[stage] <= stage_new_slot[stage - 1];
      end
      for (int stage = 2; stage <= 4; stage++) begin
        stage_distance[stage] <= stage_distance[stage - 1];
        stage_early_second[stage] <= stage_early_second[stage - 1];
      end
    end

    // The arriving pilot is written in a port cycle that its grid carrier or the next
    // ones leave free. In mode D that is the spare cycle of the carrier two steps up,
    // whose distance is 0.
    logic [2:0]  write_stage;
    logic        write_now;
    logic [7:0]  write_grid;
    logic [1:0]  write_slot;

    always_comb begin
      case (mode)
        MODE_A:  write_stage = 3'd4;
        MODE_B:  write_stage = 3'd2;
        MODE_C:  write_stage = 3'd1;
        default: write_stage = 3'd5;
      endcase
    end

    assign write_now = stage_valid[write_stage] && stage_arriving[write_stage];
    assign write_grid = stage_grid[write_stage];
    assign write_slot = stage_new_slot[write_stage];

    // Pilots of symbol n+4 wait here for their write, and in mode A for the bypass
    logic [31:0]  queue [QUEUE_DEPTH];
    logic [1:0]   queue_count;
    logic         queue_push;
    logic         queue_pop;
    logic         queue_clear;
    logic [1:0]   queue_slot;
    logic [31:0]  bypass_value;

    assign queue_push = mul_pilot && mul_tuner == 1'(tuner) && lag != 4'd0;
    assign queue_pop = write_now && lag != 4'd0;
    assign queue_clear = c_valid && c_first && c_tuner == 1'(tuner);
    assign queue_slot = queue_count - 2'(queue_pop);
    assign bypass_value = (lag == 4'd0) ? {pilot_i, pilot_q} : queue[0];

    always_ff @(posedge gated_clk) begin
      if (reset || queue_clear)
        queue_count <= '0;
      else
        queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end

    always_ff @(posedge gated_clk) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (queue_push && queue_slot == 2'(entry))
          queue[entry] <= {pilot_i, pilot_q};
        else if (queue_pop && entry < QUEUE_DEPTH - 1)
          queue[entry] <= queue[(entry + 1) % QUEUE_DEPTH];
      end
    end

    // Memory requests, one per cycle
    logic second_read;

    assign second_read = stage_valid[1] && (mode == MODE_A || stage_distance[1] != 3'd0);

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        request_enable[tuner] <= 1'b0;
        request_write[tuner] <= 1'b0;
      end else if (grid_event || second_read) begin
        request_enable[tuner] <= 1'b1;
        request_write[tuner] <= 1'b0;
      end else if (write_now) begin
        request_enable[tuner] <= 1'b1;
        request_write[tuner] <= 1'b1;
      end else begin
        request_enable[tuner] <= 1'b0;
        request_write[tuner] <= 1'b0;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (grid_event) begin
        if (mode == MODE_A)
          request_address[tuner] <= {1'b0, grid_now};
        else
          request_address[tuner] <= slot_base(mode, early_slot) + 9'(grid_now);
      end else if (second_read) begin
        if (mode == MODE_A)
          request_address[tuner] <= {1'b1, stage_grid[1]};
        else
          request_address[tuner] <= slot_base(mode, stage_late_slot) + 9'(stage_grid[1]);
      end else if (write_now) begin
        request_address[tuner] <= slot_base(mode, write_slot) + 9'(write_grid);
        request_data[tuner] <= bypass_value;
      end
    end

    // T1, earlier pilot and difference
    logic [31:0]         capture;
    logic [31:0]         early_word;
    logic [31:0]         late_word;
    logic signed [16:0]  difference_i;
    logic signed [16:0]  difference_q;

    always_ff @(posedge gated_clk) begin
      if (stage_valid[3])
        capture <= read_data[tuner];
    end

    assign early_word = stage_early_second[4] ? read_data[tuner] : capture;

    always_comb begin
      if (stage_arriving[4] && mode == MODE_A)
        late_word = bypass_value;
      else if (stage_early_second[4])
        late_word = capture;
      else
        late_word = read_data[tuner];
    end

    assign difference_i = $signed(late_word[31:16]) - $signed(early_word[31:16]);
    assign difference_q = $signed(late_word[15:0]) - $signed(early_word[15:0]);

    logic signed [15:0]  interp_early_i;
    logic signed [15:0]  interp_early_q;
    logic signed [16:0]  interp_difference_i;
    logic signed [16:0]  interp_difference_q;
    logic [7:0]          interp_weight;

    always_ff @(posedge gated_clk) begin
      interp_early_i <= $signed(early_word[31:16]);
      interp_early_q <= $signed(early_word[15:0]);
      interp_weight <= time_weight(mode, stage_distance[4]);
      if (stage_distance[4] == 3'd0) begin
        interp_difference_i <= '0;
        interp_difference_q <= '0;
      end else begin
        interp_difference_i <= difference_i;
        interp_difference_q <= difference_q;
      end
    end

    // T2, weighted sum into the interpolator window
    logic signed [25:0]  weighted_i;
    logic signed [25:0]  weighted_q;

    assign weighted_i = $signed({1'b0, interp_weight}) * interp_difference_i + 26'sd128;
    assign weighted_q = $signed({1'b0, interp_weight}) * interp_difference_q + 26'sd128;
    assign grid_valid[tuner] = stage_valid[5];
    assign grid_i[tuner] = interp_early_i + 16'(weighted_i >>> 8);
    assign grid_q[tuner] = interp_early_q + 16'(weighted_q >>> 8);
  end

  // MEMORY PORTS
  assign gr_fg_en = request_enable[0];
  assign gr_fg_we = request_write[0];
  assign gr_fg_addr = request_address[0];
  assign gr_fg_wdata = request_data[0];
  assign gr_bg_en = request_enable[1];
  assign gr_bg_we = request_write[1];
  assign gr_bg_addr = request_address[1];
  assign gr_bg_wdata = request_data[1];

endmodule
