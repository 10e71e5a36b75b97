Cost-reduced derivative in a 1.25:1 slot
========================================

cr is the frozen RTL (the base's function, ``ID`` 0x5346_0100, FI_TAPS = 2) synthesized again at 8.474 ns
core and 16.948 ns AXI, and laid out again in the slot of a cost-reduced chip: a 1.25:1 rectangle, long side
west to east, of at most 4,110,000 um2 of die, 12 % less than the base's 4,670,520 um2. Scan shift stays at
25 MHz. Its settings are cr/config.mk, its stages cr/cr.mk, its sign-off configuration
signoff/sardinia_fac_cr.toml with the locked limits of the slot (floorplan section, Cost-reduced
derivative).

Slot and starting utilization
-----------------------------

- Die 2,269.92 x 1,810.62 um = 4,109,963 um2, width over height 1.2537 (goals: at most 4,110,000 um2,
  1.24 to 1.26). Core 2,229.60 x 1,765.26 um = 3,935,824 um2 (4,645 sites by 467 rows), with the base's
  margins.
- Synthesis at 8.474 ns from the first run (``make cr-synth``): 60,031 cells (base 60,255), 7,899 of them
  flops, 2,180,777 um2 with buffers; synthesis estimated 0.22 ns to spare at 8.474 ns.
- At the floorplan, with every flop swapped for its scan twin and the SRAMs' tie cells in place: cells
  1,054,379 um2 and macros 1,312,675 um2 over the core, **60.1 %** (the floorplan check, cr's settings). The
  base starts at 52.9 % on its core; cr's bars are 60 +- 2 % at the floorplan and at most 65 % routed
  (design review, CR-1).

Floorplan trials
----------------

Both arrangements of the plan were placed and globally routed from the same netlist
(``make cr-grt CR_ARRANGEMENT=four CR_VARIANT=cr_four`` and ``CR_ARRANGEMENT=five CR_VARIANT=cr_five``, commit
ad28524), at the fitted wire values and hold margin of the speed grade:

1. **Four rows**, the base's rows in order and orientation, west channel 88.32 um, east channel 115.68 um,
   20 um gaps, upper band 405.84 um, lower band 590.28 um.
2. **Five rows**, each 512x64 pair alone (1,588.96 um with its gap), the south row as the base's, and the two
   gain-reference memories in a row of their own on the north edge at the east end (row G, R0, pins down),
   over a band of 80.82 um that holds their read registers. Both faces of the estimator's band are the cell
   memories' (rows N and C1), so row G cannot face it: the gain reference's read data cross row N through the
   east channel, 328.32 um wide beside the pair rows, to the estimator. West channel 312.00 um, estimator's
   band 311.34 um, lower band 412.62 um, gaps 20.16 um.

Free rows are the rows less the placed cells and the hard blockages, at the decap cells' 2.8 fF/um2 and the
workload's 0.40 nC a cycle (scripts/free_rows.py on the placed DEF); the routed design holds somewhat less,
as the tree and repair add cells. Spare reach is the floorplan check's, on each arrangement's grid.
Overflow is against the router's adjusted capacity: no edge of either is short of tracks.

============================  ==============================  ==============================
Figure                        four rows                       five rows
============================  ==============================  ==============================
utilization, floorplan        60.1 %                          60.1 %
utilization, placed           60.2 %                          60.2 %
free rows, placed             1.468 mm2 (4.11 nF, 8.1 %)      1.474 mm2 (4.13 nF, 8.1 %)
spare groups, reach           83 groups, 0.95 pitches         69 groups, 0.70 pitches
placed setup (8.474 ns)       +0.664 ns                       +0.656 ns
post-tree setup               +0.475 ns                       +0.486 ns
post-tree hold, fast          +0.102 ns                       +0.101 ns
global route setup            +0.341 ns                       +0.331 ns
overflow, first report        16 tracks on 16 edges           91 tracks on 76 edges
overflow, after repair        4 edges, 4 tracks               32 edges, 65 tracks
edges short of tracks         0                               0
wire length, global           4.831 m                         4.847 m
============================  ==============================  ==============================

.. image:: images/cr_trial_four.png

.. image:: images/cr_trial_five.png

Globally routed, four rows (top) and five rows (bottom), with every gcell over its adjusted capacity in red
(scripts/cell_map.py --congestion, about 2.5 um a pixel).

Both meet the slot's hard bars: utilization within 60 +- 2 %, about 1.47 mm2 of free rows for a droop near
8 % at placement, and every register within one pitch of a spare group. Overflow then decides, and the four
rows keep it lower: 16 tracks over against 91 in the first report and 4 edges against 32 after repair. Post-tree
setup favours the five rows by 11 ps, which at global route has turned into 10 ps the other way, so it does
not outweigh overflow. The pictures show why:

- In the five rows, the congestion sits at the mouth of the gap in row N under row G and beside it, where
  the gain reference's read data turn down to the estimator, and in the north-west corner beside row G,
  where the logic that the shallow bands cannot hold crowds against the north edge. The shallower bands
  (311 and 413 um against 406 and 590) move logic into the channels, and the channels' vertical wires meet
  the bands' horizontal buses at the rows' ends.
- In the four rows, the few congested gcells lie along the SRAMs' pin edges of rows C1 and C2 and at the
  east end of row C1, where cells and memory pins share Metal2, and none at the narrow channels. The lower
  band has room to spare (the dark patches), which the decap cells take.

The four rows are kept (``CR_ARRANGEMENT = four`` in cr/config.mk).

Correlation on cr's first routed database
-----------------------------------------

The speed grade fitted its wire values on the base at about 54 % utilization, and cr routes at 61.5 %, so the
first routed database (commit 65400a0, DEF ``06d8c7ef...``) was timed again by sign-off and by the flow
(``make cr-correlation``). Worst setup at the slow corner and worst hold at the fast corner, func mode,
8.474 ns:

=============================  ======  =======  ======  =======
View                           setup   off      hold    off
=============================  ======  =======  ======  =======
sign-off                       0.417            0.068
sign-off's parasitics          0.416   -0.000   0.068   +0.000
flow extraction (ECO rounds)   0.412   -0.005   0.058   -0.010
flow extraction, main engine   0.407   -0.010   0.061   -0.006
placement, platform values     0.427   +0.010   0.068   -0.000
placement, fitted values       0.443   +0.026   0.103   +0.035
global routes, platform        0.474   +0.057   0.068   +0.000
global routes, fitted          0.341   -0.076   0.100   +0.032
=============================  ======  =======  ======  =======

- The flow's extraction with the ECO rounds' engine reads setup 0.005 ns and hold 0.010 ns worse than
  sign-off, within the 0.05 and 0.02 ns asked, so the rounds' figures stand in for sign-off's between runs.
- Post-tree setup read +0.475 ns and sign-off +0.417 ns: a loss of 0.058 ns from post-tree to sign-off,
  which a later run must have in hand after the tree before it routes.
- Hold at the fast corner: the estimates with the fitted values read up to 0.102 ns better than sign-off at
  one endpoint (``cm0_bg.rdata[0]``, a scan input), a little more than the 0.10 ns margin of repair. Sign-off's
  worst hold is +0.068 ns, so the margin was not raised.

Runs
----

================================  =========  =========  =========  =========  ===================================
Run                               placed     post-tree  routed     sign-off   layout
================================  =========  =========  =========  =========  ===================================
1, four rows (commit 65400a0)     +0.664     +0.475     +0.412     +0.417     DEF ``06d8c7ef...``
2, the same after the check keys  +0.664     +0.475     +0.412     +0.417     the same DEF, byte for byte
================================  =========  =========  =========  =========  ===================================

Setup slack in ns at the slow corner and 8.474 ns; routed is the final ECO round's reading on the flow's
extraction with the signing engine. Run 2 is the flow of commit 8ae2815, whose settings gained the keys that
the own checks read; its DEF is the same as run 1's. Its final ECO round found no end failing on sign-off's
extraction rules (setup +0.412 ns, hold +0.058 ns fast) and changed nothing, so no repair was needed after
routing. No run was routed without the post-tree margin above.

Sign-off
--------

``signoff run signoff/sardinia_fac_cr.toml --record`` on run 2 (commit 8ae2815):

::

  PASS  slack        30 of 30 items passed, 199 s
  PASS  clocks       16 of 16 items passed, 440 s
  PASS  gatesim      22 of 22 items passed, 710 s
  PASS  drc          3 of 3 items passed, 1605 s
  PASS  mutants      2 of 2 items passed, 1623 s
  PASS  ir           2 of 2 items passed, 1695 s
  PASS  lvs          12 of 12 items passed, 1782 s
  PASS  goals        5 of 5 items passed, 0 s
  figures: bench_cycles_per_cell=2 bench_cell_latency_cycles=26 synth_cells=60020 die_area_um2=4.11e+06
    core_area_um2=3.9358e+06 cell_area_um2=1.1086e+06 wire_length_um=3.6337e+06 power_mw=55.797
    period_ns=8.474 setup_slack_ns=0.41679 hold_slack_ns=0.067889 die_aspect=1.2537
  SIGNOFF PASS sardinia_fac_cr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths, func mode:

- Setup, slow corner: the SRAM reads bind, as in the base. ``gdl_fg.u_macro/A_DOUT[21]`` to
  ``gdl_fg.rdata[21]`` +0.417 ns (clock to output 6.78 ns of the 8.47 ns, then two buffers and an AOI22 to
  the read register); ``cm1_bg`` reads +0.505 to +0.562 ns.
- Hold, fast corner: the time-reference products into ``trp_fg`` and ``trp_bg`` (``A_DIN[29]`` +0.068 ns,
  ``A_DIN[31]`` +0.068 ns, ``A_REN`` +0.070 ns); at the slow corner +0.255 ns into ``vit``.

Figures against the ECO revision, which runs at the same clocks on the base's outline:

=========================================  ===================  ===================
Figure                                     ECO revision         cr
=========================================  ===================  ===================
die                                        4,670,520 um2        4,109,963 um2
setup / hold                               +0.157 / +0.064 ns   +0.417 / +0.068 ns
core_clk insertion, slow / typ / fast      1.791 / 1.127 /      1.720 / 1.094 /
                                           0.751 ns             0.744 ns
axi_clk insertion, slow / typ / fast       1.816 / 1.139 /      1.755 / 1.108 /
                                           0.773 ns             0.757 ns
core_clk port skew, slow / typ / fast      0.083 ns (slow)      0.082 / 0.052 / 0.031 ns
tree buffers and inverters                 1,603                1,390
placed cells (logic cells)                 73,028 (57,724)      71,925 (57,630)
cell area                                  1,110,612 um2        1,108,618 um2
utilization routed                         54.1 %               61.5 % (bar 65 %)
decap                                      5.23 nF              3.79 nF (112,591 cells)
droop, whole cycle                         6.4 %                8.7 % (bar 10 %)
wire length                                3.518 m              3.634 m
static IR drop, worst rail                 0.111 %              0.109 %
power, workload at 8.474 ns                56.50 mW             55.80 mW
power of the clock tree                    14.27                13.60
power of the registers                     30.82                30.95
power of the logic                         6.61                 6.47
power of the SRAMs                         4.80                 4.79
=========================================  ===================  ===================

- cr is signed off with 0.26 ns more setup slack than the ECO revision, which was the routed base tuned
  by ECO. cr was synthesized and repaired at 8.474 ns from the start, and its shorter die shortens the
  west-to-east buses.
- The wire is 3.3 % longer than the ECO revision's, although the die is smaller. The rows span the core
  from channel to channel, so every signal between the bands crosses them through the 88 and 116 um
  channels or over the SRAMs on the upper layers, and the channel logic of the base now sits at the ends of
  the bands.
- Decap is 1.44 nF less and the droop 2.3 points higher than the base's, because the core is 0.54 mm2
  smaller at the same logic; the droop stays under the bar of 10 %.
- The tree has 213 fewer buffers and 0.07 ns less insertion at the slow corner, on a die 464 um narrower.
  Clock power falls by 0.67 mW, and the total by 0.70 mW.

Decap by region (``make decap-budget`` with cr's settings at 8.474 ns):

::

  region                    power mW  charge pC   decaps  decap pF  droop mV  % VDD
  west channel                  0.97        6.9    11332     396.3      17.4    1.4
  upper band                   20.88      147.4    30248    1000.2     147.4   12.3
  beside rows C1 and C2         1.22        8.6     4074     138.9      62.2    5.2
  lower band                   25.11      177.3    56097    1889.0      93.9    7.8
  east channel                  2.82       19.9    10840     369.1      54.0    4.5
  SRAMs                         4.79       33.8        0       0.0       inf    inf
  block                        55.80      394.0   112591    3793.6     103.9    8.7
  DECAP BUDGET PASS

The upper band holds the estimator with the least free area, as in the base, and would droop 12.3 % taken
alone (base 11.1 %). In the base it leaned on the two channels, which held 2.4 nF within 350 um; cr's
channels hold 0.77 nF, so the upper band relies on the grid that joins it to the lower band's 1.89 nF across
rows C1 and C2, about 390 um away, and on the channels at its ends. The block's droop, 8.7 %, is the bar that
the budget holds.

Spare grid (``make floorplan-final`` with cr's settings): 83 groups, 1,245 cells with their ties, every
register within 0.95 pitches of a group; the check's planted spare fault fails on cr's DEF
(``spare_0_0_nand2_2_3/B is not tied low``).

Own checks on run 2, each with cr's settings (``make cr-checks``, ``decap-budget``, ``cr-power-sources``,
``cr-ir-sparse``, ``cr-density``, ``cr-pin-table-check``, ``cr-outline-negative``)::

  XCHECK PASS: no unknown control output after reset (1 s)
  SCAN FLUSH PASS: 16 chains, 7899 flops, 40 ns shift
  spare cells: 83 groups, 1245 cells with their ties, farthest register 0.95 pitches away
  floorplan and scan checks passed
  6_final.def: utilization 61.5 % (71925 cells 1108618 um2, macros 1312675 um2, core 3935824 um2)
  clock report passed: every port register within 0.265 ns of its clock's mean
  power sources match the straps: VDD 348, VSS 330
  DECAP BUDGET PASS
  ir with every second rail (VDD 174, VSS 180 feed points): PASS, 1.471 mV, 0.123 %
  density: FAIL drc 3 of 4 items passed, fail rule/TM2.c only (the chip's TopMetal2)
  CR PIN TABLE PASS: doc/cr_pins.rst holds the 430 signal pins of cr/6_final.def
  CR OUTLINE NEGATIVE PASS: the five checks stopped on cr's outline with the settings flow/config.mk

The outline negative runs each of the five checks with the base's settings on cr's routed DEF and database;
each stops on the die and core (``UTILIZATION STOP: the DEF's core (20.16 22.68 2249.76 1787.94) is not the
settings' CORE_AREA (20.16 22.68 2713.44 1685.88)``), and CI runs it on the placed DEF.

.. image:: images/cr_final.png

.. image:: images/cr_cells.png

The routed cr (``make cr-picture``, about 3.8 um a pixel), and its cells: logic blue, decap green, spare
groups yellow, SRAMs grey.

Spare reach on the fixed RTL
----------------------------

cr was laid out again from the RTL with the stream fixes, with the same settings, and its spare reach
failed (``make cr-floorplan-check``)::

  spare cells: 83 groups, 1245 cells with their ties, farthest register 1.05 pitches away
  FAIL a register lies 1.05 grid pitches from the nearest spare group

The farthest registers were the AXI read data registers ``u_axi.s_axi_rdata[7]`` to ``[14]``, placed at
about (1,700 to 1,715, 831 to 858) um in the channel east of gdl_bg. Their nearest groups, 6_8 and 4_6,
were 1.01 to 1.05 pitches away. Grid points 5_7 (1,719.12, 831.88) and 6_7 (1,719.12, 978.72) lie 21.68 um
east of the SRAM's edge, and a group's box of 29.12 um with its 10 um clearance reaches 24.56 um west of its
point, so the spare script found both points blocked and left them empty.

The fix (commit 520d6e1) lets a blocked group move instead. With ``SPARE_SHIFT = 0.25`` the script tries
places in site and row steps, nearest first, and takes the first free one whose box and clearance stay
within a quarter step of the grid point, the bound that the floorplan check holds every spare cell to. Only
cr/config.mk sets it. The base, LP and s125 keep the old path, and the script before and after the change
placed the same 79 groups (1,185 cells) at the same places on their floorplan databases, as it did for cr's
83 groups without the setting. With the setting, groups 5_7 and 6_7 move 5.28 um east and 85 groups fit,
so ``SPARE_GROUPS_MIN`` goes from 75 to 77 (nine in ten). The other 35 skipped points have no free place
within the bound.

Run on commit 520d6e1 (``make cr``, then ``make cr-floorplan-check``, ``floorplan-final``, ``utilization``
and ``clock-report`` with cr's settings, and ``make cr-place-checks``)::

  spare group 5_7 moved 5.28 um across and 0.00 um up off its grid point
  spare group 6_7 moved 5.28 um across and 0.00 um up off its grid point
  spare cells: 85 groups, 1275 cells with their ties, farthest register 0.76 pitches away
  floorplan and scan checks passed
  6_final.def: utilization 61.6 % (73380 cells 1112583 um2, macros 1312675 um2, core 3935824 um2)
  clock report passed: every port register within 0.265 ns of its clock's mean
  flow checks passed

The AXI read registers stay where they were and now lie within 0.2 pitches of group 5_7. The farthest
register is ``gdl_fg.rdata[9]`` in the lower band, 0.76 pitches from group 4_2.

================================  ====================  ====================
Figure                            before                after
================================  ====================  ====================
spare groups, cells with ties     83, 1,245             85, 1,275
farthest register                 1.05 pitches          0.76 pitches
setup, placed                     +0.609 ns             +0.610 ns
setup / hold fast, post-tree      +0.485 / +0.085 ns    +0.365 / +0.101 ns
setup / hold, global route        +0.324 / +0.101 ns    +0.140 / +0.100 ns
setup, routed                     +0.433 ns             +0.426 ns
hold slow / fast, routed          +0.271 / +0.071 ns    +0.205 / +0.076 ns
DEF                               ``97ce6eeff41fdb90``  ``0000e8c345ec7bfa``
================================  ====================  ====================

Routed is the ECO round's reading, which found no failing end in either layout. The two groups changed
global placement, and timing moved more than the 30 cells explain:

- Post-tree setup is 0.120 ns worse, on an estimator path (``u_freq_interp.channel_i[0]`` to
  ``magnitude[31]``, +0.365 ns) that read better than the +0.485 ns SRAM read before. It still holds far
  more than the 0.058 ns lost from post-tree to sign-off.
- Setup after global route is 0.184 ns worse, and routed setup 0.007 ns worse. Routed hold at the slow
  corner is 0.066 ns less and at the fast corner 0.005 ns more.

The whole sign-off of this layout (``make signoff SIGNOFF_CONFIGS=cr SIGNOFF_FLAGS=--record``) ran from
commit d10ba3c, whose cr inputs are those of 161dffd, on the same DEF. Every step before the sign-off
passes; SIGNOFF PASS with 29 passed::

  PASS  slack        30 of 30 items passed, 466 s
  PASS  drc          3 of 3 items passed, 3165 s
  SIGNOFF PASS sardinia_fac_cr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  ====================  ====================
Figure (sign-off)                 commit a11f614        fixed RTL
================================  ====================  ====================
setup, slow corner                +0.417 ns             +0.390 ns
hold, fast corner                 +0.068 ns             +0.072 ns
power in the workload             55.8 mW               56.1 mW
IR drop                           0.109 %               0.087 %
synthesized cells                 60,020                59,943
cell area                         1,108,618 um2         1,112,583 um2
utilization, routed               61.5 %                61.6 %
================================  ====================  ====================

After it, cr's views (``make cr-views``: the model within 0.3 ps of the block at both corners), power
sources, IR drop with every second rail (0.095 %) and the decap budget pass::

  region                    power mW  charge pC   decaps  decap pF  droop mV  % VDD
  upper band                   21.53      152.1    29760     981.5     154.9   12.9
  lower band                   24.28      171.4    56877    1918.4      89.4    7.4
  block                        56.09      396.1   112155    3779.6     104.8    8.7
  DECAP BUDGET PASS

The upper band taken alone would now droop 12.9 % (12.3 % before); only the block's 8.7 % is held to the
bar of 10 %. The part's density step was stopped twice to keep memory for two sign-offs beside it, so it
shows as failed in that part's summary; ``make cr-density`` alone then ran to its end on the same GDS, with
every density rule passing but the chip's TM2.c::

  FAIL  drc          3 of 4 items passed, 2458 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1134.96, 905.31) in sardinia_fac

The five-row trial was not run again; its count of 69 groups was taken without the shift.
