Guard-interval correlator
=========================

The guard-interval correlator (``sf_guard_corr``) finds the robustness mode and the
symbol timing of each tuner from its sample stream. It tests the four modes at
once. For every sample and every mode it updates a running correlation of the
sample with the sample one useful period earlier, summed over one guard length,
and a running energy over the same samples. It normalizes the correlation in the
log domain, keeps the peak of each mode over a window of 1,280 samples and decides
at the end of every window. One datapath serves both tuners, because the sample
bus carries one sample at a time, and every state below exists once per tuner.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - port
     - dir
     - use
   * - ``s_valid``, ``s_tuner``, ``s_i/q[15:0]``
     - in
     - sample bus
   * - ``cfg_guard_threshold[3:0]``
     - in
     - decision threshold, read at each decision
   * - ``gdl_<t>_en/we/addr[8:0]/wdata[63:0]``, ``gdl_<t>_rdata[63:0]``
     - out, in
     - delay line of tuner t (fg, bg)
   * - ``gc_mode[t][1:0]``, ``gc_locked[t]``, ``gc_timing[t][10:0]``
     - out
     - decision of tuner t

Samples and delay line
----------------------

Each sample is rounded to 8 bits per component, ``r = sat8((s + 128) >>> 8)``,
where ``>>>`` is the arithmetic shift right (floor) and ``sat8`` limits to
[-128, 127]. The delay line of the tuner holds the last 1,280 rounded samples in
320 words of its 512x64 memory. Sample position ``pos`` (0 to 1279) counts the
tuner's samples modulo 1280 from reset. The sample at position ``pos`` is lane
``pos mod 4`` of word ``pos / 4``, and lane l occupies bits ``16l+15:16l`` with I
in the upper byte and Q in the lower byte.

The tuner's ``fill`` counts its samples since reset and stops at 1280. The sample
n lags back, ``r(n - lag)``, is taken as zero while ``fill < lag``. The running
sums below are then exact from the first sample, whatever the memory held at
reset.

Mode constants
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - mode
     - Tu
     - Tg
     - Tg + Tu
     - phase period Ts
     - phase counter
   * - A
     - 1152
     - 128
     - 1280
     - 1280
     - ``phase_ab``
   * - B
     - 1024
     - 256
     - 1280
     - 1280
     - ``phase_ab``
   * - C
     - 704
     - 256
     - 960
     - 960
     - ``phase_c``
   * - D
     - 448
     - 352
     - 800
     - 800
     - ``phase_d``

Running sums
------------

For the new sample x = r(n) of a tuner and each mode m, with A = r(n - Tu),
B = r(n - Tg) and C = r(n - Tg - Tu):

- ``P_m += (x * conj(A) >>> 4) - (B * conj(C) >>> 4)``
- ``E_m += (|x|^2 >>> 4) - (|B|^2 >>> 4)``

A complex product ``X * conj(Y)`` of 8-bit values is ``(Xi Yi + Xq Yq, Xq Yi -
Xi Yq)``, exact in 17 bits, and the shift applies to each component. The product
retired at sample n is the one added at sample n - Tg, shifted the same way, so
``P_m`` stays exactly the sum of ``r(j) conj(r(j - Tu)) >>> 4`` and ``E_m`` the sum
of ``|r(j)|^2 >>> 4`` over the last Tg samples. ``P_m`` (I and Q) and ``E_m`` are
21-bit registers that wrap modulo 2^21. Their true values fit (at most 352 x 2048
in magnitude), so the wrap never shows. Reset clears them.

Metric
~~~~~~

After the update of mode m:

- ``M = max(|P_I|, |P_Q|) + (min(|P_I|, |P_Q|) >> 1)``, unsigned, exact.
- ``L(v)`` is a base-2 logarithm in 64ths. For v >= 1, with e the position of
  the leading one (0 to 20) and f the six bits below it
  (``f = ((v << 6) >> e) mod 64``), ``L(v) = 64 e + f``. ``L(0) = 0``.
- ``N = L(M) - L(E_m)`` (12 bits signed), and ``N = -2048`` when M is zero.

