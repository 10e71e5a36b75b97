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
