Sardinia-FAC interface
======================

Sardinia-FAC serves the foreground (fg) and background (bg) tuners of a DRM
receiver. It takes a tagged sample stream and the shared FFT's cell stream on
the west edge, returns a correction word per tuner on the same edge, and gives
every cell with its channel estimate and CSI, plus the decoded FAC word and its
alarms, on the east edge. A host configures the block and reads its status over
an AXI4-Lite port on the north edge.

The block has two clock domains. Everything except the AXI4-Lite slave and the
configuration registers runs on ``core_clk``. The slave runs on ``axi_clk``,
which is half the core clock from the same PLL, with every rising edge of
``axi_clk`` on a rising edge of ``core_clk``. Paths between the domains are
ordinary timed paths of one core period at most, so no crossing logic sits
between them.

In this note a cycle is a period of the clock named for the port, and a
per-tuner bit or field has index 0 for fg and 1 for bg.

Ports
-----

Every signal is active high unless its name ends in ``_n``. Signed values are
two's complement.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 8.81 ns (113.5 MHz) in the base revision and 8.474 ns
       (118 MHz) in the ECO revision.
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - Core domain reset, asserted low. May change at any time and is
       synchronized inside the block (see Resets).
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, twice the core period, rising edges aligned with
       ``core_clk``.
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - AXI domain reset, asserted low, synchronized like ``core_rst_n``.
   * - ``test_mode``
     - in
     - 1
     -
     - Low in functional use. High, it makes both resets follow their ports
       directly, for scan.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. It also holds every clock gate open. Low in
       functional use.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, one per chain. Unused until the chains are stitched.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Driven low until the chains are stitched in the
       layout flow.
   * - ``smp_valid``
     - in
     - 1
     - core_clk
     - A sample is on ``smp_*`` in this cycle.
   * - ``smp_tuner``
     - in
     - 1
     - core_clk
     - Tuner of the sample (0 fg, 1 bg).
   * - ``smp_i``, ``smp_q``
     - in
     - 16 each
     - core_clk
     - Signed complex baseband sample at 48 kS/s.
   * - ``fft_valid``
     - in
     - 1
     - core_clk
     - A cell is on ``fft_*`` in this cycle.
   * - ``fft_tuner``
     - in
     - 1
     - core_clk
     - Tuner of the cell.
   * - ``fft_symbol``
     - in
     - 5
     - core_clk
     - The FFT's running symbol count, modulo 32.
   * - ``fft_carrier``
     - in
     - 10
     - core_clk
     - Signed DRM carrier index k (-114 to 350 over every mode and occupancy).
   * - ``fft_i``, ``fft_q``
     - in
     - 12 each
     - core_clk
     - Signed cell value.
   * - ``corr_valid_fg``
     - out
     - 1
     - core_clk
     - High for one cycle when ``corr_word_fg`` carries a new correction word.
   * - ``corr_word_fg``
     - out
     - 24
     - core_clk
     - Frequency correction word for the fg front end, valid with
       ``corr_valid_fg``.
   * - ``corr_valid_bg``, ``corr_word_bg``
     - out
     - 1, 24
     - core_clk
     - The same for the bg tuner.
   * - ``msc_valid``
     - out
     - 1
     - core_clk
     - An output cell is on ``msc_*`` in this cycle.
   * - ``msc_tuner``
     - out
     - 1
     - core_clk
     - Tuner of the output cell.
   * - ``msc_symbol``
     - out
     - 5
     - core_clk
     - Position of the cell's symbol in the transmission frame, 0 to Ns-1.
   * - ``msc_carrier``
     - out
     - 10
     - core_clk
     - Signed carrier index k of the cell.
   * - ``msc_cell_i``, ``msc_cell_q``
     - out
     - 12 each
     - core_clk
     - The cell as it entered on ``fft_i`` and ``fft_q``.
   * - ``msc_est_i``, ``msc_est_q``
     - out
     - 16 each
     - core_clk
     - Signed channel estimate at the cell.
   * - ``msc_csi``
     - out
     - 8
     - core_clk
     - Unsigned channel state information of the cell.
   * - ``fac_valid``
     - out
     - 1
     - core_clk
     - High for one cycle when a decoded FAC word is on ``fac_word``.
   * - ``fac_tuner``
     - out
     - 1
     - core_clk
     - Tuner of the FAC word, valid with ``fac_valid``.
   * - ``fac_word``
     - out
     - 72
     - core_clk
     - Decoded FAC block, valid with ``fac_valid``.
   * - ``fac_alarm_fg``
     - out
     - 3
     - core_clk
     - Alarm levels of the fg tuner: bit 0 CRC failure, bit 1 mode change,
       bit 2 loss of sync.
   * - ``fac_alarm_bg``
     - out
     - 3
     - core_clk
     - The same for the bg tuner.
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi_clk
     - Write address. Bits 1:0 are ignored.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - axi_clk
     - Write address handshake.
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - Byte strobes of the write data.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - axi_clk
     - Write data handshake.
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - Write response, OKAY (00) or SLVERR (10).
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - axi_clk
     - Write response handshake.
   * - ``s_axi_araddr``
     - in
     - 12
     - axi_clk
     - Read address. Bits 1:0 are ignored.
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - axi_clk
     - Read address handshake.
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - Read response, OKAY (00) or SLVERR (10).
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - axi_clk
     - Read data handshake.

