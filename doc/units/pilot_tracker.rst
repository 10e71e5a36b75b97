Frequency-pilot tracker
=======================

The frequency-pilot tracker (``sf_pilot_track``) measures the residual frequency
offset of each tuner on the three frequency pilots and closes a PI loop through
the front end. For every complete burst it multiplies each pilot cell by the
conjugate of the same pilot one symbol earlier, sums the three products, takes
the angle of the sum with a sequential CORDIC and updates the loop. The result is
a 24-bit correction word per tuner. One datapath serves both tuners, because a
complete burst lasts far longer than one update.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - port
     - dir
     - use
   * - cell bus, ``burst_end``, ``burst_end_tuner``, ``burst_complete``,
       ``burst_gap``
     - in
     - from the input stage
   * - ``fs_mode[t]``, ``fs_synced[t]``
     - in
     - tuner context
   * - found pulse and offset d
     - in
     - sweep result of the frame sync
   * - ``cfg_kp_shift[3:0]``, ``cfg_ki_shift[3:0]``
     - in
     - loop gains, read in cycle b+28 of the update
   * - ``corr_valid[t]``, ``corr_word[t][23:0]``
     - out
     - correction word

Correction word
---------------

``corr_word`` is the signed frequency offset of the tuner's signal as the block
sees it, in units of 2^-16 of the carrier spacing (range -128 to +128 carriers).
The front end shifts the tuner's frequency by minus this amount. An integer
offset d found by the frame sync corresponds to ``d * 65536``. Reset clears the
word and the integrator.

Pilot capture
-------------

A cell on the cell bus whose carrier equals ``freq_pilot_carrier(fs_mode[c_tuner],
i)`` is stored as ``cur[i]`` (12-bit I and Q), for i = 0 to 2. ``cur`` is shared by
the two tuners. Each tuner keeps ``prev[t][0..2]``, the mode ``prev_mode[t]`` in
which they were taken and a flag ``prev_valid[t]``.

Update
------

A burst of tuner t ending with ``burst_end`` in cycle b and ``burst_complete = 1``
starts an update. Its inputs are taken in cycle b. The update uses the pilots
when ``prev_valid[t]`` is 1, ``burst_gap`` is 0, ``prev_mode[t]`` equals
``fs_mode[t]`` and ``fs_synced[t]`` is 1. Otherwise it runs with error zero and
only refreshes the word.

Phase step
~~~~~~~~~~

``Z = sum over i of s_i * cur[i] * conj(prev[t][i])``, with each product
``(cI pI + cQ pQ, cQ pI - cI pQ)`` exact and Z exact in 27 bits. The sign s_i is
-1 when ``freq_pilot_phase(mode, i, 1)`` and ``freq_pilot_phase(mode, i, 0)``
differ (by half a cycle, pilots 0 and 1 of mode D) and +1 otherwise, because two
consecutive symbols always differ in parity. One 12x12 multiplier forms the twelve
real products in cycles b+1 to b+12, pilot by pilot, in the order cI pI, cQ pQ,
cQ pI, cI pQ.

In cycle b+13 ``prev[t]`` takes ``cur``, ``prev_mode[t]`` takes the mode of cycle b
and ``prev_valid[t]`` is set. ``prev_valid[t]`` is cleared by reset and by every
``burst_end`` of t with ``burst_complete = 0``. The next burst cannot reach its
first pilot before cycle b+29, so ``cur`` is stable while it is read.

Angle
~~~~~

The CORDIC works on 23-bit signed x and y and a 16-bit angle a in units of 2^-16
cycle, all wrapping. In cycle b+14 it loads ``V = (Z_I >>> 6, Z_Q >>> 6)``, 21 bits
signed. When the real part of V is negative it loads ``-V`` and a = 32768, otherwise
V and a = 0. Iteration i = 0 runs on the loaded values in the same cycle, and
iterations i = 1 to 13 run in cycles b+15 to b+27. When y >= 0 an iteration sets
``x += y >>> i``, ``y -= x >>> i`` (both from the old values) and ``a += atan_i``,
and otherwise the opposite signs. The constants ``atan_i = round(65536 atan(2^-i) / 2 pi)`` are:

8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

The error e is the final a as a signed 16-bit value. It is 0 when the update does
not use the pilots and also when V is zero.

Loop
~~~~

With I the 24-bit integrator, ``sat24`` limiting to [-2^23, 2^23 - 1] and
``rnd(e, k) = (e + 2^(k-1)) >>> k`` for k >= 1 and ``rnd(e, 0) = e`` (17-bit sum,
so it never overflows):

- cycle b+28: the terms ``rnd(e, cfg_ki_shift)`` and ``rnd(e, cfg_kp_shift)`` are
  formed, so both gains are read in this cycle
- cycle b+29: ``I = sat24(I + rnd(e, cfg_ki_shift) + F)``
- cycle b+30: ``corr_word = sat24(I + rnd(e, cfg_kp_shift))``, using I after the
  update of cycle b+29
- cycle b+31: ``corr_valid[t]`` high for one cycle with the new word

The shifts round rather than floor. A floor would turn the CORDIC's residual of a
few units at zero offset into a steady walk of the integrator.

F is ``d * 65536`` when a sweep result of tuner t with best offset d finds the frame
in the same cycle, and 0 otherwise. A sweep result in any other cycle updates I
alone, ``I = sat24(I + d * 65536)``. The word changes only with ``corr_valid``.

The error is taken in cycles per symbol and applied as carrier spacings. That
drops the factor Tu / (Tu + Tg) of the mode, which only scales the loop gains, and
the loop still settles at zero error. While a tuner is not synced the integrator
changes only with integer offsets, and ``corr_valid`` still pulses once per
complete burst.
