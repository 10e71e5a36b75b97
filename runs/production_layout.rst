Production layout
=================

Release 1.0 (commit 93ee060) left plain fill cells in every free site, so the block had no decoupling of
its own, no spare cell for a metal-only fix, and a GDS without fill. Its filled copy missed the kit's global
Activ density (32.6 % against 35 %). This run takes the same frozen netlist through the flow again with
three additions, and signs off both revisions on the result. Outline, pins, macro places, power grid and
the RTL (a57e964) are those of release 1.0.

.. image:: images/production_cells.png

Logic in blue, decap cells in green, plain fill in black, spare groups in yellow and the SRAMs in grey
(``make cell-map`` on the base of this run). The routed base, from ``flow/picture.tcl`` at 3.8 um a pixel:

.. image:: images/production_layout.png

Changes
-------

- Spare cells. ``flow/spares.tcl`` places 79 groups right after global placement, one every 240 um across
  and 150 um up wherever a group fits clear of the SRAMs and the blocked gaps. Each group holds twelve gates
  and a flop and three tie cells (948 spare cells, 237 ties, 16,197 um2). Detailed placement legalized them
  with an average displacement of 2.1 um over all cells and 197 um at most.
- Decap cells. ``flow/decap.tcl`` fills every free stretch of the rows with ``sg13g2_decap_8`` and
  ``sg13g2_decap_4`` just before detailed routing, the stretches beside clock leaves, the add-compare-select
  registers and the multipliers first. The first try put 453 cells into the partial blockages at the mouths of
  the SRAM gaps, which detailed placement counts as closed (DPL-0004 at the fill step). The script now treats
  every placement blockage that touches a row as taken. The router finished with no violation, and its
  antenna repair needed five diodes, against three before.
- GDS fill. The final stage runs ``scripts/fill_gds.py`` on the merged GDS and writes
  ``6_final_fill.gds``, the file that sign-off's drc and lvs read and that ``make views`` delivers. The
  script now stops when a layer that the block draws stays out of its density limits. The ECO revision
  does the same with its own GDS.
- ECO. The round removes fill before its repair, and decap cells are fill to the layout tool, so the round
  puts them back with the same script before it routes the touched nets.

The decap capacitance comes from ngspice with the kit's models (``scripts/decap_capacitance.py``):

::

  cell             corner       V   T/C  C_ac/fF   C_q/fF  I_leak/nA  P_leak/nW  area/um2  C_ac/area
  sg13g2_decap_4   typical   1.20    25    17.92    13.55      0.330      0.396    7.2576      2.469
  sg13g2_decap_4   slow      1.08   125    17.07    12.63      0.091      0.099    7.2576      2.352
  sg13g2_decap_8   typical   1.20    25    35.47    26.74      0.669      0.803   12.7008      2.793
  sg13g2_decap_8   slow      1.08   125    33.77    24.90      0.185      0.200   12.7008      2.659

The small-signal value at the supply (C_ac) is the one that holds against a droop. The charge value from
0 V (C_q) is a quarter lower, because both gates pass through depletion on the way up.

``make decap-budget`` on sign-off's power of each instance:

::

  period 8.81 ns, supply 1.2 V, decap 35.5 and 17.9 fF
  region                    power mW  charge pC   decaps  decap pF  droop mV  % VDD
  west channel                  4.69       34.5    39260    1375.3      25.1    2.1
  upper band                   16.79      123.3    27911     927.4     132.9   11.1
  beside rows C1 and C2         1.89       13.9     3670     123.3     112.4    9.4
  lower band                   21.77      159.9    53408    1797.4      88.9    7.4
  east channel                  4.59       33.7    29102    1008.1      33.4    2.8
  SRAMs                         4.61       33.9        0       0.0       inf    inf
  block                        54.35      399.0   153351    5231.6      76.3    6.4
  DECAP BUDGET PASS

The floorplan notes give the reasoning. The check fails when the block's decap lets a whole cycle's charge
pull the supply down by more than 10 %. It failed as it should with a bar of 5 %, and it fails when the
power list lacks a cell of the layout.

Sign-off of the base
--------------------

``signoff run signoff/sardinia_fac.toml -j 8 --record`` on the layout of commit 08b3cab, with the filled GDS:

