Cell store and output
=====================

The cell store (``sf_cell_store``) delays every cell by four symbols in the tuner's cell memories, aligns it
with its estimate and drives ``msc_*``. It also keeps the per-tuner burst count that decides which outputs
are valid. The estimator group ``sf_estimator`` contains it together with the gain-reference unit and the
frequency interpolator.

Cell memories
-------------

The two cell memories of a tuner (``cm0`` and ``cm1``) form one ring of 1,024 words, ``cm0`` holding ring
addresses 0 to 511 and ``cm1`` 512 to 1023. A word holds two adjacent carriers of one symbol:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 63:48
     - zero
   * - 47:36, 35:24
     - I and Q of carrier Kmin + 2 q + 1 (zero when that carrier is above Kmax)
   * - 23:12, 11:0
     - I and Q of carrier Kmin + 2 q

A symbol takes Wsym = ceil((Kmax - Kmin + 1) / 2) words. Pair q of the incoming burst is written at ring
address (R + q) mod 1024, and pair q of the output symbol is read at (R - 4 Wsym + q) mod 1024. The tuner's
ring base R advances by Wsym at the end of every counted burst. Only the cells of a burst of the burst check
(below) are written, so a cell of the other tuner or a cell beyond Kmax never changes a stored word. Four
symbols take at most 924 words, so the word that an output reads is never overwritten before it is read, and
no read has to come before a write to the same word.

Per pair, the write is requested 4 cycles and the read 23 cycles after the pair's first cell is on ``fft_*``.
Reads and writes therefore fall in different cycles modulo 4, and a tuner's next burst starts at least 32
cycles after its last cell (input stage), too late for the accesses of two bursts to meet. Inside a burst
whose cells leave the two-cycle pace (a cell one cycle early), a read and a write of the tuner can still
fall in one cycle. The read then takes the port and the write is dropped, because a lost read would leave
the data of the read before in the output register.

Fixed latency
-------------

Cell k of symbol n leaves on ``msc_*`` exactly 26 cycles after cell k of symbol n+4 entered on ``fft_*``, in
every mode, occupancy and FI_TAPS value. Cycle 0 is the cycle in which cell k is on ``fft_*``, and in cycle 26
``msc_valid`` is high with that cell. The last pilot that the estimate needs, in mode A with four taps, is on
grid carrier k + 8, which enters in cycle 16. The table follows that pilot and the cell.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - pilot on carrier k + 8
     - cell k
   * - 0
     -
     - cell on ``fft_*``
   * - 1
     -
     - cell bus
   * - 4
     -
     - cell memory write of its pair
   * - 16
     - cell on ``fft_*``
     -
   * - 17
     - cell bus, PH1 (gain position, p, p^2, overrides), gain-reference slot 0 address
     -
   * - 18
     - PH2 (theta), gain-reference read of slot 0
     -
   * - 19
     - ROM (phasor, amplitude), gain-reference read of slot 1
     -
   * - 20
     - MUL (pilot estimate P), slot 0 data captured
     -
   * - 21
     - T1 (E, L and bypass selected, L - E), slot 1 data used
     -
   * - 22
     - T2 (T into the window), write of P into its slot
     - interpolator input register loaded from the tuner's window, cell memory address
   * - 23
     -
     - MAC (H), cell memory read of the pair
   * - 24
     -
     - H_I^2 + H_Q^2
   * - 25
     -
     - CSI shift and saturation, cell memory data, output register loaded
   * - 26
     -
     - ``msc_*`` valid

In the other modes and with fewer taps the last pilot arrives earlier, and the gain-reference schedule of
grid carrier j starts Lambda cycles later than in this table (Lambda as given in the gain reference section),
so that T(n, j) still enters the window in cycle 22 of cell j - H x. Every step from the interpolator input
register on takes place at the same cycle for every cell of every mode.

Burst count and restart
-----------------------

