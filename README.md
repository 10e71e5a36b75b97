# Sardinia-FAC

Sardinia-FAC is the DRM acquisition, channel-estimation and FAC-decoding block of a two-tuner receiver, taken
from SystemVerilog RTL to layout in IHP SG13G2. It finds mode, symbol timing, frame start and frequency offset
for a foreground and a background tuner, estimates the channel of every cell with a 26-cycle latency, and
decodes the fast access channel with a 64-state Viterbi decoder. Eleven SRAM macros hold the delay lines, cell
stores, pilot estimates, time-reference products and Viterbi decisions. One frozen netlist gives two
revisions: the base at 113.5 MHz, and a revision at 118.0 MHz made by a timing ECO on the routed base.

![Routed base revision](runs/images/base_outline.png)

## Targets and results

Release 1.0 is the commit tagged `release-1.0`. Its design, flow and sign-off files are those of commit
358188b, on which `make signoff` ran from a clean checkout: it rebuilt both revisions to GDS (the base DEF
byte for byte as signed off), and `signoff run` gave SIGNOFF PASS on `signoff/sardinia_fac.toml` and on
`signoff/sardinia_fac_eco.toml`, as did both runs with `--release` (runs/release.rst). The RTL is frozen at
a57e964. The figures below come from those runs.
The block is implemented flat, as one level, so timing across a hierarchy of partitions does not apply.

| target (specification) | base, 113.5 MHz | ECO, 118.0 MHz | run |
|---|---|---|---|
| core clock period, setup at 1.08 V 125 C with 5% OCV | 8.81 ns, setup +0.756 ns | 8.474 ns, setup +0.420 ns | base_outline, eco_rounds |
| hold at the slow and fast corners | +0.087 ns | +0.087 ns | base_outline, eco_rounds |
| ECO touches at most 3% of instances | | 1 of 72,238 (0.001 %), one hold cell resized | eco_rounds |
| logic equal to the frozen netlist | RTL check and equivalence pass | equivalence with the base passes (sign-off and `make eco-equiv`) | eco_rounds |
| cell latency at most 26 cycles, every mode | 26 cycles | 26 cycles | sign-off bench |
| output rate, one cell every two cycles | 2.0 cycles per cell | 2.0 cycles per cell | sign-off bench |
| about 32,000 cells (size bar 1.5 x 64,000) | 57,724 logic cells at FI_TAPS = 2 | the same | first_synthesis |
| outline 1.6:1 at 53% starting utilization (die 4,624,000 to 4,671,000 um2) | 2,733.60 x 1,708.56 um = 4,670,520 um2, 52.9% at the floorplan, 53.7% routed | the same outline | base_outline |
| static IR drop at most 3% per rail | VDD 0.058%, VSS 0.042% | VDD 0.060%, VSS 0.043% | base_outline, eco_rounds |
| DRC and LVS, no waiver | 0 markers (extra rules left out, as at a release), LVS clean | the same | base_outline, eco_rounds |
| density rules of the kit | unfilled: miss on every layer; with `make fill`: Activ 32.6% (min 35%) and TopMetal2 (chip) miss | with `make fill`: the same two misses | density, fill |
| power in the sustained workload | 52.1 mW | 54.2 mW | base_outline, eco_rounds |
| coverage, 90% of lines and branches | 99.5% of lines, 98.1% of branches | the same | sign-off coverage |
| mutants, 85% over all modules and 70% in control | 93% (28 of 30) and 90% (18 of 20) | the same | sign-off mutants |
| placed timing within 5% of the period | +0.949 ns at 8.81 ns, +0.613 ns at 8.474 ns | | base_outline |

The base already meets 8.474 ns at sign-off (+0.418 ns with sign-off's parasitics, no failing endpoint).
Its placement repair sizes every cell for slack and area together, so the ECO round found nothing to mend
and changed one hold delay cell.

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
  designed floorplan, with 16 scan chains, clock trees for both clocks, routing, antenna repair and fill.
- The base revision at 113.5 MHz on the 53% outline, signed off, with the project's own checks: the
  four-state reset check (`make xcheck`), the scan shift through all 16 chains in the simulator
  (`make scan-flush`), the floorplan and scan check, utilization, the clock report and the power sources.
- The ECO revision at 118.0 MHz by a scripted timing ECO on the routed base (`make eco`), signed off with
  its own configuration, its [frozen] table and the touched count.
- The hand-off views of both revisions (`make views`): GDS, LEF with antenna figures, Liberty at the slow
  and fast corners written one corner a session, netlists, SPEF at both corners and the SDC of each mode,
  with the models compared against the block's own timing.
- Mutants: 28 of 30 over all modules and 18 of 20 in control logic are caught; the four survivors are
  explained in the testbench section.

Open:

- Density. The signed-off GDS files carry no fill, and the kit's density rules miss on every layer
  (runs/density.rst). `make fill` adds metal and active fill to a copy: on the base, DRC then misses only
  Activ (32.6% against 35%, as cells cover 94% of the die) and TopMetal2 (the chip's), and LVS passes
  (runs/fill.rst), and the ECO revision's filled copy gives the same. The filled copies are not what the
  whole sign-off runs judged, and those runs leave the density rules out.
- The kit's extra DRC rules were not run, and the DRM tables are checked against public implementations, not
  against the standard's own tables (DRM parameters section).
- The ECO's own setup repair was tried only at 7.9 ns, where it stopped at about -0.1 ns on the SRAM read
  paths. A later base that misses 8.474 ns might need more than sizing.

## Running it

The test command, run by `.ci/run`:

    bash .ci/run

It runs the sign-off checks that need only the sources (`signoff run signoff/sardinia_fac.toml --only
lock,design,bench,coverage,mutants`), the flow through global placement with its checks, equivalence of the
placed netlist with the RTL, the early sign-off run on the placed design, the floorplan and scan check and
the power-source check.

A release is `make signoff` from a clean checkout (about 45 minutes), then `signoff run
signoff/sardinia_fac.toml --release` and `signoff run signoff/sardinia_fac_eco.toml --release`.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis, netlist in build/synth |
| `make floorplan` | floorplan, pins, macros, scan replacement and power grid |
| `make place` | global placement, scan stitching, legalization and timing repair |
| `make checks` | flow checks, placed timing at 8.81 and 8.474 ns, floorplan and scan check |
| `make cts`, `make route`, `make final` | clock trees, routing, fill and GDS |
| `make signoff` | rebuilds both revisions to GDS, runs the sign-off command on both and the project's own checks, and prints a summary |
| `make eco` | the timing ECO rounds at 8.474 ns on the routed base, the ECO's GDS and the touched count |
| `make eco-equiv` | equivalence of the ECO netlist with the base's |
| `make base-at-eco-period` | the base timed at 8.474 ns with sign-off's parasitics (after a sign-off run) |
| `make views`, `make views-all` | hand-off views of the base, or of both revisions, in build/views/ (doc/integration.rst) |
| `make fill` | metal and active fill on a copy of the final GDS (runs/fill.rst) |
| `make power-sources` | holds sign-off's power source lists to the floorplan's straps |
| `make utilization`, `make clock-report`, `make final-timing` | routed utilization, clock trees, timing at both periods |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets |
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
