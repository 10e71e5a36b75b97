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

The settings also list the rows from north to south with their orientation, alignment and members
(``FLOORPLAN_ROWS``) and the spaces between them (``FLOORPLAN_SPACES``), where a space under 10 um is a seam.
The floorplan, utilization, power source, decap and clock checks take these, their bars and the die and core
from the settings file of the layout that they judge (``CHECK_SETTINGS``, flow/config.mk unless told). Each
stops before judging when the die, core or rows of its DEF or database are not those of the settings.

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

Up to release 1.4 the base's pin step (flow/pins.tcl) placed each pin along its edge for the base's own
placement. The chip is built around that abstract, so the places are now fixed: every layout in the base's
slot (the base, LP and s125) places every signal pin at the released place, layer and size from
flow/slot_pins.tcl, which ``make slot-pins`` wrote from the base's routed DEF of release 1.4
(scripts/pin_places.py). ``make slot-pins-check`` holds the base's routed DEF to that file.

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

============  ============================  ============================================
Supply        Rails at y (um)               Feed points on TopMetal1
============  ============================  ============================================
VDD           75.6 + 151.2 k, k = 0 to 10   every VDD strap that the rail crosses (387)
VSS           151.2 + 151.2 k, k = 0 to 10  every VSS strap that the rail crosses (396)
============  ============================  ============================================

The core holds 35 full VDD straps and 36 VSS straps, and two short VDD pieces over the SRAMs also lie
under a rail. Sign-off feeds its IR analysis at exactly these crossings (``[power] sources`` in
``signoff/sardinia_fac.toml``). ``scripts/power_sources.py`` writes the lists from the floorplan's straps,
and ``make power-sources`` fails when they no longer match.

Decoupling
----------

Every free stretch of the standard-cell rows holds the kit's decap cells (``flow/decap.tcl``, run just before
detailed routing, so that the router keeps its Metal1 clear of them and rule M1.b holds). A stretch takes
the mix of ``sg13g2_decap_8`` (7 sites) and ``sg13g2_decap_4`` (4 sites) that gives it the most capacitance.
Plain fill cells take only what is left, stretches of one to three sites. The stretches beside the clock
tree's leaf buffers, the add-compare-select registers and the registers of the estimator's multipliers are
filled first, although every stretch is filled in the end.

The capacitance of each cell between VDD and VSS comes from ngspice with the kit's transistor models
(``scripts/decap_capacitance.py``), small-signal at the corner's supply:

================  =========  ===========  ==============  ============  ==================
Cell              Sites      Area (um2)   Typical (fF)    Slow (fF)     Leakage, typ (nW)
================  =========  ===========  ==============  ============  ==================
sg13g2_decap_8    7          12.70        35.5            33.8          0.80
sg13g2_decap_4    4          7.26         17.9            17.1          0.40
================  =========  ===========  ==============  ============  ==================

Both transistors of a decap cell are in strong inversion at the supply, where the capacitance is flat within
2 % from 1.0 V up. The netlist has no N-well junction or rail wiring, so these values leave out a few
percent.