Each tuner has a count b of counted bursts. It is set to 0 by ``fs_restart`` of the tuner. A burst starts with
its first cell (``c_first``) on the cell bus. The mode and occupancy that come with that cell (``c_mode`` and
``c_occupancy``) are latched there, with its carrier as Kmin, and hold for the whole burst. The
gain-reference unit and the frequency interpolator latch the same values at the same cell.
A burst is counted at its ``burst_end`` when ``burst_complete`` is 1, no ``fs_restart`` of the tuner was seen
from its first cell up to and including that cycle, and its mode and occupancy equal those of the previous
counted burst. A ``burst_end`` with ``burst_complete`` at 0 sets b to 0. A burst whose mode or occupancy
field differs from the previous counted burst's, also between two values that stand for occupancy 3, sets b to 0 at its first cell and can itself be counted. The first counted burst after a restart is burst 0 and holds symbol 0.
Counting b saturates at 15, and the slot counter v of the gain-reference unit and the ring base R advance
with every counted burst.

Output validity
---------------

The output during a burst is the symbol counted four bursts earlier. It is decided at the burst's first cell,
from the count b reached before that burst, and held for the tuner with the burst's label and memory base
until the tuner's next first cell. That cell comes at least 32 cycles after the burst's last cell, when every
cell of the burst has left, so each cell leaves with its own burst's decision, cell, estimate and label. A
cell at Kmin that comes sooner latches nothing (burst check, below), so the earlier burst's cells keep their
own values. Where that cell begins an incomplete burst of the input stage, the tuner restarts at its end and
rule 4 drops the earlier burst's cells still to leave. Cell k of the burst leaves with ``msc_valid`` high
when all of the following hold:

#. b >= 4 + F, with F = 4, 2, 1 and 2 (first valid symbol) in modes A to D.
#. ``fs_synced`` of the tuner is 1 when the first cell is on the cell bus.
#. ``c_symbol`` of the burst equals that of the previous counted burst plus 1, modulo 32.
#. No ``fs_restart`` of the tuner occurred from the first cell up to the cycle before the cell leaves.
#. ``fs_synced`` of the tuner is 1 in the cycle before the cell leaves.
#. The burst's cells arrived every two cycles, in ascending order and without a cell of the other tuner in
   between, from Kmin up to carrier min(k + 8, Kmax), with the Kmax of the burst's own mode and occupancy.

Otherwise ``msc_valid`` stays low for that cell and the data outputs keep their last values. The first valid
output after a restart is therefore symbol 4, 2, 1 or 2 in modes A to D, and it leaves during burst 8, 6, 5 or
6. Every valid output depends only on memory words written after the restart. Rule 6 keeps the estimate of a
cell from depending on cells that never came, which matters when a burst is cut short.

Burst check
-----------

The cell store follows the cell bus with a check of its own. It decides which cells are stored and carried
down the pipeline, and it drops the outputs that rule 6 excludes.

- A burst of the check starts with a ``c_first`` cell that has no cell in the cycle before it.
- Each next cell of the burst comes two cycles after the one before, from the same tuner, one carrier up and
  with no cell in between. The burst ends with its cell at the Kmax of its own mode and occupancy.
- Only the cells of such a burst are written to the cell memories and enter the estimator's pipeline. Any
  other cell gives no pilot, no memory access and no output.
- The burst breaks when its next cell is missing or out of place, or when a cell comes
  in the cycle right after one of its cells. The tuner's outputs are then dropped from the cell eight carriers
  below the missing one until its next burst starts.
- Cells beyond Kmax and cells outside a burst break nothing.
- A cell at Kmin that follows a cell of its tuner within 31 cycles has no ``c_first`` (input stage, Port
  registers). Cells below Kmin, a burst in a new mode before the mode change acts and a burst too close to
  the tuner's burst before therefore start no burst here, latch no context and give no valid output.

Output register
---------------

``msc_*`` are driven by registers. ``msc_symbol`` is the frame position of symbol n, that is ``fs_frame_pos``
of the burst minus 4, modulo the frame length, latched at the burst's first cell. ``msc_carrier`` is k,
``msc_cell_i`` and ``msc_cell_q`` are the stored cell, ``msc_est_i`` and ``msc_est_q`` are H, and
``msc_csi`` is the CSI. All of them are 0 after reset, and ``msc_valid`` is 0 while the core is in reset.

Clock gating
------------

The estimator's pipeline registers run on a gated clock. The gate opens in every cycle in which a cell is on
the cell bus and stays open for 31 cycles after the last one, which covers the latency and the last write of
the gain-reference schedule. It is held open during reset. Burst counts, ring bases and the other per-tuner
state run on the free-running clock, because ``fs_restart`` and ``burst_end`` can come between bursts.
