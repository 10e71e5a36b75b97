Gain reference and time interpolation
=====================================

The gain-reference unit (``sf_gain_ref``) divides every gain-reference cell by its known value, keeps the
latest pilot estimates of each grid carrier in the tuner's gain-reference memory (``gr_fg`` or ``gr_bg``) and
interpolates them linearly in time. It hands one time-interpolated value T(n, j) per grid carrier j of the
output symbol n to the frequency interpolator. The unit sits in ``sf_estimator`` with the frequency
interpolator and the cell store.

Cells of symbol n+4 enter while symbol n leaves. A grid carrier is a carrier of the gain-reference pattern,
that is k = k0 + x i for an integer i, with x and k0 from the DRM parameters section. Kmin and Kmax are grid
carriers in every mode and occupancy, so the grid index of carrier j is g = (j - Kmin) / x, counted from the
lowest carrier of the occupancy in use. A carrier j carries a pilot in the symbols with frame position s where
(j - k0) / x = s (mod y). We write y as P, the pilot period.

Division by the known value
---------------------------

Every cell on the cell bus passes through a four-stage division pipeline (PH1, PH2, ROM, MUL), one stage per
cycle. Only cells of a burst of the cell store's burst check at gain-reference positions of the incoming
symbol produce a pilot estimate. Unused carriers (mode D carrier 0) never do. The mode and occupancy are the
burst's, latched at its first cell as the cell store section describes. The frame position s of the incoming
symbol is ``fs_frame_pos`` of the tuner, read in the cycle in which the cell is on the cell bus.

The phase theta in 1024ths of a turn is chosen in this order of precedence:

#. s = 0 and k is a time-reference carrier: the time-reference phase.
#. k is a frequency-pilot carrier: the frequency-pilot phase, with the mode D rule for odd symbols.
#. Otherwise the gain-reference phase (4 Z256[n, m] + p W1024[n, m] + p^2 (1 + s) Q1024) mod 1024, with n, m
   and p as defined in the DRM parameters section. All terms are taken modulo 1024, and p is a signed integer
   in -18 to 53.

The cell is boosted (amplitude 2) when ``gain_boosted(mode, occupancy, k)`` is true and rule 3 applies.
Every other reference has amplitude sqrt(2).

The unit phasor comes from a quarter-wave table of 257 entries

  Q[i] = floor(2^12 / sqrt(2) * cos(2 pi i / 1024) + 1/2),   i = 0 to 256,

so that Q[0] = 2896 and Q[256] = 0. With theta = 256 a + i (a = 0 to 3, i = 0 to 255), the magnitudes are
M1 = Q[i] and M2 = Q[256 - i]. For a boosted cell both are replaced by (M * 181 + 128) >> 8 before the signs
are applied. The cosine C and sine S of theta are then:

.. list-table::
   :header-rows: 1

   * - quadrant a
     - C
     - S
   * - 0
     - M1
     - M2
   * - 1
     - -M2
     - M1
   * - 2
     - -M1
     - -M2
   * - 3
     - M2
     - -M1

The pilot estimate P = P_I + j P_Q is the cell multiplied by the conjugate phasor, rounded half up to 16 bits:

  P_I = (c_I C + c_Q S + 256) >> 9

  P_Q = (c_Q C - c_I S + 256) >> 9

Here ``>>`` is an arithmetic shift (floor) of the exact integer result. P is 8 c / R for the reference value R,
within the table's rounding. Every magnitude stays within 16,385, so P never saturates and every later sum
stays inside 16 bits. The gain-reference memory stores P as one 32-bit word, P_I in bits 31:16 and P_Q in
bits 15:0.

Pilot memory
------------

Each grid carrier keeps its latest S pilot estimates, S = 2 in modes A, B and D and S = 3 in mode C. The
pilot that arrives in burst b (counted from the restart as in the cell store section) goes to slot

  slot(b) = floor(v / P),   v = b mod (P S),

so that consecutive pilots of one carrier take consecutive slots modulo S. The word address is

  address = B(slot) + g,   B = 0 and 256 in modes A, B and D,   B = 0, 160 and 320 in mode C.

The largest occupancy uses 232, 412, 423 and 358 words in modes A to D.

For the output symbol n = b - 4 and grid carrier j, let d = (s(n) - r(j)) mod P, where s(n) is the frame
position of symbol n and r(j) = ((j - k0) / x) mod P. The earlier pilot E is that of symbol n - d, and for
d > 0 the later pilot L is that of symbol n - d + P. Their slots follow from v with the formula above.

The pilot that arrives with symbol n+4 belongs to the carriers with d = 1 in mode A, d = 2 in modes B and D,
and d = 0 in mode C. Only in mode A is it needed for symbol n, as the later pilot L. There it is taken from
the division pipeline (bypass) and not read from the memory. In modes B and D it replaces the slot of symbol
n - 2, which is the E of the same carrier, so the write must follow that read.

Time interpolation
------------------

  T(n, j) = E + ((w(d) (L - E) + 128) >> 8)

The difference L - E is 17 bits wide, and it is forced to 0 when d = 0. The result lies between E and L,
so it needs no saturation. The weights are the later pilot's share d / P in units of 1/256:

.. list-table::
   :header-rows: 1

   * - mode
     - P
     - w(0)
     - w(1)
     - w(2)
     - w(3)
     - w(4)
   * - A
     - 5
     - 0
     - 51
     - 102
     - 154
     - 205
   * - B, D
     - 3
     - 0
     - 85
     - 171
     -
     -
   * - C
     - 2
     - 0
     - 128
     -
     -
     -

