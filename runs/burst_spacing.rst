Burst spacing: the input stage's 32-cycle rule and the layouts on it
======================================================================

The interface specification's cell stream keeps the last cell of a burst and the first cell of the same
tuner's next burst at least 32 cycles apart, and makes a burst that breaks this incomplete. The input stage
had no such rule. Two faults followed from it, in the RTL of every configuration (rtl/ and lp/rtl; s125
takes the base's input stage):

- A burst that started less than 32 cycles after its tuner's last burst was taken as complete. It was
  counted, gave a correction word and kept the tuner from restarting (review row P38).
- A first cell of a tuner less than 26 cycles after its complete burst reloaded the cell store's read base,
  label and validity, and the contexts of the gain reference and frequency interpolator, while that burst's
  last cells were still in the pipeline. They left valid with another symbol's cells or label (P39).

Fix
---

Each tuner now has a count in the input stage, loaded with 31 at every cell of the tuner at the port and
counting down to 0. A cell at Kmin is flagged ``c_first`` only when the count has run out (input stage
section, Port registers), so a burst closer than 32 cycles starts with ``burst_ok`` low and ends incomplete,
and no unit takes per-burst state at its first cell. Every unit's pipeline holds a burst's cells for less
than 32 cycles, so each cell leaves with its own burst's decision, cell, estimate and label (cell store
section, Output validity). The model flags its first cells the same way. Ten flops in the base; in LP the
two counts have a clock gate of their own, which opens on a cell and while a count runs.

Tests
-----

Three parts at the end of the ``reset_core`` run, written by the model's generator, since A1 and LP already
have twelve runs. Each part was run alone with the rest of its run on the RTL before the fix (commit
0d32126), by a scratch copy of the generator, and failed with its own symptom. Cycles count from the first
cell of the complete burst named.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - fault
     - part
     - first mismatch before the fix
   * - P38
     - fg in mode A, the next symbol's whole burst 27 cycles after the last cell
     - cycle 509: fg carrier -114 of the close burst leaves valid (``msc_symbol`` 7) where the model
       restarts fg; at cycle 972 ``corr_word_fg`` takes a new word. 498 output and 3 correction-word
       mismatches in all.
   * - P39, input B
     - bg in mode B, the next symbol's whole burst 17 cycles after the last cell (L = 412)
     - cycle 432: bg carrier 100 leaves with its own cell and estimate but ``msc_symbol`` 5 against 4, and
       carriers 101 to 103 the same.
   * - P39, input A
     - bg in mode B, a bg cell at Kmin two cycles after bg's complete burst in place of fg's first cell
     - cycle 422: bg carrier 95 leaves with the next symbol's carrier 95, (0x0FA, 0xE60) against
       (0xE43, 0x20A); carrier 96 the same, and carriers 97 and 98 never leave valid.

The whole ``reset_core`` run fails on that RTL with 505 errors, on the base and on LP. With the fix each part
and the run pass on the base and LP. The run grows from 105,735 to 130,539 cycles, and the base's bench from
951,252 to 976,056 cycles (2.6 %). Every other case stays byte for byte except ``cut_bursts``, whose next
bursts follow cut ones by 2 to 30 cycles and are now incomplete (54,530 cycles, 9,797 output cells).

Function checks on the fixed RTL
--------------------------------

- ``make s125-unit-compare`` now passes on all twelve runs: with no first cell for a close burst, the gain
  reference's queue is never cleared while a cut burst's pilots wait, which caused the port differences
  that kept it failing.
- ``make s125-lockstep``, ``make s125-lockstep-negative``, ``make s125-lockstep-cut-negative`` (caught from
  cycle 17,283), ``make lp-lockstep`` and both ``lp-lockstep-negative`` checks pass on commit c59c08a, before
  the new parts, and again inside each sign-off below with them.

Layouts
-------

