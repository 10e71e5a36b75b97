Integration notes
=================

These notes list what the chip must provide for the block to work as signed off, and what the block leaves to the
chip.

Clocks
------

- ``core_clk`` and ``axi_clk`` come from the same PLL, with ``axi_clk`` at half the core frequency and every
  other core rising edge on an AXI rising edge.
- The clock ports enter on opposite edges (``core_clk`` on the south edge, ``axi_clk`` on the north edge). The
  skew between the two ports must stay within 100 ps in both directions. Sign-off adds 100 ps to the
  inter-clock setup and hold uncertainty, so a larger skew is not covered.
- Port budgets count from the mean clock arrival at the block's registers. The chip's clock tree must
  balance its own registers at the other end of each path to the insertion delays below.

Insertion delay is the mean arrival of the rising edge at the registers' clock pins, from the clock port,
as sign-off reads it with its own extraction. Skew is the largest distance of a port register from that
mean. Both revisions have the same trees, since the ECO keeps the tree frozen.

=========  ==========  =====================  =====================  =====================
Clock      Figure      Slow (1.08 V, 125 C)   Typical (1.2 V, 25 C)  Fast (1.32 V, -40 C)
=========  ==========  =====================  =====================  =====================
core_clk   insertion   1.791 ns               1.127 ns               0.751 ns
core_clk   port skew   0.083 ns               0.048 ns               0.035 ns
axi_clk    insertion   1.816 ns               1.139 ns               0.773 ns
axi_clk    port skew   0.016 ns               0.014 ns               0.014 ns
=========  ==========  =====================  =====================  =====================

These are the figures of the base's sign-off, in the run record "Production layout". A chain of buffers at the root of
the axi_clk tree holds it within 0.03 ns of core_clk, so that paths between the domains see the two trees
as one.

Resets
------

- ``core_rst_n`` and ``axi_rst_n`` are asserted asynchronously by the chip and sampled by a three-flop
  synchronizer in each domain. Each must be held low for at least four cycles of its own clock, with the clock
  running. A reset without a running clock takes effect only when the clock starts.
- Either domain can be reset alone, and the two resets can be asserted and released in any order. The
  interface specification gives the behaviour of each case.
- Scan keeps the reset ports as timed inputs. With ``test_mode`` high, both internal resets follow their
  ports directly.

Streams
-------

- The FFT must keep its contract: one symbol of one tuner per burst, every carrier from Kmin to Kmax in
  ascending order, one cell every two core cycles without gaps, and at least 32 cycles between two bursts of
  the same tuner. A burst that breaks the contract restarts that tuner's estimator.
- The correction words are registered at the west edge. Their output budget is 55% of the period, because the
  front end sits across the die.

Power
-----

- The block's supply pins are its vertical TopMetal1 straps (3.6 um wide, 75.6 um pitch, VDD at
  x = 76.86 + 75.6 k um and VSS at x = 39.06 + 75.6 k um). TopMetal2 stays with the chip.
- The chip's TopMetal2 rails must run west to east with one rail of each supply every 151.2 um, VDD at
  y = 75.6 + 151.2 k um and VSS at y = 151.2 + 151.2 k um in block coordinates (k = 0 to 10), and vias at
  every crossing with a strap of the same net (387 for VDD, 396 for VSS). The block was signed off with its
  IR drop fed at these crossings only.

The static IR drop limit of 3 % holds for each rail from the chip's supply to the cells, so the chip's
grid and the block share it. The block's own drop, fed at ideal crossings with the workload's activity
(54.3 mW at the typical corner), is small. With every second rail of each supply left out, as if the chip
ran its TopMetal2 rails at 302.4 um, it hardly changes (``make ir-sparse``):

=======  ==========================  ==========================  ==============  ================================
Rail     Worst drop, every rail      Worst drop, every second    Share of 3 %    Left to the chip's grid and
                                     rail                                        rails
=======  ==========================  ==========================  ==============  ================================
VDD      1.28 mV (0.106 %)           1.29 mV (0.107 %)           3.6 %           2.89 % (34.7 mV at 1.2 V)
VSS      0.45 mV (0.038 %)           0.52 mV (0.043 %)           1.4 %           2.96 % (35.5 mV at 1.2 V)
=======  ==========================  ==========================  ==============  ================================

