// FAC block counters, sticky alarms and the last FAC word of each tuner.
module sf_status_regs (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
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
  // These four flops take the requests from the axi domain and stay on the free clock.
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
  logic            alarm_enable;
  logic            alarm_clk;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      alarm_set[t] = (fac_alarm[t] & ~fac_alarm_previous[t]) | {fs_sync_lost[t], fs_mode_change[t], 1'b0};
    end
  end

  // With no clear, no sync loss, no mode change and fac_alarm equal to its copy, every register
  // below would load its own value, so the gate closes only then.
  assign alarm_enable = reset | (|clear_alarm) | (|fs_sync_lost) | (|fs_mode_change) | (fac_alarm != fac_alarm_previous);

  sf_clock_gate u_alarm_gate (
    .clk       (clk),
    .enable    (alarm_enable),
    .scan_en   (scan_en),
    .gated_clk (alarm_clk)
  );

  always_ff @(posedge alarm_clk) begin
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
  // A clear that meets a count leaves the counter at one. Counters saturate.
  logic [1:0] count_good;
  logic [1:0] count_bad;
  logic [1:0] good_enable;
  logic [1:0] bad_enable;
  logic [1:0] good_clk;
  logic [1:0] bad_clk;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      count_good[t] = fac_done && fac_done_tuner == t[0] && fac_crc_ok;
      count_bad[t]  = fac_done && fac_done_tuner == t[0] && !fac_crc_ok;
    end
  end

  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_counters
    logic [15:0] good;
    logic [15:0] bad;

    assign good_enable[tuner] = reset | clear_count[tuner] | (count_good[tuner] & (good != 16'hFFFF));
    assign bad_enable[tuner]  = reset | clear_count[tuner] | (count_bad[tuner] & (bad != 16'hFFFF));

    sf_clock_gate u_good_gate (
      .clk       (clk),
      .enable    (good_enable[tuner]),
      .scan_en   (scan_en),
      .gated_clk (good_clk[tuner])
    );

    sf_clock_gate u_bad_gate (
      .clk       (clk),
      .enable    (bad_enable[tuner]),
      .scan_en   (scan_en),
      .gated_clk (bad_clk[tuner])
    );

    always_ff @(posedge good_clk[tuner]) begin
      if (reset)
        good <= '0;
      else if (clear_count[tuner])
        good <= {15'd0, count_good[tuner]};
      else
        good <= good + 16'd1;
    end

    always_ff @(posedge bad_clk[tuner]) begin
      if (reset)
        bad <= '0;
      else if (clear_count[tuner])
        bad <= {15'd0, count_bad[tuner]};
      else
        bad <= bad + 16'd1;
    end

    assign st_fac_good[tuner] = good;
    assign st_fac_bad[tuner]  = bad;
  end

  // LAST FAC WORD
  logic [1:0] word_enable;
  logic [1:0] word_clk;

  for (genvar tuner = 0; tuner < 2; tuner++) begin : g_words
    logic [71:0] word;

    assign word_enable[tuner] = reset | (fac_valid & (fac_tuner == 1'(tuner)));

    sf_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_enable[tuner]),
      .scan_en   (scan_en),
      .gated_clk (word_clk[tuner])
    );

    always_ff @(posedge word_clk[tuner]) begin
      if (reset)
        word <= '0;
      else
        word <= fac_word;
    end

    assign st_fac_word[tuner] = word;
  end

endmodule
