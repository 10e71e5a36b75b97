Timing ECO at 8.474 ns
======================

The ECO revision of Sardinia-FAC closes the routed base at 8.474 ns (118.0 MHz), with the same constraint
files and a setup uncertainty of 0.265 ns. ``make eco`` copies the base's ``6_final`` database into
``build/eco/base``, runs up to three rounds of ``eco/round.tcl`` on it, and hands the last round to the
flow's final report and GDS merge as ``FLOW_VARIANT=eco``. The base itself is never rebuilt by the stage.
It reruns whenever the content of the base database changes, and refuses a base whose flow has not
finished for the current sources.

Each round goes as follows:

- The routed design is extracted with the kit's rules, with capacitance scaled by 1.12 at the slow corner
  and 0.88 at the fast one, as sign-off does.
- The worst 200 setup ends at the slow corner and the worst 50 hold ends at the fast corner are printed,
  grouped by start and end unit.
- The clock network (1,756 cells and 1,758 nets from both clock ports to the register and SRAM clock
  pins) is set dont_touch.
- Setup is repaired at the slow corner by upsizing and buffering only, without pin swaps, cloning, logic
  rebuilds or buffer removal. Hold is repaired at both corners, again without buffer removal, because the
  scan chains run through some of the buffers.
- Every cell that the repair left alone is locked for the legalization, so only new and resized cells
  move.
- The nets of changed cells, and every net that lost its wire, are routed again incrementally. Antennas
  are repaired if any are found. The round fails on router violations or on a net left without a wire.
- Fill is placed again, and the design is extracted and timed once more.

A round closes when no setup end fails at the slow corner and no hold end fails at either corner. A round
that leaves failing ends and gains nothing on them stops the stage.

Cause
-----

The base of commit 787c09b was repaired against its own period of 8.81 ns with a margin of 0.2 ns. Sign-off
already passes it at 8.474 ns, with 0.420 ns of setup slack at the slow corner (``signoff run
signoff/sardinia_fac_eco.toml --only slack -D LAYOUT=build/flow/results/ihp-sg13g2/sardinia_fac/base``):

::

  pass setup/func/slow_1p08V_125C: 0.42037 ns (at least 0), u_estimator.u_gain_ref.context_mode[1]$_SDFFE_PP0P_/Q to u_estimator.u_gain_ref.ph1_position_square[9]$_DFF_P_/D
  pass hold/func/fast_1p32V_m40C: 0.092248 ns (at least 0), u_fac.u_viterbi.vit_we$_SDFF_PP0_/Q to vit.u_macro/A_REN

The rounds therefore had nothing to mend. Round 1 found no failing end. Its own extraction reads setup
0.13 ns worse than sign-off's (0.289 ns against 0.420 ns), so it errs on the safe side. The worst units
before the round were these:

::

  ends      worst  start unit                               end unit
  25        0.289  u_estimator.u_gain_ref                   u_estimator.u_gain_ref
  45        0.447  gdl_bg                                   gdl_bg
  34        0.460  cm1_fg                                   cm1_fg
  21        0.488  cm0_fg                                   cm0_fg

Fix
---

None was needed. The hold repair still resized one delay cell that met hold narrowly, ``hold17516``
(``sg13g2_dlygate4sd2_1`` to ``sg13g2_dlygate4sd3_1``), and two nets were routed again. The stage closed
after one round.

Rounds
------

Times in ns. Setup is at the slow corner. Failing hold ends are counted at the slow and the fast corner
together. The cell counts are those of the round, fill excluded.

=====  ======  =========  =========  ==========  ==========  ======  ======  =======  =====  =======  =====  ====
Round  When    Setup WNS  Setup TNS  Hold slow   Hold fast   Setup   Hold    Resized  Added  Removed  Moved  Time
                                                             ends    ends                                    (s)
=====  ======  =========  =========  ==========  ==========  ======  ======  =======  =====  =======  =====  ====
1      before  +0.289     0          +0.253      +0.085      0       0       1        0      0        0      12
1      after   +0.289     0          +0.288      +0.086      0       0
=====  ======  =========  =========  ==========  ==========  ======  ======  =======  =====  =======  =====  ====

``make eco`` took 31 s on four threads, of which the final report and the GDS merge took about 15 s.

