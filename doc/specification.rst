Sardinia-FAC specification
==========================

Sardinia-FAC is the acquisition, channel-estimation and fast-access-channel (FAC) decoding block of a two-tuner
DRM receiver for robustness modes A to D. It takes the 48 kS/s complex sample stream and the shared FFT's cell
stream of a foreground (fg) and a background (bg) tuner. It returns a 24-bit frequency correction word per tuner
on the west edge, and on the east edge each cell with its channel estimate and CSI for the MSC demapper, plus
the decoded 72-bit FAC word with its alarms. A host configures the block and reads its status over AXI4-Lite on
the north edge. One netlist gives two revisions, the base at 113.5 MHz and a 118.0 MHz revision made by timing
ECO on the routed base.

The ports and registers are specified in the interface specification, the units in the
sections listed at the end of this document, and the DRM facts that the design uses in the DRM parameters
section.

Data flow
---------

One datapath of each kind serves both tuners, with per-tuner state and memories, because the FFT delivers one
burst of one tuner at a time and the sample stream is tagged.

.. list-table::
   :header-rows: 1
   :widths: 24 46 18 12

   * - unit
     - function
     - memories
     - module
   * - input stage
     - sample and cell registers, burst checks, tuner steering
     -
     - sf_input_stage
   * - guard-interval correlator
     - modes A to D at once, running sums over each guard length, mode and symbol timing
     - gdl_fg, gdl_bg
     - sf_guard_corr
   * - time-reference correlator
     - products of neighbouring carriers, offset sweep, frame start and integer offset, frame sync
     - trp_fg, trp_bg
     - sf_tref_corr
   * - frequency-pilot tracker
     - phase step of the three frequency pilots, PI loop, correction words
     -
     - sf_pilot_track
   * - gain reference and time interpolation
     - division by the known value, linear interpolation in time
     - gr_fg, gr_bg
     - sf_gain_ref
   * - frequency interpolator and CSI
     - FI_TAPS multiply-accumulate over the pilot grid, 8-bit CSI
     -
     - sf_freq_interp
   * - cell store and output
     - four-symbol cell delay, alignment with the estimate, restart rule
     - cm0_fg, cm1_fg, cm0_bg, cm1_bg
     - sf_cell_store
   * - FAC front end
     - FAC cell select, equalization, CSI-weighted 4-QAM soft demapping, depuncturing
     -
     - sf_fac_front
   * - Viterbi decoder
     - branch metrics, 64 add-compare-select units at one trellis step per cycle, traceback
     - vit
     - sf_viterbi
   * - CRC-8 and alarms
     - FAC word, CRC failure, mode change, loss of sync
     -
     - sf_crc_alarm
   * - AXI4-Lite slave and registers
     - configuration, status, counters
     -
     - sf_axi_slave, sf_status_regs
   * - clocking, resets, test
     - reset synchronizers, clock gates, SRAM wrappers
     -
     - sf_reset_sync, sf_clock_gate, sf_sram_*

The acquisition units sit in ``sf_acquisition``, the estimator units in ``sf_estimator`` and the FAC units in
``sf_fac_decoder``. These groups only connect their units. The SRAM wrappers are instantiated in the top module
under the names of the table, so that the floorplan finds them by name.

Clocks, resets and modes
------------------------

- ``core_clk`` runs at 8.81 ns (113.5 MHz) in the base revision and 8.474 ns (118.0 MHz) in the ECO revision.
  ``axi_clk`` has twice the core period and comes from the same PLL, with every other core rising edge on an
  AXI rising edge. Both are created at their ports with the same origin, so paths between them are timed
  paths of one core period at worst. Nothing inside the block divides a clock.
- The two clock ports enter on opposite edges, through separate chip-level branches. Chip integration must keep
  the skew between the two ports within 100 ps, and the constraints add this to the inter-clock uncertainty in
  both directions.
- The AXI slave and the configuration registers are in the axi domain. Core logic reads configuration directly,
  and the AXI read mux reads core status directly.
- ``core_rst_n`` and ``axi_rst_n`` are active low. Each goes through a synchronizer of three flops without
  asynchronous clear, which times assertion as well as release to its own clock. Every functional register
  resets synchronously from that output, so a register read by the other domain changes only on its clock edge.
  A reset must be held for at least four cycles of its clock, with the clock running. Clock gates are held open
  during reset so that the synchronous reset reaches the gated registers.
- What a reset of one domain alone does is given in the interface specification. While the core is in reset,
  stream inputs are ignored, stream outputs stay invalid and the AXI port still answers. While the axi domain is
  in reset, the AXI port accepts nothing and configuration returns to its reset values.