The charge that a region draws in one cycle is its share of the workload's power times the period over the
supply (``scripts/decap_budget.py``, from sign-off's power of each instance at the typical corner). The droop
column is that charge taken from the region's own decap alone, with no help from the grid:

========================  ==========  ==========  ========  ==========  ===========
Region                    Power (mW)  Charge      Decap     Decap (nF)  Droop (mV)
                                      (pC)        cells
========================  ==========  ==========  ========  ==========  ===========
West channel              4.69        34.5        39,260    1.375       25 (2.1 %)
Upper band                16.79       123.3       27,911    0.927       133 (11.1 %)
Beside rows C1 and C2     1.89        13.9        3,670     0.123       112 (9.4 %)
Lower band                21.77       159.9       53,408    1.797       89 (7.4 %)
East channel              4.59        33.7        29,102    1.008       33 (2.8 %)
SRAMs                     4.61        33.9        none      none
Block                     54.35       399.0       153,351   5.232       76 (6.4 %)
========================  ==========  ==========  ========  ==========  ===========

We hold the block to a droop of at most 10 % of the supply (120 mV) for a whole cycle's charge, and it
keeps 6.4 %. That is enough for three reasons:

- The charge of a cycle is not drawn from the decap alone. The chip's rails refill the grid through 783
  feed points within the cycle.
- The bands share the decap of the channels beside them. The TopMetal1 and Metal5 mesh drops 0.69 mV at
  the block's full current of 45 mA (integration notes), about 15 mOhm, so by that estimate a nanofarad beside
  a band recharges it within some tens of picoseconds.
- The capacitance of the cells that do not switch in a cycle comes on top and is not counted.

The upper band holds the estimator at the highest cell density of the core and has the least free area. Taken
alone it would droop 11.1 %, and it relies on the west and east channels, which hold 2.4 nF within 350 um
of it. The cells' own leakage at the typical corner grows by 0.12 mW with the decap.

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

Spare cells
-----------

Spare gates for a metal-only fix stand on a grid over the whole core (``flow/spares.tcl``, right after global
placement). Every 240 um across and 150 um up, a group is placed wherever it fits on free rows at least 10 um
from an SRAM and from the blocked gaps. Detailed placement then legalizes the groups among the logic.

=================  ======  =======================================================
Cell               Count   Use
=================  ======  =======================================================
sg13g2_inv_2       2       inversion, polarity fixes
sg13g2_buf_4       1       a buffer for a long or loaded net
sg13g2_nand2_2     2       gating and decoding
sg13g2_nor2_2      2       gating and decoding
sg13g2_a21oi_2     1       an AND-OR term
sg13g2_o21ai_1     1       an OR-AND term
sg13g2_mux2_2      1       a select or a bypass
sg13g2_xor2_1      1       parity, compare and counter fixes
sg13g2_dfrbp_1     1       a register with reset
sg13g2_tielo       3       ties, at most 8 inputs each
=================  ======  =======================================================

- 79 groups stand on the grid (42 grid points fall on SRAMs or gaps): 948 spare gates and flops and 237 tie
  cells, 16,197 um2, which is 1.5 % of the logic's cell area.
- Every register of the design lies within one grid pitch of a group in each direction (0.96 pitches at
  most), so a fix reaches a spare within about 240 um across or 150 um up. Groups stand in both bands and in
  both channels.
- Every input is tied low, every output is open, and the gates and tie cells are ``dont_touch``, so that no
  repair step sizes, moves or removes them.
- The spare flop is clocked by ``core_clk`` and is held in reset (D and RESET_B tied low), so it never
  switches and its output is known in every simulation. It is left without ``dont_touch``, because the tree
  builder stops on a ``dont_touch`` register. It sits on a leaf of the core_clk tree, balanced with the
  registers near it, so a fix that needs a register only rewires D, RESET_B and Q in metal, and the tree's
  signed-off skew and insertion stay as they are. Nearly every register of the design is clocked by
  core_clk. A fix in the axi_clk domain would rewire the clock pin to a nearby axi_clk leaf.
- Clocking the spare flops costs 1.20 mW of the workload's 54.3 mW (measured against the same flow with
  their clock pins open, run record "Production layout"). We accept that for a clock tree that needs no
  change in a metal-only fix.

- A flop's RESET_B is asynchronous and the block resets synchronously, so a fix holds RESET_B high by a
  spare inverter on the group's tie-low net and brings the reset in through D; a flop that must be scanned
  takes the group's multiplexer before D, selected by ``scan_en`` (revision A1, run record "Revision A1").

