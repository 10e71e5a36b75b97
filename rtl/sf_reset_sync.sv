// Reset synchronizer that times both assertion and release to the domain clock.
module sf_reset_sync (
  input  logic clk,
  input  logic rst_n,       // port, asynchronous
  input  logic test_mode,
  output logic reset        // active high, synchronous to clk
);

  logic [2:0] stages;

  // Assertion is synchronized as well as release, so that no register
  // read from the other clock domain changes outside a clock edge.
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], ~rst_n};
  end

  // In test mode the port drives the reset directly, for scan control.
  assign reset = test_mode ? ~rst_n : stages[2];

endmodule
