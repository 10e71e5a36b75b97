Runs
====

Every run that decided something, in order. Times are in ns at the slow corner, ideal clocks before the
clock tree. Hold is the worst hold slack at the slow corner before hold repair. Area is that of the
standard cells alone, the macros (1,312,675 um2) aside.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - period
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synthesis, FI_TAPS 2, 3, 4
     - bad2d40
     - synthesis
     - 8.81
     -
     -
     -
     -
     -
     - 870,487 / 885,781 / 907,368
     - first_synthesis.rst
   * - floorplan sized from the plan
     - before 2a5f639
     - placement
     - 8.81
     - -2.010
     - -167.9
     -
     -
     -
     - 1,094,092
     - first_floorplan.rst
   * - floorplan sized from the first synthesis
     - before 2a5f639
     - placement
     - 8.81
     - -1.673
     - -104.2
     - -0.70
     - 0.099
     -
     - 1,090,023
     - first_floorplan.rst
   * - retimed RTL, no timing repair
     - 86b349e
     - placement
     - 8.81 / 8.474
     - -0.169 / -0.505
     - -1.690 / -9.637
     - -0.71
     -
     -
     - 1,048,824
     - placed_timing.rst
   * - retimed RTL, setup repair after placement
     - 86b349e
     - placement
     - 8.81 / 8.474
     - +0.952 / +0.616
     - 0 / 0
     - -0.71
     -
     -
     - 1,048,824
     - placed_timing.rst
   * - first clock trees
     - a57e964
     - clock tree
     - 8.474
     - -0.088
     - -0.433
     - +0.100
     - 
     - 
     - 
     - cts_first.rst
   * - first route
     - a57e964
     - GDS
     - 8.81
     - +0.168
     - 0
     - +0.039
     - 0 short
     - 0
     - 1,099,314
     - route_first.rst
   * - axi tree balanced, capacitance margin 20%
     - a57e964
     - GDS
     - 8.81
     - +0.784
     - 0
     - +0.029
     - 0 short
     - 0
     - 
     - route_balanced.rst
   * - capacitance margin 40%, first full sign-off
     - a57e964
     - GDS, sign-off FAIL (5 checks)
     - 8.81
     - +0.409 (sign-off)
     - 0
     - +0.052
     - 0 short
     - 0 router, 2 kit (NW.b1)
     - 1,091,024
     - signoff_first.rst
   * - lower band 0.6 um taller, hold margin 0.15 ns
     - a57e964
     - GDS, SIGNOFF PASS
     - 8.81 / 8.474
     - +0.667 (sign-off) / +0.376
     - 0 / 0
     - +0.069
     - 0 short
     - 0
     - 1,094,874
     - signoff_final.rst
   * - outline at 53 % of the frozen netlist, tree spaced by the builder, repair against 8.81 ns
     - a57e964
     - GDS, SIGNOFF PASS
     - 8.81 / 8.474
     - +0.756 / +0.418 (sign-off)
     - 0 / 0
     - +0.087
     - 0 short
     - 0 (density rules: 12 misses, own run)
     - 1,094,742
     - base_outline.rst, density.rst
   * - timing ECO at 8.474 ns on the routed base, one round (one hold cell resized)
     - a57e964
     - GDS, SIGNOFF PASS
     - 8.474
     - +0.420 (sign-off)
     - 0
     - +0.087
     -
     - 0
     - 1,094,744
     - eco_rounds.rst
   * - metal and active fill on a copy of the base GDS
     - a57e964
     - filled GDS, drc and lvs
     - 
     - 
     - 
     - 
     - 
     - density: AFil.g (32.6 %) and TM2.c only
     - 
     - fill.rst
   * - release 1.0: make signoff from a clean checkout, then both configurations with --release
     - a57e964
     - GDS, SIGNOFF PASS (both, with --release)
     - 8.81 / 8.474
     - +0.756 / +0.420 (sign-off)
     - 0 / 0
     - +0.087
     - 0 short
     - 0
     - 1,094,742
     - release.rst
   * - production layout: decap in every free site, 79 spare groups, fill in the signed-off GDS
     - a57e964
     - GDS, SIGNOFF PASS (both)
     - 8.81 / 8.474
     - +0.493 / +0.157 (sign-off)
     - 0 / 0
     - +0.057 / +0.064
     - 0 short
     - 0 (density: TM2.c only, the chip's)
     - 1,110,591
     - production_layout.rst
   * - revision A1: metal-only patch on 19 spare cells of the routed base, 45 nets rerouted on Metal2 and Metal3
     - a57e964 with eco/a1 patches
     - GDS, SIGNOFF PASS
     - 8.81
     - +0.493 (sign-off)
     - 0
     - +0.057
     - 0 short
     - 0 (masks Metal1 to Metal3 and Via1, Via2 differ from the base)
     - 1,110,591
     - revision_a1.rst
   * - LP, first layout: 159 new clock gates, base floorplan, repaired at 8.474 ns; power 25.13 mW in the workload
     - e84fe48 (lp/rtl)
     - GDS; sign-off power only
     - 8.474
     - +0.891 (placed), +0.568 (global route)
     - 0
     - +0.150
     - 0 short
     - 
     - 
     - low_power.rst
   * - LP, packed arrays for the RTL check and the mutant prover; sign-off misses one gate enable by 5 ps
     - f6f387b
     - GDS; sign-off without decks
     - 8.474
     - -0.005 (sign-off), +0.380 on the first layout
     - 0
     - +0.094
     - 0 short
     - 
     - 1,103,800
     - low_power.rst
   * - LP with the final ECO round (1 cell resized, 5 buffers), signed off
     - f6f387b
     - GDS, SIGNOFF PASS
     - 8.474
     - +0.171 (sign-off)
     - 0
     - +0.094
     - 0 short
     - 0
     - 1,103,790
     - low_power.rst
   * - s125, run 1: division in seven stages, fitted wire values, pins by the flow's pin step
     - 72ba8d1 (s125/rtl)
     - GDS; sign-off slack and clocks only
     - 8.0
     - +0.269 (placed), +0.136 (tree), +0.107 (sign-off)
     - 0
     - +0.077
     - 0 short
     - 
     - 
     - speed_grade.rst
   * - s125, run 2: every pin at the base's place, signed off
     - 72ba8d1 (s125/rtl)
     - GDS, SIGNOFF PASS
     - 8.0
     - +0.248 (placed), +0.056 (tree), +0.055 (sign-off)
     - 0
     - +0.077
     - 0 short
     - 0
     - 1,121,682
     - speed_grade.rst
   * - LP at the base's pin places (flow/slot_pins.tcl), final ECO round 2 resized, 1 buffer, signed off
     - f6f387b
     - GDS, SIGNOFF PASS
     - 8.474
     - +0.076 (sign-off)
     - 0
     - +0.061
     - 0 short
     - 0
     - 1,104,924
     - low_power.rst
   * - s125, run 3: run 2 with the final ECO round on the older extraction engine, signed off
     - 72ba8d1 (s125/rtl)
     - GDS, SIGNOFF PASS
     - 8.0
     - +0.248 (placed), +0.056 (tree), +0.055 (sign-off)
     - 0
     - +0.077
     - 0 short
     - 0
     - 1,121,682
     - speed_grade.rst
   * - cr trial, four rows narrowed (88.32 and 115.68 um channels), 1.25:1 slot
     - a57e964
     - global route
     - 8.474
     - +0.664 (placed), +0.475 (tree), +0.341 (global route)
     - 0
     - +0.102
     - 0 short, 16 over adjusted
     -
     - 1,058,425 (placed)
     - cost_reduced.rst
   * - cr trial, five rows (pairs alone, gain-reference row on the north edge)
     - a57e964
     - global route
     - 8.474
     - +0.656 (placed), +0.486 (tree), +0.331 (global route)
     - 0
     - +0.101
     - 0 short, 91 over adjusted
     -
     - 1,054,754 (placed)
     - cost_reduced.rst
   * - cr, four rows kept, final ECO round changed nothing, signed off
     - a57e964
     - GDS, SIGNOFF PASS
     - 8.474
     - +0.664 (placed), +0.475 (tree), +0.412 (routed), +0.417 (sign-off)
     - 0
     - +0.068
     - 0 short
     - 0
     - 1,108,618
     - cost_reduced.rst
   * - base on the fixed RTL, pins at the released places, signed off
     - 08fc421
     - GDS, SIGNOFF PASS
     - 8.81
     - +0.486 (routed), +0.407 (sign-off)
     - 0
     - +0.053
     - 0 short
     - 0
     - 1,104,690
     - stream_faults.rst
   * - LP on the fixed RTL, signed off
     - 0c8d37b
     - GDS, SIGNOFF PASS
     - 8.474
     - +0.505 (sign-off)
     - 0
     - +0.064
     - 0 short
     - 0
     - 1,097,108
     - stream_faults.rst
   * - s125 on the fixed RTL, signed off
     - d7b6dcc
     - GDS, SIGNOFF PASS
     - 8.0
     - +0.011 (sign-off)
     - 0
     - +0.076
     - 0 short
     - 0
     - 1,130,571
     - stream_faults.rst
   * - ECO revision on the fixed RTL's base, one round, signed off
     - 08fc421
     - GDS, SIGNOFF PASS
     - 8.474
     - -0.168 before, +0.127 after (flow), +0.180 (sign-off)
     - 0
     - +0.065
     - 0 short
     - 0
     - 1,104,716
     - stream_faults.rst
   * - A1 on the fixed RTL's base, metal patch, sign-off failed (equivalence, goal)
     - 08fc421
     - GDS, SIGNOFF FAIL
     - 8.81
     - +0.407 (sign-off), +1.762 on the patched paths
     - 0
     - +0.053
     - 0 short
     - 0
     - 1,104,690
     - revision_a1.rst
   * - cr on the fixed RTL, spare groups shifted, signed off
     - 520d6e1
     - GDS, SIGNOFF PASS
     - 8.474
     - +0.610 (placed), +0.365 (tree), +0.140 (global route), +0.426 (routed), +0.390 (sign-off)
     - 0
     - +0.072
     - 0 short
     - 0
     - 1,112,583
     - cost_reduced.rst
   * - base with the 32-cycle rule, signed off
     - e9c5014
     - GDS, SIGNOFF PASS
     - 8.81
     - +0.784 (global route), +0.762 (routed), +0.575 (sign-off)
     - 0
     - +0.050
     - 0 short
     - 0
     - 1,101,736
     - burst_spacing.rst
   * - ECO revision on that base, one round, signed off
     - e9c5014
     - GDS, SIGNOFF PASS
     - 8.474
     - +0.184 (routed), +0.239 (sign-off)
     - 0
     - +0.050
     - 0 short
     - 0
     - 1,101,751
     - burst_spacing.rst
   * - A1 on that base, metal patch, signed off
     - e9c5014
     - GDS, SIGNOFF PASS
     - 8.81
     - +0.575 (sign-off)
     - 0
     - +0.050
     - 0 short
     - 0
     - 1,101,736
     - burst_spacing.rst
   * - LP with the 32-cycle rule, signed off
     - e9c5014
     - GDS, SIGNOFF PASS
     - 8.474
     - +0.841 (global route), +0.399 (routed), +0.579 (sign-off)
     - 0
     - +0.065
     - 0 short
     - 0
     - 1,099,307
     - burst_spacing.rst
   * - s125 with the 32-cycle rule, signed off
     - e9c5014
     - GDS, SIGNOFF PASS
     - 8.0
     - +0.043 (global route), +0.054 (routed), +0.067 (sign-off)
     - 0
     - +0.086
     - 0 short
     - 0
     - 1,132,986
     - burst_spacing.rst
   * - cr with the 32-cycle rule, signed off
     - e9c5014
     - GDS, SIGNOFF PASS
     - 8.474
     - +0.296 (global route), +0.347 (routed), +0.350 (sign-off)
     - 0
     - +0.067
     - 0 short
     - 0
     - 1,106,372
     - burst_spacing.rst
   * - the six layouts with every filler square a gap from all earlier ones, signed off
     - e9c5014
     - filled GDS, SIGNOFF PASS (six)
     - as with the 32-cycle rule
     - the same as with the 32-cycle rule (same DEFs)
     - 0
     - the same
     - 0 short
     - 0
     - the same
     - filler_space.rst

From the clock tree on, hold is the worst hold slack after repair at the fast corner, and the routed rows
are timed on extracted parasitics. The layouts up to the sign-off of b7ea8a6 were built with the flow of
that commit, those of release 1.0 with the flow of commit 787c09b, and the production layout with the flow
of commit 08b3cab (rebuilt byte for byte at 95469f0 and at 7554e3e). Revision A1 was patched with the
scripts of commit 182ec09 (rebuilt byte for byte at 4572dcf). LP's first layouts were built with the flow of
the commit in their RTL column and the lp files of release 1.3, its layout at the base's pin places with the
flow of commit de51569 (rebuilt byte for byte at 30b3035); s125's runs 1 and 2 with the flow and s125 files
of commit fa31f70, and run 3 with those of commit 30b3035. cr's trials were built with the flow of commit ad28524, its layout with that
of commit 8ae2815 (the same DEF as with commit 65400a0). The layouts on the fixed RTL, and those with the 32-cycle
rule, were built with the flow of the commit in their RTL column, and the six with the filler-space fill with
that of commit 2a86227.
