// Time-reference correlator: neighbour products, frame-start check and integer-offset sweep.
module sf_tref_corr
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
  input  logic              c_first,
  input  logic              burst_end,

  input  logic [1:0][1:0]   fs_mode,
  input  logic [3:0]        cfg_tref_threshold,
  input  logic [2:0]        cfg_offset_range,

  input  logic [1:0]        sweep_request,     // from the burst event
  input  logic [1:0]        tuner_hold,        // reset or tuner disabled

  output logic              check_pass,        // valid nine cycles after burst_end
  output logic              sweep_done,        // void while a cell of the tuner is on the bus
  output logic              sweep_done_tuner,
  output logic              sweep_found,
  output logic signed [3:0] sweep_offset,

  output logic [1:0]        trp_en,
  output logic [1:0]        trp_we,
  output logic [1:0][8:0]   trp_addr,
  output logic [31:0]       trp_wdata,
  input  logic [1:0][31:0]  trp_rdata
);

  // HELPERS
  function automatic logic [2:0] step_octant(input logic [9:0] step);
    return 3'((step + 10'd64) >> 7);
  endfunction

  function automatic logic signed [15:0] round_product(input logic signed [24:0] value);
    logic signed [25:0] biased;
    logic signed [17:0] shifted;
    biased  = 26'(value) + 26'sd128;
    shifted = 18'(biased >>> 8);
    if (shifted > 18'sd32767)
      return 16'sh7fff;
    else if (shifted < -18'sd32768)
      return 16'sh8000;
    else
      return shifted[15:0];
  endfunction

  // Quarter turns first, then the unnormalized eighth turn (1 - j) for odd steps
  function automatic logic [35:0] rotate(input logic signed [15:0] value_i, input logic signed [15:0] value_q,
                                         input logic [2:0] octant);
    logic signed [17:0] turned_i;
    logic signed [17:0] turned_q;
    logic signed [17:0] out_i;
    logic signed [17:0] out_q;
    case (octant[2:1])
      2'd0: begin
        turned_i = 18'(value_i);
        turned_q = 18'(value_q);
      end
      2'd1: begin
        turned_i = 18'(value_q);
        turned_q = -18'(value_i);
      end
      2'd2: begin
        turned_i = -18'(value_i);
        turned_q = -18'(value_q);
      end
      default: begin
        turned_i = -18'(value_q);
        turned_q = 18'(value_i);
      end
    endcase
    if (octant[0]) begin
      out_i = turned_i + turned_q;
      out_q = turned_q - turned_i;
    end else begin
      out_i = turned_i;
      out_q = turned_q;
    end
    return {out_i, out_q};
  endfunction

  function automatic logic [16:0] term_magnitude(input logic signed [17:0] value_i, input logic signed [17:0] value_q);
    logic [16:0] abs_i;
    logic [16:0] abs_q;
    abs_i = value_i[17] ? 17'(-value_i) : 17'(value_i);
    abs_q = value_q[17] ? 17'(-value_q) : 17'(value_q);
    if (abs_i >= abs_q)
      return abs_i + (abs_q >> 1);
    else
      return abs_q + (abs_i >> 1);
  endfunction

  // Threshold terms E * thr, split in two halves so that each stage holds one adder level
  function automatic logic [23:0] threshold_low(input logic [21:0] energy, input logic [1:0] threshold);
    return (threshold[0] ? 24'(energy) : 24'd0) + (threshold[1] ? 24'(energy) << 1 : 24'd0);
  endfunction

  function automatic logic [25:0] threshold_high(input logic [21:0] energy, input logic [1:0] threshold);
    return (threshold[0] ? 26'(energy) << 2 : 26'd0) + (threshold[1] ? 26'(energy) << 3 : 26'd0);
  endfunction

  // PRODUCT PIPELINE
  logic signed [11:0] below_i;
  logic signed [11:0] below_q;
  logic signed [11:0] hold_i;
  logic signed [11:0] hold_q;
  logic               hold_first;

  logic signed [11:0] mult_a_left;
  logic signed [11:0] mult_a_right;
  logic signed [11:0] mult_b_left;
  logic signed [11:0] mult_b_right;
  logic signed [23:0] mult_a;
  logic signed [23:0] mult_b;

  logic               first_valid;
  logic               first_tuner;
  logic [9:0]         first_carrier;
  logic               first_hit;
  logic [2:0]         first_octant;
  logic               first_open;

  // Cycle c takes the bus cell against its neighbour, cycle c+1 the held copy.
  always_comb begin
    if (first_valid) begin
      mult_a_left  = hold_q;
      mult_a_right = hold_first ? 12'sd0 : below_i;
      mult_b_left  = hold_i;
      mult_b_right = hold_first ? 12'sd0 : below_q;
    end else begin
      mult_a_left  = c_i;
      mult_a_right = c_first ? 12'sd0 : below_i;
      mult_b_left  = c_q;
      mult_b_right = c_first ? 12'sd0 : below_q;
    end
  end

  always_ff @(posedge clk) begin
    mult_a <= mult_a_left * mult_a_right;
    mult_b <= mult_b_left * mult_b_right;
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      hold_i     <= c_i;
      hold_q     <= c_q;
      hold_first <= c_first;
    end
    if (first_valid) begin
      below_i <= hold_i;
      below_q <= hold_q;
    end
  end

  // KNOWN PAIR POINTER
  logic [4:0]        pair_index;
  logic [4:0]        index_now;
  logic [1:0]        cell_mode;
  logic signed [9:0] pair_carrier;
  logic              cell_hit;

  assign cell_mode    = fs_mode[c_tuner];
  assign index_now    = c_first ? 5'd0 : pair_index;
  assign pair_carrier = known_pair_carrier(cell_mode, index_now);
  assign cell_hit     = c_valid & (index_now < known_pair_count(cell_mode)) & (c_carrier == pair_carrier);

  always_ff @(posedge clk) begin
    if (reset)
      pair_index <= '0;
    else if (c_valid)
      pair_index <= cell_hit ? index_now + 5'd1 : index_now;
  end

  always_ff @(posedge clk) begin
    if (reset)
      first_valid <= 1'b0;
    else
      first_valid <= c_valid;
  end

  always_ff @(posedge clk) begin
    first_tuner   <= c_tuner;
    first_carrier <= c_carrier;
    first_hit     <= cell_hit;
    first_octant  <= step_octant(known_pair_step(cell_mode, index_now));
    first_open    <= c_first;
  end

  logic               second_valid;
  logic               second_tuner;
  logic [9:0]         second_carrier;
  logic               second_hit;
  logic [2:0]         second_octant;
  logic               second_open;
  logic signed [24:0] second_real;

  always_ff @(posedge clk) begin
    if (reset)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;
  end

  always_ff @(posedge clk) begin
    second_tuner   <= first_tuner;
    second_carrier <= first_carrier;
    second_hit     <= first_hit;
    second_octant  <= first_octant;
    second_open    <= first_open;
    second_real    <= 25'(mult_a) + 25'(mult_b);
  end

  logic               third_valid;
  logic               third_tuner;
  logic [9:0]         third_carrier;
  logic               third_hit;
  logic [2:0]         third_octant;
  logic               third_open;
  logic signed [24:0] third_real;
  logic signed [24:0] third_imag;

  always_ff @(posedge clk) begin
    if (reset)
      third_valid <= 1'b0;
    else
      third_valid <= second_valid;
  end

  always_ff @(posedge clk) begin
    third_tuner   <= second_tuner;
    third_carrier <= second_carrier;
    third_hit     <= second_hit;
    third_octant  <= second_octant;
    third_open    <= second_open;
    third_real    <= second_real;
    third_imag    <= 25'(mult_a) - 25'(mult_b);
  end

  // PRODUCT WRITE
  logic       stored_hit;
  logic [2:0] stored_octant;
  logic       stored_open;
  logic       stored_valid;

  always_ff @(posedge clk) begin
    if (reset)
      stored_valid <= 1'b0;
    else
      stored_valid <= third_valid;
  end

  always_ff @(posedge clk) begin
    stored_hit    <= third_hit;
    stored_octant <= third_octant;
    stored_open   <= third_open;
  end

  logic [31:0] product_word;

  always_ff @(posedge clk) begin
    if (third_valid)
      product_word <= {round_product(third_real), round_product(third_imag)};
  end

  // FRAME-START CHECK
  logic signed [17:0] check_term_i;
  logic signed [17:0] check_term_q;
  logic               check_term_hit;
  logic               check_term_open;
  logic               check_term_valid;

  always_ff @(posedge clk) begin
    if (reset)
      check_term_valid <= 1'b0;
    else
      check_term_valid <= stored_valid;
  end

  always_ff @(posedge clk) begin
    {check_term_i, check_term_q} <= rotate(product_word[31:16], product_word[15:0], stored_octant);
    check_term_hit               <= stored_hit;
    check_term_open              <= stored_open;
  end

  logic signed [21:0] check_sum_i;
  logic signed [21:0] check_sum_q;
  logic [16:0]        check_term_size;
  logic               check_size_hit;
  logic               check_size_open;
  logic               check_size_valid;
  logic [21:0]        check_energy;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_sum_i      <= '0;
      check_sum_q      <= '0;
      check_size_valid <= 1'b0;
      check_energy     <= '0;
    end else begin
      check_size_valid <= check_term_valid;
      if (check_term_valid) begin
        check_sum_i <= (check_term_open ? 22'sd0 : check_sum_i) + (check_term_hit ? 22'(check_term_i) : 22'sd0);
        check_sum_q <= (check_term_open ? 22'sd0 : check_sum_q) + (check_term_hit ? 22'(check_term_q) : 22'sd0);
      end
      if (check_size_valid)
        check_energy <= (check_size_open ? 22'd0 : check_energy) + (check_size_hit ? 22'(check_term_size) : 22'd0);
    end
  end

  always_ff @(posedge clk) begin
    check_term_size <= term_magnitude(check_term_i, check_term_q);
    check_size_hit  <= check_term_hit;
    check_size_open <= check_term_open;
  end

  // SWEEP CONTROL
  logic [1:0] cell_seen;
  logic [1:0] pending;
  logic [1:0] eligible;
  logic       busy;
  logic       accept;
  logic       accept_tuner;
  logic       sweep_tuner;
  logic       abandon;
  logic       issuing;
  logic [1:0] sweep_mode;
  logic signed [3:0] sweep_range;
  logic signed [3:0] offset_now;
  logic [4:0]        index_sweep;
  logic [4:0]        pair_count;
  logic              last_index;
  logic              last_offset;
  logic              result_ready;

  assign cell_seen[0] = c_valid & ~c_tuner;
  assign cell_seen[1] = c_valid & c_tuner;
  assign eligible     = pending & ~cell_seen & ~tuner_hold;
  assign accept       = ~busy & (eligible != 2'b00);
  assign accept_tuner = ~eligible[0];
  assign abandon      = busy & (cell_seen[sweep_tuner] | tuner_hold[sweep_tuner]);
  assign pair_count   = known_pair_count(sweep_mode);
  assign last_index   = index_sweep == pair_count - 5'd1;
  assign last_offset  = offset_now == sweep_range;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      for (int tuner = 0; tuner < 2; tuner++) begin
        if (cell_seen[tuner] || tuner_hold[tuner])
          pending[tuner] <= 1'b0;
        else if (sweep_request[tuner])
          pending[tuner] <= 1'b1;
        else if (accept && accept_tuner == 1'(tuner))
          pending[tuner] <= 1'b0;
      end
    end
  end

  assign sweep_done = result_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy        <= 1'b0;
      issuing     <= 1'b0;
      sweep_tuner <= 1'b0;
      sweep_mode  <= MODE_A;
      sweep_range <= '0;
      offset_now  <= '0;
      index_sweep <= '0;
    end else if (accept) begin
      busy        <= 1'b1;
      issuing     <= 1'b1;
      sweep_tuner <= accept_tuner;
      sweep_mode  <= fs_mode[accept_tuner];
      sweep_range <= $signed({1'b0, cfg_offset_range});
      offset_now  <= -$signed({1'b0, cfg_offset_range});
      index_sweep <= '0;
    end else if (abandon || result_ready) begin
      busy    <= 1'b0;
      issuing <= 1'b0;
    end else if (issuing) begin
      if (last_index) begin
        index_sweep <= '0;
        offset_now  <= offset_now + 4'sd1;
        if (last_offset)
          issuing <= 1'b0;
      end else begin
        index_sweep <= index_sweep + 5'd1;
      end
    end
  end

  // SWEEP PIPELINE
  logic       sweep_clock;
  logic       sweep_gate_enable;

  assign sweep_gate_enable = reset | busy | accept;

  sf_clock_gate u_sweep_gate (
    .clk       (clk),
    .enable    (sweep_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (sweep_clock)
  );

  localparam int SWEEP_STAGES = 6;

  logic              token_valid  [SWEEP_STAGES];
  logic              token_first  [SWEEP_STAGES];
  logic              token_last   [SWEEP_STAGES];
  logic              token_final  [SWEEP_STAGES];
  logic              token_lowest [SWEEP_STAGES];
  logic signed [3:0] token_offset [SWEEP_STAGES];
  logic [2:0]        token_octant [SWEEP_STAGES];

  logic signed [9:0] sweep_carrier;

  assign sweep_carrier = known_pair_carrier(sweep_mode, index_sweep);

  always_ff @(posedge sweep_clock) begin
    if (reset || abandon) begin
      for (int stage = 0; stage < SWEEP_STAGES; stage++)
        token_valid[stage] <= 1'b0;
    end else begin
      token_valid[0] <= issuing;
      for (int stage = 1; stage < SWEEP_STAGES; stage++)
        token_valid[stage] <= token_valid[stage - 1];
    end
  end

  always_ff @(posedge sweep_clock) begin
    token_first[0]  <= index_sweep == 5'd0;
    token_last[0]   <= last_index;
    token_final[0]  <= last_index & last_offset;
    token_lowest[0] <= offset_now == -sweep_range;
    token_offset[0] <= offset_now;
    token_octant[0] <= step_octant(known_pair_step(sweep_mode, index_sweep));
    for (int stage = 1; stage < SWEEP_STAGES; stage++) begin
      token_first[stage]  <= token_first[stage - 1];
      token_last[stage]   <= token_last[stage - 1];
      token_final[stage]  <= token_final[stage - 1];
      token_lowest[stage] <= token_lowest[stage - 1];
      token_offset[stage] <= token_offset[stage - 1];
      token_octant[stage] <= token_octant[stage - 1];
    end
  end

  // Stage 0 is the read cycle, and the data is usable in stage 2.
  logic [31:0]        read_word;
  logic signed [17:0] sweep_term_i;
  logic signed [17:0] sweep_term_q;

  assign read_word = trp_rdata[sweep_tuner];

  always_ff @(posedge sweep_clock) begin
    {sweep_term_i, sweep_term_q} <= rotate(read_word[31:16], read_word[15:0], token_octant[2]);
  end

  logic signed [21:0] sweep_sum_i;
  logic signed [21:0] sweep_sum_q;
  logic [16:0]        sweep_abs_term;
  logic [21:0]        sweep_energy;

  always_ff @(posedge sweep_clock) begin
    if (token_valid[3]) begin
      sweep_sum_i <= (token_first[3] ? 22'sd0 : sweep_sum_i) + 22'(sweep_term_i);
      sweep_sum_q <= (token_first[3] ? 22'sd0 : sweep_sum_q) + 22'(sweep_term_q);
    end
    sweep_abs_term <= term_magnitude(sweep_term_i, sweep_term_q);
    if (token_valid[4])
      sweep_energy <= (token_first[4] ? 22'd0 : sweep_energy) + 22'(sweep_abs_term);
  end

  // OFFSET RESULT HOLD
  logic signed [21:0] hold_sum_i;
  logic signed [21:0] hold_sum_q;
  logic [21:0]        hold_energy;
  logic               hold_lowest;
  logic signed [3:0]  hold_offset;
  logic               test_waiting;
  logic [3:0]         final_delay;

  always_ff @(posedge sweep_clock) begin
    if (token_valid[4] && token_last[4]) begin
      hold_sum_i  <= sweep_sum_i;
      hold_sum_q  <= sweep_sum_q;
      hold_lowest <= token_lowest[4];
      hold_offset <= token_offset[4];
    end
    if (token_valid[5] && token_last[5])
      hold_energy <= sweep_energy;
  end

  // COHERENCE TEST
  // One test serves the frame-start check in cycle b+6 and the offset tests. An offset test that meets a check
  // waits one cycle, and the sweep result cycle leaves room for that wait.
  localparam logic [21:0] ENERGY_FLOOR = 22'd64;   // above what rounding noise reaches

  logic [5:0]  end_delay;
  logic        check_slot;
  logic        take_check;
  logic        take_sweep;
  logic        test_check   [2];
  logic        test_sweep   [2];
  logic        test_lowest  [2];
  logic signed [3:0] test_offset [2];
  logic signed [21:0] test_sum_i;
  logic signed [21:0] test_sum_q;
  logic [21:0] test_energy;
  logic [20:0] test_abs_i;
  logic [20:0] test_abs_q;
  logic [23:0] test_low;
  logic [25:0] test_high;
  logic [21:0] test_energy_late;
  logic [21:0] test_magnitude;
  logic [26:0] test_limit;
  logic        test_floor_met;
  logic        test_pass;
  logic        sweep_better;
  logic [21:0] best_magnitude;
  logic        best_pass;
  logic signed [3:0] best_offset;

  assign check_slot  = end_delay[5];
  assign take_check  = check_slot;
  assign take_sweep  = test_waiting & ~check_slot;
  assign test_sum_i  = take_check ? check_sum_i : hold_sum_i;
  assign test_sum_q  = take_check ? check_sum_q : hold_sum_q;
  assign test_energy = take_check ? check_energy : hold_energy;

  always_ff @(posedge clk) begin
    if (reset)
      end_delay <= '0;
    else
      end_delay <= {end_delay[4:0], burst_end};
  end

  always_ff @(posedge clk) begin
    if (reset || abandon || accept)
      test_waiting <= 1'b0;
    else if (token_valid[5] && token_last[5])
      test_waiting <= 1'b1;
    else if (take_sweep)
      test_waiting <= 1'b0;
  end

  always_ff @(posedge clk) begin
    test_abs_i       <= test_sum_i[21] ? 21'(-test_sum_i) : 21'(test_sum_i);
    test_abs_q       <= test_sum_q[21] ? 21'(-test_sum_q) : 21'(test_sum_q);
    test_low         <= threshold_low(test_energy, cfg_tref_threshold[1:0]);
    test_high        <= threshold_high(test_energy, cfg_tref_threshold[3:2]);
    test_energy_late <= test_energy;
    test_magnitude   <= (test_abs_i >= test_abs_q) ? 22'(test_abs_i) + 22'(test_abs_q >> 1)
                                                   : 22'(test_abs_q) + 22'(test_abs_i >> 1);
    test_limit       <= {1'b0, test_energy_late, 4'b0000} + 27'(test_low) + 27'(test_high);
    test_floor_met   <= test_energy_late >= ENERGY_FLOOR;
    test_lowest[0]   <= hold_lowest;
    test_offset[0]   <= hold_offset;
    test_lowest[1]   <= test_lowest[0];
    test_offset[1]   <= test_offset[0];
  end

  always_ff @(posedge clk) begin
    if (reset || abandon) begin
      test_check[0] <= 1'b0;
      test_check[1] <= 1'b0;
      test_sweep[0] <= 1'b0;
      test_sweep[1] <= 1'b0;
    end else begin
      test_check[0] <= take_check;
      test_check[1] <= test_check[0];
      test_sweep[0] <= take_sweep;
      test_sweep[1] <= test_sweep[0];
    end
  end

  assign test_pass    = test_floor_met & ({test_magnitude, 5'b00000} >= test_limit);
  assign sweep_better = test_lowest[1] | (test_magnitude > best_magnitude);

  always_ff @(posedge clk) begin
    if (test_check[1])
      check_pass <= test_pass;
    if (test_sweep[1] && sweep_better) begin
      best_magnitude <= test_magnitude;
      best_pass      <= test_pass;
      best_offset    <= test_offset[1];
    end
  end

  // The result shows ten cycles after the read of the last pair, whether or not its test had to wait.
  always_ff @(posedge clk) begin
    if (reset || abandon || accept) begin
      final_delay  <= '0;
      result_ready <= 1'b0;
    end else begin
      final_delay  <= {final_delay[2:0], token_valid[5] & token_final[5]};
      result_ready <= final_delay[3];
    end
  end

  assign sweep_done_tuner = sweep_tuner;
  assign sweep_found      = best_pass;
  assign sweep_offset     = best_offset;

  // PRODUCT MEMORY PORTS
  logic [1:0] write_now;
  logic       sweep_read;

  assign sweep_read = issuing & ~abandon;

  assign write_now[0] = third_valid & ~third_tuner;
  assign write_now[1] = third_valid & third_tuner;

  always_ff @(posedge clk) begin
    if (reset) begin
      trp_en <= '0;
      trp_we <= '0;
    end else begin
      for (int tuner = 0; tuner < 2; tuner++) begin
        trp_en[tuner] <= write_now[tuner] | (sweep_read & (sweep_tuner == 1'(tuner)));
        trp_we[tuner] <= write_now[tuner];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tuner = 0; tuner < 2; tuner++) begin
      if (write_now[tuner])
        trp_addr[tuner] <= 9'(third_carrier + 10'(CARRIER_OFFSET));
      else
        trp_addr[tuner] <= 9'(sweep_carrier + 10'(offset_now) + 10'(CARRIER_OFFSET));
    end
  end

  assign trp_wdata = product_word;

endmodule
