Stream faults: RTL, tests and new layouts
==========================================

Six faults of the cell stream were found in the RTL that every configuration shares (rtl/, lp/rtl and
s125's gain reference). Each showed at the ports of the base, A1, LP and s125. This record gives the
fix of each, the bench part that shows it, the function checks on the mended RTL and the new layouts.
The review table lists them as P32 to P37.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - fault
     - cause
     - fix
   * - undefined occupancy (P32)
     - ``gain_boosted()`` looked up the raw occupancy field and found no boosted edge for a value that the
       mode does not define, while the carrier range fell back to occupancy 3.
     - The generated lookup falls back to occupancy 3 (model/gen_rtl_tables.py). The count still restarts
       on any change of the field.
   * - silent input (P33)
     - With S = E = 0 the coherence test read 0 >= 0 and passed, in the sweep and the frame-start check.
     - The test also needs E >= 64 (time-reference section, Coherence test), in the RTL and the model. One
       flop in each copy.
   * - occupancy change at the least burst spacing (P34)
     - The cell store, gain reference and frequency interpolator took their context 31 cycles after a
       tuner's last cell, the very cycle of a first cell 32 cycles later.
     - The input stage puts ``c_mode`` and ``c_occupancy`` on the cell bus, and the three units latch them
       at the burst's first cell. Five flops on the bus.
   * - stray cell of the other tuner (P35)
     - The cell store wrote any cell of tuner t at the base of t's last burst plus the cell's place in the
       other tuner's burst.
     - The cell store's burst check follows bursts by tuner and range. Only a burst's own cells are written
       and enter the estimator's stream, and the gain reference takes its pilots from that stream.
   * - early cell drops a read (P36)
     - A write and a read of one tuner in one cycle gave the cell memory to the write.
     - The read takes the port, and the broken burst's write is dropped.
   * - breaks after Kmax (P37)
     - The burst check did not know a burst's range, so a cell after ``c_last`` or a missing cell after the
       latched Kmax counted as a break.
     - Each burst ends at the Kmax of the occupancy latched at its first cell. Cells beyond it or outside a
       burst break nothing. Twelve flops.

Tests
-----

Each fault has a part in an existing bench run, written by the model's generator, since A1 and LP already
have twelve runs. The model needed two changes: the energy floor of the coherence test, and a restart of the
count on any change of the occupancy field, which the RTL already made. Every other case stayed byte for
byte, and A1's cases patch applies unchanged.

Each part was run on the RTL before the fixes, alone with the rest of its run, by a scratch copy of the
generator. Cycles count from the named burst's first cell.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - fault
     - run, part
     - first mismatch before the fix
   * - P33, synced
     - ``acquisition``, silent bg
     - cycle 221,798: bg carrier 38 leaves where the model has lost sync and restarted bg at 221,796
   * - P33, sweeps
     - ``acquisition``, fg on zero cells and weak noise
     - cycle 217,321: ``corr_word_fg`` 0xFE0000 (-2 carriers) where the model leaves it at +2
   * - P32
     - ``restart``, occupancy 0 in mode D
     - cycle 95,762: bg carrier -44, ``msc_est`` (-2391, -4634) against (-1691, -3277), a ratio of 1.414
   * - P34
     - ``restart``, occupancy 5 seen five cycles after the last cell
     - cycle 334: bg carrier -69 leaves valid where the model has no output
   * - P35
     - ``reset_core``, a cell tagged bg in an fg burst
     - four bg bursts later: carrier -14 leaves with the stray cell's value (-248, 684) against (429, -167)
   * - P36
     - ``reset_core``, cells one cycle early from carrier -60
     - cycle 94: fg carrier -69 leaves with (456, -83) against (356, -537)
   * - P37
     - ``reset_core``, a cell of carrier 70 after a mode C burst, and an occupancy write inside a mode A burst
     - bg's cells 62 to 64 (cycles 288 to 292), and 95 and 96 (212, 214), never leave valid

With the fixes, every run passes on the base, A1, LP, s125 and cr. The three changed runs grew the bench by
35,533 cycles (908,589 to 944,122, 3.9 %).

Function checks on the fixed RTL
--------------------------------

Sign-off's function checks with ``--only lock,design,bench,coverage,mutants`` on commit 0c8d37b:

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - lines, branches
     - mutants, all and control
   * - base
     - 15 of 15
     - 99.67 %, 98.28 %
     - 26 of 30, 17 of 20
   * - LP
     - 16 of 16
     - 99.62 %, 97.45 %
     - 28 of 30, 18 of 20

The base's new survivors are all in the fixed cell store: the break on a missing next cell
(``'expected_cell && !c_first'`` stuck at 1), bg's context occupancy loaded outside its first cell, and the
count that now only holds the stream's clock gate open.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - base at 8.81 ns
     - cells
     - registers
     - area (um2)
   * - before the fixes (commit bd5b1ad)
     - 60,266
     - 7,899
     - 2,183,162
   * - after (commit 0c8d37b)
     - 59,903
     - 7,917
     - 2,179,531

Pins of the new base
--------------------

The first layout of the fixed base, with the pin step of release 1.4 (each pin constrained to its edge
only), moved 348 of the 430 signal pins: ``make slot-pins-check`` failed on its DEF (``axi_clk`` at x =
2447.52 um against the released 2462.88 um). The chip is built around the released abstract, so the base now
places every signal pin from flow/slot_pins.tcl, as LP and s125 have done since release 1.3, and that first
layout was dropped before its sign-off ended.

New layouts
-----------

Each configuration was built again from the fixed RTL by the flow and settings of release 1.4, with the
base's pins fixed as above, each in a clean clone with an empty build folder, and judged by ``make signoff
SIGNOFF_CONFIGS=NAME SIGNOFF_FLAGS=--record``. The machine holds two whole sign-offs at a time in memory,
so the parts waited for each other. The base's part ran from commit 08fc421, LP's from 0c8d37b and s125's
from d7b6dcc. The later changes that enter their keys (the base's pin line of flow/config.mk, which LP and
s125 set themselves, and cr's spare shift in flow/spares.tcl, which only cr turns on) leave their inputs as
they were. Built again from commit 08fc421, s125's DEF is byte for byte the one of d7b6dcc, and LP's,
built from 08fc421 and from d0b86a6, is byte for byte the one of 0c8d37b. The base was not rebuilt from a
later commit.

.. list-table::
   :header-rows: 1

   * - configuration
     - DEF (sha256, first 16)
     - setup, slow corner
     - hold, fast corner
     - power
     - verdict
   * - base, 8.81 ns
     - b1bc2692e3d2e408
     - +0.407 ns
     - +0.053 ns
     - 54.1 mW
     - SIGNOFF PASS (29 passed), rows in runs/signoff.csv
   * - LP, 8.474 ns
     - 6a6fb4d1e2ebed6b
     - +0.505 ns
     - +0.064 ns
     - 24.8 mW
     - SIGNOFF PASS (29 passed), rows in runs/signoff.csv
   * - s125, 8.0 ns
     - b20706d51e352aaf
     - +0.011 ns
     - +0.076 ns
     - 61.5 mW
     - SIGNOFF PASS (29 passed), rows in runs/signoff.csv
   * - ECO revision, 8.474 ns
     - 15fa203805fc0004
     - +0.180 ns
     - +0.065 ns
     - 56.2 mW
     - SIGNOFF PASS (30 passed), rows in runs/signoff.csv
   * - A1, 8.81 ns
     - 8c944c3c93b489d2
     - +0.407 ns; +1.762 ns on the patched paths
     - +0.053 ns; +0.177 ns on the patched paths
     - 54.1 mW
     - SIGNOFF FAIL (28 passed; equiv and goals failed), runs/revision_a1.rst
   * - cr, 8.474 ns
     - 0000e8c345ec7bfa
     - +0.390 ns
     - +0.072 ns
     - 56.1 mW
     - SIGNOFF PASS (29 passed), rows in runs/signoff.csv (runs/cost_reduced.rst)

LP's own checks on the new layout: xcheck, scan flush (16 chains, 7,921 flops), floorplan and spares (79
groups, farthest register 0.95 pitches), utilization 53.8 % routed, clock report, lock-step with the base
(13 runs), gate report, LP views and decap budget (droop 2.8 %) pass. Its idle-power and slot checks need the
base and the ECO revision in the same build folder, which LP's part did not have. The slot check passes in a
later build with the new base (below); the idle-power check, in a build with the new base and ECO revision (commit 08fc421), passes: 4.70 mW idle
against the ECO revision's 34.66 mW, a ratio of 0.136 (at most 0.5).
IR drop is 0.064 %, DRC and LVS are clean, and mutants stand at 28 of 30 and 18 of 20.
LP's sign-off ran the bench cases of commit 0c8d37b. The two ``reset_core`` parts added afterwards (a burst
cut on a synced tuner, and an occupancy write of the same range inside a burst) ran on LP in the function
checks of commit d568bc4 (bench, coverage and mutants pass, 28 of 30 and 18 of 20), not in a whole sign-off.

