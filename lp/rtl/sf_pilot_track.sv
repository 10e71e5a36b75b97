// Frequency-pilot tracker: pilot phase step, sequential CORDIC and PI loop per tuner.
module sf_pilot_track
  import sf_pkg::*;
  import sf_drm_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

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

  logic [2:0]            pilot_hit;
  logic [2:0]            pilot_enable;
  logic [2:0]            pilot_clk;

  assign capture_mode = fs_mode[c_tuner];

  always_comb begin
    for (int pilot = 0; pilot < 3; pilot++)
      pilot_hit[pilot] = c_valid && c_carrier == freq_pilot_carrier(capture_mode, 2'(pilot));
  end

  assign pilot_enable = {3{reset}} | pilot_hit;

  // The pilot cells have no reset, so each keeps its load condition to hold through reset.
  for (genvar pilot = 0; pilot < 3; pilot++) begin : g_pilot
    logic [23:0] pilot_cell;

    sf_clock_gate u_pilot_gate (
      .clk       (clk),
      .enable    (pilot_enable[pilot]),
      .scan_en   (scan_en),
      .gated_clk (pilot_clk[pilot])
    );

    always_ff @(posedge pilot_clk[pilot]) begin
      if (pilot_hit[pilot])
        pilot_cell <= {c_i, c_q};
    end

    assign current[pilot] = pilot_cell;
  end

  // JOB CONTROL
  logic [4:0] step;
  logic       job_tuner;
  logic       job_use;
  logic [1:0] job_mode;
  logic [2:0] job_flip;
  logic       job_start;
  logic       job_enable;
  logic       job_clk;

  assign job_start  = burst_end & burst_complete;
  assign job_enable = reset | job_start | (step != 5'd0);

  sf_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (job_enable),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (reset)
      step <= '0;
    else if (job_start)
      step <= 5'd1;
    else if (step == 5'(LAST_STEP))
      step <= '0;
    else
      step <= step + 5'd1;
  end

  always_ff @(posedge job_clk) begin
    if (job_start) begin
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

  // PREVIOUS PILOTS
  logic [1:0] previous_load;
  logic [1:0] previous_enable;
  logic [1:0] previous_clk;

  assign previous_load   = {2{step == 5'd13}} & {job_tuner, ~job_tuner};
  assign previous_enable = {2{reset}} | previous_load;

  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_previous
    logic [2:0][23:0] cells;

    sf_clock_gate u_previous_gate (
      .clk       (clk),
      .enable    (previous_enable[tuner]),
      .scan_en   (scan_en),
      .gated_clk (previous_clk[tuner])
    );

    always_ff @(posedge previous_clk[tuner]) begin
      if (previous_load[tuner])
        cells <= current;
    end

    assign previous[tuner] = cells;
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

  logic               product_enable;
  logic               product_clk;

  assign operand_index = (burst_end && burst_complete) ? 4'd0 : 4'(step);
  assign operand_tuner = (burst_end && burst_complete) ? burst_end_tuner : job_tuner;
  assign operand_pilot = operand_index[3:2];
  assign operand_part  = operand_index[1:0];

  // Both stages run from the job start to step 12, the last edge whose result reaches the sums. Outside that
  // window they hold, and nothing reads them there.
  assign product_enable = reset | job_start | (step != 5'd0 && step <= 5'd12);

  sf_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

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

  always_ff @(posedge product_clk) begin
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

  always_ff @(posedge product_clk) begin
    product           <= multiplicand * multiplier;
    product_part_late <= multiply_part;
    product_flip_late <= multiply_flip;
  end

  // PHASE STEP SUM
  logic signed [26:0] step_real;
  logic signed [26:0] step_imag;
  logic signed [26:0] term;
  logic               term_negative;
  logic               sum_window;
  logic               real_load;
  logic               imag_load;
  logic               real_enable;
  logic               imag_enable;
  logic               real_clk;
  logic               imag_clk;

  assign term_negative = (product_part_late == 2'd3) ^ product_flip_late;
  assign term          = term_negative ? -27'(product) : 27'(product);

  assign sum_window  = step >= 5'd3 && step <= 5'd13;
  assign real_load   = (step == 5'd2) | (sum_window & ~product_part_late[1]);
  assign imag_load   = (step == 5'd2) | (sum_window & product_part_late[1]);
  assign real_enable = reset | real_load;
  assign imag_enable = reset | imag_load;

  sf_clock_gate u_real_gate (
    .clk       (clk),
    .enable    (real_enable),
    .scan_en   (scan_en),
    .gated_clk (real_clk)
  );

  sf_clock_gate u_imag_gate (
    .clk       (clk),
    .enable    (imag_enable),
    .scan_en   (scan_en),
    .gated_clk (imag_clk)
  );

  always_ff @(posedge real_clk) begin
    if (step == 5'd2)
      step_real <= term;
    else if (real_load)
      step_real <= step_real + term;
  end

  always_ff @(posedge imag_clk) begin
    if (step == 5'd2)
      step_imag <= '0;
    else if (imag_load)
      step_imag <= step_imag + term;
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
  logic               vector_enable;
  logic               vector_clk;

  assign scaled_real = 21'(step_real >>> 6);
  assign scaled_imag = 21'(step_imag >>> 6);
  assign start_x     = scaled_real[20] ? -23'(scaled_real) : 23'(scaled_real);
  assign start_y     = scaled_real[20] ? -23'(scaled_imag) : 23'(scaled_imag);
  assign start_angle = scaled_real[20] ? 16'h8000 : 16'h0000;

  // The iteration count is read only in steps 15 to 27, so it shares this gate and holds between jobs.
  assign vector_enable = reset | (step >= 5'd14 && step <= 5'd27);

  sf_clock_gate u_vector_gate (
    .clk       (clk),
    .enable    (vector_enable),
    .scan_en   (scan_en),
    .gated_clk (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (step == 5'd14)
      iteration <= 4'd1;
    else
      iteration <= iteration + 4'd1;
  end

  always_ff @(posedge vector_clk) begin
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
  logic               terms_enable;
  logic               terms_clk;

  assign error_used   = job_use & ~vector_zero;
  assign terms_enable = reset | (step == 5'd28);

  sf_clock_gate u_terms_gate (
    .clk       (clk),
    .enable    (terms_enable),
    .scan_en   (scan_en),
    .gated_clk (terms_clk)
  );

  always_ff @(posedge terms_clk) begin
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
  logic [1:0]         found;
  logic [1:0]         integrator_enable;
  logic [1:0]         integrator_clk;

  assign cell_seen[0] = c_valid & ~c_tuner;
  assign cell_seen[1] = c_valid & c_tuner;

  // A sweep result loads the integrator, so its gate holds the result as well as the update.
  assign found             = frame_found & ~cell_seen;
  assign integrator_enable = {2{reset}} | found | update_due;

  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_loop
    logic signed [25:0] loop_sum;
    logic signed [25:0] found_sum;
    logic signed [23:0] value;

    assign loop_sum  = 26'(value) + (update_due[tuner] ? 26'(integral_step) : 26'sd0);
    assign found_sum = loop_sum + (26'(found_offset) <<< 16);

    sf_clock_gate u_integrator_gate (
      .clk       (clk),
      .enable    (integrator_enable[tuner]),
      .scan_en   (scan_en),
      .gated_clk (integrator_clk[tuner])
    );

    always_ff @(posedge integrator_clk[tuner]) begin
      if (reset)
        value <= '0;
      else if (found[tuner])
        value <= saturate24(found_sum);
      else
        value <= saturate24(loop_sum);
    end

    assign integrator[tuner] = value;
  end

  // OUTPUT
  logic [23:0] corr_next;
  logic [1:0]  corr_load;
  logic [1:0]  corr_enable;
  logic [1:0]  corr_clk;

  assign corr_next   = saturate24(26'(integrator[job_tuner]) + 26'(proportional_step));
  assign corr_load   = {2{step == 5'(LAST_STEP)}} & {job_tuner, ~job_tuner};
  assign corr_enable = {2{reset}} | corr_load;

  always_ff @(posedge clk) begin
    if (reset)
      corr_valid <= '0;
    else
      corr_valid <= corr_load;
  end

  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_corr
    logic [23:0] word;

    sf_clock_gate u_corr_gate (
      .clk       (clk),
      .enable    (corr_enable[tuner]),
      .scan_en   (scan_en),
      .gated_clk (corr_clk[tuner])
    );

    always_ff @(posedge corr_clk[tuner]) begin
      if (reset)
        word <= '0;
      else
        word <= corr_next;
    end

    assign corr_word[tuner] = word;
  end

endmodule