::

  PASS  gatesim      22 of 22 items passed, 604 s
  PASS  power        4 of 4 items passed, 675 s
  PASS  lvs          12 of 12 items passed, 1156 s
  PASS  routing      6 of 6 items passed, 1432 s
  PASS  drc          3 of 3 items passed, 1480 s
  PASS  ir           2 of 2 items passed, 1686 s
  PASS  rtl          7 of 7 items passed, 1768 s
  figures: die_area_um2=4.6705e+06 cell_area_um2=1.1106e+06 power_mw=54.347 period_ns=8.81
           setup_slack_ns=0.49274 hold_slack_ns=0.056522
  SIGNOFF PASS sardinia_fac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The structure, equiv, rtl and clocks checks passed with the spare cells in, so the spares need no entry in
the configuration. The own checks passed on the same layout: ``make xcheck``, ``make scan-flush`` (16
chains, 7,899 flops), ``make floorplan-final`` (with the spare grid), ``make utilization`` (54.1 %),
``make clock-report``, ``make power-sources`` and ``make decap-budget``.

Density
-------

The density rules ran once on each filled revision, each from a copy of its configuration with
``density = true`` under ``[decks]`` and an output folder of its own::

  sed 's/^extra_rules = false$/extra_rules = false\ndensity = true/' signoff/sardinia_fac.toml \
    > build/density/sardinia_fac.toml
  signoff run build/density/sardinia_fac.toml --only drc -j 4 --out build/density/base

Base:

::

  FAIL  drc          3 of 4 items passed, 1261 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1366.80, 854.28)

  Activ      Density % = 40.97%  [Min = 35.00%,  Max = 55.00%]
  GatPoly    Density % = 25.81%  [Min = 15.00%]
  Metal1     Density % = 43.07%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 37.84%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 38.81%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 38.63%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 41.71%  [Min = 35.00%,  Max = 60.00%]
  TopMetal1  Density % = 36.66%  [Min = 25.00%,  Max = 70.00%]
  TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

ECO revision:

::

  FAIL  drc          3 of 4 items passed, 1310 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1366.80, 854.28)

  Activ      Density % = 40.97%  [Min = 35.00%,  Max = 55.00%]
  GatPoly    Density % = 25.81%  [Min = 15.00%]
  Metal1     Density % = 43.07%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 37.84%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 38.81%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 38.63%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 41.72%  [Min = 35.00%,  Max = 60.00%]
  TopMetal1  Density % = 36.66%  [Min = 25.00%,  Max = 70.00%]
  TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Every rule on a layer that the block draws passes in both revisions, the 800 um window rules included. The
one failure is TM2.c, the global minimum of TopMetal2. TopMetal2 belongs to the chip by the specification:
the block draws nothing on it, and the chip's own rails and fill must bring it to 25 % over the block.
The decap cells alone bring Activ from 29.1 % to 37.5 %, so the Activ fill of the core ring and the SRAM
gaps, which gave 3.5 points in release 1.0, now only adds margin.

Static IR drop
--------------

Release 1.0 recorded 0.058 % on VDD, where the first routed base (commit b7ea8a6) had recorded 0.39 %
(4.7 mV). Both runs fed the grid at the same kind of points: every crossing of a TopMetal1 strap with a
TopMetal2 rail of the same net, the rails 151.2 um apart for each supply, as the chip's rails would feed it.
The lists differ only by the outline, 396 VDD and 396 VSS points before and 387 and 396 after. To find the
cause, the layout of b7ea8a6 was built again in a worktree of its own and judged with its own list by the
sign-off command now installed:

::

  PASS  ir           2 of 2 items passed, 532 s
          note: static, with ideal supplies: VDD at the 396 points of power.sources; VSS at the 396 points
          of power.sources
  figures: power_mw=52.661 ir_drop_pct=0.055 ir_drop_mv=0.66

The same layout and the same sources now read 0.055 %, so the fall came from the sign-off command as it
was installed at each run, and not from the layout or the source lists. The command's version at the first
run was not recorded. This run used signoff 1.6d.

With every second rail of each supply left out (``make ir-sparse``, 210 VDD and 216 VSS points, rails
302.4 um apart for each supply), on this base:

