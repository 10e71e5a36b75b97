# Sardinia-FAC

Sardinia-FAC is the DRM acquisition, channel-estimation and FAC-decoding block of a two-tuner receiver, taken
from SystemVerilog RTL to layout in IHP SG13G2. It finds mode, symbol timing, frame start and frequency offset
for a foreground and a background tuner, estimates the channel of every cell with a 26-cycle latency, and
decodes the fast access channel with a 64-state Viterbi decoder. Eleven SRAM macros hold the delay lines, cell
stores, pilot estimates, time-reference products and Viterbi decisions. One frozen netlist gives three
revisions: the base at 113.5 MHz, a revision at 118.0 MHz made by a timing ECO on the routed base, and
revision A1 of the 113.5 MHz stepping, a metal-only functional change on the base's spare cells (the CRC
alarm on a tuner's second failing block, ID 0x5346_0101). A low-power derivative (LP) for a later stepping
is a new netlist and layout of the base's function at 118.0 MHz, with clock gates on 98.7% of its flops. A speed grade
(s125) is a new netlist and layout of the base's function at 125.0 MHz in the base's slot of the chip.

![Base revision: logic, decap, spare cells and SRAMs](runs/images/production_cells.png)

## Targets and results

Release 1.3 is commit 39c6921. It adds the low-power derivative LP (runs/low_power.rst) to release 1.2,
whose three revisions it keeps: `make signoff SIGNOFF_FLAGS=--release` ran from a clean checkout of that
commit in 163 minutes, rebuilt the base, the ECO revision and A1 with their DEF byte for byte as release 1.2
and LP with the DEF of its signed-off layout, and gave SIGNOFF PASS on all four with the release bars and
every own check passing. Their views are the files that release 1.2's scripts write (runs/release.rst).
LP's figures below come from its whole sign-off run with `--record` on the same layout, SIGNOFF PASS (29 passed; runs/low_power.rst). Release 1.2 is commit 130d47e,
1.1 commit ee4ad38 and 1.0 commit 93ee060 (runs/release.rst). The A1 figures come from runs/revision_a1.rst,
the base and ECO figures from runs/production_layout.rst (layout of commit 08b3cab, the same DEF), the s125
figures from runs/speed_grade.rst (whole sign-off with `--record` of the layout of commit fa31f70; s125 is
not yet in a release). The block
is implemented flat, as one level, so timing across a hierarchy of partitions does not apply.