One new synthesis and layout of each configuration from commit e9c5014, the base's pins at their released
places, with the flow's settings unchanged. The ECO revision is one round of the scripted ECO on the new
base, and A1 the scripted metal patch on it. Flow figures at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - configuration
     - DEF (sha256)
     - global route setup, hold
     - routed setup, hold (fast)
     - ECO
   * - base, 8.81 ns
     - 70e88882...
     - +0.784, +0.150 ns, no overflow
     - see sign-off
     -
   * - ECO, 8.474 ns
     - fffbacaf...
     -
     - +0.184, +0.069 ns before and after the round
     - 1 round, 2 cells added
   * - LP, 8.474 ns
     - b0d0a0b1...
     - +0.841, +0.150 ns
     - +0.399, +0.075 ns
     - final round, 2 cells added
   * - s125, 8.0 ns
     - c294e21a...
     - +0.043, +0.104 ns
     - +0.054, +0.087 ns
     - final round, 3 cells added
   * - cr, 8.474 ns
     - 2453ef68...
     - +0.296, +0.102 ns
     - +0.347, +0.068 ns
     - final round, 18 cells added

A1's patch script had named three decode nets and read one form of the alarm logic. On the new netlist it
stopped, so it now finds the address-decode nets by evaluating the fan-out of the word-address registers
(either polarity, the nearest to the group), reads tuner 1's alarm logic in its new form (a21o of a
nand2b, an and2 and a nor3, whose reset is checked to share its root with tuner 0's), and feeds tuner 0's
NOR input instead of its register's D pin, whose net reaches Metal4. It moves 70 pins on 22 spares of
groups 3_7, 4_7 and 5_8 and reroutes 50 nets (35 whole, 15 tapped) on Metal2 and Metal3. A1's DEF is
e189f19d....

.. image:: images/spaced_base_cells.png

The pictures of LP, s125 and cr are images/spaced_lp_cells.png, images/spaced_s125_cells.png and
images/spaced_cr_cells.png.

Sign-offs
---------

Each configuration was signed off with ``make signoff SIGNOFF_CONFIGS=<name> SIGNOFF_FLAGS=--record`` in a
clean clone of the commit named, whose build folder was seeded with the layout runs above. No stage whose
inputs were unchanged ran again, and each DEF is the one in the table above. The rows of runs/signoff.csv
come from these runs.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 12 12 10 18

   * - configuration
     - commit
     - verdict
     - setup, slow
     - hold
     - power
     - IR drop
   * - base
     - 66359b3
     - SIGNOFF PASS, 29 passed
     - +0.575 ns
     - +0.050 ns
     - 53.7 mW
     - 0.067 %
   * - LP
     - 66359b3
     - SIGNOFF PASS, 29 passed
     - +0.579 ns
     - +0.065 ns
     - 25.0 mW
     - 0.109 %
   * - ECO revision
     - 51afe3b
     - SIGNOFF PASS, 30 passed
     - +0.239 ns
     - +0.050 ns
     - 55.8 mW
     - 0.070 %
   * - cr
     - 51afe3b
     - SIGNOFF PASS, 29 passed
     - +0.350 ns
     - +0.067 ns
     - 56.2 mW
     - 0.124 %
   * - s125
     - 51afe3b
     - SIGNOFF PASS, 29 passed
     - +0.067 ns
     - +0.086 ns
     - 61.7 mW
     - 0.114 %
   * - A1
     - 51afe3b
     - SIGNOFF PASS, 30 passed
     - +0.575 ns
     - +0.050 ns
     - 53.7 mW
     - 0.067 %

Own checks of the base, all passing in the same run: four-state reset, scan flush (16 chains, 7,927 flops),
floorplan and spare grid (79 groups, farthest register 0.94 pitches), utilization (53.9 % routed), clock
report and its negative, final timing with the flow's parasitics (+0.762 ns at 8.81 ns, +0.426 ns at 8.474
ns), the base at 8.474 ns on sign-off's parasitics (setup +0.238 ns, hold +0.059 ns), slot pins, and the decap budget (droop 6.2 %, upper band 11.9 % taken alone). Mutants: 27 of 30 and 18 of 20,
with the five survivors that the testbench section traces. Coverage 99.7 % of lines, 98.3 % of branches.

::

   PASS  equiv        6 of 6 items passed, 544 s
   PASS  slack        30 of 30 items passed, 753 s
   PASS  gatesim      22 of 22 items passed, 1956 s
   PASS  drc          3 of 3 items passed, 3328 s
   PASS  lvs          12 of 12 items passed, 3772 s
   SIGNOFF PASS sardinia_fac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

