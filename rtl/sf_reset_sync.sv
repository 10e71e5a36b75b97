// Reset synchronizer that times both assertion and release to the domain clock.
module sf_reset_sync (
  input  logic clk,
  input  logic rst_n,       // port, asynchronous
  input  logic test_mode,
  output logic reset        // active high, synchronous to clk
);

  logic [2:0] stages;
  logic       port_reset;

  // Assertion is synchronized as well as release, so that no register
  // read from the other clock domain changes outside a clock edge.
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], ~rst_n};
  end

  assign port_reset = ~rst_n;

  // In test mode the port drives the reset directly, for scan control. The
  // choice is a kit mux, so that synthesis cannot merge the raw port into
  // the functional reset logic.
  sg13g2_mux2_1 u_bypass (
    .A0 (stages[2]),
    .A1 (port_reset),
    .S  (test_mode),
    .X  (reset)
  );

endmodule
