# Sardinia-FAC

Sardinia-FAC is the DRM acquisition, channel-estimation and FAC-decoding block of a two-tuner receiver, taken
from SystemVerilog RTL to layout in IHP SG13G2. It finds mode, symbol timing, frame start and frequency offset
for a foreground and a background tuner, estimates the channel of every cell with a 26-cycle latency, and
decodes the fast access channel with a 64-state Viterbi decoder. Eleven SRAM macros hold the delay lines, cell
stores, pilot estimates, time-reference products and Viterbi decisions.

One frozen netlist gives three revisions: the base at 113.5 MHz, the ECO revision at 118.0 MHz by a timing ECO
on the routed base, and revision A1, a metal-only functional change of the base on its spare cells. Two
derivatives are new netlists and layouts of the base's function in the base's slot of the chip: LP, with
clock gates on 98.7% of its flops, at 118.0 MHz, and the speed grade s125 at 125.0 MHz. A third, the
cost-reduced derivative cr, is the frozen RTL synthesized again at 118.0 MHz and laid out in a smaller 1.25:1
slot of another chip.

![Base revision: logic, decap, spare cells and SRAMs](runs/images/production_cells.png)

## Targets and results

Six faults of the cell stream were found after release 1.4 in the RTL that every configuration shares, and
fixed (runs/stream_faults.rst, review rows P32 to P37). Each has its part in the bench, seen to fail on the
RTL before the fix. Every configuration was laid out again from the fixed RTL, with the base's pins fixed at
their released places. Five are signed off on it, the base, LP and s125 from commit 2f3184a as well, and A1's
sign-off fails on equivalence. The figures come from the runs of the commits named (runs/stream_faults.rst);
commits 2f3184a and later change no input of a layout:

| configuration | layout on the fixed RTL | setup, slow corner | hold, fast corner | power | sign-off |
|---|---|---|---|---|---|
| base, 113.5 MHz | DEF b1bc2692..., pins at the released places; +0.070 ns at 8.474 ns | +0.407 ns | +0.053 ns | 54.1 mW | SIGNOFF PASS, commits 08fc421 and 2f3184a |
| ECO, 118.0 MHz | ECO on the new base (DEF 15fa2038...): 1 round, 4 of 72,905 cells; equivalence and own checks pass | +0.180 ns | +0.065 ns | 56.2 mW | SIGNOFF PASS, commit d10ba3c |
| A1, 113.5 MHz | metal patch on the new base (DEF 8c944c3c...): 21 spares, 49 nets, four masks, own checks pass | +1.762 ns on the patched paths | +0.177 ns on the patched paths | | SIGNOFF FAIL, commit d10ba3c: equivalence leaves ten guard-correlator registers undecided; goal of 45 rerouted nets (now 49) |
| LP, 118.0 MHz | built (DEF 6a6fb4d1...) | +0.505 ns | +0.064 ns | 24.8 mW, idle 4.70 mW against 34.66 mW | SIGNOFF PASS, commits 0c8d37b and 2f3184a |
| s125, 125.0 MHz | DEF b20706d5... | +0.011 ns | +0.076 ns | 61.5 mW | SIGNOFF PASS, commits d7b6dcc and 2f3184a |
| cr, 118.0 MHz | built again (DEF 0000e8c3...) after its first layout put a register 1.05 pitches from a spare group: a blocked group now shifts within a quarter step (cr only), 85 groups, farthest 0.76; droop 8.7 % | +0.390 ns | +0.072 ns | 56.1 mW | SIGNOFF PASS, commit d10ba3c |

The table below is release 1.4's, on the RTL before the fixes. Release 1.4 is commit 7fcab6a
(runs/release.rst): the base, the ECO revision, A1, LP at the base's pin places and s125. Its release run
from a clean checkout of that commit rebuilt all five DEFs byte for byte and gave SIGNOFF PASS on all five
with the release bars and every own check passing, in 194 minutes. The five's figures below come from commit
7fcab6a and its records, cr's from commit a11f614's (SIGNOFF PASS with `--record`, runs/cost_reduced.rst);
release 1.5, which adds cr, is not yet named.

