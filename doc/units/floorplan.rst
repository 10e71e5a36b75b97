Floorplan
=========

The block is a 1.6:1 rectangle, long side west to east. The eleven SRAMs stand unrotated in four rows,
and two logic bands run between them from the west channel to the east channel. Streams enter on the
west edge, the MSC and FAC outputs leave on the east edge, the AXI port sits at the east end of the north
edge, and clock, reset and test pins at the east end of the south edge.

::

                          north, AXI over the east channel
     +--------------------------------------------------------------------+
     | west    | row N   R0   cm0_fg  cm1_fg  gr_fg        |   east       |
     | channel |----------- upper band: estimator ----------|   channel    |
     |         | row C1  MX   cm0_bg  cm1_bg  gr_bg        |              |
     |         | row C2  R0   gdl_fg  gdl_bg               |              |
     |         |------ lower band: acquisition, FAC, Viterbi -------------|
     |         | row S   MX   trp_fg  trp_bg  vit          |              |
     +--------------------------------------------------------------------+
                          south, clock, reset and test

Every SRAM has its pins on one long edge. R0 keeps them at the bottom and MX turns them to the top, so
each row faces the band that uses it: rows N and C1 face the upper band, rows C2 and S the lower one.
The SRAM supply stripes then all run upright on Metal4.

Core and die
------------

We size the core at 53 % starting utilization, counting cells and macros over the core. The cell area is
that of the frozen netlist at the floorplan stage, after every flop has become its scan twin and the SRAM
tie inputs have their own tie cells (``make floorplan-check`` prints it).

============================  ===============  ====================================================
Item                          Area (um2)       Basis
============================  ===============  ====================================================
Macros                        1,312,675        six 512x64 (784.48 x 191.34), four 512x32
                                               (416.64 x 191.34), one 256x64 (784.48 x 118.78)
Cells after synthesis         870,487          60,255 cells, 7,899 of them flops
Cells at the floorplan        1,056,765        scan flops and tie cells
Core at 53 %                  4,470,642        (macros + cells at the floorplan) / 0.53
============================  ===============  ====================================================

The core is snapped to the row and site grid (3.78 um rows, 0.48 um sites), and the die keeps 1.6:1:

- Core height 440 rows = 1,663.20 um, core width 5,611 sites = 2,693.28 um, area 4,479,463 um2
  (52.9 %). One row less would start at 53.3 % but leave the die at 1.606:1.
- Margins of 20.16 um (42 sites) west and east and 22.68 um (6 rows) south and north leave room for the
  pins and their access.
- Die 2,733.60 x 1,708.56 um = 4,670,520 um2, a ratio of 1.5999.

The first outline was sized from a synthesis with four interpolator taps and was 1.3 % larger (die
2,752.32 x 1,719.90 um). Its layout showed the channels empty beside rows C1, C2 and S while the cells
crowded the two bands, so the smaller core gives up channel width and three cell rows of the lower band,
where the picture showed room, and keeps the upper band as it was.

Rows and channels
-----------------

Rows N and C1 hold 1,985.60 um of macros each, the widest rows. The platform's 40 um macro halo used as
spacing does not suit them, so every row keeps a gap of 35 um and the rest of the core's width goes to the
two channels, in the planned ratio of 180 to 150:

- West channel 347.52 um (input registers, pilot tracker, correction outputs).
- East channel 290.16 um (estimator-to-FAC bus, configuration wires, AXI slave in the north-east corner).
- Gap within every row = (2,693.28 - 347.52 - 290.16 - 1,985.60) / 2 = 35.00 um.

The channels are about twice the planned width, because the measured cells take 1.06 mm2 against the
planned 0.65 mm2 and the rows cannot grow. The west-to-east buses cross the rows in the channels and in the
band beside them, so neither channel is cut below 290 um.

The four rows take 4 x 191.34 um of height, and rows C1 and C2 have a seam of one cell row (3.78 um)
between them. That leaves 894.06 um for the bands. The acquisition and FAC groups hold about 2.6 times
the register area of the estimator group, so the lower band takes the larger share:

============  =============  ===========  ==============================================
Band          Height (um)    y (um)       Contents
============  =============  ===========  ==============================================
Upper         349.14         1,145.40     channel estimator, cell store
Lower         544.92         214.02       guard and time-reference correlators, FAC, ACS
============  =============  ===========  ==============================================

Row C2's SRAMs must keep 1.8 um of P-well to the N-well of the cell row below them (rule NW.b1). The lower
band is a whole number of rows shorter than the 556.26 um that first met the rule with 2.3 um, so row C2
stands at the same place on the row grid and keeps the 2.3 um.

Row S lies on the core's south edge with every macro on the edge. vit is 72.56 um lower than trp_fg and
trp_bg, so the space above it joins the lower band beside the ACS array. The flow places the rows by
wrapper name from these settings (``flow/macros.tcl``), and stops if the gap leaves 20 to 40 um.

Blockages
---------

