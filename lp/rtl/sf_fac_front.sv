// FAC cell selection, soft demapping and the deinterleaved block buffer of each tuner.
module sf_fac_front
  import sf_drm_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             msc_valid,
  input  logic             msc_tuner,
  input  logic [4:0]       msc_symbol,
  input  logic [9:0]       msc_carrier,
  input  logic [11:0]      msc_cell_i,
  input  logic [11:0]      msc_cell_q,
  input  logic [15:0]      msc_est_i,
  input  logic [15:0]      msc_est_q,
  input  logic [1:0][1:0]  fs_mode,
  input  logic [1:0]       fs_restart,
  input  logic [3:0]       cfg_soft_shift,

  input  logic             decoder_idle,
  input  logic             group_last,
  output logic             block_start,      // first cycle of a decode
  output logic             block_tuner,
  output logic [4:0][3:0]  soft_group        // group of the step after this one
);

  localparam int SLOTS = FAC_CODED_BITS;
  localparam int GROUP = 5;
  localparam int GROUPS = SLOTS / GROUP;
  localparam logic [6:0] LAST_CELL = 7'(FAC_CELLS - 1);
  localparam logic [6:0] CELL_COUNT = 7'(FAC_CELLS);

  // POSITION TABLES
  // Every FAC carrier lies between 1 and 127, so a cell is found by two one-hot decodes and a flat
  // AND-OR. The case tables of the package map to a long priority chain.
  localparam int ROWS = 128;
  localparam int CARRIERS = 128;

  function automatic logic [ROWS-1:0][CARRIERS-1:0] position_table();
    logic [ROWS-1:0][CARRIERS-1:0] positions;
    for (int row = 0; row < ROWS; row++) begin
      for (int k = 0; k < CARRIERS; k++) begin
        positions[row][k] = is_fac_cell(2'(row / 32), 5'(row), 10'(k));
      end
    end
    return positions;
  endfunction

  function automatic logic [ROWS-1:0][CARRIERS-1:0] first_table();
    logic [ROWS-1:0][CARRIERS-1:0] first;
    first = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (fac_count(2'(row / 32), 5'(row)) != 4'd0)
        first[row][7'(unsigned'(fac_carrier(2'(row / 32), 5'(row), 3'd0)))] = 1'b1;
    end
    return first;
  endfunction

  function automatic logic [ROWS-1:0][6:0] base_table();
    logic [ROWS-1:0][6:0] base;
    for (int row = 0; row < ROWS; row++) begin
      base[row] = fac_base(2'(row / 32), 5'(row));
    end
    return base;
  endfunction

  // Constant tables, so that simulation does not evaluate the functions in every cycle
  localparam logic [ROWS-1:0][CARRIERS-1:0] POSITIONS = position_table();
  localparam logic [ROWS-1:0][CARRIERS-1:0] FIRSTS = first_table();
  localparam logic [ROWS-1:0][6:0] BASES = base_table();

  // CELL SELECTION
  logic [1:0]           mode;
  logic [ROWS-1:0]      row_hit;
  logic [CARRIERS-1:0]  carrier_hit;
  logic [ROWS-1:0]      row_cell;
  logic [ROWS-1:0]      row_opens;
  logic                 fac_cell;
  logic                 symbol_first;
  logic [6:0]           symbol_base;
  logic                 block_first;

  assign mode = fs_mode[msc_tuner];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_hit[r] = ({mode, msc_symbol} == 7'(r));
    end
    for (int k = 0; k < CARRIERS; k++) begin
      carrier_hit[k] = (msc_carrier == 10'(k));
    end
  end

  always_comb begin
    symbol_base = 7'd0;
    for (int r = 0; r < ROWS; r++) begin
      row_cell[r] = row_hit[r] & |(carrier_hit & POSITIONS[r]);
      row_opens[r] = row_hit[r] & |(carrier_hit & FIRSTS[r]);
      symbol_base = symbol_base | (BASES[r] & {7{row_hit[r]}});
    end
  end

  // Outside a FAC cell these differ from the tables, and then nothing reads them.
  assign fac_cell = msc_valid & |row_cell;
  assign symbol_first = |row_opens;
  assign block_first = symbol_first & (symbol_base == 7'd0);

  // COLLECTION STATE
  logic [1:0]       collecting;
  logic [1:0][6:0]  cell_count;
  logic [1:0]       full;
  logic [1:0]       reading;
  logic             older;                   // tuner whose waiting block completed first

  logic             tuner_busy;
  logic             tuner_collecting;
  logic [6:0]       tuner_count;
  logic             accept;
  logic             drop;
  logic [6:0]       accept_index;

  assign tuner_busy = full[msc_tuner] | reading[msc_tuner];
  assign tuner_collecting = collecting[msc_tuner];
  assign tuner_count = cell_count[msc_tuner];

  always_comb begin
    accept = 1'b0;
    drop = 1'b0;
    if (fac_cell && !fs_restart[msc_tuner] && !tuner_busy) begin
      if (block_first)
        accept = 1'b1;
      else if (tuner_collecting && symbol_first && tuner_count != symbol_base)
        drop = 1'b1;
      else if (tuner_collecting && tuner_count != CELL_COUNT)
        accept = 1'b1;
    end
  end

  assign accept_index = block_first ? 7'd0 : tuner_count;

  // EQUALIZER PIPELINE
  logic [4:0]          valid;
  logic                cell_tuner;
  logic [6:0]          cell_index;
  logic [4:1]          tuner;
  logic [4:1][6:0]     index;
  logic signed [11:0]  cell_i;
  logic signed [11:0]  cell_q;
  logic signed [15:0]  est_i;
  logic signed [15:0]  est_q;

  always_ff @(posedge clk) begin
    if (reset)
      valid <= 5'd0;
    else
      valid <= {valid[3:0], accept};
  end

  // Cell registers
  // They load on every FAC cell, accepted or not, to keep the collection rules off their enable. The
  // first stage of tuner and index loads with them, because only an accepted cell reads it. These
  // registers have no reset, so they keep their hold for the cycles that the reset opens the gate.
  logic cell_enable;
  logic cell_clk;

  assign cell_enable = reset | fac_cell;

  sf_clock_gate u_cell_gate (
    .clk       (clk),
    .enable    (cell_enable),
    .scan_en   (scan_en),
    .gated_clk (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    if (fac_cell) begin
      cell_i     <= msc_cell_i;
      cell_q     <= msc_cell_q;
      est_i      <= msc_est_i;
      est_q      <= msc_est_q;
      cell_tuner <= msc_tuner;
      cell_index <= accept_index;
    end
  end

  // Later stages shift only while a cell is in flight, and are read only at their valid.
  logic stage_enable;
  logic stage_clk;

  assign stage_enable = reset | (|valid[3:0]);

  sf_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    tuner <= {tuner[3:1], cell_tuner};
    index <= {index[3:1], cell_index};
  end

  // One multiplier forms ci*ei, cq*eq, cq*ei and ci*eq in four cycles. FAC cells are at
  // least 16 cycles apart on the stream, so the cell registers hold long enough. The
  // factors are chosen a cycle ahead to keep the selection out of the multiplier path.
  logic signed [11:0]  factor_cell;
  logic signed [15:0]  factor_est;
  logic signed [27:0]  product;
  logic signed [27:0]  first_product;

  // Factors
  // Outside a FAC cell and valid[3:0] the factors already hold cell_i and est_i, so a closed gate
  // keeps the value that the free clock would load.
  logic factor_enable;
  logic factor_clk;

  assign factor_enable = reset | fac_cell | (|valid[3:0]);

  sf_clock_gate u_factor_gate (
    .clk       (clk),
    .enable    (factor_enable),
    .scan_en   (scan_en),
    .gated_clk (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    if (fac_cell) begin
      factor_cell <= msc_cell_i;
      factor_est  <= msc_est_i;
    end else begin
      factor_cell <= (valid[0] | valid[1]) ? cell_q : cell_i;
      factor_est  <= (valid[0] | valid[2]) ? est_q : est_i;
    end
  end

  // Product
  // The product can change only in the cycle after the factors were clocked.
  logic product_load;
  logic product_enable;
  logic product_clk;

  always_ff @(posedge clk) begin
    product_load <= factor_enable;
  end

  assign product_enable = reset | product_load;

  sf_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= factor_cell * factor_est;
  end

  // First product
  logic first_enable;
  logic first_clk;

  assign first_enable = reset | valid[1] | valid[3];

  sf_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_enable),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (valid[1] || valid[3])
      first_product <= product;
  end

  // SOFT VALUE
  logic signed [28:0]  equalized;
  logic signed [18:0]  coarse;
  logic signed [18:0]  scaled;
  logic signed [3:0]   soft_value;

  assign equalized = valid[2] ? first_product + product : first_product - product;
  assign coarse = 19'(equalized >>> 10);
  assign scaled = coarse >>> cfg_soft_shift;

  always_comb begin
    if (scaled > 19'sd7)
      soft_value = 4'sd7;
    else if (scaled < -19'sd7)
      soft_value = -4'sd7;
    else
      soft_value = scaled[3:0];
  end

  // BUFFER WRITE PORT
  logic        write_valid;
  logic        write_tuner;
  logic [7:0]  write_slot;
  logic [3:0]  write_value;
  logic        write_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      write_valid <= valid[2] | valid[4];
      write_last  <= valid[4] & (index[4] == LAST_CELL);
    end
  end

  // Tuner, slot and value are read only while write_valid is high, so they load only for a write.
  logic write_enable;
  logic write_clk;

  assign write_enable = reset | valid[2] | valid[4];

  sf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_tuner <= valid[2] ? tuner[2] : tuner[4];
    write_slot  <= fac_interleave(valid[2] ? {index[2], 1'b0} : {index[4], 1'b1});
    write_value <= soft_value;
  end

  // BLOCK BUFFERS
  // Each tuner's buffer is split into banks of 16 slots (the last holds 2), each behind its own gate.
  // A bank opens only in the cycle that writes one of its slots, and every slot keeps its own enable.
  localparam int BANK_SLOTS = 16;
  localparam int BANKS = (SLOTS + BANK_SLOTS - 1) / BANK_SLOTS;

  logic [SLOTS-1:0]            slot_hit;
  logic [1:0][SLOTS-1:0][3:0]  buffer;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_hit[i] = write_valid & (write_slot == 8'(i));
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_tuner
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      localparam int FIRST = b * BANK_SLOTS;
      localparam int WIDTH = (SLOTS - FIRST < BANK_SLOTS) ? SLOTS - FIRST : BANK_SLOTS;

      logic                   bank_enable;
      logic                   bank_clk;
      logic [WIDTH-1:0][3:0]  bank_value;

      assign bank_enable = reset | (write_valid & (write_tuner == 1'(t)) & (write_slot[7:4] == 4'(b)));

      sf_clock_gate u_bank_gate (
        .clk       (clk),
        .enable    (bank_enable),
        .scan_en   (scan_en),
        .gated_clk (bank_clk)
      );

      always_ff @(posedge bank_clk) begin
        for (int i = 0; i < WIDTH; i++) begin
          if (slot_hit[FIRST + i] && write_tuner == 1'(t))
            bank_value[i] <= write_value;
        end
      end

      assign buffer[t][FIRST +: WIDTH] = bank_value;
    end
  end

  // COMPLETION AND GRANT
  logic [1:0]  complete;
  logic [1:0]  ready;
  logic        grant;
  logic        grant_tuner;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      complete[t] = write_valid & write_last & (write_tuner == t[0]) & collecting[t]
                  & (cell_count[t] == CELL_COUNT) & ~fs_restart[t];
      ready[t] = full[t] & ~fs_restart[t];
    end
  end

  assign grant = decoder_idle & ~block_start & (ready[0] | ready[1]);
  assign grant_tuner = (ready[0] & ready[1]) ? older : ready[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      collecting  <= 2'b00;
      cell_count  <= '0;
      full        <= 2'b00;
      reading     <= 2'b00;
      older       <= 1'b0;
      block_start <= 1'b0;
      block_tuner <= 1'b0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (fs_restart[t] || complete[t] || (drop && msc_tuner == t[0]))
          collecting[t] <= 1'b0;
        else if (accept && msc_tuner == t[0])
          collecting[t] <= 1'b1;

        if (accept && msc_tuner == t[0])
          cell_count[t] <= accept_index + 7'd1;

        if (fs_restart[t] || (grant && grant_tuner == t[0]))
          full[t] <= 1'b0;
        else if (complete[t])
          full[t] <= 1'b1;

        if (grant && grant_tuner == t[0])
          reading[t] <= 1'b1;
        else if (group_last && block_tuner == t[0])
          reading[t] <= 1'b0;

        if (complete[t] && !full[1 - t])
          older <= t[0];
      end

      block_start <= grant;
      if (grant)
        block_tuner <= grant_tuner;
    end
  end

  // BUFFER READ
  // The read runs one cycle ahead of the decoder, from the grant on, so that the decoder gets each group
  // from a register. The group select is one-hot and rests on group 0 between blocks.
  logic [GROUPS-1:0]             read_group;
  logic [1:0]                    read_phase;
  logic                          read_run;
  logic [1:0][GROUP-1:0][3:0]    group_value;
  logic                          read_tuner;

  assign read_run = grant | ~read_group[0] | (read_phase != 2'd0);

  // Read position
  logic read_enable;
  logic read_clk;

  assign read_enable = reset | read_run;

  sf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_group <= GROUPS'(1);
      read_phase <= 2'd0;
    end else begin
      read_phase <= (read_phase == 2'd2) ? 2'd0 : read_phase + 2'd1;
      if (read_phase == 2'd2)
        read_group <= {read_group[GROUPS-2:0], read_group[GROUPS-1]};
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      group_value[t] = '0;
      for (int m = 0; m < GROUPS; m++) begin
        group_value[t] = group_value[t] | (buffer[t][GROUP * m +: GROUP] & {(GROUP * 4){read_group[m]}});
      end
    end
  end

  assign read_tuner = grant ? grant_tuner : block_tuner;

  // Group register
  // Between blocks the selected group changes only after a read step, a reset or a write into
  // slots 0 to 4 of either tuner. A flop remembers those for one cycle, so the gate also opens in
  // the cycle after them and the register follows the free clock's value in every cycle.
  logic soft_refresh;
  logic soft_enable;
  logic soft_clk;

  always_ff @(posedge clk) begin
    soft_refresh <= reset | read_run | (write_valid & (write_slot < 8'(GROUP)));
  end

  assign soft_enable = reset | read_run | soft_refresh;

  sf_clock_gate u_soft_gate (
    .clk       (clk),
    .enable    (soft_enable),
    .scan_en   (scan_en),
    .gated_clk (soft_clk)
  );

  always_ff @(posedge soft_clk) begin
    soft_group <= group_value[read_tuner];
  end

endmodule