Sample stream
~~~~~~~~~~~~~

A sample is transferred in every cycle in which ``smp_valid`` is high. There is
no ready signal. Two samples on the port are at least 16 cycles apart (a sample
in cycle c, the next in cycle c+16 or later), whatever their tuners. The tag
``smp_tuner`` steers the sample to its own tuner's guard correlator, so the
two tuners can interleave in any order.

Cell stream
~~~~~~~~~~~

The FFT delivers cells in bursts. A burst carries one symbol of one tuner:
every carrier index from Kmin to Kmax of that tuner's mode and occupancy
inclusive, the unused carriers near DC included, in ascending order, with
``fft_valid`` high in exactly every other cycle and no gap. ``fft_tuner`` and
``fft_symbol`` are constant over a burst. The last cell of a burst and the first
cell of the next burst of the same tuner are at least 32 cycles apart. Bursts of
different tuners never overlap but may follow back to back, the next burst's
first cell two cycles after the previous burst's last cell.

A burst that breaks these rules is incomplete. It is dropped, and its tuner
restarts as described in the specification's restart rule. So does a tuner whose
``fft_symbol`` does not follow the previous complete burst's by one, modulo 32.
Cells of a disabled tuner are ignored.

MSC output
~~~~~~~~~~

The output keeps the input rate. Cell k of symbol n leaves on ``msc_*`` a fixed
number of cycles after cell k of symbol n+4 entered on ``fft_*``, counted from
the cycle in which ``fft_valid`` is high to the cycle in which ``msc_valid`` is
high. The value is one constant for every mode, occupancy and tuner and is given
in the specification's latency section. It follows that the output cells of a
burst come one every two cycles, in ascending carrier order, with no gap.
``msc_valid`` stays low for bursts that the specification's output validity rule
excludes (the first bursts after a restart, a tuner that is not synced, and
the cells of incomplete bursts that the rule excludes).

Correction words and FAC
~~~~~~~~~~~~~~~~~~~~~~~~

``corr_valid_fg`` and ``corr_valid_bg`` are independent. The word's format and
update instants are given in the specification's frequency-pilot tracker
section.

``fac_valid`` is high for one cycle per decoded FAC block, with ``fac_tuner``
and ``fac_word``. FAC blocks of the two tuners are decoded one at a time, in the
order in which their last cell left ``msc_*``, and ``fac_valid`` pulses come in
that order. The alarm outputs are levels. The specification's FAC decoder
section gives when each bit rises and falls. The status registers below keep a
sticky copy of every rise.

Registers
---------

The slave decodes 12-bit byte addresses. Every register is 32 bits wide at a
word address, and address bits 1:0 are ignored. Reserved bits read as zero and
ignore writes. The access types are:

- RW: read and write. Byte lanes whose ``s_axi_wstrb`` bit is low keep their
  value.
- RO: read only. Writes are accepted with OKAY and ignored.
- W1C: read, and writing one clears (see the register).
- W: write only. Reads return zero.

Configuration is held in the axi domain and is reset by the axi domain reset.
Status is held in the core domain. While the core domain is in reset every
status register reads as zero, which is also its reset value.

