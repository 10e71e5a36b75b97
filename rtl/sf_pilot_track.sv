// Frequency-pilot tracker: pilot phase step, sequential CORDIC and PI loop per tuner.
module sf_pilot_track
  import sf_pkg::*;
  import sf_drm_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  input  logic              c_valid,
  input  logic              c_tuner,
  input  logic [9:0]        c_carrier,
  input  logic [11:0]       c_i,
  input  logic [11:0]       c_q,
  input  logic              burst_end,
  input  logic              burst_end_tuner,
  input  logic              burst_complete,
  input  logic              burst_gap,

  input  logic [1:0][1:0]   fs_mode,
  input  logic [1:0]        fs_synced,
  input  logic [1:0]        frame_found,
  input  logic signed [3:0] found_offset,

  input  logic [3:0]        cfg_kp_shift,
  input  logic [3:0]        cfg_ki_shift,

  output logic [1:0]        corr_valid,
  output logic [1:0][23:0]  corr_word
);

  localparam int LAST_STEP = 30;

  function automatic logic [15:0] arctangent(input logic [3:0] iteration);
    case (iteration)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  // Shift with rounding, so that a small residual error does not walk the integrator down
  function automatic logic signed [15:0] rounded_shift(input logic signed [15:0] value, input logic [3:0] shift);
    logic signed [16:0] biased;
    biased = 17'(value);
    if (shift != 4'd0)
      biased = biased + (17'sd1 <<< (shift - 4'd1));
    return 16'(biased >>> shift);
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [25:0] value);
    if (value > 26'sd8388607)
      return 24'sh7fffff;
    else if (value < -26'sd8388608)
      return 24'sh800000;
    else
      return value[23:0];
  endfunction

  // PILOT CAPTURE
  logic [2:0][23:0]      current;
  logic [1:0][2:0][23:0] previous;
  logic [1:0][1:0]       previous_mode;
  logic [1:0]            previous_valid;
  logic [1:0]            capture_mode;

  assign capture_mode = fs_mode[c_tuner];

  always_ff @(posedge clk) begin
    for (int pilot = 0; pilot < 3; pilot++) begin
      if (c_valid && c_carrier == freq_pilot_carrier(capture_mode, 2'(pilot)))
        current[pilot] <= {c_i, c_q};
    end
  end

  // JOB CONTROL
  logic [4:0] step;
  logic       job_tuner;
  logic       job_use;
  logic [1:0] job_mode;
  logic [2:0] job_flip;

  always_ff @(posedge clk) begin
    if (reset)
      step <= '0;
    else if (burst_end && burst_complete)
      step <= 5'd1;
    else if (step == 5'(LAST_STEP))
      step <= '0;
    else if (step != 5'd0)
      step <= step + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (burst_end && burst_complete) begin
      job_tuner <= burst_end_tuner;
      job_mode  <= fs_mode[burst_end_tuner];
      job_use   <= previous_valid[burst_end_tuner] & ~burst_gap & fs_synced[burst_end_tuner] &
                   (previous_mode[burst_end_tuner] == fs_mode[burst_end_tuner]);
      for (int pilot = 0; pilot < 3; pilot++)
        job_flip[pilot] <= freq_pilot_phase(fs_mode[burst_end_tuner], 2'(pilot), 1'b1) !=
                           freq_pilot_phase(fs_mode[burst_end_tuner], 2'(pilot), 1'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_valid <= '0;
      previous_mode  <= '0;
    end else begin
      if (step == 5'd13) begin
        previous_valid[job_tuner] <= 1'b1;
        previous_mode[job_tuner]  <= job_mode;
      end
      if (burst_end && !burst_complete)
        previous_valid[burst_end_tuner] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step == 5'd13)
      previous[job_tuner] <= current;
  end

  // PILOT PRODUCTS
  logic [3:0]         product_index;
  logic [1:0]         product_pilot;
  logic [1:0]         product_part;
  logic signed [11:0] current_part;
  logic signed [11:0] previous_part;
  logic [23:0]        current_cell;
  logic [23:0]        previous_cell;
  logic signed [23:0] product;
  logic [1:0]         product_part_late;
  logic               product_flip_late;

  assign product_index = 4'(step - 5'd1);
  assign product_pilot = product_index[3:2];
  assign product_part  = product_index[1:0];
  assign current_cell  = current[product_pilot];
  assign previous_cell = previous[job_tuner][product_pilot];

  always_comb begin
    case (product_part)
      2'd0: begin
        current_part  = current_cell[23:12];
        previous_part = previous_cell[23:12];
      end
      2'd1: begin
        current_part  = current_cell[11:0];
        previous_part = previous_cell[11:0];
      end
      2'd2: begin
        current_part  = current_cell[11:0];
        previous_part = previous_cell[23:12];
      end
      default: begin
        current_part  = current_cell[23:12];
        previous_part = previous_cell[11:0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    product           <= current_part * previous_part;
    product_part_late <= product_part;
    product_flip_late <= job_flip[product_pilot];
  end

  // PHASE STEP SUM
  logic signed [26:0] step_real;
  logic signed [26:0] step_imag;
  logic signed [26:0] term;
  logic               term_negative;

  assign term_negative = (product_part_late == 2'd3) ^ product_flip_late;
  assign term          = term_negative ? -27'(product) : 27'(product);

  always_ff @(posedge clk) begin
    if (step == 5'd2) begin
      step_real <= term;
      step_imag <= '0;
    end else if (step >= 5'd3 && step <= 5'd13) begin
      if (product_part_late[1])
        step_imag <= step_imag + term;
      else
        step_real <= step_real + term;
    end
  end

  // CORDIC
  logic signed [20:0] scaled_real;
  logic signed [20:0] scaled_imag;
  logic signed [22:0] vector_x;
  logic signed [22:0] vector_y;
  logic [15:0]        angle;
  logic               vector_zero;
  logic [3:0]         iteration;

  assign scaled_real = 21'(step_real >>> 6);
  assign scaled_imag = 21'(step_imag >>> 6);
  assign iteration   = 4'(step - 5'd15);

  always_ff @(posedge clk) begin
    if (step == 5'd14) begin
      vector_zero <= (scaled_real == '0) & (scaled_imag == '0);
      if (scaled_real[20]) begin
        vector_x <= -23'(scaled_real);
        vector_y <= -23'(scaled_imag);
        angle    <= 16'h8000;
      end else begin
        vector_x <= 23'(scaled_real);
        vector_y <= 23'(scaled_imag);
        angle    <= 16'h0000;
      end
    end else if (step >= 5'd15 && step <= 5'd28) begin
      if (!vector_y[22]) begin
        vector_x <= vector_x + (vector_y >>> iteration);
        vector_y <= vector_y - (vector_x >>> iteration);
        angle    <= angle + arctangent(iteration);
      end else begin
        vector_x <= vector_x - (vector_y >>> iteration);
        vector_y <= vector_y + (vector_x >>> iteration);
        angle    <= angle - arctangent(iteration);
      end
    end
  end

  // LOOP
  logic signed [15:0] error;
  logic signed [23:0] integrator [2];

  assign error = (job_use & ~vector_zero) ? $signed(angle) : 16'sd0;

  always_ff @(posedge clk) begin
    for (int tuner = 0; tuner < 2; tuner++) begin
      logic signed [25:0] loop_term;
      logic signed [25:0] found_term;
      loop_term  = (step == 5'd29 && job_tuner == 1'(tuner)) ? 26'(rounded_shift(error, cfg_ki_shift)) : 26'sd0;
      found_term = frame_found[tuner] ? 26'(found_offset) <<< 16 : 26'sd0;
      if (reset)
        integrator[tuner] <= '0;
      else if ((step == 5'd29 && job_tuner == 1'(tuner)) || frame_found[tuner])
        integrator[tuner] <= saturate24(26'(integrator[tuner]) + loop_term + found_term);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      corr_valid <= '0;
      corr_word  <= '0;
    end else begin
      corr_valid <= '0;
      if (step == 5'(LAST_STEP)) begin
        corr_valid[job_tuner] <= 1'b1;
        corr_word[job_tuner]  <= saturate24(26'(integrator[job_tuner]) + 26'(rounded_shift(error, cfg_kp_shift)));
      end
    end
  end

endmodule
