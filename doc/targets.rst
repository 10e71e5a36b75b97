Make targets
============

Every target builds what it needs first, and build/ holds every generated file (it may be a link to a cache
folder). A stage runs again when the content of its inputs changes. ``THREADS`` sets the threads of a layout
run and ``SIGNOFF_JOBS`` those of the sign-off command. The checks of a routed revision take its results
folder in ``CHECK_RESULTS`` and its settings file in ``CHECK_SETTINGS`` (flow/config.mk unless told), with
overrides for that file in ``CHECK_SETTINGS_ARGS`` (``CR_ARRANGEMENT=five``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - what it does
   * - ``make synth``
     - synthesis, netlist in build/synth
   * - ``make floorplan``
     - floorplan, pins, macros, scan replacement and power grid
   * - ``make place``
     - global placement, scan stitching, legalization and timing repair
   * - ``make checks``
     - flow checks, placed timing at 8.81 and 8.474 ns, floorplan and scan check
   * - ``make cts``, ``make route``, ``make final``
     - clock trees, decap cells, routing, fill cells, GDS and GDS fill
   * - ``make signoff``
     - rebuilds the six configurations (base, eco, a1, lp, s125 and cr) to GDS, runs the sign-off command on each and the project's own checks, and prints a summary (``SIGNOFF_CONFIGS`` for some)
   * - ``make eco``
     - the timing ECO rounds at 8.474 ns on the routed base, the ECO's GDS and the touched count
   * - ``make eco-equiv``
     - equivalence of the ECO netlist with the base's
   * - ``make a1-src``, ``make a1-synth``
     - A1's patched copies of RTL, bench, model and cases in build/a1/src, and their synthesis
   * - ``make a1``
     - revision A1: patch on the spare cells, routing of the patch's nets alone, splice, checks, GDS and fill (``make a1-all`` with the two above)
   * - ``make a1-masks``, ``make a1-patch-timing``, ``make a1-picture``, ``make a1-views``
     - A1's mask list against the base, timing of the patched paths (after an A1 sign-off), picture of the patch, hand-off views
   * - ``make lp-synth``, ``make lp``
     - LP's synthesis from design_lp.json, and its layout to GDS and fill with the final timing ECO round (variant lp)
   * - ``make lp-lockstep``, ``make lp-lockstep-negative``
     - LP beside the base under the locked bench, every output in every cycle of its runs and of
       ``cut_bursts``; the check's own wrong copies
   * - ``make lp-gate-report``, ``make lp-idle-power``, ``make lp-density``
     - gated against free leaves and enable slack; idle power of the ECO revision and LP; the kit's density rules on LP
   * - ``make lp-slot``
     - LP's abstract and straps against the base's slot (outline, pins, obstructions, TopMetal1 straps)
   * - ``make lp-views``, ``make lp-picture``, ``make lp-equiv``
     - LP's hand-off views, pictures, and the proof against the base with gates as enables
   * - ``make s125-correlation``, ``make s125-fit-negative``
     - the flow's timing in six views against sign-off's on the routed base, the wire values fitted to sign-off's extraction, and the fit's own check
   * - ``make s125-synth``, ``make s125``
     - the speed grade's synthesis from design_s125.json and its layout to GDS and fill at 8.0 ns (variant s125)
   * - ``make s125-lockstep``, ``make s125-lockstep-negative``, ``make s125-lockstep-cut-negative``
     - s125's RTL beside the base under the locked bench, every output in every cycle of its runs and of
       ``cut_bursts``; the check's wrong copies (pilot flag one stage early, pilots of every bus cell kept
       in a queue that is never cleared)
   * - ``make s125-unit-compare``
     - s125's gain reference against the base's at the unit's ports in every lock-step run
   * - ``make s125-checks``, ``make s125-slot``, ``make s125-power-sources``, ``make s125-density``
     - s125's own checks, its abstract and straps against the base's slot, power sources and the kit's density rules
   * - ``make s125-views``, ``make s125-picture``
     - s125's hand-off views and picture
   * - ``make cr-synth``
     - cr's synthesis of the frozen RTL from design_cr.json at 8.474 ns, netlist in build/cr/synth
   * - ``make cr-floorplan``, ``make cr-place``, ``make cr-cts``, ``make cr-grt``, ``make cr-route``,
       ``make cr-final`` (``make cr``)
     - cr's layout stage by stage in its own slot (variant cr), with the ECO rounds at 8.474 ns, GDS and
       fill in the last. A floorplan trial names the other arrangement and its own variant
       (``CR_ARRANGEMENT=five CR_VARIANT=cr_five``)
   * - ``make cr-place-checks``, ``make cr-floorplan-check``
     - flow checks and placed timing at 8.474 ns on cr's placed design; the placed design held to cr's
       floorplan, scan and spare-cell targets
   * - ``make cr-power-sources``, ``make cr-ir-sparse``
     - holds cr's sign-off power sources to its floorplan's straps; sign-off's IR drop with every second
       TopMetal2 rail as a feed
   * - ``make cr-views``, ``make cr-picture``, ``make cr-density``
     - cr's hand-off views in build/views/cr/, its pictures and cell map, and the kit's density rules on its
       filled GDS (any failing rule but TM2.c fails)
   * - ``make cr-checks``
     - xcheck, scan-flush, floorplan-final, utilization and clock-report on cr's layout with its settings
   * - ``make cr-correlation``
     - the flow's timing in seven views against sign-off's on cr's routed database, failing beyond 0.05 ns
       setup or 0.02 ns hold, and the loss from post-tree to sign-off setup
   * - ``make cr-outline-negative``
     - the five checks that read an outline, with the base's settings on cr's DEF and database, each of which
       must stop on the outline (``CR_OUTLINE_DEF`` and ``CR_OUTLINE_ODB`` for another stage)
   * - ``make cr-pin-table``, ``make cr-pin-table-check``
     - writes doc/cr_pins.rst (every signal pin of cr by edge) from cr's routed DEF, or fails when the
       committed file differs from it (``CR_PIN_DEF`` for another DEF)
   * - ``make power-groups load-duty``
     - power by unit and group of the base and ECO revision, and each register group's load duty
   * - ``make base-at-eco-period``
     - the base timed at 8.474 ns with sign-off's parasitics (after a sign-off run)
   * - ``make views``, ``make views-all``
     - hand-off views of the base, or of the base, the ECO revision and LP, in build/views/ (doc/integration.rst)
   * - ``make views-release-compare``
     - the base's, ECO revision's and A1's views by this commit's scripts and by release 1.2's, file by file
   * - ``make decap-budget``
     - decap of each band and channel against the charge of a cycle (after a sign-off run)
   * - ``make ir-sparse``
     - sign-off's IR drop with every second TopMetal2 rail as a feed
   * - ``make fill-cases``
     - the fill on a window of LP's Metal2 where free areas meet at a corner, and the fill's filler-rule check
       on shapes that break each rule once, which it must report
   * - ``make drc-window``
     - the kit's main and extra DRC rules on a cut of ``WINDOW_GDS`` around ``WINDOW`` ("X1 Y1 X2 Y2" in um),
       failing on any marker inside the window
   * - ``make extra-rules``
     - sign-off's drc with the kit's extra rules on a whole layout as it stands in the build folder, from a copy
       of ``signoff/EXTRA_CONFIG.toml`` (``sardinia_fac`` unless told) in build/extra_rules/; any failing rule
       fails
   * - ``make cell-map``
     - picture of logic, decap, fill and spare cells (``CHECK_RESULTS`` for the ECO revision)
   * - ``make slot-pins``, ``make slot-pins-check``
     - writes flow/slot_pins.tcl (the base's pin places, for LP and s125) from the base's routed DEF, or fails
       when the committed file differs from it
   * - ``make power-sources``
     - holds sign-off's power source lists to the floorplan's straps
   * - ``make utilization``, ``make clock-report``, ``make final-timing``
     - routed utilization, clock trees at the flops of port and crossing paths, timing at both periods (``CHECK_RESULTS`` for the ECO revision)
   * - ``make clock-report-negative``
     - the clock report on a copy of the routed base with one port register's clock delayed, which it must fail
   * - ``make equiv``
     - equivalence of the placed netlist with the RTL
   * - ``make floorplan-check``, ``make floorplan-final``
     - holds the placed or routed design to the floorplan, scan and spare-cell targets
   * - ``make xcheck``
     - four-state simulation: no control output unknown after reset
   * - ``make scan-flush``
     - shifts patterns through all 16 scan chains of the final netlist (``SCAN_FLUSH_ODB`` for another)
   * - ``make picture``
     - picture of the placed design
   * - ``python3 model/gen_cases.py``
     - regenerates the bench cases in tests/cases
   * - ``python3 model/check_model.py``
     - self-test of the reference model