.. list-table::
   :header-rows: 1
   :widths: 8 22 6 40 14

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] block identifier
     - 0x5346_0100, A1 0x5346_0101
   * - 0x010
     - ``TUNER_CONFIG_FG``
     - RW
     - [0] enable, [1] mode_auto, [5:4] mode (0 to 3 for A to D),
       [10:8] occupancy (0 to 5)
     - 0x0000_0301
   * - 0x014
     - ``TUNER_CONFIG_BG``
     - RW
     - as ``TUNER_CONFIG_FG``, for bg
     - 0x0000_0301
   * - 0x020
     - ``ACQUISITION_CONFIG``
     - RW
     - [3:0] guard_threshold, [11:8] tref_threshold, [18:16] offset_range
     - 0x0004_0808
   * - 0x024
     - ``TRACKER_CONFIG``
     - RW
     - [3:0] kp_shift, [11:8] ki_shift
     - 0x0000_0804
   * - 0x028
     - ``ESTIMATOR_CONFIG``
     - RW
     - [3:0] csi_shift, [11:8] soft_shift
     - 0x0000_0404
   * - 0x040
     - ``SYNC_STATUS_FG``
     - RO
     - [1:0] gc_mode, [2] gc_locked, [5:4] fs_mode, [6] fs_synced,
       [12:8] fs_frame_pos, [23:16] fs_offset (signed)
     - 0
   * - 0x044
     - ``SYNC_STATUS_BG``
     - RO
     - as ``SYNC_STATUS_FG``, for bg
     - 0
   * - 0x048
     - ``TIMING_FG``
     - RO
     - [10:0] gc_timing
     - 0
   * - 0x04C
     - ``TIMING_BG``
     - RO
     - [10:0] gc_timing of bg
     - 0
   * - 0x050
     - ``CORRECTION_FG``
     - RO
     - [23:0] ``corr_word_fg`` itself, so a new word reads from the cycle in
       which ``corr_valid_fg`` is high
     - 0
   * - 0x054
     - ``CORRECTION_BG``
     - RO
     - as ``CORRECTION_FG``, for bg
     - 0
   * - 0x060
     - ``FAC_COUNT_FG``
     - RO
     - [15:0] good FAC blocks, [31:16] bad FAC blocks
     - 0
   * - 0x064
     - ``FAC_COUNT_BG``
     - RO
     - as ``FAC_COUNT_FG``, for bg
     - 0
   * - 0x068
     - ``FAC_COUNT_CLEAR``
     - W
     - [0] clear the fg counters, [1] clear the bg counters
     - 0
   * - 0x070
     - ``ALARM``
     - W1C
     - [2:0] fg alarms, [10:8] bg alarms (bit order as ``fac_alarm_fg``)
     - 0
   * - 0x080
     - ``FAC_WORD_FG_0``
     - RO
     - [31:0] fac_word[31:0] of the last fg FAC block
     - 0
   * - 0x084
     - ``FAC_WORD_FG_1``
     - RO
     - [31:0] fac_word[63:32]
     - 0
   * - 0x088
     - ``FAC_WORD_FG_2``
     - RO
     - [7:0] fac_word[71:64]
     - 0
   * - 0x090
     - ``FAC_WORD_BG_0``
     - RO
     - [31:0] fac_word[31:0] of the last bg FAC block
     - 0
   * - 0x094
     - ``FAC_WORD_BG_1``
     - RO
     - [31:0] fac_word[63:32]
     - 0
   * - 0x098
     - ``FAC_WORD_BG_2``
     - RO
     - [7:0] fac_word[71:64]
     - 0

Every other address is unmapped.

Configuration fields
~~~~~~~~~~~~~~~~~~~~

- ``enable`` lets the tuner's samples and cells into the block.
- ``mode_auto`` low makes ``mode`` the active robustness mode. High, the guard
  correlator's decision is the active mode and ``mode`` is ignored.
- ``occupancy`` is the spectrum occupancy. A value that the active mode does not
  define is treated as occupancy 3.
- ``guard_threshold``, ``tref_threshold`` and ``offset_range`` (the largest
  integer frequency offset searched, in carriers) set the acquisition.
- ``kp_shift`` and ``ki_shift`` are the right shifts of the tracker's
  proportional and integral gains.
- ``csi_shift`` scales the CSI, and ``soft_shift`` scales the FAC soft bits.

The specification's unit sections give the arithmetic of the thresholds and
shifts. After reset both tuners are enabled, with mode_auto low, mode A and
occupancy 3.

Status fields
~~~~~~~~~~~~~

- ``gc_mode`` and ``gc_locked`` are the guard correlator's mode decision and
  lock, and ``gc_timing`` its symbol timing in samples.
