// Traceback of one FAC block from state 0, one decision word per cycle.
module sf_traceback (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         step,               // vit_rdata holds the word of the next step back
  input  logic [63:0]  vit_rdata,
  output logic [71:0]  word                // word[71 - n] is the input bit of step n
);

  logic [5:0] state;
  logic       previous_bit;

  // The select works on the memory wrapper's read register, so the macro drives no logic.
  assign previous_bit = vit_rdata[state];

  // Outside a traceback the state returns to zero in one cycle and the word holds, so the gate
  // opens on a step and while the state is not yet zero.
  logic trace_enable;
  logic trace_clk;

  assign trace_enable = reset | step | (|state);

  sf_clock_gate u_trace_gate (
    .clk       (clk),
    .enable    (trace_enable),
    .scan_en   (scan_en),
    .gated_clk (trace_clk)
  );

  always_ff @(posedge trace_clk) begin
    if (reset)
      state <= 6'd0;
    else if (step)
      state <= {state[4:0], previous_bit};
    else
      state <= 6'd0;
  end

  always_ff @(posedge trace_clk) begin
    if (reset)
      word <= '0;
    else if (step)
      word <= {state[5], word[71:1]};
  end

endmodule
