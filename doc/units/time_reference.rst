Time-reference correlator and frame sync
========================================

The time-reference correlator (``sf_tref_corr``) finds the first symbol of the
frame and the integer frequency offset. It multiplies every cell by the conjugate
of its lower neighbour in the same symbol, straight from the cell bus. The channel
nearly cancels in that product, and on the known cells of symbol 0 the known
phase step between the two neighbours remains. The products of each burst are
written to the tuner's product memory (``trp_<t>``). Between bursts a sweep reads
them back at every integer offset d in [-R, +R] (R = ``cfg_offset_range``),
rotates each by its expected step and sums. A symbol whose best sum is coherent
enough is symbol 0. Once the frame is found, the check at frame position 0 uses
the d = 0 sum, which is accumulated while the burst arrives.

The frame sync (``sf_frame_sync``) keeps each tuner's context: its active mode,
sync state, frame position and offset. Both modules sit in ``sf_acquisition``.

Ports of the frame sync
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - port
     - dir
     - use
   * - ``cfg_enable[t]``, ``cfg_mode_auto[t]``, ``cfg_mode[t][1:0]``
     - in
     - configuration, axi domain
   * - ``gc_mode[t]``, ``gc_locked[t]``
     - in
     - guard-correlator decision
   * - ``fs_mode[t][1:0]``
     - out
     - active mode, reset value A
   * - ``fs_synced[t]``
     - out
     - frame found with integer offset 0, reset value 0
   * - ``fs_frame_pos[t][4:0]``
     - out
     - frame position of the burst arriving or next to arrive, 0 while not synced
   * - ``fs_offset[t][7:0]``
     - out
     - signed integer offset of the last frame found, reset value 0
   * - ``fs_restart[t]``, ``fs_mode_change[t]``, ``fs_sync_lost[t]``
     - out
     - one-cycle pulses

Products
--------

For a cell a on the cell bus in cycle c with lower neighbour b (the previous cell
of the same burst, or zero for a cell with ``c_first``), the product is
``v = a * conj(b) = (aI bI + aQ bQ, aQ bI - aI bQ)``, exact in 25 bits. It is
stored as ``p = sat16((v + 128) >>> 8)`` per component. The product of carrier k
is written to address ``k + 114`` of the memory of the cell's tuner, with I in
bits 31:16 and Q in bits 15:0, with the write in cycle c+4. Every cell on the bus
is written, one write every two cycles during a burst.

Two multipliers serve the four real products, two in cycle c and two in cycle
c+1. The FFT contract keeps cells two cycles apart, so they never collide in a
complete burst.

Known pairs and expected step
-----------------------------

The pairs of symbol 0 are those of the DRM parameters section, ``P =
known_pair_count(mode)`` pairs with upper carrier ``k_j =
known_pair_carrier(mode, j)`` in ascending order and phase step ``known_pair_step
(mode, j)`` in 1024ths of a cycle. They include time references, gain references
and frequency references, and are the same for every occupancy. The step is
rounded to eighths of a cycle, ``q_j = ((step + 64) >> 7) mod 8``.

The rotation by the expected step is ``t = rot(p, q)``:

- by quarter turns, ``q >> 1`` times, with (I, Q) becoming (Q, -I) each time,
- then, for odd q, (I, Q) becomes (I + Q, Q - I).

The odd steps thus carry a gain of the square root of two, and the energy below
uses the same rotated terms, so the ratio is unaffected. t is exact in 18 bits.
The magnitude is ``mag(t) = max(|tI|, |tQ|) + (min(|tI|, |tQ|) >> 1)``, exact.

With R at most 7, every carrier ``k_j + d`` read by a sweep lies inside the
carrier range of every mode and occupancy, so every word read has been written by
the burst.

Coherence test
~~~~~~~~~~~~~~

For a set of terms t, ``S`` is their sum (22 bits signed, exact) and ``E`` the sum
of their magnitudes (22 bits unsigned, exact). The set passes when both of these
hold::

    32 * mag(S) >= (16 + cfg_tref_threshold) * E
    E >= 64

``cfg_tref_threshold`` is read in the cycle in which the test takes its sums. The
threshold runs from a coherence of 0.5 (value 0) to 0.97 (value 15), and the reset
value 8 asks for 0.75. With random 4-QAM data the best of nine offsets reaches
about 0.7 in one symbol in a hundred, while a clean symbol 0 gives 0.9 to 1.

The floor on ``E`` keeps noise from passing as a frame. Products are rounded to
1/256 of the cell product, so noise that rounds each product to at most one LSB per
component gives terms of magnitude at most 2. The largest set (28 pairs, mode D)
then reaches at most 56, and a set below 64 is no evidence of a frame. The sweep
and the frame-start check share this test, so the floor applies to both.

Sweep
-----

A sweep evaluates, for d = -R, ..., +R in that order, the terms
``t_j = rot(p(k_j + d), q_j)`` for j = 0 to P-1, and tests each d. The best d is
the first with the largest ``mag(S)``. The sweep finds the frame when the best d
passes. One engine serves both tuners and reads one word per cycle.

A sweep request of tuner t is raised by a burst event in cycle E (see the frame
sync rules) and is pending from cycle E+2. The engine accepts a pending request in
a cycle s in which it is idle and no cell of that tuner is on the cell bus, fg
first. Mode and R are taken in cycle s. The address of pair j at offset d is formed
in cycle ``s + 1 + (d + R) P + j`` and read in the next cycle. The result reaches
the frame sync in cycle ``W = s + P (2R + 1) + 11``. The engine is busy from s+1 to
W and idle from W+1. A sweep started by an idle engine right after the burst thus
ends with ``W = b + 22 + P (2R + 1)``. One test unit serves the sweep and the
frame-start check, which takes it in cycle b+6 of every ``burst_end``. An offset
test that falls on such a cycle waits one cycle, and W allows for that wait, so it
never moves.