The worst VDD point lies at the east edge of the core, 49 um east of the last VDD strap, where clock leaves and
the estimator's output registers are fed along the Metal1 rails. The drop there comes from the rails, not
from the distance between the feeds, which is why half the feeds change it by 0.01 mV. We ask the chip to keep
the drop of its grid and TopMetal2 rails at the crossings within 2.5 % of the supply, which leaves the block
more than twenty times its measured drop. Rails at twice the pitch (VDD at y = 75.6 + 302.4 k um, VSS at
y = 151.2 + 302.4 k um, k = 0 to 5) are enough for the block's static drop.

The block carries its own decoupling: 141,284 ``sg13g2_decap_8`` and 12,067 ``sg13g2_decap_4`` cells fill the
free sites of the rows, 5.23 nF between VDD and VSS at the typical corner (4.98 nF at the slow one). Each
decap cell joins both rails, so the same capacitance stands on VDD and on VSS. The floorplan notes give
its share by band and channel. The chip needs no decap inside the block's outline, and its own decap
outside it counts on top.

The GDS is delivered with its metal and active fill in the block's top cell, on Metal1 to TopMetal1 and on
Activ. The block passes the kit's density rules on every layer that it draws. TopMetal2 is the chip's, so the
chip's own fill must bring TopMetal2 to its density over the block (rule TM2.c).

Pins
----

The LEF abstract gives every pin's shape and place. By edge:

============  ===========  =========  ==========================================================
Edge          Layer        Pins       Ports
============  ===========  =========  ==========================================================
West          Metal3       125        ``smp_*``, ``fft_*``, ``corr_*``
East          Metal3       161        ``msc_*``, ``fac_*``
North         Metal2       108        ``s_axi_*``, ``axi_clk``, ``axi_rst_n``, over the east channel
South         Metal2       36         ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``,
                                      ``scan_in*``, ``scan_out*``, over the east channel
============  ===========  =========  ==========================================================

Test
----

- Full scan with 16 chains at 25 MHz, ``scan_en`` and ``test_mode`` high during shift. Chain ``i`` runs from
  ``scan_in[i]`` to ``scan_out[i]``. Memory test is not part of this block: the SRAMs' BIST ports are tied
  off, and scan does not reach inside the macros.
- Chains 0 to 14 hold the core_clk flops (518 or 519 each, 7,776 in all) and chain 15 the 123 axi_clk flops.
  A tester must therefore shift 519 cycles to load every chain. Chain 0 starts with the three stages of the
  core reset synchronizer and chain 15 with those of the AXI one, in stage order.
- The lengths are those of the signed-off base. The ECO revision keeps every register and chain.
- Revision A1 adds two scan cells, its F_t flops, each behind a spare multiplexer that selects the chain on
  ``scan_en``: chain 9 gets one between ``u_status.st_fac_good[20]`` and ``[19]``, chain 7 one between
  ``u_fac.u_front.index[24]`` and ``[27]``. Chains 7 and 9 then hold 520 flops, so an A1 tester shifts 520
  cycles; the other chains keep their lengths.

Spare cells
-----------

79 groups of spare cells stand on a grid of 240 x 150 um over the whole core, each with two inverters, a
buffer, two NAND2, two NOR2, an AOI21, an OAI21, a 2:1 multiplexer, an XOR2 and a flop with reset, and three
tie cells. Their names are ``spare_<line>_<column>_<cell>_<index>``. A metal-only change uses them as
follows:

- Pick the group nearest the logic to change. Every register has one within 240 um across and 150 um up.
- Cut the spare's input from its tie net and connect it to the signals it needs, and connect its open output
  to the load. Unused inputs stay on the tie nets, which reach every input of the group.
- The spare flop is already on a leaf of the core_clk tree, with D and RESET_B tied low. Its reset pin is
  asynchronous and the block's registers reset synchronously, so a fix holds RESET_B high with a spare
  inverter on the group's tie-low net and brings the reset in through the logic before D. A flop that must
  be scanned takes the group's multiplexer before D, selected by ``scan_en``, and is spliced into a chain.