.. image:: images/fixed_lp_cells.png
   :alt: LP on the fixed RTL: logic, decap, spare cells and SRAMs

The base's own checks all pass on its new layout: xcheck, scan flush (16 chains, 7,917 flops), floorplan and
spares (79 groups, farthest register 0.96 pitches), utilization 54.0 % routed, clock report and its negative,
final timing, the released pin places (430 pins), timing at 8.474 ns (setup +0.070 ns, hold +0.060 ns) and
the decap budget (droop 6.3 %). IR drop is 0.081 %, DRC and LVS are clean. s125's own checks pass too (lock-step
12 runs, its incomplete-burst wrong copy caught, scan flush with 8,138 flops, farthest register 0.94 pitches,
utilization 54.5 %, views, power sources, droop 6.6 %), and ``make s125-slot``, which failed in its part against a base built
there before the pin change, passes against the new base (commit 08fc421): outline, 432 pins and 77
TopMetal1 stripes the same, 0 differences, antenna figures differing on 389 pins. ``make lp-slot`` against
the new base passes likewise (antenna figures differ on 385 pins). Both
sign-offs ran the bench cases of their commits, before the two later ``reset_core`` parts (mutants 26 of 30
and 17 of 20 there); with those parts the function checks give 27 of 30 and 18 of 20 on both (commit
d568bc4).