| target (specification) | base, 113.5 MHz | ECO, 118.0 MHz | A1, 113.5 MHz | LP, 118.0 MHz | s125, 125.0 MHz | run |
|---|---|---|---|---|---|---|
| core clock period, setup at 1.08 V 125 C with 5% OCV | 8.81 ns, setup +0.493 ns | 8.474 ns, setup +0.157 ns | 8.81 ns, setup +0.493 ns | 8.474 ns, setup +0.171 ns | 8.0 ns, setup +0.055 ns | production_layout, revision_a1, low_power, speed_grade |
| hold at the slow and fast corners | +0.057 ns | +0.064 ns | +0.057 ns | +0.094 ns | +0.077 ns | production_layout, revision_a1, low_power, speed_grade |
| ECO touches at most 3% of instances | | 4 of 73,036 (0.005 %, spare cells counted, fill and decap not): one hold cell resized, three hold buffers added | no cell added, removed, resized or moved; 19 spare cells connected, 45 nets rerouted, masks Metal1 to Metal3 with Via1 and Via2 |  | a new layout; its final timing round added 6 buffers | production_layout, revision_a1 |
| logic equal to the frozen netlist | RTL check and equivalence pass | equivalence with the base passes (sign-off and `make eco-equiv`) | equal to A1's RTL and synthesis (sign-off rtl and equiv); differs from the base in 3 registers, as meant | equal to LP's RTL (rtl, equiv); LP's RTL equal to the base's at every output in every cycle of the twelve runs (`make lp-lockstep`) | equal to s125's RTL (rtl, equiv); s125's RTL equal to the base's at every output in every cycle of the eleven runs (`make s125-lockstep`) | revision_a1, low_power, speed_grade |
| cell latency at most 26 cycles, every mode | 26 cycles | 26 cycles | 26 cycles | 26 cycles | 26 cycles | sign-off bench, low_power, speed_grade |
| output rate, one cell every two cycles | 2.0 cycles per cell | 2.0 cycles per cell | 2.0 cycles per cell | 2.0 cycles per cell | 2.0 cycles per cell | sign-off bench, low_power, speed_grade |
| about 32,000 cells (size bar 1.5 x 64,000) | 57,724 logic cells at FI_TAPS = 2 | the same | the base's cells | 58,084 synthesized cells, 7,903 flops, 166 clock gates | 60,148 synthesized cells | first_synthesis, low_power, speed_grade |
| outline 1.6:1 at 53% starting utilization (die 4,624,000 to 4,671,000 um2) | 2,733.60 x 1,708.56 um = 4,670,520 um2, 52.9% at the floorplan, 54.1% routed with the spare cells | the same outline | the same outline | the same outline, 53.9% routed | the same outline, pins, straps and supply points (`make s125-slot`), 53.2% at the floorplan, 54.3% routed | base_outline, production_layout, low_power, speed_grade |
| static IR drop at most 3% per rail | VDD 0.106%, VSS 0.038% (with half the feeds: 0.107%, 0.043%) | VDD 0.111%, VSS 0.039% | VDD 0.106%, VSS 0.038% | VDD 0.054%, VSS 0.041% | 0.101% (1.21 mV) on the worst rail | production_layout, revision_a1, low_power, speed_grade |
| DRC and LVS, no waiver, on the filled GDS | 0 markers (extra rules left out, as at a release), LVS clean | the same | the same | 0 markers, LVS clean (sign-off drc and lvs on this layout) | 0 markers, LVS clean (sign-off drc and lvs on this layout) | production_layout, revision_a1, low_power, speed_grade |
| density rules of the kit | every layer that the block draws passes (Activ 40.97%); TopMetal2 is the chip's (TM2.c) | the same | the same figures; only TM2.c, the chip's, fails | only TM2.c, the chip's, fails; Activ 40.98% (`make lp-density`) | only TM2.c, the chip's, fails (`make s125-density`) | production_layout, revision_a1, low_power, speed_grade |
| decoupling and spare cells | 5.23 nF of decap, droop 6.4% for a whole cycle's charge; 79 spare groups (948 cells) | the same cells | the same cells; 19 spares used, 929 left | the base's decap scheme and 79 spare groups | the base's decap scheme (5.21 nF, droop 6.4%) and 79 spare groups | production_layout, revision_a1, low_power, speed_grade |
| power in the sustained workload | 54.3 mW | 56.5 mW | 54.3 mW | 25.2 mW at 8.474 ns (goal 48.0); idle 4.7 mW against the ECO revision's 35.1 mW | 60.0 mW at 8.0 ns (no goal) | production_layout, revision_a1, low_power, speed_grade |
| coverage, 90% of lines and branches | 99.5% of lines, 98.1% of branches | the same | 99.5% and 98.1% on A1's RTL | 99.5% of lines, 97.3% of branches on LP's RTL | 99.5% of lines, 98.3% of branches on s125's RTL | sign-off coverage, low_power, speed_grade |
| mutants, 85% over all modules and 70% in control | 93% (28 of 30) and 90% (18 of 20) | the same | 28 of 30 and 18 of 20 on A1's RTL | 27 of 30 (2 more proved equivalent) and 19 of 20 on LP's RTL | 28 of 30 and 18 of 20 on s125's RTL (the base's four survivors) | sign-off mutants, low_power, speed_grade |
| placed timing within 5% of the period | +0.949 ns at 8.81 ns, +0.613 ns at 8.474 ns | | | +0.891 ns at 8.474 ns | +0.248 ns at 8.0 ns (fitted wire values) | base_outline, speed_grade |