Each tuner has its own time-interpolation datapath (stages T1 and T2), because bursts of the two tuners may
follow each other back to back with different schedules.

Access schedule
---------------

The memory port is shared by reads and writes, and a read always takes it before a write. Every grid carrier
j of the burst owns the port cycles from t + 2 on, where t = a(j) + Lambda, a(j) is the cycle in which cell j
is on ``fft_*`` and Lambda is the schedule lag of the mode. Read data of a request in cycle c is used in cycle
c + 2, and the first read's data is held in a capture register.

.. list-table::
   :header-rows: 1

   * - mode
     - cycles per grid carrier
     - t + 2
     - t + 3
     - write of the arriving pilot
   * - A
     - 8
     - read slot 0
     - read slot 1
     - t + 6
   * - B
     - 4
     - read E
     - read L if d > 0
     - t + 4
   * - C
     - 4
     - read E
     - read L if d > 0
     - t + 3 (d = 0)
   * - D
     - 2
     - read E
     - read L if d > 0
     - t + 7

In mode A both slots are read at fixed addresses, because with Lambda = 0 the schedule starts in the cell-bus
cycle, before d is known. That cycle also comes before the burst's context is latched, so there the schedule
takes the mode and Kmin from the cell bus. T1 then picks E and L from the two reads and the bypass. In mode D
every carrier is a grid carrier, and three consecutive carriers need 5 reads and 1 write, the full port. The
write goes to cycle t + 7, the spare cycle of the carrier two grid steps up, whose distance is 0. Near Kmax
that cycle lies after the burst's schedule and is free as well. T1 runs in cycle t + 5 and T2 in cycle t + 6,
which puts T(n, j) in the tuner's window register at the end of t + 6.

The lag pads every mode to the timing of mode A with four taps. With H = floor(FI_TAPS / 2) it is
Lambda = 16 - 2 H x:

.. list-table::
   :header-rows: 1

   * - FI_TAPS
     - A
     - B
     - C
     - D
   * - 4
     - 0
     - 8
     - 8
     - 12
   * - 2, 3
     - 8
     - 12
     - 12
     - 14

Arriving pilots wait for their write, and in mode A for the bypass, in a queue of three per tuner. With
Lambda = 0 the queue is skipped and the pilot goes straight from the division pipeline to T1 and to the
write. No schedule reaches a cycle before the burst, so the memories need no fetch in the gap between bursts.

Pipeline of the 125 MHz speed grade
-----------------------------------

At 8.0 ns the phasor lookup with its boost scaling, the phase sum and the products of the pilot estimate do
not each fit in a cycle. The speed grade's own copy of the unit (s125/rtl/sf_gain_ref.sv) therefore splits
the division into seven stages, each carrying the pilot flag and the tuner with its data:

=====  ===========================================================================================
Stage  Holds
=====  ===========================================================================================
PH1    position p, p^2, (1 + s) Q1024, W1024, Z256, override phase, boost flag, cell
PRD    p W1024 and p^2 (1 + s) Q1024, each modulo 1024
PH2    theta
LUT    the two quarter-wave magnitudes, quadrant, boost flag
ROM    C and S after boost scaling, the cell's operands with their signs
MUL    the four 26-bit products
SUM    P_I and P_Q
=====  ===========================================================================================

A pilot enters the queue three cycles later than in the base, and the schedule does not change. The wait in
the queue, from the pilot estimate to its write or to the bypass, shortens by three cycles in every mode:

==========================  ====  ====  ====  ====
FI_TAPS = 2 or 3            A     B     C     D
==========================  ====  ====  ====  ====
base                        8     10    9     15
speed grade                 5     7     6     12
==========================  ====  ====  ====  ====

Every output is therefore the base's in every cycle, and the latency stays 26 cycles. With FI_TAPS of 4
and more mode A has no lag, and a pilot is needed four cycles after its cell, so the speed grade's copy
stops at elaboration for those values. The block is built with FI_TAPS = 2.

The lock-step comparison of the speed grade beside the base (``make s125-lockstep``) finds no output
differing in any cycle of the eleven bench runs and of ``cut_bursts``. That case, written by the model's
generator, cuts bursts of both tuners at four places in every mode, one cut just after a gain pilot, and sends
the same tuner's next burst 2 to 30 cycles after the cut one's last cell. The interface specification's
cell stream rules make both bursts incomplete, so each tuner restarts and syncs again. The comparison counts
an unknown bit on either side as a difference, in every output and every cycle.

The same runs compare the two copies at the unit's own ports (memory requests and grid data, four states),
and ``make s125-unit-compare`` finds no difference in any of the twelve runs.

``make s125-lockstep-cut-negative`` runs ``cut_bursts`` on the wrong copy s125/lockstep/stray_pilot_kept.patch,
which takes the pilot flag from every cell on the cell bus and never clears the queue at a tuner's first
cell. In ``cut_bursts`` the cells outside a burst include those of the bursts that each source sends in its new
mode before the mode change acts. Their pilots stay in the queue, and ``msc_est_i``, ``msc_est_q`` and
``msc_csi`` differ from cycle 17,283 on.

Pilots and schedule events come from the same cells, those of a burst of the burst check, and every pilot
is taken by the write of its own grid carrier. A burst's last write comes at most 21 cycles after its last
gain pilot (mode D, Lambda = 14 and the write at t + 7), and the same tuner's next first cell comes at
least 32 cycles after its last cell, because the input stage gives no first cell to a burst that comes
sooner (input stage, Port registers). Every first cell therefore finds the queue empty, and its clear
changes no write. The clear is
kept because it would put the queue back in step at a tuner's first cell should a word ever be lost or
gained.