- ``fs_mode`` is the active mode, ``fs_synced`` is high when the frame start is
  found and the integer offset is removed, ``fs_frame_pos`` is the frame
  position of the burst that is arriving or next to arrive, and ``fs_offset`` is
  the integer frequency offset found.
- The FAC counters count completed FAC blocks of the tuner, good when the CRC
  passes and bad when it fails. They saturate at 0xFFFF.
- A bit of ``ALARM`` is set at the core edge that ends the first cycle in which
  the matching ``fac_alarm`` output is high. Bit 1 is also set by the tuner's
  mode-change event and bit 2 by its loss-of-sync event, as the specification's
  acquisition section defines them, whether or not the decoder has raised its
  alarm output yet. A bit stays set until it is cleared.
- ``FAC_WORD`` registers take ``fac_word`` at the core edge that ends a cycle
  with ``fac_valid`` high for their tuner. The three words of one tuner are
  read separately, so a FAC block that arrives between two of the reads gives a
  mixed value. To avoid it, software reads the three words twice and repeats
  until both reads agree.

Revision A1
~~~~~~~~~~~

Revision A1 differs from the base in two points at this interface.

- ``ID`` reads 0x5346_0101, so that software can tell which CRC alarm rule the
  block has. The base and the ECO revision read 0x5346_0100. Only the value
  changes. The read path's reset and the read data held until ``s_axi_rready``
  behave as in the base.
- The CRC failure alarm (bit 0 of ``fac_alarm_fg`` and ``fac_alarm_bg``) rises
  on the second failing FAC block of a tuner in a row, counted over that tuner's
  reported blocks alone. A passing block clears it as before. The
  specification's CRC and alarms section gives the rule, including its behaviour
  across a restart and a reset.

The ports, the register map, the FAC counters, the sticky copy in ``ALARM`` and
its clearing are those of the base. Every failing block still counts as bad.

Clearing
~~~~~~~~

A write to ``ALARM`` with a one anywhere in bits 2:0 (byte lane 0 strobed)
clears all three fg alarm bits, and with a one anywhere in bits 10:8 (lane 1
strobed) all three bg bits. The clear acts per tuner, not per bit, so a bit that
was set after software read the register is cleared with the others.

A write to ``FAC_COUNT_CLEAR`` with bit 0 or bit 1 set (lane 0 strobed) clears
both counters of that tuner.

Each such write sends a request to the core domain that is high for one
``axi_clk`` cycle, the cycle after the write commits. The core acts on it
exactly once, at the first ``core_clk`` edge that samples it high, which is the
core edge in the middle of that axi cycle. Two requests of one tuner are always
at least one axi cycle apart, so each request clears once and repeated writes
simply clear again.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time. The two channels are
independent, so one write and one read can be outstanding together.

- Writes. AW and W are accepted in either order or in the same cycle. Once one
  of them is accepted, its ready stays low until the write's response is
  accepted. The write commits in the cycle in which the later of the two is
  accepted, the register holds the new value from the next cycle, and
  ``s_axi_bvalid`` rises in that next cycle. B is held until ``s_axi_bready``.
  ``s_axi_awready`` and ``s_axi_wready`` are high again in the cycle after the
  B handshake.
- Reads. ``s_axi_arready`` is high when no read is in progress. The register is
  sampled at the end of the cycle after the AR handshake, and ``s_axi_rvalid``
  rises in the cycle after that, two cycles after the handshake. R is held until
  ``s_axi_rready``, and ``s_axi_arready`` is high again in the cycle after the R
  handshake.
- Responses. Mapped addresses answer OKAY, writes to RO registers included.
  Unmapped addresses answer SLVERR, reads with zero data, and writes change
  nothing.
- No ready output depends on a valid input in the same cycle.

Read sampling
~~~~~~~~~~~~~

A read whose AR handshake falls in axi cycle R returns the register as it
stands in cycle R+1. For configuration, that is the value after every write
that committed in cycle R or earlier. For status, it is the value that the core
register holds after the ``core_clk`` edge in the middle of cycle R+1, which
includes the clears of every write that committed in cycle R or earlier. A
status read sampled while the core domain reset is high returns zero.

Collisions
----------