``scripts/check_floorplan.py`` holds the routed design to the group mix, the tie and open pins, the clock of
each spare flop, the grid and the reach above (``make floorplan-final``). Given a revision's patch table
(``--used-spares``), it counts the spares that the patch took as used and holds the others to their ties;
given its spliced scan cells (``--scan-cells``), it follows each through its multiplexer into its chain.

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
  and 1,709 buffers, and the insertion delay is 1.8 ns (1,560 buffers for core_clk with the spare flops). A
  slew aim of 0.15 ns would save another 0.2 ns, but at 146 ps of clock slew at the registers, so the
  library's default aim stays.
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
the registers where paths cross between them. In the signed-off base, with the flow's extraction (commit 331fe15):

=========================================  ==================  ==================
Registers                                  Slow corner (ns)    Fast corner (ns)
=========================================  ==================  ==================
core_clk port registers (300), insertion   1.72 to 1.86        0.75 to 0.79
axi_clk port registers (121), insertion    1.86 to 1.87        0.80 to 0.81
core_clk to axi_clk, tree skew             -0.04               -0.02
axi_clk to core_clk, tree skew             +0.06               +0.03
=========================================  ==================  ==================

The tree skew is the launching registers' mean arrival less the capturing registers' mean arrival. Only
flops count as registers. A clock gate's own clock pin sits higher in the tree and is judged by its gating
check, so the report leaves the gates out and says how many. It fails when a port register lies more than
0.265 ns (the setup uncertainty) off its clock's mean at either corner, so that a port budget counted from
the mean never loses more than the uncertainty. ``make clock-report-negative`` delays one port register
of a copy of the routed base by two delay cells and sees the report fail on it alone.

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
- Decap cells go in before detailed routing (see Decoupling), and plain fill cells after it.

Routed timing, from the flow's extraction at both corners:

==========  ======================  =====================  =====================
Period      Setup WNS, slow corner  Hold WNS, fast corner  Hold WNS, slow corner
==========  ======================  =====================  =====================
8.81 ns     +0.697                  +0.077                 +0.173
8.474 ns    +0.361                  +0.077                 +0.173
==========  ======================  =====================  =====================

Sign-off's own extraction reads +0.493 ns of setup and +0.057 ns of hold at 8.81 ns. The worst setup path
runs from the gain reference's phase register to its sine table register (``ph2_theta`` to ``rom_sin``),
with the launching register 500 um from its logic. The same path had +1.105 ns in the flow's timing of
release 1.0, whose placement was the same up to global placement. The spare groups changed the
legalized placement, and the repairs that follow then rebuilt this cone with weaker gates on longer wires.

Cells, spare cells and macros take 54.1 % of the core after routing (``make utilization``), against 52.9 %
at the floorplan. The trees and 1,561 hold buffers were partly offset by the downsizing of the repair
steps, and the spare cells add 0.4 points.

Cost-reduced derivative
-----------------------

The cost-reduced derivative cr is the frozen RTL synthesized at 8.474 ns and laid out again in a chip of the
same family that gives the block a smaller slot: a 1.25:1 rectangle, long side west to east, of at most
4,110,000 um2 of die. Its settings are cr/config.mk, which takes the base's flow and sets its own outline,
rows, pins, spare grid and bars.

Outline. The base's margins of 42 sites and 6 rows around a core of 4,645 sites by 467 rows give a die of
2,269.92 x 1,810.62 um (4,109,963 um2, 1.2537:1) and a core of 2,229.60 x 1,765.26 um (3,935,824 um2).
Macros (1,312,675 um2) and the netlist's cells at the floorplan (1,054,379 um2, scan flops and ties
included) fill 60.1 % of that core, against the base's 52.9 %. cr's own bars are therefore 60 +- 2 % at the
floorplan and at most 65 % routed, the most that still leaves free rows for a droop of 10 % (design review,
CR-1). The base's bars stay for the base and its revisions.

