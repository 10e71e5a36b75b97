// Tuner context: active mode, frame sync state, frame position and restart events.
module sf_frame_sync
  import sf_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              c_valid,
  input  logic              c_tuner,
  input  logic [4:0]        c_symbol,
  input  logic              c_last,
  input  logic              burst_end,
  input  logic              burst_end_tuner,
  input  logic              burst_complete,
  input  logic              burst_gap,

  input  logic [1:0]        cfg_enable,
  input  logic [1:0]        cfg_mode_auto,
  input  logic [1:0][1:0]   cfg_mode,
  input  logic [1:0][1:0]   gc_mode,
  input  logic [1:0]        gc_locked,

  input  logic              check_pass,
  input  logic              sweep_done,        // void while a cell of the tuner is on the bus
  input  logic              sweep_done_tuner,
  input  logic              sweep_found,
  input  logic signed [3:0] sweep_offset,

  output logic [1:0]        sweep_request,
  output logic [1:0]        tuner_hold,
  output logic [1:0]        frame_found,       // sweep result that found the frame, void while a cell of the tuner is on the bus

  output logic [1:0][1:0]   fs_mode,
  output logic [1:0]        fs_synced,
  output logic [1:0][4:0]   fs_frame_pos,
  output logic [1:0]        fs_restart,
  output logic [1:0][7:0]   fs_offset,
  output logic [1:0]        fs_mode_change,
  output logic [1:0]        fs_sync_lost
);

  localparam int EVENT_DELAY = 9;

  // Position of a burst that follows skip lost symbols, reduced modulo the frame length
  function automatic logic [4:0] frame_position(input logic [4:0] predicted, input logic [4:0] skip,
                                                input logic [4:0] frame_length);
    logic [6:0] total;
    total = 7'(predicted) + 7'(skip);
    if (total >= 7'(frame_length) * 7'd3)
      total = total - 7'(frame_length) * 7'd3;
    else if (total >= 7'(frame_length) * 7'd2)
      total = total - 7'(frame_length) * 7'd2;
    else if (total >= 7'(frame_length))
      total = total - 7'(frame_length);
    return total[4:0];
  endfunction

  // TUNER HOLD
  logic [1:0] held;
  logic [1:0] cell_seen;

  assign tuner_hold   = {reset | ~cfg_enable[1], reset | ~cfg_enable[0]};
  assign cell_seen[0] = c_valid & ~c_tuner;
  assign cell_seen[1] = c_valid & c_tuner;

  always_ff @(posedge clk) begin
    if (reset)
      held <= 2'b11;
    else
      held <= tuner_hold;
  end

  // BURST EVENT DELAY
  // The delay line, the last cell's symbol and the burst position share one gate, open from c_last or burst_end
  // until the last stage is empty. Between bursts the data stages and the position hold instead of shifting.
  // Nothing reads them then, as each is used only in the cycles of its own event.
  logic [4:0] cell_symbol;
  logic       event_busy;
  logic       event_enable;
  logic       event_clk;

  logic       event_valid    [EVENT_DELAY];
  logic       event_tuner    [EVENT_DELAY];
  logic       event_complete [EVENT_DELAY];
  logic       event_gap      [EVENT_DELAY];
  logic [4:0] event_symbol   [EVENT_DELAY];

  always_comb begin
    event_busy = 1'b0;
    for (int stage = 0; stage < EVENT_DELAY; stage++)
      event_busy = event_busy | event_valid[stage];
  end

  assign event_enable = reset | burst_end | c_last | event_busy;

  sf_clock_gate u_event_gate (
    .clk       (clk),
    .enable    (event_enable),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (c_last)
      cell_symbol <= c_symbol;
  end

  always_ff @(posedge event_clk) begin
    if (reset) begin
      for (int stage = 0; stage < EVENT_DELAY; stage++)
        event_valid[stage] <= 1'b0;
    end else begin
      event_valid[0] <= burst_end;
      for (int stage = 1; stage < EVENT_DELAY; stage++)
        event_valid[stage] <= event_valid[stage - 1];
    end
  end

  always_ff @(posedge event_clk) begin
    event_tuner[0]    <= burst_end_tuner;
    event_complete[0] <= burst_complete;
    event_gap[0]      <= burst_gap;
    event_symbol[0]   <= cell_symbol;
    for (int stage = 1; stage < EVENT_DELAY; stage++) begin
      event_tuner[stage]    <= event_tuner[stage - 1];
      event_complete[stage] <= event_complete[stage - 1];
      event_gap[stage]      <= event_gap[stage - 1];
      event_symbol[stage]   <= event_symbol[stage - 1];
    end
  end

  // The last stage shows a burst_end of cycle b in cycle b+9, when check_pass belongs to it.
  logic       now_valid;
  logic       now_tuner;
  logic       now_complete;
  logic       now_gap;
  logic [4:0] now_symbol;

  assign now_valid    = event_valid[EVENT_DELAY - 1];
  assign now_tuner    = event_tuner[EVENT_DELAY - 1];
  assign now_complete = event_complete[EVENT_DELAY - 1];
  assign now_gap      = event_gap[EVENT_DELAY - 1];
  assign now_symbol   = event_symbol[EVENT_DELAY - 1];

  // TUNER STATE
  logic [1:0]      fresh;
  logic [1:0]      miss;
  logic [1:0][4:0] last_symbol;
  logic [1:0][4:0] candidate_symbol;

  logic [1:0][1:0] target_mode;
  logic [1:0]      burst_event;
  logic [1:0]      sweep_event;
  logic [1:0][4:0] next_position;

  assign frame_found = sweep_event;
  logic [1:0]      check_here;
  logic [1:0]      lose_now;
  logic [1:0]      found_now;
  logic            context_enable;
  logic            context_clk;

  // The burst's position is formed one cycle ahead, from the stage before the event.
  logic [1:0][4:0] position;

  always_ff @(posedge event_clk) begin
    for (int tuner = 0; tuner < 2; tuner++) begin
      position[tuner] <= frame_position(fs_frame_pos[tuner], event_symbol[EVENT_DELAY - 2] - last_symbol[tuner] - 5'd1,
                                        symbols_per_frame(fs_mode[tuner]));
    end
  end

  always_comb begin
    for (int tuner = 0; tuner < 2; tuner++) begin
      logic [4:0] frame_length;
      if (cfg_mode_auto[tuner])
        target_mode[tuner] = gc_locked[tuner] ? gc_mode[tuner] : fs_mode[tuner];
      else
        target_mode[tuner] = cfg_mode[tuner];
      burst_event[tuner]   = now_valid & (now_tuner == 1'(tuner)) & ~tuner_hold[tuner];
      sweep_event[tuner]   = sweep_done & (sweep_done_tuner == 1'(tuner)) & sweep_found & ~tuner_hold[tuner];
      frame_length         = symbols_per_frame(fs_mode[tuner]);
      next_position[tuner] = (position[tuner] == frame_length - 5'd1) ? 5'd0 : position[tuner] + 5'd1;
      check_here[tuner]    = position[tuner] == 5'd0;
      lose_now[tuner]      = check_here[tuner] & ~check_pass & miss[tuner];
      found_now[tuner]     = sweep_event[tuner] & ~cell_seen[tuner];
    end
  end

  // EVENT OUTPUTS
  always_ff @(posedge clk) begin
    for (int tuner = 0; tuner < 2; tuner++) begin
      if (tuner_hold[tuner]) begin
        fs_restart[tuner]     <= 1'b0;
        fs_mode_change[tuner] <= 1'b0;
        fs_sync_lost[tuner]   <= 1'b0;
        sweep_request[tuner]  <= 1'b0;
      end else begin
        fs_restart[tuner]     <= held[tuner];
        fs_mode_change[tuner] <= 1'b0;
        fs_sync_lost[tuner]   <= 1'b0;
        sweep_request[tuner]  <= 1'b0;

        if (burst_event[tuner]) begin
          if (target_mode[tuner] != fs_mode[tuner]) begin
            fs_mode_change[tuner] <= 1'b1;
            fs_restart[tuner]     <= 1'b1;
          end else if (!now_complete) begin
            fs_restart[tuner] <= 1'b1;
          end else if (!fs_synced[tuner]) begin
            fs_restart[tuner]    <= held[tuner] | now_gap;
            sweep_request[tuner] <= 1'b1;
          end else if (lose_now[tuner]) begin
            fs_restart[tuner]    <= 1'b1;
            fs_sync_lost[tuner]  <= 1'b1;
            sweep_request[tuner] <= 1'b1;
          end else begin
            fs_restart[tuner] <= held[tuner] | now_gap;
          end
        end

        // The cell check comes last, as it arrives late.
        if (found_now[tuner] && sweep_offset == 4'sd0)
          fs_restart[tuner] <= 1'b1;
      end
    end
  end

  // TUNER CONTEXT
  // Every load of the context comes from tuner hold (reset or tuner enable), the first cells of a fresh tuner,
  // a burst event or a sweep result, so the gate opens on any of them for either tuner.
  assign context_enable = reset | (|tuner_hold) | (|fresh) | (|burst_event) | (|found_now);

  sf_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (context_enable),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  always_ff @(posedge context_clk) begin
    for (int tuner = 0; tuner < 2; tuner++) begin
      if (tuner_hold[tuner]) begin
        fs_synced[tuner]    <= 1'b0;
        fs_frame_pos[tuner] <= '0;
        miss[tuner]         <= 1'b0;
        fresh[tuner]        <= 1'b1;
        if (reset) begin
          fs_mode[tuner]          <= MODE_A;
          fs_offset[tuner]        <= '0;
          last_symbol[tuner]      <= '0;
          candidate_symbol[tuner] <= '0;
        end else begin
          fs_mode[tuner] <= target_mode[tuner];
        end
      end else begin
        if (cell_seen[tuner])
          fresh[tuner] <= 1'b0;
        else if (fresh[tuner])
          fs_mode[tuner] <= target_mode[tuner];

        if (burst_event[tuner]) begin
          if (target_mode[tuner] != fs_mode[tuner]) begin
            fs_mode[tuner]      <= target_mode[tuner];
            fs_synced[tuner]    <= 1'b0;
            fs_frame_pos[tuner] <= '0;
            miss[tuner]         <= 1'b0;
          end else if (now_complete) begin
            if (!fs_synced[tuner]) begin
              candidate_symbol[tuner] <= now_symbol;
            end else if (lose_now[tuner]) begin
              fs_synced[tuner]        <= 1'b0;
              fs_frame_pos[tuner]     <= '0;
              miss[tuner]             <= 1'b0;
              candidate_symbol[tuner] <= now_symbol;
            end else begin
              fs_frame_pos[tuner] <= next_position[tuner];
              last_symbol[tuner]  <= now_symbol;
              if (check_here[tuner])
                miss[tuner] <= ~check_pass;
            end
          end
        end

        if (found_now[tuner]) begin
          fs_offset[tuner] <= 8'(sweep_offset);
          if (sweep_offset == 4'sd0) begin
            fs_synced[tuner]    <= 1'b1;
            fs_frame_pos[tuner] <= 5'd1;
            miss[tuner]         <= 1'b0;
            last_symbol[tuner]  <= candidate_symbol[tuner];
          end
        end
      end
    end
  end

endmodule