- The change is made in the routed database: the spares' pins are reconnected, and a scratch routing
  session holds every other net as special wiring while it routes the patch's nets alone. Nets that only
  gain a pin keep their wires and get a tap from them. No cell moves or is added, antenna diodes included,
  so the front-end layers keep their masks. Revision A1 was made so (``make a1``), on Metal2 and Metal3.
- The ECO revision's touched count includes the spare cells and their ties in its base (73,036 cells with
  the SRAMs), and leaves out fill and decap cells.
- Revision A1 took 19 spares: eight each of groups 5_8 and 4_8, which keep their buffer, both NOR2 and the
  XOR2, and three of group 5_9 (both NOR2 and an inverter), which keeps the other nine. The other 76 groups
  are untouched.

Revisions
---------

The three revisions come from one frozen netlist and one routed base. The ECO revision is the base after a
timing ECO at 8.474 ns, which may only size cells and add buffers, and which sign-off holds to the base's
outline, pins, pin order, clock tree and logic. Revision A1 is a metal-only functional change of the base on
its spare cells: the CRC alarm rises on a tuner's second failing block, and ``ID`` reads 0x5346_0101
(specification, CRC and alarms; interface, Revision A1). Software tells A1 from the others by ``ID``. The
118.0 MHz ECO revision does not carry the change.

=============================  ======================  ======================  ==========================
Item                           Base                    ECO                     A1
=============================  ======================  ======================  ==========================
core_clk period                8.81 ns (113.5 MHz)     8.474 ns (118.0 MHz)    8.81 ns (113.5 MHz)
axi_clk period                 17.62 ns                16.948 ns               17.62 ns
Constraints                    func.sdc, PERIOD 8.81   func.sdc, PERIOD 8.474  func.sdc, PERIOD 8.81
ID register                    0x5346_0100             0x5346_0100             0x5346_0101
CRC alarm                      every failing block     every failing block     second failing block
Setup slack, sign-off          +0.493 ns               +0.157 ns               +0.493 ns
Hold slack, sign-off           +0.057 ns               +0.064 ns               +0.057 ns
Power, workload at the period  54.3 mW                 56.5 mW                 54.3 mW
Cells changed                  none                    1 resized, 3 added      none; 19 spares connected
Masks that differ from base    none                    all (cells added)       Metal1 to Metal3, vias
Outline, pins, grid, tree      as signed off           the base's, unchanged   the base's, unchanged
Decap and spare cells          as placed               decap put back          as placed, 19 spares used
Scan chains                    16, as listed above     the same                chains 7 and 9 of 520
=============================  ======================  ======================  ==========================

The port budgets are shares of the period, so the chip must time the ECO revision with its own views. A1
runs at the base's period, and its own views differ from the base's only by the patch (below).

Low-power derivative
~~~~~~~~~~~~~~~~~~~~

