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
