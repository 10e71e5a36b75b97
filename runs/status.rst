Status of the block
===================

RTL freeze was declared at commit a57e964, with FI_TAPS = 2 and 60,255 synthesized cells (57,724 logic
cells without buffers and ties). Six faults of the cell stream (review rows P32 to P37) and the missing
32-cycle rule for a tuner's bursts (P38, P39) have since changed the RTL of every configuration
(runs/stream_faults.rst, runs/burst_spacing.rst). The base now synthesizes to 59,482 cells. An RTL change
still needs a reason from a report, a review or a failing test.

Closed
------

- The specification with every unit section, the interface specification, the review table and the
  integration notes (doc/).
- The bit-accurate reference model and the cases it writes (model/, tests/cases/), and the self-checking
  testbench (tb/), whose eleven runs pass in sign-off's bench check.
- The full RTL at size, with FI_TAPS = 2 chosen from the first synthesis, frozen.
- Constraints for the func and scan_shift modes, the tool layer, and the flow from synthesis to GDS on the
  designed floorplan, with 16 scan chains, clock trees for both clocks, routing and antenna repair.
- Decap cells in every free site of the rows (5.23 nF), placed before detailed routing, and plain fill only
  where no decap fits (doc/units/floorplan.rst, Decoupling).
- 79 groups of spare cells on a 240 x 150 um grid, tied low and ``dont_touch``, with a spare flop on the
  core_clk tree in each (floorplan, Spare cells; integration notes for a metal-only change).
- Metal and active fill in the block's GDS, which sign-off judges and the views deliver. The kit's density
  rules pass on every layer that the block draws, in both revisions. Each round of squares keeps its gap
  from every earlier square, and the fill stops on any filler shape that breaks the kit's filler width or
  space rules (``make fill-cases`` in CI; runs/filler_space.rst).
- The base revision at 113.5 MHz, signed off, with the project's own checks: the four-state reset check
  (``make xcheck``), the scan shift through all 16 chains in the simulator (``make scan-flush``), the floorplan
  and scan check with the spare grid, utilization, the clock report, the power sources and the decap budget.
- The ECO revision at 118.0 MHz by a scripted timing ECO on the routed base (``make eco``), signed off with
  its own configuration, its [frozen] table and the touched count, with the same own checks.
- The hand-off views of both revisions (``make views``, ``make views-all``): the filled GDS, LEF with antenna
  figures, Liberty at the slow and fast corners written one corner a session, netlists, SPEF at both corners
  and the SDC of each mode, with the models compared against the block's own timing.