- Every gap within a row and the C1/C2 seam carry hard placement blockages.
- The mouths of the gaps carry 20 um deep partial blockages at 50 % density, so that the placer keeps room
  for the wires that turn into the gaps.
- Rows are cut under every macro, so no cell lands on one.

Pins
----

============  ===========  =========  ==========================================================
Edge          Layer        Pins       Ports
============  ===========  =========  ==========================================================
West          Metal3       125        ``smp_*``, ``fft_*``, ``corr_*``
East          Metal3       161        ``msc_*``, ``fac_*``
North         Metal2       108        ``s_axi_*``, ``axi_clk``, ``axi_rst_n``, over the east channel
South         Metal2       36         ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``,
                                      ``scan_in``, ``scan_out``, over the east channel
============  ===========  =========  ==========================================================

Power grid
----------

- Metal1 follow-pins on every row, tied to vertical TopMetal1 straps (3.6 um wide, 75.6 um pitch) by stacked
  vias. The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
- Horizontal Metal5 straps (2.2 um, 75.6 um pitch) run midway between two rails, where they block none of
  the rail vias.
- Over each SRAM, Metal5 straps at an 18.9 um pitch cross its VDD!, VDDARRAY! and VSS! stripes on Metal4
  and meet TopMetal1. VDD! and VDDARRAY! join VDD, VSS! joins VSS.
- Signals route on Metal2 to TopMetal1.

The chip feeds the straps from TopMetal2 rails that run west to east. We plan one rail of each supply every
151.2 um, two strap pitches or 40 cell rows, so that no strap runs more than 151.2 um between two feeds of
its own net:

============  ===========================  ============================================
Supply        Rails at y (um)              Feed points on TopMetal1
============  ===========================  ============================================
VDD           75.6 + 151.2 k, k = 0 to 10  every VDD strap that the rail crosses (387)
VSS           151.2 + 151.2 k, k = 0 to 10  every VSS strap that the rail crosses (396)
============  ===========================  ============================================

The core holds 35 full VDD straps and 36 VSS straps, and two short VDD pieces over the SRAMs also lie
under a rail. Sign-off feeds its IR analysis at exactly these crossings (``[power] sources`` in
``signoff/sardinia_fac.toml``). ``scripts/power_sources.py`` writes the lists from the floorplan's straps,
and ``make power-sources`` fails when they no longer match.

Scan
----

All flops are swapped for their scan twins right after the floorplan, before the grid is built. After the
first global placement they are stitched into 16 chains by location, in horizontal strips of 60 um taken
alternately west to east and east to west:

- Chains 0 to 14 hold the core_clk domain in equal parts, and chain 15 holds the axi_clk domain.
- The three stages of each reset synchronizer lead their domain's first chain in stage order, so no chain
  ends on a first stage.
- scan_en reaches every flop through a buffer tree built by design repair.

``scripts/check_floorplan.py`` holds the placed design to all of the above (``make floorplan-check``).

Timing repair after placement
-----------------------------

Global placement runs without timing, because the timing-driven placer removed buffers on the stitched
chains and emptied one of them. Without repair, the placed design missed 8.474 ns by 0.5 to 1.0 ns,
depending on the state of the RTL. The worst paths were high-fanout nets driven by weak gates over long
wires: the synchronous core reset, which leaves its buffer tree at about 3.3 ns, ``u_input.c_valid`` and
the frame synchronizer's mode flags (``fs_mode``), and the last stages of the frequency interpolator's
output adder.

After design repair and detailed placement, the flow therefore repairs setup once more
(``flow/repair_timing.tcl``) and legalizes the result into ``3_place``:

- Setup is repaired at the slow corner with ideal clocks, against the base period of 8.81 ns and a margin of
  0.2 ns. The tree step repairs against the same period and margin.
- The margin covers the gap between the flow's routed timing and sign-off's at the same period. The gap
  measured 0.209 ns on the first full run (flow +0.618 ns, sign-off +0.409 ns), 0.045 ns on the first
  signed-off run and 0.063 ns on the run at the present outline (flow +0.819 ns, sign-off +0.756 ns), so the
  margin is the largest of them, rounded.
- Buffers are never removed in this step, so a scan chain keeps every buffer that it runs through. The
  repair can still put an inverter pair behind a flop's output, so the chain check follows buffers and
  inverters, and fails a scan input or scan enable that sees an odd number of inversions.
- The step runs on four threads and gives the same layout, byte for byte, on every run.

Design repair alone leaves the placed design at +0.228 ns at 8.81 ns, inside the margin, so setup repair
runs. The layout tool then sizes every cell for slack and area together, not only the failing ones (8,823
cells resized, 375 buffers, cell area 0.2 % smaller). The result hardly depends on the margin. With a margin
of 0 the same step ends at +0.970 ns. The base therefore meets 8.474 ns as well, and the ECO revision starts
without a failing path at the slow corner (see the run records).

Placed timing at the slow corner (scan flops, clock gates, 5 % derates, 0.265 ns setup uncertainty, ideal
clocks):

