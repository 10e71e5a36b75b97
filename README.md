# Sardinia-FAC

Sardinia-FAC is the DRM acquisition, channel-estimation and FAC-decoding block of a two-tuner receiver, taken
from SystemVerilog RTL to layout in IHP SG13G2. It finds mode, symbol timing, frame start and frequency offset
for a foreground and a background tuner, estimates the channel of every cell with a 26-cycle latency, and
decodes the fast access channel with a 64-state Viterbi decoder. Eleven SRAM macros hold the delay lines, cell
stores, pilot estimates, time-reference products and Viterbi decisions. The base revision is to be signed off
at 113.5 MHz and a second revision at 118.0 MHz by timing ECO on the routed base.

![Placed design](runs/images/placed.png)

## Targets and results

The block is implemented flat, as one level, so timing across a hierarchy of partitions does not apply.

Figures come from the runs named in the last column, recorded in runs/. Nothing is signed off yet: the
layout has been taken through global placement, and the clock tree, routing and the full sign-off run are
still to come.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 113.5 MHz (8.81 ns), setup at 1.08 V 125 C with 5% OCV | +0.952 ns worst slack after placement, ideal clocks | placed_timing, 86b349e |
| ECO clock 118.0 MHz (8.474 ns) | +0.616 ns worst slack after placement, ideal clocks | placed_timing, 86b349e |
| placed timing within 5% of the period before routing (WNS >= -0.44 ns) | met at both periods | placed_timing, 86b349e |
| cell latency at most 26 cycles, every mode | 26 cycles in every run (bench_max_cell_latency_cycles) | bench, a57e964 |
| output rate, one cell every two cycles | 2.0 cycles per cell | bench, a57e964 |
| about 32,000 cells | 57,724 logic cells at FI_TAPS = 2 (60,742 at 4) | first_synthesis, bad2d40 |
| size bar, 1.5 x 64,000 cells | 57,724 | first_synthesis, bad2d40 |
| outline 1.6:1 at 53% starting utilization | die 2,752.32 x 1,719.90 um (1.600), 52.9% | first_floorplan |
| coverage, 90% of lines and branches | 99.2% of lines, 97.7% of branches | signoff coverage, a57e964 |
| mutants, 85% over all modules and 70% in control | 93% (28 of 30) and 90% (18 of 20) | signoff mutants, fd4c39f |
| static IR drop at most 3% per rail | not run yet | |
| ECO touches at most 3% of instances | not run yet | |

## Status

Closed:

- The specification with every unit section, the interface specification, the review table and the
  integration notes (doc/).
- The bit-accurate reference model and the cases it writes (model/, tests/cases/), and the self-checking
  testbench (tb/), whose eleven runs pass in sign-off's bench check.
- The full RTL at size, with FI_TAPS = 2 chosen from the first synthesis.
- Constraints for the func and scan_shift modes, the tool layer, and the flow through placement on the
  designed floorplan, with setup repair, 16 scan chains, equivalence of the placed netlist with the RTL,
  the early sign-off run and the floorplan and scan check in CI.
- The project's own four-state reset check (`make xcheck`) and scan shift check (`make scan-flush`).
- Mutants: 28 of 30 over all modules and 18 of 20 in control logic are caught; the four survivors are
  explained in the testbench section.

Open:

- Clock trees, routing, GDS and the full sign-off run in both modes.
- RTL freeze, the ECO revision at 118.0 MHz and the hand-off views.
- The DRM tables are checked against public implementations, not against the standard's own tables (DRM
  parameters section).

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
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-flush` | shifts patterns through all 16 scan chains of the placed netlist |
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