The outcome of every pair of requests that can meet on one register or
resource is listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - AXI read and write of the same register, the AR handshake in the cycle
       in which the write commits
     - The read returns the new value (for ``ALARM`` and the counters, the
       value after the clear). A write that commits one cycle after the AR
       handshake or later is not seen.
   * - AXI read and write of different registers in the same cycle
     - Independent. The order is free, and neither affects the other's
       response or data.
   * - An ``ALARM`` bit set by hardware at the core edge at which a clear acts
     - The set wins. The bits set at that edge read one, the others of the tuner
       are cleared.
   * - A FAC block counted at the core edge at which a counter clear acts
     - The counter becomes 1. The other counter of the tuner becomes 0 unless it
       also counts at that edge.
   * - A FAC block counted at the second core edge of a clear request
     - Counted normally after the clear (the request acts at its first edge
       only).
   * - Cells of the two tuners
     - Bursts never overlap by the FFT contract. A cell of the other tuner
       inside a burst makes the burst incomplete.
   * - Samples of the two tuners
     - Each sample goes to its own tuner by ``smp_tuner``. The order is free.
   * - Two FAC blocks completing close together
     - Decoded in order of completion. ``fac_valid`` pulses come in that order,
       and the status registers count and capture each of them.
   * - A write to ``TUNER_CONFIG`` while a burst of that tuner is in flight
     - mode_auto and mode act at the burst's event, so from the next burst.
       enable and occupancy are read for every cell (input stage, Port
       registers), so a change inside a burst can cut that burst. The cell store
       keeps the mode and occupancy of the burst's first cell. A change of the
       active mode or of the occupancy restarts the tuner, at the latest at the
       first cell of its next burst.
   * - A write to a threshold or shift during a burst or a search
     - The core uses the new value from the core edge in the middle of the axi
       cycle after the write commits. Results of a burst or search that spans
       the change are not specified, so software and benches change these
       fields only while both tuners are disabled.

Resets
------

Each domain has its own reset port and a synchronizer of three stages, which
times assertion as well as release to the domain clock. Every register whose
output reaches the other domain takes the synchronized reset synchronously, so
it changes only on a clock edge of its own domain and no asynchronous reset
reaches the other domain. Either reset can be asserted alone, at any time.

Counting the rising edges of the domain clock from edge 1, the first edge that
samples the reset port at its new level:

- After assertion, the internal reset is high from just after edge 3. From
  then on the AXI ready and valid outputs are low, and registers take their
  reset values at edge 4. Stream valid outputs are low after edge 4 at the
  latest. A transfer sampled at edges 1 to 3 is still taken.
- After release, the internal reset is low from just after edge 3. The first
  transfer that the port accepts is the one sampled at edge 4 (for AXI, the
  readies are high from just after edge 3).
- The internal reset stays high for as many cycles as the port was sampled low.
  A low pulse on the port must span at least two rising edges to be sure of
  being seen.
- With ``test_mode`` high the internal resets follow the ports directly. This
  is for scan only.

No port accepts a transfer while the logic behind it is in reset.

Core domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~

- Samples and cells on the stream inputs are ignored.
- ``msc_valid``, ``fac_valid``, ``corr_valid_fg`` and ``corr_valid_bg`` stay
  low, and the alarm outputs are low.
- Every status register reads as zero, and the counters, alarms and FAC words
  are reset to zero.
- The AXI port keeps answering. Configuration writes are taken and kept. Clear
  requests have no effect, since the status is at its reset values.
- After release both tuners start from a restart with the configuration in
  force, and the memories' contents from before the reset are never used.

AXI domain reset alone
~~~~~~~~~~~~~~~~~~~~~~

- The AXI port accepts nothing, and a transaction in flight is dropped without
  a response. The host must reset its own side of the port with it.
- The configuration registers return to their reset values at edge 4 and hold
  them until the reset ends. The core sees the reset values from the next
  ``core_clk`` edge and runs on with both tuners enabled, mode_auto low, mode A,
  occupancy 3, and the thresholds and shifts of the register table. A tuner
  whose active mode or occupancy differs from these restarts at the first cell
  of its next burst, as after any configuration write.
- No clear request is sent, so the counters, alarms and FAC words keep their
  values. The streams keep running.

Clock ports
-----------

``core_clk`` enters on the south edge and ``axi_clk`` on the north edge,
through separate chip-level branches of the clock tree. Sign-off assumes that
their coinciding rising edges arrive at the two ports together. Chip
integration must keep the skew between the two ports within 100 ps in either
direction, at every corner. The block's constraints add these 100 ps to the
inter-clock uncertainty in both directions, so a larger skew is not covered by
the block's timing.
