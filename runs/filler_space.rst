Filler space where free areas meet at a corner
==============================================

LP's filled GDS of commit 4bdaf14 broke the kit's rule M2Fil.b (minimum space between Metal2 filler
shapes, 0.42 um) at (694.075, 633.950) um. Sign-off's drc passed it, since it leaves the kit's extra rules,
which hold the filler's own width and space, out of a block of over 10,000 cells. Review row P40.

Finding
-------

LP was rebuilt from a clean build folder at commit 4bdaf14 (DEF sha256 b0d0a0b1..., the signed-off one;
filled GDS 555ca168...). ``make drc-window`` cut the GDS 2 um around the window 674..714 x 614..654 um
and ran the kit's main and extra rules on the cut (the kit's ``run_drc.py`` without density):

::

  862 rule categories read; 471 markers outside the window [674.0, 614.0, 714.0, 654.0] in 41 rules (the cut's own edges)
  inside: M2Fil.b: 2 markers, first at (694.075, 633.950) um
  window: FAIL, 2 markers inside

The markers outside the window lie on the cut's edges, where clipped wires, vias and squares break width
and enclosure rules; the window itself is 2 um inside them.

The two squares were a 1.2 um square of the third pass at 692.75..693.95 x 634.10..635.30 and a 2.0 um
square of the second pass at 694.20..696.20 x 631.80..633.80: 0.25 um apart in x and 0.30 um in y, 0.39 um
corner to corner. The free area there is two polygons that meet only at a corner. The fill routine returns
a polygon that takes no square in a round whole, without the gap around the squares that the polygon beside
it took, and the next round filled it.

Change
------

Commit 2a86227 (scripts/fill_gds.py; block fill record, Fill rules):

- After each round, the area within the round's gap of every square placed so far, grown in x and y, is
  taken out of what the next round may fill.
- Before it writes the GDS, the fill holds every filled layer to the kit's filler width, space and
  TRANS-space rules (AFil.a, a1, b, e; MnFil.a1, b, d; TM1Fil.a, b, d) and stops on any marker.
  ``--check`` does the same on a filled GDS.
- ``make fill-cases`` (a CI step) fills the drawn Metal2 of the window 688..700 x 628..640 um of LP's
  layout, and feeds the check shapes that break each rule once on each of the seven filled layers. With
  the placement of 4bdaf14 the window case fails (two squares 0.39 um apart at (694.075, 633.950)); with
  the change it passes, and the check reports all 22 broken rules and nothing else.
- ``make drc-window`` runs the kit's decks on a window, as above; ``make extra-rules`` runs sign-off's drc
  with the extra rules on a whole layout, from a copy of a configuration.

The fill's own check on the filled GDS of 4bdaf14's layouts, rebuilt from clean build folders
(``scripts/fill_gds.py --check``): LP fails with the two markers above; the base and cr pass. s125's, the
ECO revision's and A1's were not checked before they were replaced.

The change removes one Metal2 square from LP (154,552 to 154,551); its densities are unchanged to two
decimals. The DEFs do not change.

.. figure:: images/filler_space_lp_window.png
   :width: 60%

   LP's Metal2 in the window 688..700 x 628..640 um: wires in grey, filler squares of both fills in blue,
   the square that only the fill of 4bdaf14 placed in red (``scripts/fill_picture.py``).

Window on the new layout
------------------------

The same window of LP's filled GDS from commit 2a86227 (below), by ``make drc-window``:

::

  862 rule categories read; 471 markers outside the window [674.0, 614.0, 714.0, 654.0] in 41 rules (the cut's own edges)
  window: PASS, 0 markers inside

Layouts and sign-offs
---------------------

Each configuration was built from a clean clone of commit 2a86227 with an empty build folder, and signed
off there with ``make signoff SIGNOFF_CONFIGS=... SIGNOFF_FLAGS=--record THREADS=6 SIGNOFF_JOBS=6``: the
base, the ECO revision and A1 in one clone, LP and s125 in a second, cr in a third. Every DEF is byte for
byte that of the runs before (burst spacing record); the fill's own check passed on every filled GDS
(``filler rules of Activ, Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1: pass`` in each fill log). The
figures that sign-off wrote to runs/signoff.csv equal those of the runs before, since only the GDS changed.

.. list-table::
   :header-rows: 1
   :widths: 10 13 13 30 34

   * - configuration
     - DEF (sha256)
     - filled GDS
     - sign-off (drc, lvs)
     - own checks
   * - base
     - 70e88882...
     - 674eacfe...
     - SIGNOFF PASS sardinia_fac, 29 passed (drc 3 of 3 in 2194 s, lvs 12 of 12 in 2152 s), from its second
       run (run notes); setup +0.575 ns, hold +0.050 ns, 53.7 mW
     - xcheck, scan-flush, floorplan-final, utilization, clock-report, clock-report-negative, final-timing,
       slot-pins-check pass; after the sign-off: at 8.474 ns on sign-off's parasitics setup +0.238 ns, hold
       +0.059 ns; decap-budget 5.26 nF, droop 6.2 %
   * - ECO revision
     - fffbacaf...
     - 7e244411...
     - SIGNOFF PASS sardinia_fac_eco, 30 passed (drc 3 of 3 in 2637 s, lvs 12 of 12 in 2100 s); setup
       +0.239 ns, hold +0.050 ns, 55.8 mW, 2 cells touched
     - make eco (rounds, touched count), eco-equiv, scan-flush, floorplan-final, utilization, clock-report
       pass
   * - A1
     - e189f19d...
     - ebfef1a1...
     - SIGNOFF PASS sardinia_fac_a1, 30 passed (drc 3 of 3 in 3273 s, lvs 12 of 12 in 3142 s, frozen 13 of
       13); setup +0.575 ns, hold +0.050 ns, 53.7 mW
     - a1-all (patch: 35 nets routed whole and 15 tapped), xcheck, scan-flush, floorplan-final,
       utilization, clock-report pass; views-release-compare: the base's, ECO revision's and A1's views by
       this commit's scripts and by release 1.2's (commit 130d47e), 11 views each, 0 differing
   * - LP
     - b0d0a0b1...
     - 1031c5d9...
     - SIGNOFF PASS sardinia_fac_lp, 29 passed (drc 3 of 3 in 2550 s, lvs 12 of 12 in 2764 s); setup
       +0.579 ns, hold +0.065 ns, 25.0 mW
     - lp, lp-lockstep, lp-gate-report, xcheck, scan-flush, floorplan-final, utilization, clock-report,
       lp-views, decap-budget pass; lp-idle-power (4.79 mW against 34.46 mW) and lp-slot (0 differences,
       432 pins) pass when run again after the base was built in that clone (below)
   * - s125
     - c294e21a...
     - afe3a600...
     - SIGNOFF PASS sardinia_fac_s125, 29 passed (drc 3 of 3 in 2128 s, lvs 12 of 12 in 1989 s); setup
       +0.067 ns, hold +0.086 ns, 61.7 mW
     - s125, s125-lockstep, s125-lockstep-cut-negative, xcheck, scan-flush, floorplan-final, utilization,
       clock-report, s125-views, s125-slot, s125-power-sources, decap-budget pass
   * - cr
     - 2453ef68...
     - 12bcbbc1...
     - SIGNOFF PASS sardinia_fac_cr, 29 passed (drc 3 of 3 in 1781 s, lvs 12 of 12 in 1674 s); setup
       +0.350 ns, hold +0.067 ns, 56.2 mW
     - cr, cr-place-checks, cr-floorplan-check, cr-outline-negative, cr-pin-table-check, xcheck, scan-flush,
       floorplan-final, utilization, clock-report, cr-views, cr-power-sources, cr-ir-sparse, decap-budget pass; cr-density: only the chip's TM2.c
       fails, as the target allows

Every drc above notes that the kit's extra rules were not run (``decks.extra_rules`` is false in a design
of over 10,000 cells).

Run notes
---------

- LP's clone had no base, so ``make signoff SIGNOFF_CONFIGS=lp`` failed its ``lp-idle-power`` (the ECO
  revision needs the routed base: "ECO: the base has not finished for the current sources") and
  ``lp-slot`` (no base views). After ``make final`` in that clone both passed: idle 4.79 mW against the ECO
  revision's 34.46 mW (ratio 0.139, at most 0.5; ``TOUCHED COUNT PASS`` for the ECO built there), and the
  slot with 0 differences on 432 pins and 77 TopMetal1 stripes. s125's clone was that same one, with the
  base by then, and its slot check passed in its own run.