==========  ============================  ============================
Period      Worst setup slack (ns)        Path
==========  ============================  ============================
8.81 ns     +0.949                        ``gdl_bg`` read data
8.474 ns    +0.613                        ``gdl_bg`` read data
==========  ============================  ============================

The SRAM read paths now bind. A 512x64 macro takes 6.8 ns from clock to ``A_DOUT`` at this corner, so each
wrapper's read register must stay close to its macro's pins. The worst logic path
(``u_tracker.step_real``) keeps 0.66 ns at 8.474 ns.

The placed netlist, with ``scan_en`` held at 0 and the scan outputs removed, is proved equal to the RTL
(``make equiv``, see ``tools/README.rst``).

Clock trees
-----------

Both clocks get a tree of plain buffers and inverters after placement (``flow/cts_pre.tcl``,
``flow/cts_post.tcl``):

- Leaves drive 7 registers at most, one below Liberty's fanout limit of 8. Each SRAM clock pin is taken off
  its clock before the tree is built and hung afterwards on the leaf of the nearest register of the same
  clock net, so that the SRAMs are clocked with the registers and not ahead of them on a tree of their own.
  That leaf then drives 8 pins.
- The tree's skew is bounded at 0.15 ns.
- The tree builder spaces the tree's cells itself. A bound of 160 um between them (the value that the
  platform's notes suggest for the root) forced repeaters at every 160 um, gave a core_clk tree of 25 levels
  with 2,321 buffers and an insertion delay of 2.6 ns at the slow corner. Without it the tree has 10 levels
  and 1,709 buffers, and the insertion delay is 1.8 ns. A slew aim of 0.15 ns would save another 0.2 ns,
  but at 146 ps of clock slew at the registers, so the library's default aim stays.
- A clock net left without a buffer, straight from a port or a clock gate to its registers, gets one
  buffer for every 8 sinks. The current netlist has none.
- A chain of buffers ahead of the axi_clk tree delays that tree to the mean arrival of core_clk at the
  slow corner, by placement estimates (10 buffers in the signed-off run, 13 with the deeper tree).
- Once the trees stand, the constraints are read again, so that every port budget counts from the tree's
  mean arrival. Setup is repaired against 8.81 ns with the margin of 0.2 ns, and hold with a margin of
  0.15 ns at both corners. With 0.1 ns, an SRAM data input that the estimates held at +0.1 ns missed hold
  by 9 ps after extraction. Buffers are never removed, because the scan chains run through some of them.

The clock ports sit at the east end of the south edge, about 1.5 mm from the middle of the core. Moving
them west would save at most the 350 um of free edge east of vit, about 0.1 ns, because row S covers the
rest of the south edge.

``make clock-report`` gives insertion and skew at the port registers and the skew between the two trees at
the registers where paths cross between them. In the signed-off base, with the flow's extraction:

=========================================  ==================  ==================
Registers                                  Slow corner (ns)    Fast corner (ns)
=========================================  ==================  ==================
core_clk port registers (300), insertion   1.69 to 1.85        0.73 to 0.79
axi_clk port registers (121), insertion    1.83 to 1.88        0.79 to 0.80
core_clk to axi_clk, tree skew             -0.09               -0.05
axi_clk to core_clk, tree skew             +0.10               +0.04
=========================================  ==================  ==================

The tree skew is the launching registers' mean arrival less the capturing registers' mean arrival. Some
core_clk registers that capture from axi_clk sit behind clock gates and are clocked up to 0.7 ns earlier
than the rest.

Routing
-------

- Signals route on Metal2 to TopMetal1, on tracks of 0.48 um across and 0.42 um up below TopMetal1. Global
  routing keeps Metal2 at 35 % of its tracks, Metal3 at 50 % and the layers above at 85 %.
- Design rules are repaired with 40 % of each capacitance limit in hand. With 20 %, an SRAM output net that
  the global-route estimate kept under the limit read 73 fF against 64 fF at sign-off. Capacitance and
  slew are repaired once more after timing repair at global route, and hold after that.
- Antennas are repaired by the flow after global routing and once more with a margin of 30 % below the
  ratios, and again after detailed routing until the check is clean.
- Detailed routing starts only when the global route has no edge short of tracks, setup slack of -0.15 ns or
  better at 8.81 ns and met hold (``make grt``).
- Fill cells are plain fill alone. The kit's decap cells break rule M1.b.

Routed timing, from the flow's extraction at both corners:

==========  ======================  =====================  =====================
Period      Setup WNS, slow corner  Hold WNS, fast corner  Hold WNS, slow corner
==========  ======================  =====================  =====================
8.81 ns     +0.819                  +0.092                 +0.216
8.474 ns    +0.483                  +0.092                 +0.216
==========  ======================  =====================  =====================

Sign-off's own extraction reads +0.756 ns of setup and +0.087 ns of hold at 8.81 ns.

Cells and macros take 53.7 % of the core after routing (``make utilization``), against 52.9 % at the
floorplan. The trees and 1,536 hold buffers were partly offset by the downsizing of the repair steps.