- Static IR drop with the chip's TopMetal2 rails at twice the pitch (``make ir-sparse``), and the cause of the
  fall from 0.39% to 0.06% between earlier runs (the sign-off command's version, not the layout).
- Mutants: 27 of 30 over all modules and 18 of 20 in control logic are caught; the five survivors are
  explained in the testbench section.
- Revision A1 (runs/revision_a1.rst): its specification (CRC and alarms, Revision A1; interface, Revision
  A1), its RTL, bench, model and cases as patches in eco/a1 applied to copies in build/a1 (``make a1-src``),
  its synthesis (``make a1-synth``), and the bench run ``alarm_a1``, with coverage and mutants on A1's RTL.
- A1's layout by a scripted metal-only patch on the routed base (``make a1``): 19 spare cells of three groups,
  45 nets routed in a scratch session with every other net held, no cell added, removed, moved or resized.
  SIGNOFF PASS on ``signoff/sardinia_fac_a1.toml``, its [frozen] table holding every layer from Via3 up, with
  the own checks (four-state reset on A1's RTL, scan flush with the two new scan cells, floorplan and spare
  check with the used spares, utilization, clock report, power sources), the mask list (``make a1-masks``),
  the timing of the patched paths (``make a1-patch-timing``) and A1's views (``make a1-views``).
- The low-power derivative LP (runs/low_power.rst): a power report of the routed base and ECO revision by
  unit and group with each register group's load duty (``make power-groups load-duty``), the gating plan in
  the specification, LP's RTL in lp/rtl with 159 new clock gates through the base's wrapper
  (design_lp.json), the bench run ``idle`` from the model's generator, and LP's layout on the base's
  floorplan, the base's pin places, macros and grid through the whole flow with a final timing ECO round
  (``make lp``).
- LP's function: the locked bench's twelve runs, and a lock-step simulation of LP beside the base that
  compares every output in every cycle of all twelve runs and ``cut_bursts`` (``make lp-lockstep``), seen
  failing on an enable
  that loses the restart and on alarms gated by the FAC report; both in CI.
- LP's whole sign-off: SIGNOFF PASS on ``signoff/sardinia_fac_lp.toml`` at 8.474 ns (29 passed, goals
  period_ns and power_mw included; with ``--record``), and its own checks: four-state reset, scan flush on
  16 chains, floorplan and spares, utilization, clock and gate reports, power sources, decap budget, the
  slot (``make lp-slot``) and density (``make lp-density``, only the chip's TM2.c fails).
- LP's power: 24.9 mW in the sustained workload at 8.474 ns (goal 48.0 mW; ECO revision 56.5 mW) and 4.6 mW
  in idle against the ECO revision's 35.1 mW on the same run (``make lp-idle-power``); gating coverage and the
  tree's gated and free leaves (``make lp-gate-report``, scripts/gate_duty.py); LP's views (``make lp-views``).
- The speed grade s125 at 125.0 MHz (runs/speed_grade.rst): the wire correlation on the routed base
  (``make s125-correlation``), s125's gain reference with the division in seven stages (design_s125.json), its
  function in lock-step with the base on every run and in CI, its layout in the base's slot with the base's
  pin places, and SIGNOFF PASS on ``signoff/sardinia_fac_s125.toml`` at 8.0 ns (29 passed, setup +0.055 ns,
  hold +0.077 ns, 60.0 mW; with ``--record``, run 3) with its own checks.
- Incomplete bursts (reference model and test cases section, Incomplete bursts): the case ``cut_bursts``,
  run in both lock-step comparisons with unknowns counted on either side, no output of LP or s125 differing
  from the base's or unknown in any cycle, and a wrong copy of s125 that it fails; all in CI.
- Bursts of one tuner closer than 32 cycles (runs/burst_spacing.rst, P38 and P39): the input stage flags no
  first cell sooner than 32 cycles after its tuner's last cell, in the base's and LP's RTL and the model,
  with three ``reset_core`` parts that fail on the RTL before. s125's gain reference now agrees with the
  base's at its own ports in every run (``make s125-unit-compare``).
- LP at the base's pin places (runs/low_power.rst): its second layout reads flow/slot_pins.tcl, ``make
  lp-slot`` finds 0 differences from the base's slot, and SIGNOFF PASS with ``--record`` at 8.474 ns (setup
  +0.076 ns, hold +0.061 ns, 24.9 mW).
- The cause of the flow's extraction gap on the routed base: the router's main extraction engine splits
  coupling and ground capacitance otherwise than sign-off's. s125's ECO rounds take the older engine, and
  ``make s125-correlation`` passes (runs/speed_grade.rst, Correlation).
- Release 1.4, commit 7fcab6a: the release run of the five configurations passed every step, with every DEF
  byte for byte (release.rst).
- The cost-reduced derivative cr (cost_reduced.rst): the frozen RTL synthesized at 8.474 ns and laid out in a
  1.25:1 slot of 4,109,963 um2 with the base's four rows narrowed, chosen over five rows by overflow at global
  route. SIGNOFF PASS on ``signoff/sardinia_fac_cr.toml`` with ``--record`` (setup +0.417 ns, hold +0.068 ns,
  55.8 mW against the ECO revision's 56.5 mW), and its own checks: four-state reset, scan flush on 16 chains,
  floorplan and spare grid (83 groups, 0.95 pitches), utilization (60.1 % and 61.5 % routed), clock report,
  power sources, decap budget (8.7 %), IR drop with every second rail, density, the pin table and the
  outline negative. The own checks that read an outline take each layout's settings (design review, CR-2).

Open
----

- The RTL with the stream fixes and the 32-cycle rule (runs/burst_spacing.rst) is laid out in all six
  configurations with the fill of commit 2a86227 (runs/filler_space.rst), and each is signed off from that
  commit with its own checks. Not run on these layouts: a release run of all six from one commit, the
  kit's density rules on the base, ECO revision and A1 (cr's fails only the chip's TM2.c with this fill, LP's and s125's with the fill before), and A1's patched-path timing.
- Sign-off leaves the kit's extra DRC rules out of a block of this size. The fill holds its own shapes to
  the kit's filler width and space rules on every layout, and the kit's main and extra rules pass on LP's
  window around the point where LP's fill of commit 4bdaf14 broke M2Fil.b (review P40). Sign-off's drc with the extra rules (``make extra-rules``) passes on the base's and LP's
  whole layouts, and fails on LP's fill of 4bdaf14 with M2Fil.b alone; it was not run on the ECO revision's,
  A1's, s125's or cr's.
- ``make eco`` and ``make lp-slot`` trust the base in the build folder. With a base of another RTL left there
  they measured that one: the ECO revision's key follows the base's database file, and the base's views are
  made only when none exist. Only a reused build folder has such files.
- Mutant survivor 103, the count that holds the stream's clock gate open, cannot be shown at an output; the
  testbench section gives the trace, which rests on reading the enables, not on a proof.
- TopMetal2 density (TM2.c) is the chip's and fails in the block's own density run, as it must.
- The DRM tables are checked against public implementations, not against the standard's own tables (DRM
  parameters section).