.. list-table::
   :header-rows: 1

   * - base on the fixed RTL (sign-off)
     - release 1.4
     - fixed RTL
   * - setup at 8.81 ns, slow corner
     - +0.493 ns
     - +0.407 ns
   * - hold, fast corner
     - +0.057 ns
     - +0.053 ns
   * - synthesized cells
     - 60,255
     - 59,892
   * - power in the workload
     - 54.3 mW
     - 54.1 mW
   * - IR drop
     - 0.106 %
     - 0.081 %

.. image:: images/fixed_base_cells.png
   :alt: Base on the fixed RTL: logic, decap, spare cells and SRAMs

.. image:: images/fixed_s125_cells.png
   :alt: s125 on the fixed RTL: logic, decap, spare cells and SRAMs

Second round of parts
---------------------

The ECO revision's, A1's and cr's parts, and the base's, LP's and s125's again, ran in clean clones of commits
d10ba3c and 2f3184a, each seeded with an earlier build folder; every stage ran again wherever its key had
changed. The two commits differ only in flow/pins.tcl, which no layout runs, leaving LP's and s125's keys;
the base's, ECO revision's, A1's and cr's keys are the same in both. Every DEF came out byte for byte as
before. The base's, LP's and s125's parts ran with the two later ``reset_core`` parts in their bench.

