Base at the 53 % outline
========================

The frozen netlist (RTL a57e964) rebuilt from synthesis to GDS on the outline derived for it, with the base
repaired against its own period and the clock tree spaced by the tree builder. Flow of commit 787c09b,
``make final THREADS=8``, about three minutes from synthesis to GDS.

Changes
-------

- Die 2,733.60 x 1,708.56 um (4,670,520 um2), core 2,693.28 x 1,663.20 um. The west channel went from
  358.08 to 347.52 um, the east channel from 298.32 to 290.16 um and the lower band from 556.26 to 544.92 um.
- Setup repair after placement and after the tree runs against 8.81 ns with a margin of 0.2 ns, where both
  ran against 8.474 ns before.
- The tree builder spaces the clock tree itself. The earlier bound of 160 um between tree cells made it
  string repeaters along every branch.

Clock tree
----------

Clock-tree trials on the same placement, slow corner, placement estimates:

::

  bound 160 um     Created 2321 clock buffers.  Latency 2459.4 - 2537.2 ps, skew 77.8 ps
  no bound         Created 1709 clock buffers.  Latency 1799.6 - 1881.8 ps, skew 82.2 ps
  slew aim 0.15    Created 1431 clock buffers.  Latency 1614.9 - 1721.6 ps, largest slew at a register 145.9 ps

A clock path to ``gdl_bg.rdata[59]`` went from 25 cells, most of them inverters of fanout 1 about 70 ps
apart, to 10 buffers. The slew aim stays at the library's default, because the gain of 0.2 ns costs 146 ps of
clock slew at the registers. The axi_clk balance chain fell from 13 to 10 buffers.

Timing repair
-------------

Design repair alone left the placed design at +0.228 ns at 8.81 ns. Setup repair then resized 8,823 cells
and added 375 buffers, with 0.2 % less cell area, and ended at +0.949 ns. The layout tool sizes every cell
for slack and area at once, so the margin hardly matters: the same run with a margin of 0 ended at
+0.970 ns after placement.

Sign-off
--------

The first whole run had the kit's density rules switched on once (``[decks] density = true``). Every
check passed except three:

::

  FAIL  drc          3 of 16 items passed, 1967 s      (density rules only, see density.rst)
  FAIL  goals        fail pending/die_area_um2: nothing fails under the pending row ... remove the row
  FAIL  record       fail excepted_endpoints: 10, recorded as 8 (within 0.02)
  figures: die_area_um2=4.6705e+06 core_area_um2=4.4795e+06 cell_area_um2=1.0947e+06 power_mw=52.123
           period_ns=8.81 setup_slack_ns=0.75637 hold_slack_ns=0.087147

The outline goal passed, so its pending row was removed. The density rules went back to their own runs, and
the second whole run recorded the figures (``--record``).

==========================================  ==========================  ==========================
Figure                                      Last base (b7ea8a6)         This base (787c09b)
==========================================  ==========================  ==========================
Die area                                    4,733,715 um2               4,670,520 um2
Utilization at the floorplan / routed       52.2 % / 53.0 %             52.9 % / 53.7 %
core_clk insertion, slow corner             1.87 to 2.02 ns             1.69 to 1.85 ns
Hold buffers at the tree step               1,301                       1,536
Setup slack at 8.81 ns (sign-off)           +0.667 ns                   +0.756 ns
Hold slack (sign-off)                       +0.069 ns                   +0.087 ns
Setup slack at 8.474 ns (sign-off's RC)     +0.331 ns (by the period)   +0.418 ns
Power (workload)                            52.7 mW                     52.1 mW
==========================================  ==========================  ==========================

The gap between the flow's extraction and sign-off's was 0.063 ns here (+0.819 against +0.756 ns).

Base at the ECO period
----------------------

``make base-at-eco-period`` times the routed base at 8.474 ns with sign-off's own parasitics at both
corners. No endpoint fails, so the ECO revision starts from a base that already meets 118.0 MHz at the
slow corner:

::

  period 8.474 ns, 6_final.odb, parasitics slow_1p08V_125C.spef
  setup worst slack 0.418 ns, slow corner
  setup tns 0.000 ns
  setup failing endpoints 0
  hold worst slack 0.086 ns, fast corner
  hold failing endpoints 0

Worst ten setup paths at the slow corner:

=========  ============================  ============================  ===========================================
Slack      Start unit                    End unit                      Endpoint
=========  ============================  ============================  ===========================================
+0.418     u_estimator.u_gain_ref        u_estimator.u_gain_ref        ``ph1_position_square[9]``
+0.435     gdl_bg                        gdl_bg                        ``rdata[57]``
+0.450     gdl_bg                        gdl_bg                        ``rdata[38]``
+0.455     gdl_bg                        gdl_bg                        ``rdata[59]``
+0.459     gdl_bg                        gdl_bg                        ``rdata[55]``
+0.460     gdl_bg                        gdl_bg                        ``rdata[36]``
+0.465     gdl_bg                        gdl_bg                        ``rdata[41]``
+0.476     u_estimator.u_gain_ref        u_estimator.u_gain_ref        ``rom_cos[10]``
+0.478     cm1_fg                        cm1_fg                        ``rdata[18]``
+0.478     gdl_bg                        gdl_bg                        ``rdata[39]``
=========  ============================  ============================  ===========================================

The SRAM read paths bind (6.8 ns from clock to ``A_DOUT`` in a 512x64 macro), next to one squaring stage
of the gain-reference interpolation.

Unchecked
---------

- The kit's extra DRC rules, left out as at a release over 10,000 cells.
- The inside of the SRAMs, which DRC and LVS take as black boxes.
- The timing effect of metal fill, since the block has none (density.rst).

.. image:: images/base_outline.png
