# Sardinia-FAC

Sardinia-FAC is the DRM acquisition, channel-estimation and FAC-decoding block of a two-tuner receiver, taken
from SystemVerilog RTL to layout in IHP SG13G2. It finds mode, symbol timing, frame start and frequency offset
for a foreground and a background tuner, estimates the channel of every cell with a 26-cycle latency, and
decodes the fast access channel with a 64-state Viterbi decoder. Eleven SRAM macros hold the delay lines, cell
stores, pilot estimates, time-reference products and Viterbi decisions.

One netlist gives three revisions: the base at 113.5 MHz, the ECO revision at 118.0 MHz by a timing ECO on
the routed base, and revision A1, a metal-only functional change of the base on its spare cells. Two
derivatives are new netlists and layouts of the base's function in the base's slot of the chip: LP, with
clock gates on 98.7% of its flops, at 118.0 MHz, and the speed grade s125 at 125.0 MHz. A third, the
cost-reduced derivative cr, is the same RTL synthesized at 118.0 MHz and laid out in a smaller 1.25:1 slot
of another chip.

![Base revision: logic, decap, spare cells and SRAMs](runs/images/spaced_base_cells.png)

## State

Every configuration is laid out from the RTL of commit e9c5014, whose input stage flags a burst's first cell
only 32 cycles or more after its tuner's last cell, with the fill of commit 2a86227, which keeps every
filler square at least its gap from all others and holds the filler shapes to the kit's filler rules
(runs/filler_space.rst). The DEFs are byte for byte those of the runs before the fill changed; the filled
GDS differ. Each configuration was built from a clean clone of commit 2a86227 and signed off there with
`make signoff` and `--record`. Later commits change no input of these layouts. The figures below come from
those runs.

All six are signed off from commit 2a86227: SIGNOFF PASS for the base, the ECO revision, A1, LP, s125 and
cr, each with its own checks passing in the same clone (the base's sign-off and LP's idle-power and slot
checks ran a second time there, runs/filler_space.rst, Run notes). The base, ECO revision and A1 views by
these scripts and by release 1.2's are the same, 11 views each. No release run of all six from one commit has been made on this RTL.

## Targets and results