A correlation equal to the energy gives N near 0, and each halving of the
normalized correlation lowers N by 64. The fine fraction matters for timing,
because the first sample that reaches the plateau of N takes the peak.

Peaks and window
~~~~~~~~~~~~~~~~

Each tuner has three phase counters, ``phase_ab`` modulo 1280, ``phase_c`` modulo
960 and ``phase_d`` modulo 800, cleared by reset and advanced by one after every
sample of the tuner. Each mode keeps a peak ``peak_N`` and its ``peak_phase``.
When ``N > peak_N`` (strictly), the peak takes N and the sample's value of the
mode's phase counter. The window is the 1,280 samples from ``phase_ab = 0`` to
``phase_ab = 1279``. Modes C and D therefore see one and a third and one and a
half symbols per window, while their timing stays on their own period.

Decision
~~~~~~~~

After the sample with ``phase_ab = 1279`` the tuner decides:

- ``best`` is the mode with the largest ``peak_N``, the lowest mode on a tie.
- The window passes when ``peak_N[best] + 8 * cfg_guard_threshold >= 0``, so the
  threshold is in eighths of an octave below a normalized correlation of one.
  The reset value 8 asks for about 0.5.
- ``timing = peak_phase[best] + 1``, or 0 when that equals Ts of ``best``. It is
  the phase of the first sample of a symbol (the peak falls on the last sample of
  the guard's copy).

The lock state is ``gc_mode``, ``gc_locked``, ``gc_timing``, a candidate mode
with a valid flag and a miss flag. The rules below apply in this order, the first
that matches:

1. Pass, locked and ``best == gc_mode``: ``gc_timing = timing``, miss and
   candidate cleared.
2. Pass and a valid candidate equal to ``best``: ``gc_mode = best``,
   ``gc_locked = 1``, ``gc_timing = timing``, miss and candidate cleared.
3. Otherwise the candidate becomes ``best`` (valid) on a pass and is cleared on a
   fail. If locked, a set miss flag unlocks (``gc_locked = 0``, miss cleared),
   and a clear one is set.

So a mode locks after two passing windows in a row with the same best mode, and a
locked mode is dropped after two windows in a row that do not confirm it. A
different mode that passes twice in a row takes over directly. Every peak then
returns to ``peak_N = -2048``, ``peak_phase = 0``. Reset values are
``gc_mode = A``, ``gc_locked = 0``, ``gc_timing = 0``.

Schedule
--------

A sample on the bus in cycle 0 starts a 16-cycle schedule. The next sample
(either tuner) can be on the bus in cycle 16, and the tail of the pipeline then
overlaps its first cycles without sharing a resource.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - cycle
     - action
   * - 0
     - sample rounded and held, address of the first read formed
   * - 1
     - ``|x|^2`` in the multiplier
   * - 1 to 12
     - reads in the order mode A, B, C, D, each as B, C, A (read i in cycle i+1)
   * - 13
     - write of the word when the sample is lane 3, then ``pos`` and ``fill``
       advance
   * - 4 to 15
     - one complex product per cycle for the read issued three cycles earlier
       (``B conj(B)``, ``B conj(C)``, ``x conj(A)``)
   * - 8, 11, 14, 17
     - ``P_m`` and ``E_m`` updated for modes A, B, C, D
   * - 12, 15, 18, 21
     - peak of modes A, B, C, D updated, and the phase counters advance in cycle
       21
   * - 22, 23
     - decision after the last sample of a window. ``gc_*`` change at the end of
       cycle 23 and show the new values from cycle 24.

The memory of the sample's tuner sees 12 reads and at most one write per sample,
and is idle (enable low) in every other cycle. The word written in cycle 13 holds
the three previous samples and this one. A read of the tap Tg + Tu = 1280 returns
the sample that the same lane held 1,280 samples ago, because the word of the
current position is only rewritten in cycle 13 of its fourth sample.

Clock gating
------------

The running sums and the peaks of each tuner sit behind their own clock gate, open
only in the cycles that update them and while reset is high. Each tuner's sums
form a ring of four entries that shifts by one entry per mode update, so the
adder always takes the head of the ring and no read multiplexer is needed.
