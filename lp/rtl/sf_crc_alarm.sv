// Energy-dispersal removal, CRC-8 check, FAC word output and the alarms of each tuner.
module sf_crc_alarm
  import sf_drm_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             word_valid,
  input  logic             word_tuner,
  input  logic [71:0]      word,
  input  logic [1:0]       fs_restart,
  input  logic [1:0]       fs_mode_change,
  input  logic [1:0]       fs_sync_lost,

  output logic             fac_valid,
  output logic             fac_tuner,
  output logic [71:0]      fac_word,
  output logic [1:0][2:0]  fac_alarm,
  output logic             fac_done,
  output logic             fac_done_tuner,
  output logic             fac_crc_ok
);

  // The sequence restarts with every block, so it is one constant word, first bit in bit 71.
  function automatic logic [71:0] dispersal_word();
    logic [8:0]  history;
    logic [71:0] sequence_bits;
    logic        bit_value;
    history = FAC_PRBS_INIT;
    for (int n = 0; n < FAC_BLOCK_BITS; n++) begin
      bit_value = history[4] ^ history[8];
      sequence_bits[71 - n] = bit_value;
      history = {history[7:0], bit_value};
    end
    return sequence_bits;
  endfunction

  function automatic logic [7:0] crc8(input logic [FAC_DATA_BITS-1:0] data, input logic [7:0] preset);
    logic [7:0] register;
    logic       feedback;
    register = preset;
    for (int n = FAC_DATA_BITS - 1; n >= 0; n--) begin
      feedback = register[7] ^ data[n];
      register = {register[6:0], 1'b0} ^ (FAC_CRC_POLY & {8{feedback}});
    end
    return register;
  endfunction

  // The CRC is affine in the data, so each result bit is a constant plus the parity of a masked word.
  function automatic logic [FAC_DATA_BITS-1:0] crc_mask(input logic [2:0] result_bit);
    logic [FAC_DATA_BITS-1:0] mask;
    logic [7:0]               column;
    for (int n = 0; n < FAC_DATA_BITS; n++) begin
      column = crc8(FAC_DATA_BITS'(1) << n, 8'h00);
      mask[n] = column[result_bit];
    end
    return mask;
  endfunction

  localparam logic [71:0] DISPERSAL = dispersal_word();
  localparam logic [7:0] CRC_OF_ZERO = crc8('0, FAC_CRC_INIT) ^ FAC_CRC_XOR_OUT;

  // DESCRAMBLE AND CHECK
  logic [71:0] block;
  logic [7:0]  crc;
  logic        crc_pass;
  logic        report;

  assign block = word ^ DISPERSAL;

  for (genvar k = 0; k < 8; k++) begin : g_crc
    localparam logic [FAC_DATA_BITS-1:0] MASK = crc_mask(3'(k));
    assign crc[k] = CRC_OF_ZERO[k] ^ (^(block[71:8] & MASK));
  end

  assign crc_pass = (crc == block[7:0]);
  assign report = word_valid & ~fs_restart[word_tuner];

  // FAC WORD
  always_ff @(posedge clk) begin
    if (reset)
      fac_valid <= 1'b0;
    else
      fac_valid <= report;
  end

  logic word_enable;
  logic word_clk;

  assign word_enable = reset | report;

  sf_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_enable),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (reset) begin
      fac_tuner  <= 1'b0;
      fac_word   <= '0;
      fac_crc_ok <= 1'b0;
    end else begin
      fac_tuner  <= word_tuner;
      fac_word   <= block;
      fac_crc_ok <= crc_pass;
    end
  end

  assign fac_done = fac_valid;
  assign fac_done_tuner = fac_tuner;

  // ALARMS
  logic [1:0][2:0] alarm_set;
  logic [1:0]      alarm_clear;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      alarm_set[t] = {fs_sync_lost[t], fs_mode_change[t], report & (word_tuner == t[0]) & ~crc_pass};
      alarm_clear[t] = report & (word_tuner == t[0]) & crc_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fac_alarm <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        fac_alarm[t] <= (fac_alarm[t] & {3{~alarm_clear[t]}}) | alarm_set[t];
      end
    end
  end

endmodule