| target (specification) | base, 113.5 MHz | ECO, 118.0 MHz | A1, 113.5 MHz | LP, 118.0 MHz | s125, 125.0 MHz | cr, 118.0 MHz |
|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS, commit 2a86227 | SIGNOFF PASS, commit 2a86227 | SIGNOFF PASS, commit 2a86227 | SIGNOFF PASS, commit 2a86227 | SIGNOFF PASS, commit 2a86227 | SIGNOFF PASS, commit 2a86227 |
| DEF (sha256) | 70e88882... | fffbacaf... | e189f19d... | b0d0a0b1... | c294e21a... | 2453ef68... |
| filled GDS (sha256) | 674eacfe... | 7e244411... | ebfef1a1... | 1031c5d9... | afe3a600... | 12bcbbc1... |
| core clock, setup at 1.08 V 125 C, 5% OCV | 8.81 ns, +0.575 ns | 8.474 ns, +0.239 ns | 8.81 ns, +0.575 ns | 8.474 ns, +0.579 ns | 8.0 ns, +0.067 ns | 8.474 ns, +0.350 ns |
| hold, slow and fast corners | +0.050 ns | +0.050 ns | +0.050 ns | +0.065 ns | +0.086 ns | +0.067 ns |
| ECO at most 3% of instances | | 2 of 72,311 cells | no cell added, removed, resized or moved; 22 spares, 50 nets, four masks | | | |
| logic equal to its source | RTL and equivalence checks | equal to the base | equal to A1's RTL | equal to LP's RTL; LP's RTL equal to the base's in lock-step, 13 runs | equal to s125's RTL; s125's RTL equal to the base's in lock-step, 12 runs | RTL and equivalence checks on its own netlist |
| latency 26 cycles, one cell every two cycles | 26, 2.0 | 26, 2.0 | 26, 2.0 | 26, 2.0 | 26, 2.0 | 26, 2.0 |
| about 32,000 cells (bar 1.5 x 64,000) | 59,482 synthesized, 56,877 logic cells | the same | the same | 57,965 synthesized | 60,461 synthesized | 59,834 synthesized, 57,359 logic cells |
| outline 1.6:1, 53% at the floorplan (die 4,624,000 to 4,671,000 um2); cr: its slot, 60% and at most 65% routed | 2,733.60 x 1,708.56 um, 52.8%, 53.9% routed | the same | the same | the base's slot, 53.8% routed | the base's slot, 54.6% routed | its own slot: 2,269.92 x 1,810.62 um (4,109,963 um2, 1.254:1), 60.1%, 61.5% routed |
| static IR drop at most 3% per rail | 0.067% | 0.070% | 0.067% | 0.109% | 0.114% | 0.124% |
| DRC and LVS on the filled GDS, no waiver | 0 markers (kit's extra rules left out), LVS clean; the fill's own check of the kit's filler width and space rules passes; the extra rules alone: 0 markers | the same; extra rules not run | the same; extra rules not run | the same; the extra rules alone: 0 markers | the same; extra rules not run | the same; extra rules not run |
| density rules of the kit | not run on this layout | not run | not run | every rule but the chip's TM2.c passes (on the fill before, one Metal2 square more) | every rule but the chip's TM2.c passes (on the fill before) | every rule but the chip's TM2.c passes |
| decap and spare cells | 5.26 nF, droop 6.2%; 79 spare groups, farthest register 0.94 pitches | the same | 22 spares used | droop 2.8% | droop 6.6% | droop 8.7%; 85 spare groups, 0.77 pitches |
| power in the sustained workload | 53.7 mW | 55.8 mW | 53.7 mW | 25.0 mW (goal 48.0), idle 4.79 mW against 34.46 mW | 61.7 mW (no goal) | 56.2 mW (no goal; ECO 55.8 mW) |
| coverage, 90% of lines and branches | 99.7%, 98.3% | the same | 99.7%, 98.3% | 99.6%, 97.5% | 99.7%, 98.4% | 99.7%, 98.3% |
| mutants, 85% overall, 70% in control | 27 of 30, 18 of 20 | the same | 28 of 30, 18 of 20 | 28 of 30, 17 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| setup at global route (placed setup within 5% of the period) | +0.784 ns | | | +0.841 ns | +0.043 ns | +0.296 ns |

The block is implemented flat, as one level, so timing across partitions does not apply. The base also meets
8.474 ns on its sign-off parasitics (setup +0.238 ns, hold +0.059 ns).

## Open

- Sign-off leaves the kit's extra DRC rules out of a block of this size. Of them, the filler width and
  space rules are held by the fill's own check on every layout, and the main and extra rules passed on
  LP's window around the fault found at 4bdaf14 (runs/filler_space.rst). Sign-off's drc with the extra
  rules (`make extra-rules`) passes on the base's and LP's whole layouts; it was not run on the ECO
  revision's, A1's, s125's or cr's.
- The DRM tables are checked against public implementations only (specification, DRM parameters).
- The ECO's own setup repair was tried only at 7.9 ns, where it stopped at about -0.1 ns (runs/eco_rounds.rst).
- A1's two scan cells sit inside two chains, not at a chain's end (runs/revision_a1.rst).
- A1's bench raises a CRC alarm only through a symbol gap, a short burst and a core reset (runs/revision_a1.rst).
- A1's equivalence proof closes only with its CRC result kept as one net (runs/revision_a1.rst).
- LP's equivalence with the base rests on lock-step simulation, not on a proof (runs/low_power.rst).
- Five mutants survive on LP's RTL and five on the base's, traced but without a proof (testbench section).
- LP's idle figure leaves out the bursts and window closes of real symbols (runs/low_power.rst).
- The flow's extraction for s125 reads 2.2% more capacitance and a tenth of sign-off's via resistance, and
  the released revisions' ECO rounds keep the engine that reads setup 0.084 ns worse (runs/speed_grade.rst).
- Bursts cut short and followed too soon (`cut_bursts`) run in the lock-step comparisons only; the locked
  bench runs the other broken bursts in `reset_core` (verification section).
- cr's upper band would droop more taken alone than the block; only the block's droop is held to the bar
  (runs/cost_reduced.rst).
- No release run has been made on this RTL; release 1.5, with cr, is not named (runs/release.rst).
- The kit's density rules ran on cr's layout with this fill and on LP's and s125's with the fill before,
  where only the chip's TopMetal2 rule TM2.c fails, but not on the base's, the ECO revision's or A1's (on
  earlier bases only TM2.c failed, runs/density.rst). The timing of A1's patched paths alone was not run.
- `make eco` and `make lp-slot` trust a build folder's base: with files of another RTL left in it they
  measure those (runs/burst_spacing.rst). A clean build folder has none.

Scripts that these layouts no longer run stay in the tree, outside the build and CI: flow/pins.tcl, the
base's pin step that made the released pin places, runs as released at commit 7fcab6a (release 1.4). A1's
metal patch runs on this base; its patches of release 1.1's and 1.4's bases and of the base before the
32-cycle rule are eco/a1/ at commits bd5b1ad, 7fcab6a and 0d32126.

runs/status.rst lists what is closed, and each open item in full.

## Running it

The test command, run by CI:

    bash .ci/run

It checks the lock, the design and the bench (`signoff run signoff/sardinia_fac.toml --only
lock,design,bench,coverage,mutants`), the generated tables and cases against their generators, the fill's
cases (`make fill-cases`), A1's
patched copies and bench, LP's and s125's bench, coverage and mutants, the lock-step comparisons of LP and
s125 with the base on every run and on incomplete bursts with their wrong copies, the flow through
global placement with equivalence, the early sign-off run, the floorplan and scan check and the power
sources, and the same early checks of cr in its own slot with its own settings.

A release is `make signoff SIGNOFF_FLAGS=--release` from a clean checkout. It builds the six
configurations (base, ECO, A1, LP, s125 and cr, or those named in `SIGNOFF_CONFIGS`) to GDS and runs their
whole sign-offs with the release bars and every own check. doc/targets.rst lists every make target.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off.
Synthesis, layout, simulation and equivalence run in the tools that tools/README.rst names, with their
versions and the step that each runs. The open tools of the OpenROAD flow draw the pictures.

## Documents

- doc/specification.rst: the specification, with the unit sections under doc/units/
- doc/interface.rst: ports, registers, resets and collisions
- doc/design_review.rst: the review findings, their fixes and the runs that cover them
- doc/integration.rst: what the chip must provide
- doc/targets.rst: the make targets
- runs/: the table of runs, a record of each run that decided something, the releases and the status