Rows. Two arrangements were taken through placement and global route (run record "Cost-reduced
derivative"), and the base's four rows, narrowed, were kept:

::

                    north, AXI over the east channel
     +-----------------------------------------------------------+
     |w | row N   R0   cm0_fg  cm1_fg  gr_fg               | east |
     |  |------------- upper band: estimator, 405.84 um ---|      |
     |  | row C1  MX   cm0_bg  cm1_bg  gr_bg               |      |
     |  | row C2  R0   gdl_fg  gdl_bg                             |
     |  |------ lower band: acquisition, FAC, Viterbi, 590.28 um -|
     |  | row S   MX   trp_fg  trp_bg  vit                        |
     +-----------------------------------------------------------+
                    south, clock, reset and test

- West channel 88.32 um and east channel 115.68 um, with 20 um gaps in each row, so that rows N and C1
  (1,985.60 um of macros) span the core between the channels. The channels hold 204 um together against the
  base's 637.68 um; their logic (about 96,000 um2 west and 126,000 um2 east in the base) goes to the ends of
  the bands, which are 102.06 um deeper than the base's.
- The 27 rows that the taller core adds go 15 to the estimator's band and 12 to the lower band. Each band
  keeps the base's place on the 3.78 um row grid from its macro row, so every SRAM keeps the base's well
  spacing to the cell row beside it (rule NW.b1): row phases of 1.44, 1.50, 2.94 and 0.00 um for rows N,
  C1, C2 and S, as in the base.
- The macro script (``cr/flow/macros.tcl``) places the rows from ``FLOORPLAN_ROWS`` and
  ``FLOORPLAN_SPACES``, finds each SRAM by its master and its wrapper's name, and stops when the rows and
  spaces do not fill the core's height or a row leaves the core. The base's blockage script serves
  unchanged: hard blockages in the row gaps and in the C1/C2 seam, partial ones at the gaps' mouths, nothing
  else.

Pins (``cr/flow/pins.tcl``). The base's edges and layers by group, each bus in bit order from bit 0,
south to north or west to east, each group one contiguous run: samples centred on the lower band, corrections
between the bands and cells on the upper band, on the west edge at 2.52 um; FAC outputs on the lower band and
MSC outputs on the upper band, on the east edge at 2.52 um; the 108 AXI pins north at 0.96 um and the 36
clock, reset and test pins south at 1.92 um, both centred over the east channel. The integration notes give
every pin's place.

Grid. The base's grid serves the slot unchanged: on this core its 30 TopMetal1 straps at 75.6 um stand 18.9
um inside the west edge and 18.3 um inside the east one, two straps under each 151.2 um pitch of the chip's
TopMetal2 rails. The rails cross at 12 VDD and 11 VSS levels (348 and 330 feed points in
``signoff/sardinia_fac_cr.toml``).

Spare grid. The base's grid from the core's corner would put no column in the west channel and no line in
the top 190 um of the core (design review, CR-3). cr's grid takes its points from the floorplan: ten columns
from the middle of the west channel (64.32 um) to the middle of the east channel (2,191.92 um) at 236.40 um,
and twelve lines from 75 um inside the south edge to 75 um inside the north edge at 146.84 um
(``SPARE_GRID_X``, ``SPARE_GRID_Y``).

Where a grid point of cr falls on an SRAM or a blocked gap, the group is placed at the nearest free place, in
sites and rows, whose box stays within a quarter step of the point (``SPARE_SHIFT``), because the check holds
every spare cell to that bound. Half the group's box (29.12 x 7.56 um) and the 10 um clearance are kept
inside the quarter step (59.10 um across, 36.71 um up), which leaves a move of at most 71 sites (34.08 um)
across and 6 rows (22.68 um) up or down. Groups 5_7 and 6_7 move 5.28 um east, off the east edge of gdl_bg
and into the channel beside it, where the AXI read registers sit. 85 groups fit and the check asks for 77.
Every register lies within 0.76 pitches of a group (run record "Cost-reduced derivative", section "Spare
reach on the fixed RTL"). The base, LP and s125 do not set ``SPARE_SHIFT`` and skip every blocked point.