A sweep is abandoned when a cell of its tuner is on the cell bus in any cycle from
s to W. It then gives no result and the engine is idle from the next cycle. A
pending request is also dropped when a cell of its tuner is on the bus. The next
burst overwrites the products, so a sweep must finish in the gap. With the reset
value R = 4 a sweep needs 9P + 22 cycles after ``burst_end``, from 166 in modes A
and B to 274 in mode D. The sweep registers sit behind a clock gate that is open
while the engine is busy, in the accepting cycle and during reset.

Frame-start check
~~~~~~~~~~~~~~~~~

While a burst arrives, the terms of d = 0 are summed as the products come out.
A pointer j starts at 0 with the ``c_first`` cell, and a cell whose carrier equals
``k_j`` of the burst's mode adds ``t = rot(p, q_j)`` and advances j. For a burst
ending with ``burst_end`` in cycle b, the test of these sums (``pass0``) reaches the
frame sync in cycle b+9.

Frame sync
----------

The frame sync acts at three kinds of events per tuner t. A burst event happens in
cycle E = b+9 for every ``burst_end`` of t in cycle b. A sweep result happens in
cycle W. A tuner reset is reset or ``cfg_enable[t]`` low. Register outputs change
at the end of the event cycle and every pulse is high in the next cycle only.

Tuner reset
~~~~~~~~~~~

While reset or ``cfg_enable[t] = 0``, the tuner is not synced, its frame position
and miss flag are 0, its request is dropped, a sweep of it is abandoned, and its
burst events and sweep results are ignored. ``fs_offset`` is kept (cleared by reset
only). ``fs_restart[t]`` is high in the cycle after the first cycle without tuner
reset, so cycle 1 when reset is low from cycle 0.

Active mode
~~~~~~~~~~~

The target mode is ``cfg_mode[t]`` when ``cfg_mode_auto[t]`` is 0. Otherwise it
is ``gc_mode[t]`` when ``gc_locked[t]`` is 1 and the current ``fs_mode[t]`` when it
is not. After a tuner reset, and until the first cell of t is on the cell bus,
``fs_mode[t]`` takes the target in every cycle without a pulse. From then on it
changes only at burst events. The mode must therefore not change in the cycle in
which the tuner's first cell is at the port.

Burst event
~~~~~~~~~~~

At a burst event of t with ``burst_complete``, ``burst_gap``, the burst's symbol
and ``pass0``, the first matching rule applies:

1. The target mode differs from ``fs_mode[t]``: the mode takes the target,
   ``fs_mode_change`` and ``fs_restart`` pulse, and the tuner is not synced
   (frame position and miss 0). No sweep is requested.
2. The burst is incomplete: ``fs_restart`` pulses. Nothing else changes.
3. Complete, not synced: a sweep of t is requested, and the burst's symbol is kept
   as the candidate symbol. ``fs_restart`` pulses when ``burst_gap`` is 1.
4. Complete and synced. ``fs_restart`` pulses when ``burst_gap`` is 1. The
   burst's frame position is ``pos = (fs_frame_pos + skip) mod Ns``, with
   ``skip = (symbol - last_symbol - 1) mod 32`` and Ns =
   ``symbols_per_frame(fs_mode)``, so a gap in ``fft_symbol`` keeps the frame in
   step. If pos is 0 and ``pass0`` is 0 with the miss flag set, sync is lost:
   ``fs_sync_lost`` and ``fs_restart`` pulse, the tuner is not synced, its frame
   position and miss are 0, and a sweep of this burst is requested with its
   symbol as candidate. Otherwise, at pos 0 the miss flag takes ``not pass0``,
   ``fs_frame_pos`` becomes ``(pos + 1) mod Ns`` and ``last_symbol`` the burst's
   symbol.

Loss of sync thus takes two failed checks at frame position 0 in a row.
``fs_frame_pos`` is stable from the first cell of a burst to its ``burst_end``,
because it only changes at events at least nine cycles after the end of a burst.

Sweep result
~~~~~~~~~~~~

When a sweep of t finds the frame with best offset d, ``fs_offset`` takes d and
the pilot tracker adds d carriers to its integrator in the same cycle. When d is
0 the tuner is synced: ``fs_synced = 1``, ``fs_frame_pos = 1``, miss 0,
``last_symbol`` the candidate symbol, and ``fs_restart`` pulses. A sweep that does
not find the frame changes nothing.

Several pulses of one event share their cycle, and a tuner never has a burst event
and a sweep result in the same cycle.

.. list-table:: State per tuner
   :header-rows: 1
   :widths: 26 14 60

   * - register
     - reset
     - use
   * - ``fs_mode``
     - A
     - active mode
   * - ``fs_synced``, ``fs_frame_pos``, miss
     - 0
     - sync state, cleared by tuner reset
   * - ``last_symbol``
     - 0
     - ``fft_symbol`` of the last complete burst while synced
   * - candidate symbol
     - 0
     - ``fft_symbol`` of the burst last requested for a sweep
   * - ``fs_offset``
     - 0
     - offset of the last frame found
   * - fresh
     - 1
     - no cell of the tuner seen since tuner reset

Product memory access
---------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - access
     - cycles
   * - write
     - cycle c+4 for a cell in cycle c, address ``k + 114``
   * - read
     - sweep reads of the tuner being swept, one per cycle, never during a burst
       of that tuner
   * - idle
     - enable low in every other cycle and during reset