::

  PASS  ir           2 of 2 items passed, 889 s
          note: static, with ideal supplies: VDD at the 210 points of power.sources; VSS at the 216 points
          of power.sources
  figures: power_mw=54.347 ir_drop_pct=0.1072 ir_drop_mv=1.286

=======  ==================  ==================
Rail     Every rail          Every second rail
=======  ==================  ==================
VDD      1.28 mV (0.106 %)   1.29 mV (0.107 %)
VSS      0.45 mV (0.038 %)   0.52 mV (0.043 %)
=======  ==================  ==================

The worst VDD point is a filler cell at the east edge of the core (x = 2,696 um), 49 um east of the last VDD
strap, among clock leaves and the estimator's output registers. Its drop comes from the Metal1 rails
between the strap and the edge, so half the feeds change it by 0.01 mV. Release 1.0 read 0.69 mV on VDD, at
a place that was not recorded.

ECO revision
------------

``make eco`` on the new base, then ``signoff run signoff/sardinia_fac_eco.toml -j 8 --record``. The round's
own extraction reads about 0.1 ns worse than sign-off's:

::

  round 1 before: setup WNS 0.073 TNS 0.000 (0 ends), hold WNS 0.219 slow 0.047 fast (0 ends)
  round 1 changes: 1 resized, 3 added, 0 removed, 0 moved
  round 1 after: setup WNS 0.073 TNS 0.000 (0 ends), hold WNS 0.219 slow 0.081 fast (0 ends)
  base cells 73036, among them 1185 spare cells and their ties (fill, decap, tap and end cells excluded)
  added 3, removed 0, resized 1, moved 0
  touched 4 of 73036: 0.005 % (at most 3.0 %)

No endpoint failed. The layout tool's hold repair still padded the fast corner's worst path (a resized delay
cell and three hold buffers), and the decap cells went back into the free sites before the touched nets
were routed (153,347, four fewer than in the base). ``make eco-equiv`` proved the ECO netlist equal to the
base's, register by register (EQUIVALENT). The own checks passed on the ECO layout as on the base: scan
shift, floorplan and spare check, utilization (54.1 %) and the clock report.

::

  PASS  frozen       6 of 6 items passed, 305 s
  PASS  routing      6 of 6 items passed, 1453 s
  PASS  drc          3 of 3 items passed, 1575 s
  PASS  ir           2 of 2 items passed, 1725 s
  PASS  lvs          12 of 12 items passed, 1820 s
  figures: cell_area_um2=1.1106e+06 power_mw=56.498 period_ns=8.474 setup_slack_ns=0.15674
           hold_slack_ns=0.063634 touched_cells=4
  SIGNOFF PASS sardinia_fac_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Before and after
----------------

Release 1.0 figures are those of runs/release.rst and of a rebuild of commit 93ee060 in a worktree of its own
(cell counts, clock tree, power by cell group). DRC and LVS times of release 1.0 are those of its filled
copies with the density rules on (fill.rst), and those of this run come from the whole sign-off runs, without
them. All times come from runs on a loaded machine and vary by some minutes.

=======================================  ==================  ==================  ==================  ==================
Figure                                   Base, 1.0           Base, this run      ECO, 1.0            ECO, this run
=======================================  ==================  ==================  ==================  ==================
Setup slack (sign-off)                   +0.756 ns           +0.493 ns           +0.420 ns           +0.157 ns
Hold slack (sign-off)                    +0.087 ns           +0.057 ns           +0.087 ns           +0.064 ns
Power, workload                          52.1 mW             54.3 mW             54.2 mW             56.5 mW
IR drop, VDD                             0.058 %             0.106 %             0.060 %             0.111 %
IR drop, VSS                             0.042 %             0.038 %             0.043 %             0.039 %
Activ density, before and after fill     29.1 %, 32.6 %      37.5 %, 41.0 %      29.1 %, 32.6 %      37.5 %, 41.0 %
Metal1 to Metal5 density after fill      37.9 to 42.0 %      37.8 to 43.1 %      37.9 to 42.0 %      37.8 to 43.1 %
TopMetal1 density after fill             36.9 %              36.7 %              36.9 %              36.7 %
Logic cells (with macros, tree, ties)    72,238              71,851              72,238              71,854
Spare cells and their ties               0                   1,185               0                   1,185
Decap cells                              0                   153,351             0                   153,347
Fill cells                               555,525             31,749              555,525             31,753
Decap capacitance (typical)              0                   5.23 nF             0                   5.23 nF
Routed utilization                       53.7 %              54.1 %              53.7 %              54.1 %
Clock buffers (core_clk tree)            1,709               1,560               the base's          the base's
Sign-off drc on the filled GDS           2,014 s             1,480 s             1,293 s             1,575 s
Sign-off lvs on the filled GDS           1,475 s             1,156 s             1,029 s             1,820 s
Cells touched by the ECO                                                         1 of 72,238         4 of 73,036
=======================================  ==================  ==================  ==================  ==================