LP is a new netlist and a full new layout of the base's function for a later stepping, with 166 clock gates
in place of the base's seven (runs/low_power.rst). It runs at the ECO revision's clocks and takes the
ECO revision's place in a chip clocked at 118.0 MHz. It has the base's outline, every pin at the base's
place, layer and size, the base's macro places, obstructions, TopMetal1 straps and power sources, the same
``ID`` (0x5346_0100), modes, reset behaviour, latency and throughput, and the same 16 scan chains (lengths 518
to 519 and 123, the order of the flops within a chain differs). ``make lp-slot`` compares LP's abstract and
DEF with the base's and finds no difference; the antenna figures differ on 386 pins. Figures of LP's
sign-off at 8.474 ns (runs/low_power.rst, layout at the base's pin places):

=========================  =====================  =====================  =====================
Figure                     Slow (1.08 V, 125 C)   Typical (1.2 V, 25 C)  Fast (1.32 V, -40 C)
=========================  =====================  =====================  =====================
core_clk insertion         2.033 ns               1.282 ns               0.851 ns
core_clk port skew         0.144 ns               0.071 ns               0.049 ns
axi_clk insertion          2.093 ns               1.292 ns               0.844 ns
axi_clk port skew          0.058 ns               0.037 ns               0.019 ns
=========================  =====================  =====================  =====================

- Setup slack +0.076 ns (the core reset to an MSC output register), hold +0.061 ns, at 8.474 ns.
- Power at 8.474 ns: 24.9 mW in the sustained workload, against 56.5 mW of the ECO revision, and 4.6 mW
  between symbols (the idle run: both tuners synced, samples at the real rate, no cells, AXI quiet), against
  35.1 mW. The chip's supply sees the difference as a load step when a burst of cells starts: the
  block's own decap and grid are the base's, and the static drop stays within the base's figures.
- Insertion is about 0.24 ns longer than the ECO revision's at the slow corner, because the gates add a
  stage. A chip that balanced its tree to the ECO revision must balance it again to LP's views.
- LP's views (``make lp-views``, ``build/views/lp/``) replace all of the ECO revision's: netlist, SPEF and
  Liberty differ throughout, since the cells differ. The LEF abstract has the same pin names, places,
  layers, sizes and obstructions.

Speed grade at 125.0 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

s125 is a new netlist and layout of the base's function clocked at 8.0 ns (AXI 16.0 ns), for a chip whose
PLL runs the block at 125.0 MHz (runs/speed_grade.rst). It takes the base's slot: the outline, every pin's
place, layer and size, the obstructions, the TopMetal1 straps and the supply points are the base's
(``make s125-slot``). The ``ID`` (0x5346_0100), modes, resets, latency (26 cycles) and throughput are the
base's. What differs for the chip:

==============================  ======================================================================
Figure                          s125
==============================  ======================================================================
core_clk, axi_clk               8.0 ns and 16.0 ns, from the same PLL as in the base
stream inputs (smp, fft)        3.2 ns of 8.0 ns for the chip (40 %)
MSC and FAC outputs             3.6 ns (45 %)
correction outputs (corr)       4.4 ns (55 %)
AXI inputs and outputs          8.0 ns of the 16.0 ns AXI period (50 %)
scan ports in func mode         inputs 3.2 ns, outputs 3.6 ns; in shift 10 ns of 40 ns
core_clk insertion              1.652 / 1.061 / 0.726 ns (slow / typical / fast; base 1.791 / 1.127 / 0.751)
axi_clk insertion               1.751 / 1.098 / 0.746 ns (base 1.816 / 1.139 / 0.773)
port skew                       0.114 ns at the worst corner (sign-off's clocks check; base 0.083)
antenna figures of the pins     differ from the base's on 392 of the 432 pins, as the nets inside differ
scan                            16 chains, 8,120 flops (533 to 534, one of 123); the order differs
power, sustained workload       60.0 mW at 8.0 ns (base 54.3 mW at 8.81 ns, ECO 56.5 mW at 8.474 ns)
==============================  ======================================================================

Every view of s125 (``make s125-views``, ``build/views/s125/``) replaces the base's: netlist, SPEF, Liberty
and the LEF's antenna figures differ throughout, while the LEF's pins and obstructions are the base's. A chip
balanced to the base's insertion must balance again to s125's views, 0.14 ns earlier on core_clk at the
slow corner. The figures come from s125's whole sign-off (runs/speed_grade.rst).

Cost-reduced derivative
~~~~~~~~~~~~~~~~~~~~~~~

cr is the frozen RTL synthesized again at 8.474 ns and laid out again for a cost-reduced chip of the same
family, whose slot is a 1.25:1 rectangle of at most 4,110,000 um2, long side west to east (run record
"Cost-reduced derivative in a 1.25:1 slot", and the floorplan notes, "Cost-reduced derivative"). The ``ID``
(0x5346_0100), modes, resets, latency (26 cycles) and throughput (one cell every two core cycles) are the
base's, and it runs at the ECO revision's clocks. It does not fit the base's slot, because the outline,
every pin's place, the straps and the feed points are its own. The figures below come from cr's whole
sign-off (verdict PASS), its routed layout and its views, as each says. What differs for the chip:

==============================  ======================================================================
Figure                          cr
==============================  ======================================================================
die                             2,269.92 x 1,810.62 um, 4,109,963 um2, 1.2537:1 (base 2,733.60 x
                                1,708.56 um)
core                            2,229.60 x 1,765.26 um from (20.16, 22.68) um, the base's margins of 42
                                sites and 6 rows
core_clk, axi_clk               8.474 ns and 16.948 ns, from the same PLL as in the base
scan shift                      40 ns on both clock ports
stream inputs (smp, fft)        3.390 ns of 8.474 ns for the chip (40 %)
MSC and FAC outputs             3.813 ns (45 %)
correction outputs (corr)       4.661 ns (55 %)
AXI inputs and outputs          8.474 ns of the 16.948 ns AXI period (50 %)
scan ports in func mode         inputs 3.390 ns and outputs 3.813 ns, in shift 10 ns of 40 ns
setup and hold slack            +0.417 ns setup (slow corner), +0.068 ns hold (fast corner), at 8.474 ns
                                (ECO +0.157 and +0.064 ns)
power, sustained workload       55.8 mW at 8.474 ns (ECO 56.5 mW at 8.474 ns, base 54.3 mW at 8.81 ns)
==============================  ======================================================================

The outline is that of cr's routed layout. The port budgets are the limits of cr's sign-off, which cr's
views carry in their constraints. Slack and power are the figures of cr's sign-off, the power at the typical
corner in the workload run at 8.474 ns.

Pins
^^^^

cr keeps the base's edges and layers by group, each group as one run with every bus in bit order from
bit 0, south to north on the west and east edges and west to east on the north and south edges. Metal3 pins
are 0.72 x 0.2 um and Metal2 pins 0.2 x 0.72 um, at the die's edge as in the base. The spans are the pin
centres of cr's routed layout:

=====  ======  ========  =====================================  ====  ==============================
Edge   Layer   Pitch     Group                                  Pins  Span
=====  ======  ========  =====================================  ====  ==============================
West   Metal3  2.52 um   ``smp_*``                              34    y = 467.46 to 550.62 um
West   Metal3  2.52 um   ``corr_*``                             50    y = 889.56 to 1,013.04 um
West   Metal3  2.52 um   ``fft_*``                              41    y = 1,343.16 to 1,443.96 um
East   Metal3  2.52 um   ``fac_*``                              80    y = 409.50 to 608.58 um
East   Metal3  2.52 um   ``msc_*``                              81    y = 1,292.76 to 1,494.36 um
North  Metal2  0.96 um   ``axi_clk``, ``axi_rst_n``,            108   x = 2,140.80 to 2,243.52 um
                         ``s_axi_*``
South  Metal2  1.92 um   ``core_clk``, ``core_rst_n``,          36    x = 2,158.56 to 2,225.76 um
                         ``test_mode``, ``scan_en``,
                         ``scan_in*``, ``scan_out*``
=====  ======  ========  =====================================  ====  ==============================

The samples are centred on the lower band, the corrections between the bands and the cells on the
estimator's band, and the FAC and MSC outputs on the lower and upper band. The AXI and the clock, reset and
test pins stand over the east channel, which runs from x = 2,134.08 um to the core's east edge at
2,249.76 um. ``core_clk`` (x = 2,158.56 um, south) and ``axi_clk`` (x = 2,140.80 um, north) stay on
opposite edges, and the chip must hold the skew between the two ports within 100 ps as for the base. Every
pin's place is in the table of cr's pins ("Pins of the cost-reduced derivative"), which
``make cr-pin-table`` writes from the routed DEF and ``make cr-pin-table-check`` holds to it.

Power
^^^^^

cr keeps the base's grid on its core: TopMetal1 straps 3.6 um wide at 75.6 um, 29 of VDD at
x = 76.86 + 75.6 k um (k = 0 to 28) and 30 of VSS at x = 39.06 + 75.6 k um (k = 0 to 29). The chip's
TopMetal2 rails keep the family's pitch, one rail of each supply every 151.2 um from the die's bottom edge,
which gives cr fewer VSS rails than VDD rails:

======  ===============================  =====  ==============================
Supply  TopMetal2 rails, block y         Rails  Feed points (straps x rails)
======  ===============================  =====  ==============================
VDD     75.6 + 151.2 k um, k = 0 to 11   12     348 (29 x 12)
VSS     151.2 + 151.2 k um, k = 0 to 10  11     330 (30 x 11)
======  ===============================  =====  ==============================

The chip must place vias at every one of these crossings. cr was signed off with its IR drop fed there only
(the power sources of cr's sign-off configuration, which ``make cr-power-sources`` holds to the
floorplan's straps). The worst static drop in cr's sign-off is 1.31 mV on VDD (0.109 %), at an MSC output
register by the east edge, and 0.87 mV on VSS (0.072 %), against the base's 1.28 and 0.45 mV. The 3 % limit
is shared with the chip's grid as for the base.

Clocks
^^^^^^

Insertion and port skew are read as for the base. The insertion delays are the figures of cr's sign-off,
the port skews those of its clocks check:

=========================  =====================  =====================  =====================
Figure                     Slow (1.08 V, 125 C)   Typical (1.2 V, 25 C)  Fast (1.32 V, -40 C)
=========================  =====================  =====================  =====================
core_clk insertion         1.720 ns               1.094 ns               0.744 ns
core_clk port skew         0.082 ns               0.052 ns               0.031 ns
axi_clk insertion          1.755 ns               1.108 ns               0.757 ns
axi_clk port skew          0.005 ns               0.003 ns               0.004 ns
=========================  =====================  =====================  =====================

cr has its own trees. core_clk arrives 0.071 ns earlier than in the ECO revision at the slow corner (1.791
ns), and axi_clk 0.036 ns after core_clk there (0.025 ns in the base). A chip balanced to the ECO revision's
insertion must balance again to cr's views.

Antennas and scan
^^^^^^^^^^^^^^^^^

The abstract of cr carries antenna figures on the same pins as the base's, with gate area on the 124
inputs that reach a cell, diffusion area on all 268 outputs and none on the 38 inputs that reach no cell.
The values are cr's own. Compared pin by pin with the base's abstract (views of commit 7fcab6a, database
checksum c0d030b7), they differ on 384 of the 430 signal pins. The partial metal areas differ on all 384,
the gate area on 69 inputs and the diffusion area on 79 outputs, and eight outputs keep every figure. Ten inputs have a diode
inside cr (diffusion area 2.015 um2): ``s_axi_araddr[9]``, ``s_axi_awaddr[4]``, ``s_axi_awaddr[6]``,
``s_axi_wdata[1]``, ``s_axi_wstrb[2]``, ``scan_in[0]``, ``scan_in[3]``, ``scan_in[4]``, ``scan_in[10]``
and ``smp_q[13]``. The chip's antenna repair must read cr's abstract, not the base's.

Scan keeps the 16 chains at 25 MHz. The stitch log of cr's placement gives 7,776 core_clk flops in chains 0
to 14 (519 in chains 2, 4, 7, 9, 12 and 14, 518 in the others) and the 123 axi_clk flops in chain 15, as in
the base, so a tester shifts 519 cycles. Chain 0 starts with the core reset synchronizer and chain 15 with
the AXI one. The flops of each chain are ordered by their place in cr's layout, so the test patterns
must come from cr's own netlist.

Views
^^^^^

cr's views (``make cr-views``, ``build/views/cr/``) replace the ECO revision's throughout. The netlist, SPEF
and Liberty are cr's own, and the LEF abstract has cr's outline (2,269.92 x 1,810.62 um), pins, straps and
antenna figures, with the obstruction over the whole block on Metal1 to TopMetal1. The timing models match
the block within 10 ps at both corners (largest difference 0.9 ps, at ``msc_valid``), with least periods at
the slow corner of 8.071 ns for core_clk and 7.871 ns for axi_clk. These are the figures of ``make cr-views``
on the layout of commit dad7fbb (database checksum 9a5f8410).

Hand-off views
--------------

The chip takes Sardinia-FAC as a hard block: its GDS, a LEF abstract, a Liberty timing model at each corner,
the netlist, the parasitics at each corner and the constraints of both modes. All of them are written from
the revision's final database by ``make views`` and land in ``build/views/<revision>/``. They are generated
files and never committed.

Building them
~~~~~~~~~~~~~

``make views`` writes the views of the base revision, from
``build/flow/results/ihp-sg13g2/sardinia_fac/base/6_final.odb`` and its GDS at 8.81 ns, into
``build/views/base/``. The ECO revision passes its own database, period and name::

  make views VIEW_NAME=eco VIEW_PERIOD=8.474 \
    VIEW_ODB=build/flow/results/ihp-sg13g2/sardinia_fac/eco/6_final.odb

``make views-all`` builds the views of the base and ECO revisions, the ECO revision's database included,
and LP's. ``make lp-views`` builds those of LP alone into ``build/views/lp/``. The block's least period
counts the clock gates' enable checks, as the timing model's minimum period does; LP's least period at the
slow corner is 8.327 ns (8.461 ns before the final stage's ECO round sized that gate's enable path).
``make a1-views`` builds those of revision A1 into ``build/views/a1/``.
The filled GDS (``6_final_fill.gds``) is taken from beside the database unless ``VIEW_GDS`` names another
one, and ``VIEW_DIR`` moves the output folder. A run takes about 20 seconds on 4 threads. It fails if the abstract or the timing models do
not pass their checks (below).

What each view holds
~~~~~~~~~~~~~~~~~~~~

=================================  ==========================================================================
File                               Contents
=================================  ==========================================================================
``sardinia_fac.gds``               The final layout with the SRAMs' own layouts merged in and the block's
                                   metal and active fill in its top cell.
``sardinia_fac.lef``               Abstract of 2,733.60 x 1,708.56 um. Signal pins on Metal3 at the east
                                   (161) and west (125) edges and on Metal2 at the north (108) and south
                                   (36) edges, VDD and VSS on the TopMetal1 straps, and an obstruction over
                                   the whole block on Metal1 to TopMetal1.
``sardinia_fac.v``                 Netlist without supply pins.
``sardinia_fac_pg.v``              Netlist with VDD and VSS on every cell.
``sardinia_fac_slow.lib``          Timing model of the func mode at the revision's period, 1.08 V and 125 C.
``sardinia_fac_fast.lib``          The same at 1.32 V and -40 C (the SRAMs at -55 C).
``sardinia_fac_slow.spef``         Parasitics with maximum capacitance.
``sardinia_fac_fast.spef``         Parasitics with minimum capacitance.
``sardinia_fac_func.sdc``          The func constraints at the revision's period, as read on this layout.
``sardinia_fac_scan_shift.sdc``    The scan_shift constraints, as read on this layout.
``revision.txt``                   Revision, period, commit and the checksums of the database and GDS.
``compare.txt``                    The comparison of the timing models with the block (below).
=================================  ==========================================================================

Using them
~~~~~~~~~~

- The timing models are written with one corner loaded per session, from the func constraints without
  their input drivers. Their setup and hold arcs contain the block's 5% derates on its own paths but no
  clock uncertainty, so the chip adds its own. Their clock-to-output arcs are nominal, and the chip must
  derate them by 5% early and late, as the block was signed off. Each clock pin carries a minimum period
  that includes the block's setup uncertainty (8.426 ns for core_clk and 8.295 ns for axi_clk at the slow
  corner).
- The parasitics follow sign-off's extraction: the platform's nominal rules, with the via resistance of the
  technology LEF (20 ohm a cut up to Via4), and capacitance 12% over nominal at the slow corner and 12%
  under at the fast one. The factor stands in the capacitance unit (``*C_UNIT 1.12 PF`` and
  ``*C_UNIT 0.88 PF``), so a reader must apply the unit. The flow's own ``6_final.spef`` is one nominal
  extraction with the flow's via values and is not handed off.
- Fill and decap cells are left out of both netlists and have no parasitics. The five antenna diodes and
  the spare cells stay in both, as the SPEF names their pins. The 64 unused SRAM data outputs have no parasitics, since they drive
  nothing.
- The SDC files give port budgets against registers inside the block (``-reference_pin``). They serve
  flat timing with the netlist and the SPEF, not timing with the model.
- The abstract carries antenna figures on every pin that reaches a cell: gate area on all 124 such inputs,
  diffusion area on all 268 outputs, and the partial metal areas and ratios inside the block. The chip's
  antenna repair and check can therefore count the block's side of every net that crosses the edge. The
  inputs ``axi_rst_n``, ``scan_in[1]``, ``scan_in[10]`` and ``scan_in[13]`` have a diode inside the block
  (diffusion area 2.015 um2), as the base's abstract of release 1.4 gives them.
- 38 inputs reach no cell and carry no antenna figures: ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``,
  ``s_axi_wdata[31:19]``, ``s_axi_wdata[15:12]``, ``s_axi_wdata[7:6]``, ``s_axi_wstrb[3]``, ``smp_i[6:0]``
  and ``smp_q[6:0]``.
- Revision A1's views differ from the base's by the patch alone (``make a1-views``, compared line by line
  with the base's). The abstract is the same, its pins in another order. The netlists differ in the 19
  spare cells' connections, the parasitics on the 45 nets of the patch. The timing models differ where the
  patch loads a port's path: at the slow corner the clock-to-output of ``fac_alarm_fg[0]`` is up to 0.155 ns
  longer and that of ``fac_alarm_bg[0]`` 0.075 ns (their registers' outputs carry a new tap), one entry of
  the setup table of ``s_axi_awaddr[10]`` 0.112 ns (its worst path in the block moves by 1 ps), and at the
  fast corner the least axi_clk period 0.052 ns; every other figure moves by less than 0.01 ns. The constraints are the same but for the registers that
  they name as ``-reference_pin``. A chip that takes A1 takes A1's views, all of them.
- Release 1.3 hands off the same views of the base, the ECO revision and A1 as release 1.2. Since 1.2 the
  views' own comparison of block and model counts clock-gate enables in the block's least period, but the
  scripts that write the views did not change. Written from the same databases by release 1.2's scripts and
  by release 1.3's (``make views-release-compare``), each of the three revisions' eleven views is the same file,
  and the least periods in their comparison did not move (8.426 ns for core_clk and 8.295 ns for axi_clk at
  the slow corner in the base, 8.296 ns for axi_clk in A1), because no gate enable is the worst path of those
  revisions. LP's views are new in release 1.3.

Checks
~~~~~~

The abstract is checked against the database's ports: every port has a pin with the same direction and a
shape, the supply pins have their use, the obstruction is present, and every pin that reaches a cell has
its antenna figure. A copy of the abstract without one pin, its obstruction and the antenna figures of
``smp_valid`` failed on all three.

The timing models are compared with the block at each corner. The block is timed from its database with
the corner's SPEF, and the model alone in a netlist of its own, both under the func constraints without
drivers and port budgets. Each port then counts from its clock's edge: setup and hold are the port's
checks with the clock uncertainty, late and early the arrival at an output with its 10 fF load. A figure
passes within 10 ps, and a missing figure fails. The ports are a stream input and output and an AXI input
and output, each between a port and one register.

These are the figures of the base revision at 8.81 ns (``make views`` on the layout of commit 08b3cab,
database checksum c0d030b7), in ns:

==================  ======  =======  =======  =======  =======
Port or clock       Figure  Slow,    Slow,    Fast,    Fast,
                            block    model    block    model
==================  ======  =======  =======  =======  =======
``core_clk``        period   8.426    8.426    3.429    3.429
``axi_clk``         period   8.295    8.295    3.215    3.215
``smp_valid``       setup   -0.826   -0.826   -0.186   -0.186
``smp_valid``       hold     1.542    1.542    0.660    0.660
``msc_valid``       late     2.722    2.723    1.120    1.121
``msc_valid``       early    2.424    2.424    1.001    1.001
``s_axi_wvalid``    setup    2.340    2.340    1.108    1.108
``s_axi_wvalid``    hold     1.016    1.016    0.487    0.487
``s_axi_rdata[0]``  late     3.171    3.171    1.287    1.287
``s_axi_rdata[0]``  early    2.790    2.790    1.139    1.139
==================  ======  =======  =======  =======  =======

The largest difference is 1.2 ps, at the outputs. On the layout of release 1.0 it was 0.5 ps. With the two models swapped between the corners, every
figure missed by 0.46 to 5.2 ns and the check failed. With both models written in one session that loaded
both corners, the port figures still agreed, but the fast model's minimum periods were the slow ones
(8.195 and 8.432 ns against 3.375 and 3.210 ns), and the check failed on those two rows.
