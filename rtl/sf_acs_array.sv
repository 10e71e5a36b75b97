// Sixty-four add-compare-select units of the K = 7 trellis, one step per clock.
module sf_acs_array
  import sf_drm_pkg::*;
(
  input  logic             clk,              // gated, runs only on trellis steps
  input  logic             reset,
  input  logic [15:0][4:0] branch_metric,    // by mother-code output word {B3, B2, B1, B0}
  input  logic             force_zero,       // first six steps of a block
  output logic [63:0]      decision
);

  function automatic logic [3:0] output_word(input logic [6:0] window);
    logic [3:0] word;
    word[0] = ^(CODE_GENERATOR_0 & window);
    word[1] = ^(CODE_GENERATOR_1 & window);
    word[2] = ^(CODE_GENERATOR_2 & window);
    word[3] = ^(CODE_GENERATOR_3 & window);
    return word;
  endfunction

  // PATH METRICS
  logic [63:0][8:0] path_metric;
  logic [63:0][8:0] next_metric;
  logic [63:0]      next_decision;

  // ADD COMPARE SELECT
  for (genvar s = 0; s < 64; s++) begin : g_state
    localparam logic [5:0] PREVIOUS_0 = {6'(s)} << 1;
    localparam logic [5:0] PREVIOUS_1 = PREVIOUS_0 | 6'd1;
    localparam logic INPUT_BIT = 1'((s >> 5) & 1);
    localparam logic [3:0] WORD_0 = output_word({INPUT_BIT, PREVIOUS_0});
    localparam logic [3:0] WORD_1 = output_word({INPUT_BIT, PREVIOUS_1});

    logic [8:0] candidate_0;
    logic [8:0] candidate_1;
    logic       behind;
    logic       pick;

    assign candidate_0 = path_metric[PREVIOUS_0] + 9'(branch_metric[WORD_0]);
    assign candidate_1 = path_metric[PREVIOUS_1] + 9'(branch_metric[WORD_1]);
    // Candidate 1 wins when the 9-bit difference is negative, a compare modulo 512
    assign behind = 1'((candidate_1 - candidate_0) >> 8);
    assign pick = behind & ~force_zero;
    assign next_metric[s] = pick ? candidate_1 : candidate_0;
    assign next_decision[s] = pick;
  end

  always_ff @(posedge clk) begin
    if (reset)
      path_metric <= '0;
    else
      path_metric <= next_metric;
  end

  always_ff @(posedge clk) begin
    decision <= next_decision;
  end

endmodule