- The ECO's own setup repair was tried only at 7.9 ns, where it stopped at about -0.1 ns on the SRAM read
  paths. A later base that misses 8.474 ns might need more than sizing.
- A1 orders five masks, Metal1 among them: one via pad on a spare AOI21's output overhangs its pin by 0.05
  um, and the router found no other way into that pin. A1's two scan cells sit inside chains 7 and 9, not
  at a chain's end, because the chain ends reach their ports over Metal4 and Metal5.
- A1's bench restarts a tuner with failing blocks around it by a symbol gap, a short burst and a core reset,
  not by a loss of sync or a mode change; its ``axi`` run no longer sees a CRC alarm rise.
- The equivalence proof of A1 against its synthesis closes only with the CRC result kept as one net in A1's
  RTL; without it seven alarm registers stayed undecided at the sign-off command's solver limit.
- The clock tree of this layout draws 1.56 mW more than that of release 1.0. Clocking the spare flops
  accounts for 0.94 mW of it. The rest comes with stronger leaves that the tree builder chose on the new
  placement, for a reason not traced inside the builder.
- LP's equivalence with the base is not proved: with gates taken as enables the proof ends inconclusive,
  because LP's valid-gated pipeline registers hold other values than the base's between valids. The
  lock-step simulation over the thirteen runs stands in, and it compares only what those runs reach.
- LP's mutants leave two survivors over all modules and three in control logic. Each is traced to why no
  run sees it, and by the traces no legal input can show any of them at an output, so no test can catch
  them; none has a finished proof (testbench section, Low-power derivative).
- LP's idle figure is the floor between symbols: the idle run has no burst of cells and no close of the
  guard correlator's window inside its power window.
- The flow's extraction for s125 (the router's older engine) reads 2.2 % more capacitance than sign-off's,
  mostly on Metal2 patches and at Via1, and its via resistance is the platform's 2 ohm against sign-off's
  20 ohm. Setup reads 0.029 ns and hold 0.018 ns worse on the routed base, within the 0.05 and 0.02 ns asked,
  hold narrowly (runs/speed_grade.rst, Correlation). The released revisions' ECO rounds keep the main
  engine, which reads setup 0.084 ns worse.
- The locked bench runs have no incomplete burst followed closely by the next; ``cut_bursts`` runs only in
  the lock-step comparisons.
- Release 1.5 is not named: no release run has passed all six configurations from one commit. The second,
  from commit c6a815b, passed every step of s125, cr, the base, the ECO revision and A1, but not LP's part or
  the views comparison. The fourth, from commit 89aaae4 in six parts, rebuilt every layout byte for byte,
  passed every own check before a sign-off in all six, the base's whole part (SIGNOFF PASS, 30 passed) and
  the views comparison; the six sign-offs outgrew the machine's 47 GB (10 to 17 GB each), so the ECO
  revision's, A1's, s125's and cr's were stopped; LP's sign-off then passed too (SIGNOFF PASS, 30 passed), but
  its idle power, views, slot and decap budget did not run (release.rst). Here memory allows two sign-offs at a time, and one run of the six needs more than a
  six-hour window in any split.
- cr's upper band would droop 12.3 % taken alone (the base's 11.1 %) and relies on the grid to the lower
  band; only the block's droop, 8.7 %, is held to the bar of 10 %.