| target (specification) | base, 113.5 MHz | ECO, 118.0 MHz | A1, 113.5 MHz | LP, 118.0 MHz | s125, 125.0 MHz | cr, 118.0 MHz |
|---|---|---|---|---|---|---|
| core clock, setup at 1.08 V 125 C, 5% OCV | 8.81 ns, +0.493 ns | 8.474 ns, +0.157 ns | 8.81 ns, +0.493 ns | 8.474 ns, +0.076 ns | 8.0 ns, +0.055 ns | 8.474 ns, +0.417 ns |
| hold, slow and fast corners | +0.057 ns | +0.064 ns | +0.057 ns | +0.061 ns | +0.077 ns | +0.068 ns |
| ECO at most 3% of instances | | 4 of 73,036 cells | no cell added, removed, resized or moved; 19 spares, 45 nets | | | no cell changed by its final ECO round |
| logic equal to its source | RTL and equivalence checks | equal to the base | equal to A1's RTL | equal to LP's RTL; LP's RTL equal to the base's in lock-step, 13 runs | equal to s125's RTL; s125's RTL equal to the base's in lock-step, 12 runs | RTL and equivalence checks on its own netlist |
| latency 26 cycles, one cell every two cycles | 26, 2.0 | 26, 2.0 | 26, 2.0 | 26, 2.0 | 26, 2.0 | 26, 2.0 |
| about 32,000 cells (bar 1.5 x 64,000) | 57,724 logic cells | the same | the same | 58,084 synthesized | 60,148 synthesized | 60,020 synthesized, 57,630 logic cells |
| outline 1.6:1, 53% at the floorplan (die 4,624,000 to 4,671,000 um2); cr: its slot, 60% and at most 65% routed | 2,733.60 x 1,708.56 um, 52.9%, 54.1% routed | the same | the same | the base's slot, 54.0% routed | the base's slot, 54.3% routed | its own slot: 2,269.92 x 1,810.62 um (4,109,963 um2, 1.254:1), 60.1%, 61.5% routed |
| static IR drop at most 3% per rail | 0.106% | 0.111% | 0.106% | 0.059% | 0.101% | 0.109% |
| DRC and LVS on the filled GDS, no waiver | 0 markers (kit's extra rules left out), LVS clean | the same | the same | the same | the same | the same |
| density rules of the kit | every rule but the chip's TM2.c passes | the same | the same | the same | the same | every rule but the chip's TM2.c passes (cr's own density run) |
| decap and spare cells | 5.23 nF, droop 6.4%; 79 spare groups | the same | 19 spares used | the base's scheme, droop 2.8% | the base's scheme, droop 6.4% | 3.79 nF, droop 8.7% (bar 10%); 83 spare groups |
| power in the sustained workload | 54.3 mW | 56.5 mW | 54.3 mW | 24.9 mW (goal 48.0), idle 4.6 mW against 35.1 mW | 60.0 mW (no goal) | 55.8 mW (no goal; ECO 56.5 mW) |
| coverage, 90% of lines and branches | 99.5%, 98.1% | the same | 99.5%, 98.1% | 99.5%, 97.3% | 99.5%, 98.3% | 99.5%, 98.1% |
| mutants, 85% overall, 70% in control | 28 of 30, 18 of 20 | the same | 28 of 30, 18 of 20 | 27 of 30, 19 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| placed setup within 5% of the period | +0.949 ns at 8.81 ns, +0.613 ns at 8.474 ns | | | +0.891 ns | +0.248 ns (fitted wire values) | +0.664 ns (fitted wire values) |

The base's and ECO revision's figures come from runs/production_layout.rst, A1's from runs/revision_a1.rst,
LP's from runs/low_power.rst (layout at the base's pin places), s125's from runs/speed_grade.rst (run 3) and
cr's from runs/cost_reduced.rst, each a whole sign-off run with `--record` on the layout whose DEF `make signoff` rebuilds byte for byte. The block is implemented
flat, as one level, so timing across partitions does not apply. The base also meets 8.474 ns at sign-off
(+0.156 ns).

## Open

- TopMetal2 density (TM2.c) is the chip's and fails in the block's own density run (runs/density.rst).
- The kit's extra DRC rules were not run; the DRM tables are checked against public implementations only
  (specification, DRM parameters).
- The ECO's own setup repair was tried only at 7.9 ns, where it stopped at about -0.1 ns (runs/eco_rounds.rst).
- A1 orders five masks, Metal1 among them, and its two scan cells sit inside chains 7 and 9
  (runs/revision_a1.rst).
- A1's bench raises a CRC alarm only through a symbol gap, a short burst and a core reset (runs/revision_a1.rst).
- A1's equivalence proof closes only with its CRC result kept as one net (runs/revision_a1.rst).
- The base's clock tree draws 1.56 mW more than in release 1.0, 0.62 mW of it not traced
  (runs/production_layout.rst).
- LP's equivalence with the base rests on lock-step simulation, not on a proof (runs/low_power.rst).
- Four mutants survive on LP's RTL, traced but without a proof (testbench section, Low-power derivative).
- LP's idle figure leaves out the bursts and window closes of real symbols (runs/low_power.rst).
- s125's gain reference writes other data than the base's at its own ports in `cut_bursts` (241
  differences on the fixed RTL), which no output reads; `make s125-unit-compare` fails (gain reference
  section).
- The flow's extraction for s125 reads 2.2% more capacitance and a tenth of sign-off's via resistance, and
  the released revisions' ECO rounds keep the engine that reads setup 0.084 ns worse (runs/speed_grade.rst).
- Bursts cut short and followed too soon (`cut_bursts`) run in the lock-step comparisons only; the locked
  bench runs the other broken bursts in `reset_core` (verification section).
- Release 1.5, with cr, is not named: no release run has passed all six configurations from one commit. The
  fourth, from commit 89aaae4, rebuilt every layout byte for byte and passed every own check before a
  sign-off, the base's whole part and the views comparison; memory held the sign-offs to two at a time, so the
  ECO revision's, A1's, s125's and cr's were stopped (all four passed from commit c6a815b in the second run)
  and LP's passed, but LP's steps after it (idle power, views, slot, decap budget) did not run
  (runs/release.rst).
- cr's upper band would droop 12.3 % taken alone; only the block's 8.7 % is held to the bar (runs/cost_reduced.rst).
- On the fixed RTL the base, the ECO revision, LP, s125 and cr are signed off. A1's patch passes its own
  checks, but its sign-off fails: the proof against A1's synthesis leaves ten registers of the guard
  correlator's products undecided, logic that A1 does not change and that A1's synthesis builds otherwise
  than the base's (runs/revision_a1.rst). The release run is not yet made (runs/stream_faults.rst).
- A1's patch on the new base names three decode nets of that netlist and its spare groups by hand
  (runs/revision_a1.rst).
- Two bursts of one tuner closer than the cell stream's 32 cycles are not flagged incomplete by the input
  stage, as the interface specification's cell stream rule asks. Where their memory accesses meet, the
  later burst's write is dropped and its cells can later leave valid with stale data (seen on a scratch
  bench, 19 wrong outputs at a 3-cycle gap); not fixed and not in the bench.
- Mutant survivor 103 (the stream gate's count) has no test that can show it at an output; its trace is in
  the testbench section.

Scripts that the layouts on the fixed RTL no longer run stay in the tree, outside the build and CI:
flow/pins.tcl, the base's pin step that made the released pin places, runs as released at commit 7fcab6a
(release 1.4). A1's metal patch on release 1.4's base is eco/a1/ at that commit; its edit.tcl and model
patch now patch the new base.

runs/status.rst lists what is closed, and each open item in full.

## Running it

The test command, run by CI:

    bash .ci/run

It checks the lock, the design and the bench (`signoff run signoff/sardinia_fac.toml --only
lock,design,bench,coverage,mutants`), the generated tables and cases against their generators, A1's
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