To see the edit path work, we ran the same stage once on the same base at 7.9 ns (``make eco
ECO_PERIOD=7.9``). Round 1 resized 95 cells and legalized them without displacement, and the router cleared
its 24 violations in one pass. Round 2 made no change, so the stage stopped with ``ECO: round 2 gained
nothing on the failing ends``. That run was not kept.

=====  ======  =========  =========  ==========  ==========  ======  ======  =======  =====  =======  =====  ====
Round  When    Setup WNS  Setup TNS  Hold slow   Hold fast   Setup   Hold    Resized  Added  Removed  Moved  Time
                                                             ends    ends                                    (s)
=====  ======  =========  =========  ==========  ==========  ======  ======  =======  =====  =======  =====  ====
1      before  -0.285     -3.997     +0.253      +0.085      69      0       95       0      0        31     12
1      after   -0.103     -1.077     +0.288      +0.086      37      0
2      before  -0.103     -1.077     +0.288      +0.086      37      0       0        0      0        0      11
2      after   -0.103     -1.093     +0.288      +0.086      37      0
=====  ======  =========  =========  ==========  ==========  ======  ======  =======  =====  =======  =====  ====

Results
-------

``scripts/touched_count.py`` compares the components of the two DEFs and fails above 3 %. The base holds
72,238 cells besides fill (the 11 SRAMs and 3 antenna diodes included, no tap or decap cells):

::

  added 0, removed 0, resized 1, moved 0
  touched 1 of 72238: 0.001 % (at most 3.0 %)
  TOUCHED COUNT PASS

``make eco-equiv`` proves the ECO netlist against the base netlist, register by register, with ``scan_en``
held at 0 and the scan outputs taken off both:

::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0; control_rule: off

``signoff run signoff/sardinia_fac_eco.toml --only slack,electrical,frozen,goals --out build/eco/so_quick``:

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        30 of 30 items passed
  PASS  frozen       6 of 6 items passed
  ERROR goals        1 of 4 items passed
  figures: cells_added=0 cells_removed=0 cells_resized=1 cells_moved=0 nets_rerouted=2 setup_slack_ns=0.42037 hold_slack_ns=0.087147 period_ns=8.474

The goals that failed are those whose figures come from checks that the quick run leaves out (the bench and
the die area). ``period_ns`` is 8.474 (at most 8.474).

The first whole run failed power and ir, because the workload bench still ran core_clk at its default of
8.81 ns:

::

  fail period/core_clk: the workload test=workload runs core_clk at 8.81 ns, and the mode func signs it off at 8.474 ns; pass the bench that period in power.workload

The ECO configuration now passes ``+period_ns=$PERIOD`` to the workload, so the bench runs both clocks at
the signed-off periods (8.474 and 16.948 ns). The second whole run, ``signoff run
signoff/sardinia_fac_eco.toml -j 8 --record --out build/eco/so_full``, passed in 20 minutes:

::

  PASS  frozen       6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  goals        5 of 5 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: cell_area_um2=1.0947e+06 power_mw=54.189 period_ns=8.474 setup_slack_ns=0.42037 hold_slack_ns=0.087147 touched_cells=1
  SIGNOFF PASS sardinia_fac_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=========================================  ==================  ==================
Figure (sign-off at 8.474 ns)              Base                ECO
=========================================  ==================  ==================
Setup slack, func, slow corner             +0.420 ns           +0.420 ns
Hold slack, func, slow corner              +0.299 ns           +0.325 ns
Hold slack, func, fast corner              +0.092 ns           +0.092 ns
Hold slack, all modes                      +0.087 ns           +0.087 ns
Cells resized, added, removed, moved                           1, 0, 0, 0
Nets routed again                                              2
Cell area                                  1,094,742 um2       1,094,744 um2
Power (workload at 8.474 ns)                                   54.2 mW
Router and kit DRC                         0, 0                0, 0
=========================================  ==================  ==================

Unchecked
---------

- The rounds time the func mode alone. The scan_shift mode and the typical corner are left to sign-off.
- The equivalence proof holds ``scan_en`` at 0, so the shift paths are compared only by the frozen logic
  check of sign-off, which reads the whole netlist.
- The ECO configuration repeats the base configuration's lists. Only the power sources are checked against
  the straps (``make eco``), so the other lists must be copied again when the base configuration changes.
- The kit's extra DRC rules and the inside of the SRAMs, as for the base.
- Setup repair was exercised only at 7.9 ns, where it stopped on the SRAM read paths (``cm1_fg``,
  ``gdl_bg``) after one round. It added no buffer there.