The base meets 8.474 ns at sign-off too (+0.156 ns with sign-off's parasitics, no failing endpoint). Setup
is 0.26 ns and power 2.2 mW worse than in release 1.0: the spare groups changed the legalized placement and
the repairs that follow it, and the clocked spare flops cost 1.20 mW (runs/production_layout.rst).

## Status

RTL freeze is declared at commit a57e964, with FI_TAPS = 2 and 60,255 synthesized cells (57,724 logic
cells without buffers and ties). From here an RTL change needs a reason from a report, a review or a failing
test.

Closed:

- The specification with every unit section, the interface specification, the review table and the
  integration notes (doc/).
- The bit-accurate reference model and the cases it writes (model/, tests/cases/), and the self-checking
  testbench (tb/), whose eleven runs pass in sign-off's bench check.
- The full RTL at size, with FI_TAPS = 2 chosen from the first synthesis, frozen.
- Constraints for the func and scan_shift modes, the tool layer, and the flow from synthesis to GDS on the
  designed floorplan, with 16 scan chains, clock trees for both clocks, routing and antenna repair.
- Decap cells in every free site of the rows (5.23 nF), placed before detailed routing, and plain fill only
  where no decap fits (doc/units/floorplan.rst, Decoupling).
- 79 groups of spare cells on a 240 x 150 um grid, tied low and `dont_touch`, with a spare flop on the
  core_clk tree in each (floorplan, Spare cells; integration notes for a metal-only change).
- Metal and active fill in the block's GDS, which sign-off judges and the views deliver. The kit's density
  rules pass on every layer that the block draws, in both revisions.
- The base revision at 113.5 MHz, signed off, with the project's own checks: the four-state reset check
  (`make xcheck`), the scan shift through all 16 chains in the simulator (`make scan-flush`), the floorplan
  and scan check with the spare grid, utilization, the clock report, the power sources and the decap budget.
- The ECO revision at 118.0 MHz by a scripted timing ECO on the routed base (`make eco`), signed off with
  its own configuration, its [frozen] table and the touched count, with the same own checks.
- The hand-off views of both revisions (`make views`, `make views-all`): the filled GDS, LEF with antenna
  figures, Liberty at the slow and fast corners written one corner a session, netlists, SPEF at both corners
  and the SDC of each mode, with the models compared against the block's own timing.
- Static IR drop with the chip's TopMetal2 rails at twice the pitch (`make ir-sparse`), and the cause of the
  fall from 0.39% to 0.06% between earlier runs (the sign-off command's version, not the layout).
- Mutants: 28 of 30 over all modules and 18 of 20 in control logic are caught; the four survivors are
  explained in the testbench section.
- Revision A1 (runs/revision_a1.rst): its specification (CRC and alarms, Revision A1; interface, Revision
  A1), its RTL, bench, model and cases as patches in eco/a1 applied to copies in build/a1 (`make a1-src`),
  its synthesis (`make a1-synth`), and the bench run `alarm_a1`, with coverage and mutants on A1's RTL.
- A1's layout by a scripted metal-only patch on the routed base (`make a1`): 19 spare cells of three groups,
  45 nets routed in a scratch session with every other net held, no cell added, removed, moved or resized.
  SIGNOFF PASS on `signoff/sardinia_fac_a1.toml`, its [frozen] table holding every layer from Via3 up, with
  the own checks (four-state reset on A1's RTL, scan flush with the two new scan cells, floorplan and spare
  check with the used spares, utilization, clock report, power sources), the mask list (`make a1-masks`),
  the timing of the patched paths (`make a1-patch-timing`) and A1's views (`make a1-views`).
- The low-power derivative LP (runs/low_power.rst): a power report of the routed base and ECO revision by
  unit and group with each register group's load duty (`make power-groups load-duty`), the gating plan in
  the specification, LP's RTL in lp/rtl with 159 new clock gates through the base's wrapper
  (design_lp.json), the bench run `idle` from the model's generator, and LP's layout on the base's
  floorplan, pins, macros and grid through the whole flow with a final timing ECO round (`make lp`).
- LP's function: the locked bench's twelve runs, and a lock-step simulation of LP beside the base that
  compares every output in every cycle of all twelve runs (`make lp-lockstep`), seen failing on an enable
  that loses the restart and on alarms gated by the FAC report; both in CI.
- LP's whole sign-off: SIGNOFF PASS on `signoff/sardinia_fac_lp.toml` at 8.474 ns (29 passed, goals
  period_ns and power_mw included; with `--record`, its `--release` run still open), and its own checks:
  four-state reset, scan flush on 16 chains, floorplan and spares, utilization, clock and gate reports,
  power sources, decap budget and density (`make lp-density`, only the chip's TM2.c fails).
- LP's power: 25.2 mW in the sustained workload at 8.474 ns (goal 48.0 mW; ECO revision 56.5 mW) and 4.7 mW
  in idle against the ECO revision's 35.1 mW on the same run (`make lp-idle-power`); gating coverage and the
  tree's gated and free leaves (`make lp-gate-report`, scripts/gate_duty.py); LP's views (`make lp-views`).

- The speed grade s125 at 125.0 MHz (runs/speed_grade.rst): the wire correlation on the routed base
  (`make s125-correlation`), s125's gain reference with the division in seven stages (design_s125.json), its
  function in lock-step with the base on every run and in CI, its layout in the base's slot with the base's
  pin places, and SIGNOFF PASS on `signoff/sardinia_fac_s125.toml` at 8.0 ns (29 passed, setup +0.055 ns,
  hold +0.077 ns, 60.0 mW; with `--record`) with its own checks.

Open:

- TopMetal2 density (TM2.c) is the chip's and fails in the block's own density run, as it must.
- The kit's extra DRC rules were not run, and the DRM tables are checked against public implementations, not
  against the standard's own tables (DRM parameters section).
- The ECO's own setup repair was tried only at 7.9 ns, where it stopped at about -0.1 ns on the SRAM read
  paths. A later base that misses 8.474 ns might need more than sizing.
- A1 orders five masks, Metal1 among them: one via pad on a spare AOI21's output overhangs its pin by 0.05
  um, and the router found no other way into that pin. A1's two scan cells sit inside chains 7 and 9, not
  at a chain's end, because the chain ends reach their ports over Metal4 and Metal5.
- A1's bench restarts a tuner with failing blocks around it by a symbol gap, a short burst and a core reset,
  not by a loss of sync or a mode change; its `axi` run no longer sees a CRC alarm rise.
- The equivalence proof of A1 against its synthesis closes only with the CRC result kept as one net in A1's
  RTL; without it seven alarm registers stayed undecided at the sign-off command's solver limit.
- The clock tree of this layout draws 1.56 mW more than that of release 1.0. Clocking the spare flops
  accounts for 0.94 mW of it. The rest comes with stronger leaves that the tree builder chose on the new
  placement, for a reason not traced inside the builder.
- LP's equivalence with the base is not proved: with gates taken as enables the proof ends inconclusive,
  because LP's valid-gated pipeline registers hold other values than the base's between valids. The
  lock-step simulation over the twelve runs stands in, and it compares only what those runs reach.
- LP's mutants leave three survivors over all modules and one in control logic. Each is traced to why no
  run sees it, and by the traces no legal input can show any of them at an output, so no test can catch
  them; none has a finished proof (testbench section, Low-power derivative).
- LP's idle figure is the floor between symbols: the idle run has no burst of cells and no close of the
  guard correlator's window inside its power window.
- LP misses its specification's target of the base's pin places: the flow fixes only each pin's edge, and
  387 of LP's 430 signal pins sit at other places on the same edges (runs/low_power.rst). A later LP layout
  can take the base's places as the speed grade does.
- Release 1.4 (the five configurations, s125 among them, in one release run from one commit) was not made.
  s125's figures come from its whole sign-off with `--record` on the layout of commit fa31f70.
- The flow's own extraction, which the ECO rounds use, reads setup 0.084 ns more pessimistic than sign-off
  on the routed base, beyond the 0.05 ns that s125's correlation asks, so `make s125-correlation` fails
  its setup target; on s125's own layout the two agreed within 0.004 ns.
- s125's RTL differs from the base's outside the stream contract (a burst cut short and restarted within
  about 12 cycles): whether that reaches an output was not checked (gain reference section).
- In release 1.3's run the views comparison against release 1.2 was left out of `make signoff` by a pattern
  that could not match; it ran right after from the same checkout and passed (runs/release.rst). The
  Makefile now chooses that step correctly.

## Running it

The test command, run by `.ci/run`:

    bash .ci/run

It runs the sign-off checks that need only the sources (`signoff run signoff/sardinia_fac.toml --only
lock,design,bench,coverage,mutants`), the flow through global placement with its checks, equivalence of the
placed netlist with the RTL, the early sign-off run on the placed design, the floorplan and scan check and
the power-source check. It also builds A1's patched copies, checks A1's cases against A1's generator and runs
A1's bench (`signoff run signoff/sardinia_fac_a1.toml --only design,bench`), LP's bench, coverage and
mutants (`signoff run signoff/sardinia_fac_lp.toml --only design,bench,coverage,mutants`), and the lock-step
comparison of LP with the base on all twelve runs with both of its wrong copies.

A release is `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, which builds the four
configurations and runs their whole sign-offs with the release bars and every own check.
`SIGNOFF_CONFIGS` picks some of `base eco a1 lp`.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis, netlist in build/synth |
| `make floorplan` | floorplan, pins, macros, scan replacement and power grid |
| `make place` | global placement, scan stitching, legalization and timing repair |
| `make checks` | flow checks, placed timing at 8.81 and 8.474 ns, floorplan and scan check |
| `make cts`, `make route`, `make final` | clock trees, decap cells, routing, fill cells, GDS and GDS fill |
| `make signoff` | rebuilds the five configurations to GDS, runs the sign-off command on each and the project's own checks, and prints a summary (`SIGNOFF_CONFIGS` for some) |
| `make eco` | the timing ECO rounds at 8.474 ns on the routed base, the ECO's GDS and the touched count |
| `make eco-equiv` | equivalence of the ECO netlist with the base's |
| `make a1-src`, `make a1-synth` | A1's patched copies of RTL, bench, model and cases in build/a1/src, and their synthesis |
| `make a1` | revision A1: patch on the spare cells, routing of the patch's nets alone, splice, checks, GDS and fill (`make a1-all` with the two above) |
| `make a1-masks`, `make a1-patch-timing`, `make a1-picture`, `make a1-views` | A1's mask list against the base, timing of the patched paths (after an A1 sign-off), picture of the patch, hand-off views |
| `make lp-synth`, `make lp` | LP's synthesis from design_lp.json, and its layout to GDS and fill with the final timing ECO round (variant lp) |
| `make lp-lockstep`, `make lp-lockstep-negative` | LP beside the base under the locked bench, every output in every cycle; the check's own wrong copies |
| `make lp-gate-report`, `make lp-idle-power`, `make lp-density` | gated against free leaves and enable slack; idle power of the ECO revision and LP; the kit's density rules on LP |
| `make lp-views`, `make lp-picture`, `make lp-equiv` | LP's hand-off views, pictures, and the proof against the base with gates as enables |
| `make s125-correlation`, `make s125-fit-negative` | the flow's timing in six views against sign-off's on the routed base, the wire values fitted to sign-off's extraction, and the fit's own check |
| `make s125-synth`, `make s125` | the speed grade's synthesis from design_s125.json and its layout to GDS and fill at 8.0 ns (variant s125) |
| `make s125-lockstep`, `make s125-lockstep-negative` | s125's RTL beside the base under the locked bench, every output in every cycle; the check's wrong copy |
| `make s125-checks`, `make s125-slot`, `make s125-power-sources`, `make s125-density` | s125's own checks, its abstract and straps against the base's slot, power sources and the kit's density rules |
| `make s125-views`, `make s125-picture` | s125's hand-off views and picture |
| `make power-groups load-duty` | power by unit and group of the base and ECO revision, and each register group's load duty |
| `make base-at-eco-period` | the base timed at 8.474 ns with sign-off's parasitics (after a sign-off run) |
| `make views`, `make views-all` | hand-off views of the base, or of the base, the ECO revision and LP, in build/views/ (doc/integration.rst) |
| `make views-release-compare` | the base's, ECO revision's and A1's views by this commit's scripts and by release 1.2's, file by file |
| `make decap-budget` | decap of each band and channel against the charge of a cycle (after a sign-off run) |
| `make ir-sparse` | sign-off's IR drop with every second TopMetal2 rail as a feed |
| `make cell-map` | picture of logic, decap, fill and spare cells (`CHECK_RESULTS` for the ECO revision) |
| `make power-sources` | holds sign-off's power source lists to the floorplan's straps |
| `make utilization`, `make clock-report`, `make final-timing` | routed utilization, clock trees at the flops of port and crossing paths, timing at both periods (`CHECK_RESULTS` for the ECO revision) |
| `make clock-report-negative` | the clock report on a copy of the routed base with one port register's clock delayed, which it must fail |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make floorplan-check`, `make floorplan-final` | holds the placed or routed design to the floorplan, scan and spare-cell targets |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-flush` | shifts patterns through all 16 scan chains of the final netlist (`SCAN_FLUSH_ODB` for another) |
| `make picture` | picture of the placed design |
| `python3 model/gen_cases.py` | regenerates the bench cases in tests/cases |
| `python3 model/check_model.py` | self-test of the reference model |

build/ holds every generated file and may be a link to a cache folder.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS
counts as signed off. Synthesis, layout, simulation and equivalence run in the tools that tools/README.rst
names, with their versions and the step that each runs. The open tools of the OpenROAD flow draw the
pictures.

## Documents

- doc/specification.rst: the specification, with the unit sections under doc/units/
- doc/interface.rst: ports, registers, resets and collisions
- doc/design_review.rst: the review findings, their fixes and the runs that cover them
- doc/integration.rst: what the chip must provide
- runs/: the table of runs and a record of each run that decided something