- Clock gates are one wrapper around the kit's gate with a scan enable, which opens it in shift. The gated groups
  are the add-compare-select array, the guard-correlator accumulators, the estimator pipeline between bursts and
  the time-reference sweep.
- Modes are ``func`` and ``scan_shift``. In scan_shift the tester drives both clock ports at 25 MHz in phase,
  with ``scan_en`` and ``test_mode`` high. ``test_mode`` makes the reset synchronizers pass their port straight
  through, so that the tester controls reset.

Memories
--------

All memories are single-port kit macros behind one wrapper per size. The wrapper ties the BIST inputs low,
A_DLY high and the bit mask to all ones, since every unit writes whole words. Read data is registered in the
wrapper with no logic after the macro, because the access time is 6.4 to 6.6 ns at the slow corner (5.2 ns for
the 256x64). A read requested in cycle c is usable in cycle c+2.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - instance
     - macro
     - contents
   * - gdl_fg, gdl_bg
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1,280 samples of 8-bit I/Q, four per word (320 words)
   * - cm0_fg, cm1_fg, cm0_bg, cm1_bg
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - four symbols of 12-bit I/Q cells, two adjacent carriers per word
   * - gr_fg, gr_bg
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - the two or three latest 16-bit I/Q pilot estimates of each grid carrier
   * - trp_fg, trp_bg
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 16-bit I/Q product of each carrier with its lower neighbour
   * - vit
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 64 decisions per trellis step, 128 words per tuner

The access schedules per mode are given in the unit sections. Scan does not reach inside the macros, and the
kit's BIST port is unused. Memory test is outside the scope of this block.

Fixed latency
-------------

Cell k of symbol n leaves east at most 26 cycles after cell k of symbol n+4 enters west, in every mode and in both
revisions, because the MSC deinterleaver counts on that figure. The latency is one constant for every mode and
every FI_TAPS value. The cycle table, the restart rule and the first valid symbol of each mode are in the cell
store section.

Test
----

Full scan with 16 chains. A chain never mixes the two clocks. The flops are replaced by scan flops after the
floorplan, and the chains are stitched by location after the first global placement. ``scan_out`` is tied low in
the RTL until the chains are stitched. ``scan_en`` gets a buffer tree.

Hierarchy
---------

The block is implemented flat, as one level. Timing across a hierarchy of hardened partitions therefore does not
apply, and no flat timing run of a hierarchy is made.

RTL freeze
----------

The RTL is frozen at commit a57e964, with FI_TAPS = 2. Synthesis of the frozen RTL gives 60,255 cells, of
which 57,724 are logic cells without buffers and ties, and 7,899 are flops. The base revision built from it
passes sign-off at 8.81 ns. From the freeze on, an RTL change needs a reason from a report, a review or a
failing test.

At 53% starting utilization (cells after scan replacement, 1,056,765 um2, and macros, 1,312,675 um2, over
the core), the frozen netlist gives a core of 2,693.28 x 1,663.20 um and a die of 2,733.60 x 1,708.56 um
(4,670,520 um2, 1.600:1) with the present margins. The base is signed off on this outline (floorplan
section).

Low-power derivative: clocking
------------------------------

LP is the base's function on a new netlist and layout for a later stepping, clocked at 8.474 ns (AXI
16.948 ns) like the 118.0 MHz stepping. Ports, modes, outline, pin places, macro places and grid are the
base's. Its targets are the specification's, with sign-off power in the sustained workload at most 48.0 mW
and idle power at most half of the ECO revision's on the same run (both at 8.474 ns).

Where the power goes. Sign-off power of the ECO revision in the sustained workload, 56.50 mW, by group
(scripts/power_groups.py, from the ECO sign-off run of release 1.2):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - group
     - cells
     - mW
   * - registers on the free clock
     - 4,786
     - 22.07
   * - registers behind the base's seven gates
     - 3,113
     - 8.25
   * - clock tree (buffers, inverters, gates)
     - 1,610
     - 14.27
   * - SRAM macros
     - 11
     - 4.80
   * - logic
     - 59,243
     - 6.49
   * - spare cells
     - 1,185
     - 0.50
   * - decap, fill, antenna, tie
     - 188,191
     - 0.12

Register power is clock-pin power: a flop on the free clock draws about 5 uW at 8.474 ns whether it loads
or not, and its leaf of the tree adds about 1.8 uW. Of the registers' 30.32 mW, 11.7 mW sit in groups that
load in fewer than 5% of the workload's cycles, and 23.1 mW in idle; only the estimator's gate closes in
idle. The FAC block buffer is 1,040 flops (two tuners, 130 slots of 4 bits), loaded one slot at a time in
1.7% of the cycles.