- The base's first sign-off in its clone was stopped by the kernel for memory (``Killed``, 11 GB) while
  LP's sign-off and a whole-layout extra-rules run went beside it; that run's drc and lvs never reported,
  and its ``timing at 8.474 ns`` and ``decap-budget`` steps read the stopped run's partial files. The
  extra-rules run was stopped, and the base's sign-off ran again alone in the same clone, followed by those
  two steps (table above). From then on at most two sign-offs ran at a time.
- A1's sign-off waited, paused with its tools, for 17 minutes at its start while two other sign-off runs
  went on; the times in its report include that wait.

The kit's extra rules on whole layouts
--------------------------------------

``make extra-rules EXTRA_CONFIG=sardinia_fac_lp SIGNOFF_JOBS=4`` in LP's clone of commit 2a86227 (the
target itself from commit a4498ff), on LP's filled GDS above: sign-off's drc with ``extra_rules = true``,
main and extra rules together, 862 rule categories, no marker:

::

  PASS  drc          3 of 3 items passed, 2902 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

The same target on LP's filled GDS of commit 4bdaf14 (rebuilt from a clean build folder, as in Finding),
the faulty one, fails on the fault alone:

::

  FAIL  drc          3 of 4 items passed, 3304 s
          fail rule/M2Fil.b: 2 of 'Min. Metal2:filler space = 0.42' at (694.08, 633.95) in sardinia_fac, (694.08, 633.95) in sardinia_fac

On the base's filled GDS of commit 2a86227 (in its clone, ``EXTRA_CONFIG=sardinia_fac``), no marker:

::

  PASS  drc          3 of 3 items passed, 3289 s

The extra rules were not run on the ECO revision's, A1's, s125's or cr's whole layouts; each run takes
about 50 minutes at four jobs and 15 to 20 GB.

CI
--

``.ci/run`` with CI=true and an empty HOME on a clean clone of commit a4498ff (the fill of 2a86227 and the
targets above): 14 passed, 0 failed, in 24 minutes, beside the sign-offs. The new step:

::

  === fill: squares where free areas meet at a corner, and the filler-rule check failing on each broken rule
  corner: 5 Metal2 squares in the window
  ...
  corner: pass
  faults: pass
