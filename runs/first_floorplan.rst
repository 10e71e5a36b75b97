First floorplan and placement
=============================

The flow ran, on the RTL before the retiming commits 2a5f639 and 7112569 and with FI_TAPS = 4, from synthesis through placement on the full RTL (``make ci-flow``, 4 threads, about 32 s
for the layout stages). An earlier run with stand-in modules for the estimator group had sized the core
from the planned 0.65 mm2 of cells. The full RTL measured 1.10 mm2 at the floorplan, and the floorplan
check failed on it:

::

   utilization 64.9 % (cells 1094092 um2, macros 1312675 um2, core 3706456 um2)
   FAIL utilization 64.9 % is not within 2.0 of 53.0 %

The core was sized again from the measured area. Rows keep a 35 um gap, so the extra width went to the
west and east channels, and the extra height mostly to the lower band (doc/units/floorplan.rst).

::

   utilization 52.9 % (cells 1090023 um2, macros 1312675 um2, core 4541352 um2)
   chain 0: 525 flops, clocks ['core_clk']
   chain 15: 123 flops, clocks ['axi_clk']
   scan_en tree: 1581 buffers, largest fanout 8
   floorplan and scan checks passed

=========================  ======================  ======================
Figure                     Stand-in sizing         Measured sizing
=========================  ======================  ======================
Die (um)                   2,491.68 x 1,557.36     2,752.32 x 1,719.90
Core (um)                  2,451.36 x 1,512.00     2,712.00 x 1,674.54
West / east channel (um)   216.00 / 179.76         358.08 / 298.32
Lower / upper band (um)    370.44 / 372.42         555.66 / 349.74
Utilization at floorplan   64.9 %                  52.9 %
Final overflow (GPL)       --                      0.099
WNS / TNS at 8.81 ns       -2.010 / -167.9 ns      -1.673 / -104.2 ns
WNS / TNS at 8.474 ns      --                      -2.009 / -186.3 ns
=========================  ======================  ======================

Timing is read on 3_place (after global placement, design repair and legalization) at the slow corner,
with scan flops, the RTL's clock gates, 5 % derates and 0.265 ns setup uncertainty, on ideal clocks and
without timing repair. The SRAM read paths (A_DOUT to the wrapper's read register) keep 0.61 to 2.22 ns
at 8.81 ns and 0.27 to 1.89 ns at 8.474 ns (timing_8.810_excerpt.txt, timing_8.474_excerpt.txt).

At 8.81 ns, 193 endpoints fail: 96 in the pilot tracker's integrators, 79 in the FAC front end and the
Viterbi branch metrics, 16 in the estimator and 2 in the time-reference correlator. The worst path runs
from the FAC front end's block start into a Viterbi branch metric:

::

   u_fac.u_front.block_start$_DFF_P_/Q (sg13g2_sdfrbpq_1)      0.956
   u_fac.u_viterbi.branch_metric[69]$_DFF_P_/D                 9.661
   slack (VIOLATED)                                           -1.673

The worst tracker path starts at the configuration register ``u_axi.cfg_ki_shift`` (axi to core, one
core period) and misses by 1.297 ns. In an earlier build of the same unit the worst tracker path started
at the core reset synchronizer and crossed 1.8 ns of reset buffering before the integrator's adder.
Timing-driven placement was tried and left off: it cut the stitched scan chains.

Not checked yet: hold (repaired after the clock tree), routing, IR drop and the crossings check. In this
netlist core_rst_n reaches only the first synchronizer stage under functional case analysis. An earlier
synthesis built the reset bypass with a consensus term that let it reach the core.

Checks seen to fail
-------------------

Each check of the flow was run once with a planted fault on this placement (``PLANT_FAULT`` for
``flow/checks.tcl``, ``--plant`` for ``scripts/check_floorplan.py``), and each failed with exit 1:

=====================  ===================================================================
Fault                  Failure
=====================  ===================================================================
constraint             ``FAIL constraints: [WARNING STA-0366] port 'no_such_port' not found.``
endpoint               ``FAIL unconstrained: msc_valid``
macro                  ``FAIL placement: DPL-0033`` (vit moved onto trp_bg)
supply                 ``FAIL supply: gr_fg.u_macro/VDDARRAY! is not connected``
orientation            ``FAIL vit is N, row S wants FS``
pin                    ``FAIL pin msc_valid at (0.00, 872.34) is not on the east edge``
chain                  ``FAIL chain 3 does not reach scan_out[3]``
blockage               ``FAIL no hard blockage in the gap (1162.72, 1505.88, 1197.72, 1697.22) of row N``
=====================  ===================================================================

Sign-off's early run on this placement passed lock, sdc (21 items), constrained (19) and exceptions (3)
in both modes, with the test-port budgets below added to the limits:

::

   [[timing.port]]  name = ["scan_en", "scan_in*"]  modes = ["func"]        input_pct = [0, 40]
   [[timing.port]]  name = ["scan_out*"]            modes = ["func"]        output_pct = [0, 45]
   [[timing.port]]  name = ["*"]                    modes = ["scan_shift"]  input_ns = [0, 10]  output_ns = [0, 10]
