// Guard-interval correlator for modes A to D at once, with mode and timing decision per tuner.
module sf_guard_corr
  import sf_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              s_valid,
  input  logic              s_tuner,
  input  logic [15:0]       s_i,
  input  logic [15:0]       s_q,

  input  logic [3:0]        cfg_guard_threshold,

  output logic [1:0]        gdl_en,
  output logic              gdl_we,
  output logic [8:0]        gdl_addr,
  output logic [63:0]       gdl_wdata,
  input  logic [1:0][63:0]  gdl_rdata,

  output logic [1:0][1:0]   gc_mode,
  output logic [1:0]        gc_locked,
  output logic [1:0][10:0]  gc_timing
);

  localparam logic [1:0] TAP_B = 2'd0;   // r(n - Tg)
  localparam logic [1:0] TAP_C = 2'd1;   // r(n - Tg - Tu)
  localparam logic [1:0] TAP_A = 2'd2;   // r(n - Tu)

  localparam logic signed [11:0] PEAK_FLOOR = -12'sd2048;

  // HELPERS
  function automatic logic signed [7:0] round8(input logic signed [15:0] value);
    logic signed [16:0] biased;
    logic signed [8:0]  shifted;
    biased  = 17'(value) + 17'sd128;
    shifted = 9'(biased >>> 8);
    if (shifted > 9'sd127)
      return 8'sd127;
    else
      return shifted[7:0];
  endfunction

  function automatic logic [10:0] tap_lag(input logic [1:0] mode, input logic [1:0] tap);
    case (tap)
      TAP_B:   return guard_samples(mode);
      TAP_C:   return guard_samples(mode) + useful_samples(mode);
      default: return useful_samples(mode);
    endcase
  endfunction

  function automatic logic [10:0] phase_period(input logic [1:0] mode);
    return guard_samples(mode) + useful_samples(mode);
  endfunction

  // Leading-one position times 64 plus the six bits below it
  function automatic logic [10:0] log_sixtyfourths(input logic [20:0] value);
    logic [4:0]  exponent;
    logic [26:0] widened;
    logic [5:0]  fraction;
    exponent = '0;
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      if (value[bit_index])
        exponent = 5'(bit_index);
    end
    widened = {value, 6'b000000};
    fraction = 6'(widened >> exponent);
    return {exponent, fraction};
  endfunction

  // SAMPLE CAPTURE AND STEP COUNTER
  logic              sample_tuner;
  logic signed [7:0] x_i;
  logic signed [7:0] x_q;
  logic [3:0]        step;
  logic              step_wrap;
  logic              sample_enable;
  logic              sample_clk;
  logic              address_enable;
  logic              address_clk;

  // The step counter and the address stage see only the sample, the step and the positions. Between
  // samples, with step at zero and step_wrap low, none of these changed in the last cycle, so every
  // register behind this gate would load its own value.
  assign address_enable = reset | s_valid | (step != 4'd0) | step_wrap;

  sf_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_enable),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (reset)
      step <= '0;
    else if (s_valid)
      step <= 4'd1;
    else if (step != 4'd0)
      step <= step + 4'd1;
  end

  // Marks the cycle after a reset or after step 15, when the address inputs last changed.
  always_ff @(posedge address_clk) begin
    step_wrap <= reset | (step == 4'd15);
  end

  assign sample_enable = reset | s_valid;

  sf_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_enable),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (s_valid) begin
      sample_tuner <= s_tuner;
      x_i          <= round8(s_i);
      x_q          <= round8(s_q);
    end
  end

  // DELAY LINE ADDRESSING
  logic [1:0][10:0]      pos;
  logic [1:0][10:0]      fill;
  logic [1:0][2:0][15:0] pending;

  logic        tuner_now;
  logic [10:0] pos_now;
  logic [10:0] fill_now;
  logic [3:0]  tap_index;
  logic [1:0]  form_mode;
  logic [1:0]  form_tap;
  logic        form_read;
  logic        form_write;
  logic [10:0] lag;
  logic signed [11:0] tap_offset;
  logic [10:0] tap_pos;

  assign tuner_now  = s_valid ? s_tuner : sample_tuner;
  assign pos_now    = pos[tuner_now];
  assign fill_now   = fill[tuner_now];
  assign tap_index  = s_valid ? 4'd0 : step;
  assign form_read  = s_valid | ((step >= 4'd1) & (step <= 4'd11));
  assign form_write = (step == 4'd12) & (pos_now[1:0] == 2'd3);

  always_comb begin
    form_mode = 2'(tap_index / 4'd3);
    form_tap  = 2'(tap_index % 4'd3);
  end

  assign lag        = tap_lag(form_mode, form_tap);
  assign tap_offset = $signed({1'b0, pos_now}) - $signed({1'b0, lag});
  assign tap_pos    = tap_offset[11] ? 11'(tap_offset + 12'sd1280) : tap_offset[10:0];

  // The write data is stable from cycle 12 to 15, so it needs no register of its own.
  assign gdl_wdata = {x_i, x_q, pending[sample_tuner][2], pending[sample_tuner][1], pending[sample_tuner][0]};

  logic [2:0]      read_valid;
  logic [2:0]      read_tuner;
  logic [2:0][1:0] read_mode;
  logic [2:0][1:0] read_tap;
  logic [2:0][1:0] read_lane;
  logic [2:0]      read_known;

  always_ff @(posedge address_clk) begin
    if (reset) begin
      gdl_en        <= '0;
      gdl_we        <= 1'b0;
      read_valid[0] <= 1'b0;
    end else begin
      gdl_en[0]     <= (form_read | form_write) & ~tuner_now;
      gdl_en[1]     <= (form_read | form_write) & tuner_now;
      gdl_we        <= form_write;
      read_valid[0] <= form_read;
    end
  end

  always_ff @(posedge address_clk) begin
    gdl_addr      <= form_write ? pos_now[10:2] : tap_pos[10:2];
    read_tuner[0] <= tuner_now;
    read_mode[0]  <= form_mode;
    read_tap[0]   <= form_tap;
    read_lane[0]  <= tap_pos[1:0];
    read_known[0] <= fill_now >= lag;
  end

  // The position advances after the write of cycle 13 and before the next sample forms its first address.
  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_position
    logic        position_enable;
    logic        position_clk;
    logic [10:0] position;
    logic [10:0] filled;

    assign position_enable = reset | ((step == 4'd13) & (sample_tuner == 1'(tuner)));

    sf_clock_gate u_position_gate (
      .clk       (clk),
      .enable    (position_enable),
      .scan_en   (scan_en),
      .gated_clk (position_clk)
    );

    always_ff @(posedge position_clk) begin
      if (reset) begin
        position <= '0;
        filled   <= '0;
      end else begin
        position <= (position == 11'd1279) ? 11'd0 : position + 11'd1;
        if (filled != 11'd1280)
          filled <= filled + 11'd1;
      end
    end

    assign pos[tuner]  = position;
    assign fill[tuner] = filled;

    for (genvar lane = 0; lane < 3; lane++) begin : g_pending
      logic        pending_load;
      logic        pending_enable;
      logic        pending_clk;
      logic [15:0] held;

      assign pending_load   = (step == 4'd13) & (sample_tuner == 1'(tuner)) & (position[1:0] == 2'(lane));
      assign pending_enable = reset | pending_load;

      sf_clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (pending_enable),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
      );

      // No reset here, and the gate is open in reset, so the load condition stays.
      always_ff @(posedge pending_clk) begin
        if (pending_load)
          held <= {x_i, x_q};
      end

      assign pending[tuner][lane] = held;
    end
  end

  // READ PIPELINE
  // The valid chain closes once every valid is low, when each of its registers would load zero again.
  logic valid_enable;
  logic valid_clk;

  sf_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (valid_enable),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
    end else begin
      read_valid[1] <= read_valid[0];
      read_valid[2] <= read_valid[1];
    end
  end

  // Stage data is only read in the cycle that its valid is high, so each stage loads behind the valid
  // of the stage before.
  logic read_enable;
  logic read_clk;

  assign read_enable = reset | read_valid[0] | read_valid[1];

  sf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int stage = 1; stage < 3; stage++) begin
      read_tuner[stage] <= read_tuner[stage - 1];
      read_mode[stage]  <= read_mode[stage - 1];
      read_tap[stage]   <= read_tap[stage - 1];
      read_lane[stage]  <= read_lane[stage - 1];
      read_known[stage] <= read_known[stage - 1];
    end
  end

  // TAP SELECT
  logic [63:0]       read_word;
  logic [15:0]       read_sample;
  logic              tap_valid;
  logic              tap_tuner;
  logic [1:0]        tap_mode;
  logic [1:0]        tap_kind;
  logic signed [7:0] tap_i;
  logic signed [7:0] tap_q;
  logic              tap_enable;
  logic              tap_clk;

  assign read_word   = gdl_rdata[read_tuner[2]];
  assign read_sample = read_word[16 * read_lane[2] +: 16];

  always_ff @(posedge valid_clk) begin
    if (reset)
      tap_valid <= 1'b0;
    else
      tap_valid <= read_valid[2];
  end

  assign tap_enable = reset | read_valid[2];

  sf_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (tap_enable),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_tuner <= read_tuner[2];
    tap_mode  <= read_mode[2];
    tap_kind  <= read_tap[2];
    tap_i     <= read_known[2] ? read_sample[15:8] : 8'sd0;
    tap_q     <= read_known[2] ? read_sample[7:0] : 8'sd0;
  end

  // COMPLEX MULTIPLIER
  logic signed [7:0]  b_hold_i;
  logic signed [7:0]  b_hold_q;
  logic signed [7:0]  mult_x_i;
  logic signed [7:0]  mult_x_q;
  logic signed [7:0]  mult_y_i;
  logic signed [7:0]  mult_y_q;
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;
  logic               product_valid;
  logic               product_tuner;
  logic [1:0]         product_mode;
  logic [1:0]         product_kind;
  logic [11:0]        x_power;

  always_comb begin
    mult_x_i = x_i;
    mult_x_q = x_q;
    mult_y_i = x_i;
    mult_y_q = x_q;
    if (tap_valid) begin
      mult_y_i = tap_i;
      mult_y_q = tap_q;
      case (tap_kind)
        TAP_B: begin
          mult_x_i = tap_i;
          mult_x_q = tap_q;
        end
        TAP_C: begin
          mult_x_i = b_hold_i;
          mult_x_q = b_hold_q;
        end
        default: begin
          mult_x_i = x_i;
          mult_x_q = x_q;
        end
      endcase
    end
  end

  logic hold_load;
  logic hold_enable;
  logic hold_clk;

  assign hold_load   = tap_valid & (tap_kind == TAP_B);
  assign hold_enable = reset | hold_load;

  sf_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_load) begin
      b_hold_i <= tap_i;
      b_hold_q <= tap_q;
    end
  end

  // The product is read while product_valid is high, and in step 2 for the sample's own power.
  logic product_enable;
  logic product_clk;

  assign product_enable = reset | tap_valid | (step == 4'd1);

  sf_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= 17'(mult_x_i * mult_y_i) + 17'(mult_x_q * mult_y_q);
    product_q <= 17'(mult_x_q * mult_y_i) - 17'(mult_x_i * mult_y_q);
  end

  always_ff @(posedge valid_clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= tap_valid;
  end

  always_ff @(posedge product_clk) begin
    product_tuner <= tap_tuner;
    product_mode  <= tap_mode;
    product_kind  <= tap_kind;
  end

  logic signed [12:0] scaled_i;
  logic signed [12:0] scaled_q;

  // Every product loses four bits before it is summed. The retired product is the one added Tg samples
  // earlier, so the running sums stay exact.
  assign scaled_i = 13'(product_i >>> 4);
  assign scaled_q = 13'(product_q >>> 4);

  // The multiplier is free in cycle 1 of every sample, so it squares the new sample there.
  logic power_load;
  logic power_enable;
  logic power_clk;

  assign power_load   = (step == 4'd2);
  assign power_enable = reset | power_load;

  sf_clock_gate u_power_gate (
    .clk       (clk),
    .enable    (power_enable),
    .scan_en   (scan_en),
    .gated_clk (power_clk)
  );

  always_ff @(posedge power_clk) begin
    if (power_load)
      x_power <= 12'(scaled_i);
  end

  // DELTA OF ONE MODE
  logic signed [13:0] delta_p_i;
  logic signed [13:0] delta_p_q;
  logic signed [13:0] delta_e;
  logic               delta_valid;
  logic               delta_tuner;
  logic [1:0]         delta_mode;

  logic delta_e_load;
  logic delta_e_enable;
  logic delta_e_clk;

  assign delta_e_load   = product_valid & (product_kind == TAP_B);
  assign delta_e_enable = reset | delta_e_load;

  sf_clock_gate u_delta_e_gate (
    .clk       (clk),
    .enable    (delta_e_enable),
    .scan_en   (scan_en),
    .gated_clk (delta_e_clk)
  );

  always_ff @(posedge delta_e_clk) begin
    if (delta_e_load)
      delta_e <= $signed({2'b00, x_power}) - 14'(scaled_i);
  end

  // The tuner and mode go with the cross-products, since a mode's delta is read only after its tap A.
  logic delta_p_enable;
  logic delta_p_clk;

  assign delta_p_enable = reset | (product_valid & (product_kind != TAP_B));

  sf_clock_gate u_delta_p_gate (
    .clk       (clk),
    .enable    (delta_p_enable),
    .scan_en   (scan_en),
    .gated_clk (delta_p_clk)
  );

  always_ff @(posedge delta_p_clk) begin
    if (product_valid && product_kind == TAP_C) begin
      delta_p_i <= -14'(scaled_i);
      delta_p_q <= -14'(scaled_q);
    end else if (product_valid && product_kind != TAP_B) begin
      delta_p_i <= delta_p_i + 14'(scaled_i);
      delta_p_q <= delta_p_q + 14'(scaled_q);
    end
  end

  always_ff @(posedge valid_clk) begin
    if (reset)
      delta_valid <= 1'b0;
    else
      delta_valid <= product_valid & (product_kind == TAP_A);
  end

  always_ff @(posedge delta_p_clk) begin
    delta_tuner <= product_tuner;
    delta_mode  <= product_mode;
  end

  // RUNNING SUMS
  // Each tuner's four modes rotate through a ring, so the adder always sees the head entry.
  logic [1:0]        sum_clock;
  logic [1:0][20:0]  head_p_i;
  logic [1:0][20:0]  head_p_q;
  logic [1:0][20:0]  head_e;
  logic [20:0]       new_p_i;
  logic [20:0]       new_p_q;
  logic [20:0]       new_e;

  assign new_p_i = head_p_i[delta_tuner] + 21'(delta_p_i);
  assign new_p_q = head_p_q[delta_tuner] + 21'(delta_p_q);
  assign new_e   = head_e[delta_tuner] + 21'(delta_e);

  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_sums
    logic [3:0][20:0] ring_p_i;
    logic [3:0][20:0] ring_p_q;
    logic [3:0][20:0] ring_e;

    sf_clock_gate u_sum_gate (
      .clk       (clk),
      .enable    (reset | (delta_valid & (delta_tuner == 1'(tuner)))),
      .scan_en   (scan_en),
      .gated_clk (sum_clock[tuner])
    );

    always_ff @(posedge sum_clock[tuner]) begin
      if (reset) begin
        ring_p_i <= '0;
        ring_p_q <= '0;
        ring_e   <= '0;
      end else begin
        ring_p_i <= {new_p_i, ring_p_i[3:1]};
        ring_p_q <= {new_p_q, ring_p_q[3:1]};
        ring_e   <= {new_e, ring_e[3:1]};
      end
    end

    assign head_p_i[tuner] = ring_p_i[0];
    assign head_p_q[tuner] = ring_p_q[0];
    assign head_e[tuner]   = ring_e[0];
  end

  logic        sum_valid;
  logic        sum_tuner;
  logic [1:0]  sum_mode;
  logic [20:0] sum_p_i;
  logic [20:0] sum_p_q;
  logic [20:0] sum_e;

  always_ff @(posedge valid_clk) begin
    if (reset)
      sum_valid <= 1'b0;
    else
      sum_valid <= delta_valid;
  end

  logic sum_stage_enable;
  logic sum_stage_clk;

  assign sum_stage_enable = reset | delta_valid;

  sf_clock_gate u_sum_stage_gate (
    .clk       (clk),
    .enable    (sum_stage_enable),
    .scan_en   (scan_en),
    .gated_clk (sum_stage_clk)
  );

  always_ff @(posedge sum_stage_clk) begin
    sum_tuner <= delta_tuner;
    sum_mode  <= delta_mode;
    sum_p_i   <= new_p_i;
    sum_p_q   <= new_p_q;
    sum_e     <= new_e;
  end

  // MAGNITUDE AND LOG METRIC
  logic        abs_valid;
  logic        abs_tuner;
  logic [1:0]  abs_mode;
  logic [20:0] abs_i;
  logic [20:0] abs_q;
  logic [20:0] abs_e;

  always_ff @(posedge valid_clk) begin
    if (reset)
      abs_valid <= 1'b0;
    else
      abs_valid <= sum_valid;
  end

  logic abs_enable;
  logic abs_clk;

  assign abs_enable = reset | sum_valid;

  sf_clock_gate u_abs_gate (
    .clk       (clk),
    .enable    (abs_enable),
    .scan_en   (scan_en),
    .gated_clk (abs_clk)
  );

  always_ff @(posedge abs_clk) begin
    abs_tuner <= sum_tuner;
    abs_mode  <= sum_mode;
    abs_i     <= sum_p_i[20] ? -sum_p_i : sum_p_i;
    abs_q     <= sum_p_q[20] ? -sum_p_q : sum_p_q;
    abs_e     <= sum_e;
  end

  logic        magnitude_valid;
  logic        magnitude_tuner;
  logic [1:0]  magnitude_mode;
  logic [20:0] magnitude;
  logic [20:0] magnitude_e;

  always_ff @(posedge valid_clk) begin
    if (reset)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= abs_valid;
  end

  logic magnitude_enable;
  logic magnitude_clk;

  assign magnitude_enable = reset | abs_valid;

  sf_clock_gate u_magnitude_gate (
    .clk       (clk),
    .enable    (magnitude_enable),
    .scan_en   (scan_en),
    .gated_clk (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude_tuner <= abs_tuner;
    magnitude_mode  <= abs_mode;
    magnitude_e     <= abs_e;
    if (abs_i >= abs_q)
      magnitude <= abs_i + (abs_q >> 1);
    else
      magnitude <= abs_q + (abs_i >> 1);
  end

  logic       log_valid;
  logic       log_tuner;
  logic [1:0] log_mode;
  logic [10:0] log_m;
  logic [10:0] log_e;
  logic       log_zero;

  always_ff @(posedge valid_clk) begin
    if (reset)
      log_valid <= 1'b0;
    else
      log_valid <= magnitude_valid;
  end

  logic log_enable;
  logic log_clk;

  assign log_enable = reset | magnitude_valid;

  sf_clock_gate u_log_gate (
    .clk       (clk),
    .enable    (log_enable),
    .scan_en   (scan_en),
    .gated_clk (log_clk)
  );

  always_ff @(posedge log_clk) begin
    log_tuner <= magnitude_tuner;
    log_mode  <= magnitude_mode;
    log_m     <= log_sixtyfourths(magnitude);
    log_e     <= log_sixtyfourths(magnitude_e);
    log_zero  <= magnitude == '0;
  end

  // PEAKS AND PHASE COUNTERS
  logic [1:0][10:0] phase_ab;
  logic [1:0][10:0] phase_c;
  logic [1:0][10:0] phase_d;

  logic signed [11:0] metric;
  logic [10:0]       metric_phase;
  logic              last_mode;

  assign metric    = log_zero ? PEAK_FLOOR : $signed({1'b0, log_m}) - $signed({1'b0, log_e});
  assign last_mode = log_valid & (log_mode == MODE_D);

  always_comb begin
    case (log_mode)
      MODE_C:  metric_phase = phase_c[log_tuner];
      MODE_D:  metric_phase = phase_d[log_tuner];
      default: metric_phase = phase_ab[log_tuner];
    endcase
  end

  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_phases
    logic        phase_enable;
    logic        phase_clk;
    logic [10:0] count_ab;
    logic [10:0] count_c;
    logic [10:0] count_d;

    assign phase_enable = reset | (last_mode & (log_tuner == 1'(tuner)));

    sf_clock_gate u_phase_gate (
      .clk       (clk),
      .enable    (phase_enable),
      .scan_en   (scan_en),
      .gated_clk (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      if (reset) begin
        count_ab <= '0;
        count_c  <= '0;
        count_d  <= '0;
      end else begin
        count_ab <= (count_ab == 11'd1279) ? 11'd0 : count_ab + 11'd1;
        count_c  <= (count_c == 11'd959) ? 11'd0 : count_c + 11'd1;
        count_d  <= (count_d == 11'd799) ? 11'd0 : count_d + 11'd1;
      end
    end

    assign phase_ab[tuner] = count_ab;
    assign phase_c[tuner]  = count_c;
    assign phase_d[tuner]  = count_d;
  end

  logic       decide_valid;
  logic       decide_tuner;
  logic       settle_valid;
  logic       settle_tuner;

  logic [1:0]             peak_clock;
  logic [1:0][3:0][11:0]  peak_metric;
  logic [1:0][3:0][10:0]  peak_phase;
  logic [11:0]            head_metric;
  logic [10:0]            head_phase;
  logic                   peak_better;

  assign head_metric = peak_metric[log_tuner][0];
  assign head_phase  = peak_phase[log_tuner][0];
  assign peak_better = metric > $signed(head_metric);

  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_peaks
    logic             update;
    logic             clear;
    logic [3:0][11:0] ring_metric;
    logic [3:0][10:0] ring_phase;

    assign update = log_valid & (log_tuner == 1'(tuner));
    assign clear  = settle_valid & (settle_tuner == 1'(tuner));

    sf_clock_gate u_peak_gate (
      .clk       (clk),
      .enable    (reset | update | clear),
      .scan_en   (scan_en),
      .gated_clk (peak_clock[tuner])
    );

    always_ff @(posedge peak_clock[tuner]) begin
      if (reset || clear) begin
        ring_metric <= {4{PEAK_FLOOR}};
        ring_phase  <= '0;
      end else begin
        ring_metric <= {(peak_better ? metric : head_metric), ring_metric[3:1]};
        ring_phase  <= {(peak_better ? metric_phase : head_phase), ring_phase[3:1]};
      end
    end

    assign peak_metric[tuner] = ring_metric;
    assign peak_phase[tuner]  = ring_phase;
  end

  // WINDOW DECISION
  always_ff @(posedge valid_clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
      settle_valid <= 1'b0;
    end else begin
      decide_valid <= last_mode & (phase_ab[log_tuner] == 11'd1279);
      settle_valid <= decide_valid;
    end
  end

  // Read only while decide_valid or settle_valid is high, so the valid chain's clock serves.
  always_ff @(posedge valid_clk) begin
    decide_tuner <= log_tuner;
    settle_tuner <= decide_tuner;
  end

  logic [1:0]        low_pair;
  logic [1:0]        high_pair;
  logic [1:0]        best_now;
  logic signed [11:0] best_metric;
  logic signed [12:0] best_margin;

  logic [1:0]  best_mode;
  logic        best_pass;
  logic [10:0] best_phase;

  always_comb begin
    low_pair  = ($signed(peak_metric[decide_tuner][0]) >= $signed(peak_metric[decide_tuner][1])) ? 2'd0 : 2'd1;
    high_pair = ($signed(peak_metric[decide_tuner][2]) >= $signed(peak_metric[decide_tuner][3])) ? 2'd2 : 2'd3;
    if ($signed(peak_metric[decide_tuner][low_pair]) >= $signed(peak_metric[decide_tuner][high_pair]))
      best_now = low_pair;
    else
      best_now = high_pair;
    best_metric = peak_metric[decide_tuner][best_now];
    best_margin = 13'(best_metric) + 13'({cfg_guard_threshold, 3'b000});
  end

  // The decision is read only in the settle cycle, one after decide_valid.
  logic best_enable;
  logic best_clk;

  assign best_enable = reset | decide_valid;

  sf_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (best_enable),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_mode  <= best_now;
    best_pass  <= best_margin >= 13'sd0;
    best_phase <= peak_phase[decide_tuner][best_now];
  end

  // LOCK
  logic [10:0] best_timing;

  assign best_timing = (best_phase == phase_period(best_mode) - 11'd1) ? 11'd0 : best_phase + 11'd1;

  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_lock
    logic        lock_enable;
    logic        lock_clk;
    logic [1:0]  mode;
    logic        locked;
    logic [10:0] timing;
    logic        candidate_valid;
    logic [1:0]  candidate_mode;
    logic        miss;

    assign lock_enable = reset | (settle_valid & (settle_tuner == 1'(tuner)));

    sf_clock_gate u_lock_gate (
      .clk       (clk),
      .enable    (lock_enable),
      .scan_en   (scan_en),
      .gated_clk (lock_clk)
    );

    always_ff @(posedge lock_clk) begin
      if (reset) begin
        mode            <= MODE_A;
        locked          <= 1'b0;
        timing          <= '0;
        candidate_valid <= 1'b0;
        candidate_mode  <= '0;
        miss            <= 1'b0;
      end else if (best_pass && locked && best_mode == mode) begin
        timing          <= best_timing;
        miss            <= 1'b0;
        candidate_valid <= 1'b0;
      end else if (best_pass && candidate_valid && candidate_mode == best_mode) begin
        mode            <= best_mode;
        locked          <= 1'b1;
        timing          <= best_timing;
        miss            <= 1'b0;
        candidate_valid <= 1'b0;
      end else begin
        candidate_valid <= best_pass;
        candidate_mode  <= best_mode;
        if (locked) begin
          if (miss) begin
            locked <= 1'b0;
            miss   <= 1'b0;
          end else begin
            miss <= 1'b1;
          end
        end
      end
    end

    assign gc_mode[tuner]   = mode;
    assign gc_locked[tuner] = locked;
    assign gc_timing[tuner] = timing;
  end

  // VALID CHAIN GATE
  assign valid_enable = reset | read_valid[0] | read_valid[1] | read_valid[2] | tap_valid | product_valid | delta_valid
                      | sum_valid | abs_valid | magnitude_valid | log_valid | decide_valid | settle_valid;

endmodule
