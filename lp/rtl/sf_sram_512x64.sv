// Single-port 512x64 SRAM with its read register beside the macro.
module sf_sram_512x64 (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              enable,   // one access per cycle
  input  logic              write,
  input  logic [8:0]       addr,
  input  logic [63:0]      wdata,
  output logic [63:0]      rdata     // two cycles after the read request
);

  logic [63:0] macro_dout;
  logic        read_pending;
  logic        read_clk;

  // A_CLK stays on the free clock. The macro's clock pin draws no internal energy in a cycle without an
  // access, so a gate here would save only the pin's load and would delay the edge behind the input checks.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({9{1'b0}}),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  // READ REGISTER
  // The access time leaves no room for logic, so the macro output goes straight into a register.
  sf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

endmodule
