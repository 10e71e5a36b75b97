// Viterbi decoder of one FAC block at a time, with its decision memory and traceback.
module sf_viterbi
  import sf_drm_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [1:0]       fs_restart,

  input  logic             block_start,
  input  logic             block_tuner,
  input  logic [4:0][3:0]  soft_group,
  output logic             group_last,
  output logic             decoder_idle,

  output logic             vit_en,
  output logic             vit_we,
  output logic [7:0]       vit_addr,
  output logic [63:0]      vit_wdata,
  input  logic [63:0]      vit_rdata,

  output logic             word_valid,
  output logic             word_tuner,
  output logic [71:0]      word
);

  localparam int STEPS = FAC_TRELLIS_STEPS;
  localparam logic [7:0] LAST_STEP = 8'(STEPS - 1);
  localparam logic [7:0] FIRST_READ = 8'(STEPS + 1);       // the cycle count that loads the first read
  localparam logic [7:0] LAST_READ = 8'(2 * STEPS);
  localparam logic [7:0] LAST_CYCLE = 8'(2 * STEPS + 3);

  // Position of a kept output within its group of five soft values
  function automatic int group_offset(input int phase, input int branch);
    int offset;
    offset = 0;
    for (int p = 0; p < phase; p++) begin
      for (int b = 0; b < 4; b++) begin
        offset += int'(fac_keep(2'(b), 2'(p)));
      end
    end
    for (int b = 0; b < branch; b++) begin
      offset += int'(fac_keep(2'(b), 2'(phase)));
    end
    return offset;
  endfunction

  // BLOCK CONTROL
  logic        busy;
  logic [7:0]  cycle_count;
  logic [1:0]  phase;                       // rests at 0 between blocks
  logic [7:0]  count_now;
  logic        metric_active;
  logic        metric_valid;
  logic        cancel;

  assign count_now = block_start ? 8'd0 : cycle_count;
  assign metric_active = (block_start | busy) & (count_now <= LAST_STEP);
  assign group_last = metric_active & (count_now == LAST_STEP);
  assign decoder_idle = ~busy;

  // Block control
  // The bank shares one gate and keeps its own load conditions. The enable holds metric_valid,
  // although it falls inside busy, so that it names every load condition of vit_addr.
  logic control_enable;
  logic control_clk;

  assign control_enable = reset | block_start | busy | metric_valid;

  sf_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      busy        <= 1'b0;
      cycle_count <= 8'd0;
      phase       <= 2'd0;
      cancel      <= 1'b0;
    end else begin
      if (block_start)
        busy <= 1'b1;
      else if (count_now == LAST_CYCLE)
        busy <= 1'b0;

      if (block_start || busy)
        cycle_count <= count_now + 8'd1;

      if (metric_active)
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;

      if (block_start)
        cancel <= fs_restart[block_tuner];
      else if (busy)
        cancel <= cancel | fs_restart[block_tuner];
    end
  end

  // DEPUNCTURING
  logic [3:0]        branch_keep;
  logic [3:0][3:0]   branch_soft;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      branch_keep[b] = fac_keep(2'(b), phase);
      branch_soft[b] = 4'd0;
      for (int p = 0; p < 3; p++) begin
        if (phase == 2'(p) && fac_keep(2'(b), 2'(p)))
          branch_soft[b] = soft_group[group_offset(p, b)];
      end
    end
  end

  // BRANCH METRICS
  logic [15:0][4:0]  metric;
  logic [15:0][4:0]  branch_metric;
  logic              metric_force;
  logic [6:0]        metric_step;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      metric[w] = 5'd0;
      for (int b = 0; b < 4; b++) begin
        if (branch_keep[b]) begin
          if (w[b])
            metric[w] = metric[w] + 5'd7 + {branch_soft[b][3], branch_soft[b]};
          else
            metric[w] = metric[w] + 5'd7 - {branch_soft[b][3], branch_soft[b]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      metric_valid <= 1'b0;
    else
      metric_valid <= metric_active;
  end

  // Metric registers
  // The array and the decision memory read these only in the cycle after a trellis step, so they
  // load only on a step.
  logic metric_enable;
  logic metric_clk;

  assign metric_enable = reset | metric_active;

  sf_clock_gate u_metric_gate (
    .clk       (clk),
    .enable    (metric_enable),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    branch_metric <= metric;
    metric_force  <= (count_now < 8'd6);
    metric_step   <= count_now[6:0];
  end

  // ADD COMPARE SELECT
  logic acs_clk;
  logic [63:0] decision;

  sf_clock_gate u_acs_gate (
    .clk       (clk),
    .enable    (metric_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (acs_clk)
  );

  sf_acs_array u_acs (
    .clk           (acs_clk),
    .reset         (reset),
    .branch_metric (branch_metric),
    .force_zero    (metric_force),
    .decision      (decision)
  );

  // DECISION MEMORY PORT
  logic       read_load;
  logic [6:0] read_step;

  assign read_load = busy & (count_now >= FIRST_READ) & (count_now <= LAST_READ);
  assign read_step = 7'(LAST_READ - count_now);

  always_ff @(posedge clk) begin
    if (reset) begin
      vit_en <= 1'b0;
      vit_we <= 1'b0;
    end else begin
      vit_en <= metric_valid | read_load;
      vit_we <= metric_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset)
      vit_addr <= 8'd0;
    else if (metric_valid)
      vit_addr <= {block_tuner, metric_step};
    else if (read_load)
      vit_addr <= {block_tuner, read_step};
  end

  assign vit_wdata = decision;

  // TRACEBACK
  logic read_issued;
  logic trace_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued  <= 1'b0;
      trace_step   <= 1'b0;
      word_valid   <= 1'b0;
      word_tuner   <= 1'b0;
    end else begin
      read_issued <= vit_en & ~vit_we;
      trace_step  <= read_issued;
      word_valid  <= trace_step & ~read_issued & ~cancel & ~fs_restart[block_tuner];
      word_tuner  <= block_tuner;
    end
  end

  sf_traceback u_traceback (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .step      (trace_step),
    .vit_rdata (vit_rdata),
    .word      (word)
  );

endmodule
