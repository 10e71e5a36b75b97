# Sardinia-FAC

Sardinia-FAC is the DRM acquisition, channel-estimation and FAC-decoding block of a two-tuner receiver, taken
from SystemVerilog RTL to layout in IHP SG13G2. It finds mode, symbol timing, frame start and frequency offset
for a foreground and a background tuner, estimates the channel of every cell with a 26-cycle latency, and
decodes the fast access channel with a 64-state Viterbi decoder. Eleven SRAM macros hold the delay lines, cell
stores, pilot estimates, time-reference products and Viterbi decisions. The base revision is to be signed off
at 113.5 MHz and a second revision at 118.0 MHz by timing ECO on the routed base.

![Routed base revision](runs/images/base_outline.png)

## Targets and results

The block is implemented flat, as one level, so timing across a hierarchy of partitions does not apply.

The base revision at 113.5 MHz is signed off: `signoff run signoff/sardinia_fac.toml` gave SIGNOFF PASS
(29 checks passed, frozen, rebuilt, levels and faults not applicable) on the layout of the flow at commit
787c09b, with the RTL frozen at a57e964 (runs/base_outline.rst). The ECO revision at 118.0 MHz is being
made.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 113.5 MHz (8.81 ns), setup at 1.08 V 125 C with 5% OCV, hold at slow and fast corners | setup +0.756 ns, hold +0.087 ns (sign-off extraction, both modes, three corners) | base_outline, 787c09b |
| ECO clock 118.0 MHz (8.474 ns) | base at 8.474 ns with sign-off's parasitics: +0.418 ns setup, 0 failing endpoints; ECO revision not signed off yet | base_outline, 787c09b |
| placed timing within 5% of the period before routing (WNS >= -0.44 ns) | +0.949 ns at 8.81 ns, +0.613 ns at 8.474 ns | base_outline, 787c09b |
| cell latency at most 26 cycles, every mode | 26 cycles in every run (bench_max_cell_latency_cycles) | signoff bench, 787c09b |
| output rate, one cell every two cycles | 2.0 cycles per cell | signoff bench, 787c09b |
| about 32,000 cells | 57,724 logic cells at FI_TAPS = 2 (60,742 at 4) | first_synthesis, bad2d40 |
| size bar, 1.5 x 64,000 cells | 57,724 | signoff size, 787c09b |
| outline 1.6:1 at 53% starting utilization (die 4,624,000 to 4,671,000 um2) | die 2,733.60 x 1,708.56 um = 4,670,520 um2 (1.600), 52.9% at the floorplan, 53.7% after routing | base_outline, 787c09b |
| static IR drop at most 3% per rail | VDD 0.058% (0.69 mV), VSS 0.042%, fed at the chip's TopMetal2 crossings | base_outline, 787c09b |
| DRC and LVS, no waiver | 0 markers (extra rules left out, as at a release), LVS clean; density rules miss (no metal fill) | base_outline and density, 787c09b |
| power in the sustained workload | 52.1 mW | base_outline, 787c09b |
| coverage, 90% of lines and branches | 99.5% of lines, 98.1% of branches | signoff coverage, 787c09b |
| mutants, 85% over all modules and 70% in control | 93% (28 of 30) and 90% (18 of 20) | signoff mutants, 787c09b |
| ECO touches at most 3% of instances | not signed off yet | |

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
- The base revision at 113.5 MHz, signed off, and the project's own checks on it: the four-state reset check
  (`make xcheck`), the scan shift through all 16 chains (`make scan-flush`), the floorplan and scan check,
  utilization, and the clock report.
- Mutants: 28 of 30 over all modules and 18 of 20 in control logic are caught; the four survivors are
  explained in the testbench section.

- The hand-off views (`make views`): GDS, LEF with antenna figures, Liberty at the slow and fast corners
  written one corner a session, netlists, SPEF at both corners and the SDC of each mode, with the models
  compared against the block's own timing.

Open:

- The ECO revision at 118.0 MHz and its sign-off.
- The kit's density rules miss on every layer (runs/density.rst): the block carries no metal fill, and
  TopMetal2 density can only be met by the chip.
- The kit's extra DRC rules were not run, and the DRM tables are checked against public implementations, not
  against the standard's own tables (DRM parameters section).

## Running it

The test command, run by `.ci/run`:

    bash .ci/run

It runs the sign-off checks that need only the sources (`signoff run signoff/sardinia_fac.toml --only
lock,design,bench`), the flow through global placement with its checks, equivalence of the placed netlist
with the RTL, the early sign-off run on the placed design and the floorplan and scan check.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis, netlist in build/synth |
| `make floorplan` | floorplan, pins, macros, scan replacement and power grid |
| `make place` | global placement, scan stitching, legalization and timing repair |
| `make checks` | flow checks, placed timing at 8.81 and 8.474 ns, floorplan and scan check |
| `make cts`, `make route`, `make final` | clock trees, routing, fill and GDS |
| `make signoff` | rebuilds to GDS, runs the sign-off command and the project's own checks |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-flush` | shifts patterns through all 16 scan chains of the final netlist |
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
