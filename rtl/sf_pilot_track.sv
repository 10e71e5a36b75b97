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
  input  logic [1:0]        frame_found,       // void while a cell of the tuner is on the bus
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

  // Shift with rounding, so that a small residual error does not walk the integrator down. The sum
  // (e + 2^(k-1)) >>> k is formed as e >>> k plus bit k-1 of e, which keeps the adder short.
  function automatic logic signed [15:0] rounded_shift(input logic signed [15:0] value, input logic [3:0] shift);
    logic signed [15:0] shifted;
    logic               round;
    shifted = value >>> shift;
    round   = (shift != 4'd0) ? value[shift - 4'd1] : 1'b0;
    return shifted + 16'(round);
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
  // The operands of product index i are picked in the cycle before the multiply, from burst_end (i = 0) and
  // step i after it. The pilots cannot change in between, as the next burst reaches them at b+29 at the earliest.
  logic [3:0]         operand_index;
  logic               operand_tuner;
  logic [1:0]         operand_pilot;
  logic [1:0]         operand_part;
  logic [23:0]        current_cell;
  logic [23:0]        previous_cell;
  logic signed [11:0] current_part;
  logic signed [11:0] previous_part;

  logic signed [11:0] multiplicand;
  logic signed [11:0] multiplier;
  logic [1:0]         multiply_pilot;
  logic [1:0]         multiply_part;
  logic               multiply_flip;

  logic signed [23:0] product;
  logic [1:0]         product_part_late;
  logic               product_flip_late;

  assign operand_index = (burst_end && burst_complete) ? 4'd0 : 4'(step);
  assign operand_tuner = (burst_end && burst_complete) ? burst_end_tuner : job_tuner;
  assign operand_pilot = operand_index[3:2];
  assign operand_part  = operand_index[1:0];

  always_comb begin
    case (operand_pilot)
      2'd0: begin
        current_cell  = current[0];
        previous_cell = previous[operand_tuner][0];
      end
      2'd1: begin
        current_cell  = current[1];
        previous_cell = previous[operand_tuner][1];
      end
      default: begin
        current_cell  = current[2];
        previous_cell = previous[operand_tuner][2];
      end
    endcase
  end

  always_comb begin
    case (operand_part)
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
    multiplicand   <= current_part;
    multiplier     <= previous_part;
    multiply_pilot <= operand_pilot;
    multiply_part  <= operand_part;
  end

  always_comb begin
    case (multiply_pilot)
      2'd0:    multiply_flip = job_flip[0];
      2'd1:    multiply_flip = job_flip[1];
      default: multiply_flip = job_flip[2];
    endcase
  end

  always_ff @(posedge clk) begin
    product           <= multiplicand * multiplier;
    product_part_late <= multiply_part;
    product_flip_late <= multiply_flip;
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
  // Iteration 0 runs in the load cycle, so that the error is ready in b+28 and the loop terms get a cycle of
  // their own.
  logic signed [20:0] scaled_real;
  logic signed [20:0] scaled_imag;
  logic signed [22:0] start_x;
  logic signed [22:0] start_y;
  logic [15:0]        start_angle;
  logic signed [22:0] vector_x;
  logic signed [22:0] vector_y;
  logic [15:0]        angle;
  logic               vector_zero;
  logic [3:0]         iteration;

  assign scaled_real = 21'(step_real >>> 6);
  assign scaled_imag = 21'(step_imag >>> 6);
  assign start_x     = scaled_real[20] ? -23'(scaled_real) : 23'(scaled_real);
  assign start_y     = scaled_real[20] ? -23'(scaled_imag) : 23'(scaled_imag);
  assign start_angle = scaled_real[20] ? 16'h8000 : 16'h0000;

  always_ff @(posedge clk) begin
    if (step == 5'd14)
      iteration <= 4'd1;
    else
      iteration <= iteration + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (step == 5'd14) begin
      vector_zero <= (scaled_real == '0) & (scaled_imag == '0);
      if (!start_y[22]) begin
        vector_x <= start_x + start_y;
        vector_y <= start_y - start_x;
        angle    <= start_angle + arctangent(4'd0);
      end else begin
        vector_x <= start_x - start_y;
        vector_y <= start_y + start_x;
        angle    <= start_angle - arctangent(4'd0);
      end
    end else if (step >= 5'd15 && step <= 5'd27) begin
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

  // LOOP TERMS
  // An error of zero gives zero terms, so the terms are cleared after the shift rather than the angle before it.
  logic               error_used;
  logic signed [15:0] integral_step;
  logic signed [15:0] proportional_step;
  logic [1:0]         update_due;

  assign error_used = job_use & ~vector_zero;

  always_ff @(posedge clk) begin
    if (step == 5'd28) begin
      integral_step     <= error_used ? rounded_shift($signed(angle), cfg_ki_shift) : 16'sd0;
      proportional_step <= error_used ? rounded_shift($signed(angle), cfg_kp_shift) : 16'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      update_due <= '0;
    else
      update_due <= {2{step == 5'd28 && !(burst_end && burst_complete)}} & {job_tuner, ~job_tuner};
  end

  // LOOP
  // A sweep result is void when a cell of its tuner is on the bus in the same cycle. That cell comes late, so
  // both sums are formed and the cell only picks one at the end.
  logic [1:0]         cell_seen;
  logic signed [23:0] integrator [2];

  assign cell_seen[0] = c_valid & ~c_tuner;
  assign cell_seen[1] = c_valid & c_tuner;

  always_ff @(posedge clk) begin
    for (int tuner = 0; tuner < 2; tuner++) begin
      logic               update;
      logic               found;
      logic signed [25:0] loop_sum;
      logic signed [25:0] found_sum;
      update    = update_due[tuner];
      found     = frame_found[tuner] & ~cell_seen[tuner];
      loop_sum  = 26'(integrator[tuner]) + (update ? 26'(integral_step) : 26'sd0);
      found_sum = loop_sum + (26'(found_offset) <<< 16);
      if (reset)
        integrator[tuner] <= '0;
      else if (found)
        integrator[tuner] <= saturate24(found_sum);
      else if (update)
        integrator[tuner] <= saturate24(loop_sum);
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
        corr_word[job_tuner]  <= saturate24(26'(integrator[job_tuner]) + 26'(proportional_step));
      end
    end
  end

endmodule