Gating plan. Estimated savings are upper bounds from the power report and each group's load duty: the
flops' clock power and their leaf share, times the fraction of cycles their gate stays closed, less the
gate's own power.

.. list-table::
   :header-rows: 1
   :widths: 26 44 15 15

   * - unit
     - gates
     - workload mW
     - idle mW
   * - FAC front end, Viterbi, traceback, CRC
     - one gate per 5-slot bank of the block buffer and tuner, fine gates on the product, write, read and
       soft-group registers, the Viterbi control and metrics, the traceback and the FAC word
     - 6.5
     - 7.9
   * - gain reference, cell store, frequency interpolator
     - fine gates per pipeline stage, queue, context and request bank, inside the estimator's coarse gate,
       and a gate on the interpolator's taps
     - 4.0
     - 0.1
   * - guard correlator
     - fine gates per stage and per tuner's position, pending and lock banks
     - 2.9
     - 3.9
   * - time-reference correlator
     - fine gates per stage, on the test and best registers and on the sweep control
     - 2.3
     - 3.7
   * - pilot tracker, frame sync
     - gates on the pilots, the job's steps, the previous pilots, loop and correction words; the frame
       sync's delay line and per-tuner context
     - 3.0
     - 4.0
   * - status, input stage, AXI slave, SRAM read registers
     - gates on the FAC words, counters and alarms, the input words, the AXI configuration and read data,
       and each SRAM wrapper's read register
     - 3.5
     - 4.0

Rules.

- Every gate is ``sf_clock_gate``. Its enable holds the module's synchronous reset, so the gate is open in
  reset, and ``scan_en`` holds it open in shift.
- A fine gate's enable is exactly its bank's load condition, and the bank loses its hold multiplexer. A
  pipeline register that loads every cycle may load only under its stage's valid where no port sees the
  difference in any cycle.
- A gate's enable is the OR of every load condition of every register behind it, events from other units
  and from the AXI domain included: restart, mode change, loss of sync, the sweep result, burst end, tuner
  enable and the AXI clear requests. A register loaded by such an event stays on the free clock unless its
  gate's enable holds the event. The first register of each stream, the frame sync's event outputs, the
  alarm registers and the clear-request crossing stay on the free clock.
- SRAM chip enables are active only on an access, as in the base. The macros' clock pins stay on the free
  clock: their Liberty gives no clock energy without an access.
- LP's function equals the base's at every port in every cycle. The locked bench judges it at the valids;
  a lock-step simulation of LP beside the base on all twelve runs judges every port in every cycle.

Clock tree. The tree is built by the flow from the gates: each gate sits among its registers, the trunk
reaches the gates and the free leaves, and each gate drives the leaves of its own registers, with the
base's leaf size and skew bound. Gated leaves aim at the free leaves' mean insertion, so that port registers
behind a gate stay within the clocks check's spread and paths from free to gated registers lose no setup to
skew. Insertion and skew of gated and free leaves, buffer count and clock power are reported for each run.

Timing. A gate's enable arrives earlier than a register's data by the tree's depth below the gate. The
enable paths are timed in both modes at both corners and listed in the run record. Latency (26 cycles) and
throughput (one cell every two cycles) do not move.

Speed grade at 125.0 MHz
------------------------

s125 is the base's function on a new netlist and layout for a platform whose PLL clocks the block at
125.0 MHz: 8.0 ns core, 16.0 ns AXI, scan shift at 25 MHz. It takes the base's slot in the chip, with the
base's outline, pin shapes, places and layers, TopMetal1 straps and supply points. Its targets are the
specification's, with the period at most 8.0 ns and the base's 0.265 ns setup uncertainty (3.3 % of 8.0 ns).
Latency and throughput are cycle counts and do not move. Power is reported in the workload at 8.0 ns and has
no goal.

The gain reference's division takes three more stages (gain reference section, Pipeline of the 125 MHz
speed grade), in s125's own copy of that unit, and every output equals the base's in every cycle. The flow's
estimates take wire and via values fitted to sign-off's extraction of the routed base, and repair keeps the
hold margin measured there. Every pin is placed at the base's place, layer and size.

Unit sections
-------------

.. include:: units/drm_parameters.rst
.. include:: units/input_stage.rst
.. include:: units/guard_correlator.rst
.. include:: units/time_reference.rst
.. include:: units/pilot_tracker.rst
.. include:: units/gain_reference.rst
.. include:: units/frequency_interpolator.rst
.. include:: units/cell_store.rst
.. include:: units/fac_front_end.rst
.. include:: units/viterbi.rst
.. include:: units/crc_alarms.rst
.. include:: units/floorplan.rst
.. include:: units/verification.rst
.. include:: units/testbench.rst
