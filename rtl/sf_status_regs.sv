// FAC block counters, sticky alarms and the last FAC word of each tuner.
module sf_status_regs (
  input  logic              clk,
  input  logic              reset,
  input  logic              fac_valid,
  input  logic              fac_tuner,
  input  logic [71:0]       fac_word,
  input  logic [1:0][2:0]   fac_alarm,
  input  logic              fac_done,
  input  logic              fac_done_tuner,
  input  logic              fac_crc_ok,
  input  logic [1:0]        fs_mode_change,
  input  logic [1:0]        fs_sync_lost,
  input  logic [1:0]        clear_alarm_req,    // axi domain, two core cycles long
  input  logic [1:0]        clear_count_req,
  output logic [1:0][15:0]  st_fac_good,
  output logic [1:0][15:0]  st_fac_bad,
  output logic [1:0][2:0]   st_alarm,
  output logic [1:0][71:0]  st_fac_word
);

  // CLEAR REQUESTS
  // A request lasts one axi cycle, which is two core cycles. Only the first
  // acts, so that an alarm set or a block counted in the second one stays.
  // Requests of one tuner are at least one axi cycle apart.
  logic [1:0] clear_alarm_previous;
  logic [1:0] clear_count_previous;
  logic [1:0] clear_alarm;
  logic [1:0] clear_count;

  assign clear_alarm = clear_alarm_req & ~clear_alarm_previous;
  assign clear_count = clear_count_req & ~clear_count_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_alarm_previous <= 2'b00;
      clear_count_previous <= 2'b00;
    end else begin
      clear_alarm_previous <= clear_alarm_req;
      clear_count_previous <= clear_count_req;
    end
  end

  // STICKY ALARMS
  logic [1:0][2:0] fac_alarm_previous;
  logic [1:0][2:0] alarm_set;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      alarm_set[t] = (fac_alarm[t] & ~fac_alarm_previous[t]) | {fs_sync_lost[t], fs_mode_change[t], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fac_alarm_previous <= '0;
      st_alarm           <= '0;
    end else begin
      fac_alarm_previous <= fac_alarm;
      for (int t = 0; t < 2; t++) begin
        if (clear_alarm[t])
          st_alarm[t] <= alarm_set[t];
        else
          st_alarm[t] <= st_alarm[t] | alarm_set[t];
      end
    end
  end

  // FAC BLOCK COUNTERS
  logic [1:0] count_good;
  logic [1:0] count_bad;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      count_good[t] = fac_done && fac_done_tuner == t[0] && fac_crc_ok;
      count_bad[t]  = fac_done && fac_done_tuner == t[0] && !fac_crc_ok;
    end
  end

  // A clear that meets a count leaves the counter at one. Counters saturate.
  always_ff @(posedge clk) begin
    if (reset) begin
      st_fac_good <= '0;
      st_fac_bad  <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (clear_count[t])
          st_fac_good[t] <= {15'd0, count_good[t]};
        else if (count_good[t] && st_fac_good[t] != 16'hFFFF)
          st_fac_good[t] <= st_fac_good[t] + 16'd1;

        if (clear_count[t])
          st_fac_bad[t] <= {15'd0, count_bad[t]};
        else if (count_bad[t] && st_fac_bad[t] != 16'hFFFF)
          st_fac_bad[t] <= st_fac_bad[t] + 16'd1;
      end
    end
  end

  // LAST FAC WORD
  always_ff @(posedge clk) begin
    if (reset) begin
      st_fac_word <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (fac_valid && fac_tuner == t[0])
          st_fac_word[t] <= fac_word;
      end
    end
  end

endmodule