LP's own checks all pass: lock-step with the base on all twelve runs and ``cut_bursts`` (13 passed), the gate
report (7,831 of 7,931 core flops behind 169 gates), four-state reset, scan flush (16 chains, 7,931 flops),
floorplan and spares (farthest register 0.96 pitches), utilization (53.8 % routed) and clock report before
the sign-off, and after it idle power, views, slot and decap budget. Mutants 28 of 30 and 17 of 20, with the
five survivors that the testbench section traces, coverage 99.6 % of lines and 97.5 % of branches.

The clone's build folder had been seeded with an earlier session's build, whose base and ECO revision
came from the RTL before these faults were fixed. ``make lp-idle-power`` rebuilds the ECO revision only
when its key moves, and ``make lp-slot`` makes the base's views only when none exist, so the first idle
run measured the old ECO revision (34.66 mW) and the slot check would have read the old base's views. Both
ran again after the new base and ECO revision were copied in and the old views removed:

::

   IDLE POWER PASS: 4.79 mW against 34.46 mW, ratio 0.139 (at most 0.5)
   slot: outline 2733.6 x 1708.56, 432 pins, 77 TopMetal1 stripes, antenna figures differ on 389 pins
   (reported in the integration notes), 0 differences
   block                        24.97      176.3   154343    5280.1      33.4    2.8

A build from an empty folder, as in CI or a release, has no such stale files.

The ECO revision's own checks all pass in its run: the ECO round with its touched count (2 of 72,311
cells), equivalence of the ECO netlist with the base's, scan flush (16 chains, 7,927 flops), floorplan and
spares, utilization (53.9 % routed) and clock report.

cr's own checks pass in its run: its placement checks, floorplan and spare check (85 groups, farthest
register 0.77 pitches), outline negative, pin table, four-state reset, scan flush, utilization (60.1 % at
the floorplan, 61.5 % routed), clock report, views with their comparison, power sources, IR drop with every
second rail (0.134 %) and the decap budget (droop 8.7 %, upper band 13.1 % taken alone). Its density run
was stopped after 16 minutes, when two sign-offs and the bench beside it had left 4 GB of memory, and was
not run again; the step is marked FAIL in the run's summary for that reason.

s125's own checks all pass in its run: lock-step with the base on every run and its wrong copy failing on
``cut_bursts``, four-state reset, scan flush (16 chains, 8,148 flops), floorplan and spares, utilization
(54.6 % routed), clock report, and after the sign-off its views with their comparison, the slot against the
new base (0 differences, 432 pins), power sources (VDD 387, VSS 396) and the decap budget (droop 6.6 %).
Mutants 27 of 30 and 18 of 20, coverage 99.7 % and 98.4 %.

A1's run passes its patch, four-state reset on A1's RTL, scan flush with the two new scan cells, floorplan
and spare check with the used spares, utilization and clock report, and in the sign-off its frozen layers
(nothing from Via3 up changed), goals (50 nets rerouted, no cell touched) and equivalence against A1's own
synthesis, which on this netlist decides every register. ``make a1-masks`` lists four masks: Metal2, Via1,
Via2 and Metal3. Mutants 28 of 30 and 18 of 20 on A1's RTL, coverage 99.7 % and 98.3 %. The timing of the
patched paths alone (``make a1-patch-timing``) and A1's views were not run; the sign-off's timing covers
every path.

::

   PASS  frozen       13 of 13 items passed, 649 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 440 s
   SIGNOFF PASS sardinia_fac_a1: 30 passed; not applicable: rebuilt, levels, faults, record

.. image:: images/spaced_a1_patch.png

The density runs of LP, s125 and cr (``make lp-density``, ``make s125-density``, ``make cr-density``) ran
afterwards alone, side by side, on the signed-off GDS. Each fails only the chip's TopMetal2 rule::

   FAIL  drc          3 of 4 items passed, 2418 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1134.96, 905.31) in sardinia_fac

(cr's; LP and s125 the same at (1366.80, 854.28)).

Not run on these layouts: a release run of all six from one commit, the density rules on the base, the ECO
revision and A1, the comparison of the base's, ECO revision's and A1's views with release 1.2's scripts, and A1's
views and patched-path timing.

The test command, ``bash .ci/run`` with CI=true and an empty HOME on a clean clone of commit 6a93d26, gave
13 passed, 0 failed in 30 minutes beside the last two sign-offs. Later commits change records and the README
only.