.. list-table::
   :header-rows: 1

   * - configuration
     - commit
     - stages run again
     - DEF (sha256, first 16)
     - verdict
   * - base, 8.81 ns
     - 2f3184a
     - placement onward at d10ba3c (flow/spares.tcl had changed), none at 2f3184a
     - b1bc2692e3d2e408
     - SIGNOFF PASS (29 passed), every figure as at 08fc421, runs/signoff.csv unchanged; mutants 27 of 30
       and 18 of 20; every own check passes
   * - ECO revision, 8.474 ns
     - d10ba3c
     - none
     - 15fa203805fc0004
     - SIGNOFF PASS (30 passed)
   * - A1, 8.81 ns
     - d10ba3c
     - none (the patch of commit d0b86a6)
     - 8c944c3c93b489d2
     - SIGNOFF FAIL (28 passed; equiv, goals)
   * - LP, 8.474 ns
     - 2f3184a
     - synthesis onward (lp/lp.mk had changed)
     - 6a6fb4d1e2ebed6b
     - SIGNOFF PASS (29 passed), every figure as at 0c8d37b, runs/signoff.csv unchanged; mutants 28 of 30
       and 18 of 20; every own check passes in the same part, idle power 4.70 mW against the ECO
       revision's 34.66 mW (ratio 0.136), views, slot (0 differences) and decap budget (droop 2.8 %)
   * - s125, 8.0 ns
     - 2f3184a
     - synthesis onward (s125/s125.mk had changed)
     - b20706d51e352aaf
     - SIGNOFF PASS (29 passed), every figure as at d7b6dcc, runs/signoff.csv unchanged; mutants 27 of 30
       and 18 of 20; every own check passes in the same part, with lock-step (12 runs and the cut-burst
       wrong copy), views, slot (0 differences), power sources and decap budget (droop 6.6 %)
   * - cr, 8.474 ns
     - d10ba3c
     - none (the layout of commit 161dffd)
     - 0000e8c345ec7bfa
     - SIGNOFF PASS (29 passed)

The ECO revision is one round on the base, 1 cell resized and 3 added (4 of 72,905, 0.005 %), from -0.168
to +0.127 ns at the flow's reading. Its equivalence, scan flush, floorplan, utilization and clock report
pass, and its sign-off gives setup +0.180 ns, hold +0.065 ns, 56.2 mW and IR drop 0.084 %. cr's every step
before its sign-off passes; the sign-off gives setup +0.390 ns, hold +0.072 ns, 56.1 mW and IR drop 0.087 %,
and its views (model within 0.3 ps of the block), power sources, IR drop with every second rail (0.095 %)
and decap budget (3.78 nF, droop 8.7 %) pass, and its density run, stopped in the part for memory and run
again alone, fails only the chip's TM2.c (runs/cost_reduced.rst).

.. image:: images/fixed_cr_cells.png
   :alt: cr on the fixed RTL: logic, decap, spare cells and SRAMs

A1's sign-off fails on equivalence (ten registers of the guard correlator's products left undecided against
A1's own synthesis, decided against the base's) and on a goal that still held release 1.1's count of
rerouted nets (runs/revision_a1.rst, Sign-off of the patch).

.. image:: images/fixed_a1_patch.png
   :alt: A1's patch on the fixed RTL's base: the spare groups and the patch's nets

``make views-release-compare`` (commit d10ba3c) wrote the base's, the ECO revision's and A1's views from
their DEFs above with this commit's scripts and with those of commit 130d47e: 11 views each, 0 differing,
and each model within 0.2 ps of its block at both corners.

Not done on the fixed RTL: a passing sign-off of A1, and the release run. ``.ci/run`` with ``CI=true`` and
an empty HOME passed on a clean clone of commit 5c46821 (13 passed, 0 failed, 30 minutes beside two
sign-offs).