The figures that got worse, and why:

- Setup, 0.26 ns in both revisions. The placement is the same as release 1.0's up to global placement. The
  spare groups then changed the legalized placement (2.1 um on average, 197 um at most), and the repairs
  that follow rebuilt the gain reference's phase-to-sine cone with weaker gates on longer wires. Its
  launching register sits 500 um from the cone in both releases. That path had +1.105 ns in the flow's
  timing of release 1.0 and has +0.697 ns now (+0.493 ns at sign-off). The ECO revision keeps +0.157 ns at
  8.474 ns, and the round found nothing to repair.
- Power, 2.2 mW. Sign-off's power by cell group: the clock tree 12.13 to 13.69 mW, the spare cells 0.48 mW,
  the decap cells' leakage 0.12 mW, the registers 29.08 to 29.17 mW. To split the clock's share, the same
  flow ran once more in a worktree of commit 95469f0, with the line of ``flow/spares.tcl`` that connects the
  spare flop's CLK to core_clk taken out, so that the clock pins stayed open. That layout drew 53.14 mW,
  with 1,477 clock buffers against 1,593 and 12.75 mW in the tree. Clocking the 79 spare flops therefore
  costs 1.20 mW (0.94 mW of tree and 0.27 mW in the spare flops), and the other 1.02 mW come from the tree
  on the new placement (+0.62 mW), the decap leakage and the spare gates. The tree builder built the leaves
  mostly of ``sg13g2_buf_4`` in both runs with spares (1,247 and 1,065), where release 1.0 had mostly
  ``sg13g2_buf_2`` (977), so the stronger leaves follow the placement and not the spare sinks. Why the
  builder chose them was not traced further.
- IR drop on VDD, 0.6 mV, at the east edge of the core (see above).
- Hold, 0.03 ns, on an SRAM data input at the fast corner (``cm1_fg`` A_DIN), as in release 1.0.

Clock report, flops only
------------------------

The clock report first counted a clock gate's own clock pin as a register. From commit 331fe15 it counts
flops only, and fails on a port register more than 0.265 ns off its clock's mean. Run again at that commit on
both revisions' layouts (DEF as release 1.2), the port registers keep their figures, and only the core_clk
registers that capture from axi_clk moved, because one of them was a gate high in the tree. The base and
the ECO revision read alike:

====================================================  ============================  ============================
Figure (flow's extraction)                            before                        flops only
====================================================  ============================  ============================
core_clk port registers, slow: count, range, off      300, 1.721 to 1.861, 0.073    the same
axi_clk port registers, slow: count, range, off       121, 1.855 to 1.873, 0.013    the same
core_clk capturing from axi_clk, slow                 429, 1.100 to 1.854, 0.705    428, 1.716 to 1.854, 0.091
core_clk capturing from axi_clk, fast                 429, 0.478 to 0.792, 0.291    428, 0.743 to 0.792, 0.028
tree skew axi_clk to core_clk, slow / fast            +0.063 / +0.033 ns            +0.062 / +0.032 ns
====================================================  ============================  ============================

Unchecked
---------

- The kit's extra DRC rules, left out as at a release over 10,000 cells.
- The droop figures count a whole cycle's charge against the decap alone, without the grid's response or
  the cells' own capacitance. No dynamic IR analysis was run.
- The inside of the SRAMs, which DRC and LVS take as black boxes.
