// Four-symbol cell delay, burst counting and the MSC output register.
module sf_cell_store
  import sf_pkg::*;
  import sf_estimator_pkg::*;
(
  input  logic                    clk,
  input  logic                    gated_clk,
  input  logic                    reset,

  // CELL BUS
  input  logic                    c_valid,
  input  logic                    c_tuner,
  input  logic [4:0]              c_symbol,
  input  logic [9:0]              c_carrier,
  input  logic [11:0]             c_i,
  input  logic [11:0]             c_q,
  input  logic                    c_first,
  input  logic                    c_last,
  input  logic [1:0]              c_mode,
  input  logic [2:0]              c_occupancy,
  input  logic                    burst_end,
  input  logic                    burst_end_tuner,
  input  logic                    burst_complete,

  // TUNER CONTEXT
  input  logic [1:0]              fs_synced,
  input  logic [1:0][4:0]         fs_frame_pos,
  input  logic [1:0]              fs_restart,

  // SHARED CONTROL OF THE ESTIMATOR
  output logic                    gate_enable,
  output logic [1:0]              context_load,
  output logic [1:0][3:0]         slot_position,
  output logic [STREAM_TAPS-1:0]  stream_valid,
  output logic [STREAM_TAPS-1:0]  stream_tuner,
  output logic [STREAM_TAPS-1:0]  stream_first,
  output logic                    interp_tuner,
  output logic [8:0]              interp_offset,

  // ESTIMATE AT THE OUTPUT STAGE
  input  logic [15:0]             estimate_i,
  input  logic [15:0]             estimate_q,
  input  logic [7:0]              csi,

  // CELL MEMORIES
  // Bits 63:48 of a cell word are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  output logic                    cm0_fg_en,
  output logic                    cm0_fg_we,
  output logic [8:0]              cm0_fg_addr,
  output logic [63:0]             cm0_fg_wdata,
  input  logic [63:0]             cm0_fg_rdata,
  output logic                    cm1_fg_en,
  output logic                    cm1_fg_we,
  output logic [8:0]              cm1_fg_addr,
  output logic [63:0]             cm1_fg_wdata,
  input  logic [63:0]             cm1_fg_rdata,
  output logic                    cm0_bg_en,
  output logic                    cm0_bg_we,
  output logic [8:0]              cm0_bg_addr,
  output logic [63:0]             cm0_bg_wdata,
  input  logic [63:0]             cm0_bg_rdata,
  output logic                    cm1_bg_en,
  output logic                    cm1_bg_we,
  output logic [8:0]              cm1_bg_addr,
  output logic [63:0]             cm1_bg_wdata,
  input  logic [63:0]             cm1_bg_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // MSC OUT
  output logic                    msc_valid,
  output logic                    msc_tuner,
  output logic [4:0]              msc_symbol,
  output logic [9:0]              msc_carrier,
  output logic [11:0]             msc_cell_i,
  output logic [11:0]             msc_cell_q,
  output logic [15:0]             msc_est_i,
  output logic [15:0]             msc_est_q,
  output logic [7:0]              msc_csi
);

  // From the check of the cell bus below
  logic [1:0]  burst_break;
  logic        burst_start;   // first cell of a burst
  logic        burst_cell;    // cell of a burst, the first included

  // PER-TUNER BURST STATE
  logic [1:0][4:0]          active_count;
  logic [1:0][1:0]          context_mode;
  logic [1:0][2:0]          context_occupancy;
  logic [1:0]               burst_valid;
  logic [1:0][4:0]          output_symbol;
  logic [1:0][9:0]          write_base;
  logic [1:0][9:0]          read_base;
  logic [1:0][9:0]          context_kmin;
  logic [1:0]               broken_late;

  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_burst
    logic        cell_here;
    logic        first_here;
    logic        start_here;
    logic        end_here;
    logic [8:0]  words;
    logic [8:0]  first_words;
    logic [4:0]  frame_length;
    logic [3:0]  count;
    logic [3:0]  count_now;
    logic        armed;
    logic [9:0]  ring_base;
    logic [4:0]  burst_symbol;
    logic [4:0]  last_symbol;
    logic [1:0]  counted_mode;
    logic [2:0]  counted_occupancy;
    logic        broken;
    logic [6:0]  broken_delay;

    assign cell_here = c_valid && c_tuner == 1'(tuner);
    assign first_here = cell_here && c_first;
    assign start_here = first_here && burst_start;
    assign end_here = burst_end && burst_end_tuner == 1'(tuner);
    assign words = symbol_words(context_mode[tuner], context_occupancy[tuner]);
    assign first_words = symbol_words(c_mode, c_occupancy);
    assign frame_length = symbols_per_frame(c_mode);
    assign context_load[tuner] = first_here;

    // A burst in a new mode or occupancy starts the count again
    always_comb begin
      if (c_mode == counted_mode && c_occupancy == counted_occupancy)
        count_now = count;
      else
        count_now = 4'd0;
    end

    always_ff @(posedge clk) begin
      if (reset)
        active_count[tuner] <= '0;
      else if (cell_here)
        active_count[tuner] <= ACTIVE_CYCLES;
      else if (active_count[tuner] != 5'd0)
        active_count[tuner] <= active_count[tuner] - 5'd1;
    end

    // Context of the burst, from its first cell, whose carrier is Kmin
    always_ff @(posedge clk) begin
      if (reset) begin
        context_mode[tuner] <= MODE_A;
        context_occupancy[tuner] <= 3'd3;
        context_kmin[tuner] <= '0;
      end else if (context_load[tuner]) begin
        context_mode[tuner] <= c_mode;
        context_occupancy[tuner] <= c_occupancy;
        context_kmin[tuner] <= c_carrier;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
        armed <= 1'b0;
        burst_valid[tuner] <= 1'b0;
        slot_position[tuner] <= '0;
        ring_base <= '0;
        last_symbol <= '0;
        counted_mode <= MODE_A;
        counted_occupancy <= 3'd3;
      end else if (fs_restart[tuner]) begin
        count <= '0;
        armed <= 1'b0;
        burst_valid[tuner] <= 1'b0;
        slot_position[tuner] <= '0;
      end else if (first_here) begin
        count <= count_now;
        armed <= 1'b1;
        burst_valid[tuner] <= fs_synced[tuner] && count_now >= valid_burst_count(c_mode)
                              && c_symbol == last_symbol + 5'd1;
      end else if (end_here) begin
        armed <= 1'b0;
        if (!burst_complete)
          count <= '0;
        if (burst_complete && armed) begin
          if (count != 4'd15)
            count <= count + 4'd1;
          if (slot_position[tuner] == slot_cycle(context_mode[tuner]) - 4'd1)
            slot_position[tuner] <= '0;
          else
            slot_position[tuner] <= slot_position[tuner] + 4'd1;
          ring_base <= ring_base + 10'(words);
          last_symbol <= burst_symbol;
          counted_mode <= context_mode[tuner];
          counted_occupancy <= context_occupancy[tuner];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (first_here) begin
        burst_symbol <= c_symbol;
        write_base[tuner] <= ring_base;
        read_base[tuner] <= ring_base - 10'({first_words, 2'b00});
        if (fs_frame_pos[tuner] >= 5'd4)
          output_symbol[tuner] <= fs_frame_pos[tuner] - 5'd4;
        else
          output_symbol[tuner] <= fs_frame_pos[tuner] + frame_length - 5'd4;
      end
    end

    // Cells after a break lose their window, so outputs up to eight carriers below it
    // are dropped. The delay lines the flag up with the output stage.
    always_ff @(posedge clk) begin
      if (reset)
        broken <= 1'b0;
      else if (burst_break[tuner])
        broken <= 1'b1;
      else if (start_here)
        broken <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (reset)
        broken_delay <= '0;
      else
        broken_delay <= {broken_delay[5:0], broken};
    end

    assign broken_late[tuner] = broken_delay[6];
  end

  assign gate_enable = reset || c_valid || active_count[0] != 5'd0 || active_count[1] != 5'd0;

  // BURST CHECK ON THE CELL BUS
  // A burst runs from a first cell that continues no earlier cell, one carrier up every two
  // cycles, to the Kmax of its own context. Only its cells are stored and enter the stream.
  // Other cells are followed too, so that a first cell continuing them starts no burst.
  logic        cell_before;
  logic        expect_pending;
  logic        expect_due;
  logic        expect_tuner;
  logic [9:0]  expect_carrier;
  logic        expect_burst;    // the cell followed belongs to a burst
  logic [9:0]  burst_kmax;
  logic        expected_cell;
  logic        burst_last;

  assign expected_cell = expect_due && c_valid && !cell_before && c_tuner == expect_tuner && c_carrier == expect_carrier;
  assign burst_start = c_valid && c_first && !cell_before && !expected_cell;
  assign burst_cell = burst_start || (expected_cell && expect_burst && !c_first);
  assign burst_last = burst_cell && !burst_start && c_carrier == burst_kmax;

  // A cell right after a cell of the burst, or its next cell missing or out of place
  always_comb begin
    burst_break = '0;
    if (expect_burst && ((expect_due && !(expected_cell && !c_first)) || (expect_pending && c_valid)))
      burst_break[expect_tuner] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_before <= 1'b0;
      expect_pending <= 1'b0;
      expect_due <= 1'b0;
    end else begin
      cell_before <= c_valid;
      expect_pending <= c_valid && !burst_last;
      expect_due <= expect_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      expect_tuner <= c_tuner;
      expect_carrier <= c_carrier + 10'd1;
      expect_burst <= burst_cell;
    end
    if (burst_start)
      burst_kmax <= carrier_max(c_mode, c_occupancy);
  end

  // CELL STREAM
  assign stream_valid[0] = burst_cell;
  assign stream_tuner[0] = c_tuner;
  assign stream_first[0] = c_first;

  always_ff @(posedge gated_clk) begin
    if (reset)
      stream_valid[STREAM_TAPS-1:1] <= '0;
    else
      stream_valid[STREAM_TAPS-1:1] <= stream_valid[STREAM_TAPS-2:0];
  end

  always_ff @(posedge gated_clk) begin
    stream_tuner[STREAM_TAPS-1:1] <= stream_tuner[STREAM_TAPS-2:0];
    stream_first[STREAM_TAPS-1:1] <= stream_first[STREAM_TAPS-2:0];
  end

  // WRITE OF A CELL PAIR
  logic [8:0]   bus_offset;
  logic [8:0]   bus_offset_now;
  logic [23:0]  pair_cell;
  logic [7:0]   pair_index;
  logic         pair_tuner;
  logic [1:0]   pair_pending;
  logic [23:0]  pair_second;
  logic         pair_load;

  assign bus_offset_now = c_first ? 9'd0 : bus_offset + 9'd1;

  always_ff @(posedge gated_clk) begin
    if (reset)
      bus_offset <= '0;
    else if (c_valid)
      bus_offset <= bus_offset_now;
  end

  assign pair_load = burst_cell && !bus_offset_now[0];

  always_ff @(posedge gated_clk) begin
    if (reset)
      pair_pending <= '0;
    else
      pair_pending <= {pair_pending[0], pair_load};
  end

  always_ff @(posedge gated_clk) begin
    if (pair_load) begin
      pair_cell <= {c_i, c_q};
      pair_index <= bus_offset_now[8:1];
      pair_tuner <= c_tuner;
    end
  end

  // The pair's second carrier is on the bus two cycles after its first, unless the burst ended.
  assign pair_second = (burst_cell && !c_first) ? {c_i, c_q} : 24'd0;

  // READ FOR THE OUTPUT
  logic [8:0]  interp_offset_count;
  logic [8:0]  output_offset;

  assign interp_tuner = stream_tuner[TAP_INTERP];
  assign interp_offset = stream_first[TAP_INTERP] ? 9'd0 : interp_offset_count + 9'd1;

  always_ff @(posedge gated_clk) begin
    if (reset)
      interp_offset_count <= '0;
    else if (stream_valid[TAP_INTERP])
      interp_offset_count <= interp_offset;
  end

  // CELL MEMORY REQUESTS
  logic [1:0]       request_first;      // cm0
  logic [1:0]       request_second;     // cm1
  logic [1:0]       request_write;
  logic [1:0][8:0]  request_address;
  logic [63:0]      request_data;
  logic [1:0]       read_select;
  logic [1:0]       data_select;

  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_request
    logic        write_now;
    logic        read_now;
    logic [9:0]  write_address;
    logic [9:0]  read_address;
    logic        read_issued;

    assign write_now = pair_pending[1] && pair_tuner == 1'(tuner);
    assign read_now = stream_valid[TAP_INTERP] && interp_tuner == 1'(tuner) && !interp_offset[0];
    assign write_address = write_base[tuner] + 10'(pair_index);
    assign read_address = read_base[tuner] + 10'(interp_offset[8:1]);

    // A read wins and the write is dropped, because a lost read would put stale data on a
    // valid output.
    always_ff @(posedge gated_clk) begin
      if (reset) begin
        request_first[tuner] <= 1'b0;
        request_second[tuner] <= 1'b0;
        request_write[tuner] <= 1'b0;
      end else if (read_now) begin
        request_first[tuner] <= !read_address[9];
        request_second[tuner] <= read_address[9];
        request_write[tuner] <= 1'b0;
      end else if (write_now) begin
        request_first[tuner] <= !write_address[9];
        request_second[tuner] <= write_address[9];
        request_write[tuner] <= 1'b1;
      end else begin
        request_first[tuner] <= 1'b0;
        request_second[tuner] <= 1'b0;
        request_write[tuner] <= 1'b0;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (read_now)
        request_address[tuner] <= read_address[8:0];
      else if (write_now)
        request_address[tuner] <= write_address[8:0];
    end

    // Which macro the wrapper's read register holds, tracked like its pipeline
    assign read_issued = (request_first[tuner] || request_second[tuner]) && !request_write[tuner];

    always_ff @(posedge gated_clk) begin
      if (read_issued)
        read_select[tuner] <= request_second[tuner];
    end

    logic read_arriving;

    always_ff @(posedge gated_clk) begin
      if (reset)
        read_arriving <= 1'b0;
      else
        read_arriving <= read_issued;
    end

    always_ff @(posedge gated_clk) begin
      if (read_arriving)
        data_select[tuner] <= read_select[tuner];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pair_pending[1])
      request_data <= {16'd0, pair_second, pair_cell};
  end

  assign cm0_fg_en = request_first[0];
  assign cm0_fg_we = request_write[0];
  assign cm0_fg_addr = request_address[0];
  assign cm0_fg_wdata = request_data;
  assign cm1_fg_en = request_second[0];
  assign cm1_fg_we = request_write[0];
  assign cm1_fg_addr = request_address[0];
  assign cm1_fg_wdata = request_data;
  assign cm0_bg_en = request_first[1];
  assign cm0_bg_we = request_write[1];
  assign cm0_bg_addr = request_address[1];
  assign cm0_bg_wdata = request_data;
  assign cm1_bg_en = request_second[1];
  assign cm1_bg_we = request_write[1];
  assign cm1_bg_addr = request_address[1];
  assign cm1_bg_wdata = request_data;

  // OUTPUT REGISTER
  logic        output_tuner;
  logic        output_valid;
  logic [8:0]  output_offset_now;
  logic [47:0] output_word;
  logic [23:0] output_cell;

  assign output_tuner = stream_tuner[TAP_OUTPUT];
  assign output_offset_now = stream_first[TAP_OUTPUT] ? 9'd0 : output_offset + 9'd1;
  assign output_valid = stream_valid[TAP_OUTPUT] && burst_valid[output_tuner] && fs_synced[output_tuner]
                        && !fs_restart[output_tuner] && !broken_late[output_tuner];

  always_comb begin
    case ({output_tuner, data_select[output_tuner]})
      2'b00:   output_word = cm0_fg_rdata[47:0];
      2'b01:   output_word = cm1_fg_rdata[47:0];
      2'b10:   output_word = cm0_bg_rdata[47:0];
      default: output_word = cm1_bg_rdata[47:0];
    endcase
  end

  assign output_cell = output_offset_now[0] ? output_word[47:24] : output_word[23:0];

  always_ff @(posedge gated_clk) begin
    if (reset)
      output_offset <= '0;
    else if (stream_valid[TAP_OUTPUT])
      output_offset <= output_offset_now;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      msc_valid <= 1'b0;
      msc_tuner <= 1'b0;
      msc_symbol <= '0;
      msc_carrier <= '0;
      msc_cell_i <= '0;
      msc_cell_q <= '0;
      msc_est_i <= '0;
      msc_est_q <= '0;
      msc_csi <= '0;
    end else begin
      msc_valid <= output_valid;
      if (output_valid) begin
        msc_tuner <= output_tuner;
        msc_symbol <= output_symbol[output_tuner];
        msc_carrier <= context_kmin[output_tuner] + 10'(output_offset_now);
        msc_cell_i <= output_cell[23:12];
        msc_cell_q <= output_cell[11:0];
        msc_est_i <= estimate_i;
        msc_est_q <= estimate_q;
        msc_csi <= csi;
      end
    end
  end

endmodule
