Revision A1
===========

Revision A1 is a metal-only functional change of the 113.5 MHz base of release 1.1 (commit ee4ad38), made on
its spare cells. The CRC alarm of a tuner now rises on its second failing block in a row, and ``ID`` reads
0x5346_0101 (specification, CRC and alarms, Revision A1; interface specification, Revision A1). The base and
the ECO revision stay as released.

Figures here come from ``make a1`` and the whole sign-off run ``signoff run signoff/sardinia_fac_a1.toml -j 8
--record`` on the layout of commit 182ec09, and from the own checks on that layout. Commit 4572dcf changed
only how the scratch sessions read the SRAM LEFs and what the routing session reports; ``make a1`` on it
rebuilt the same DEF, byte for byte, and the mask list, patched-path timing, picture and views come from
that rebuild.

.. image:: images/a1_patch.png

The patch (``make a1-picture``): A1's Metal2 in dark grey and Metal3 in light grey over 400 x 250 um, every
shape of Metal1 to Metal3 and their vias that differs from the base in red, and the 19 spare cells in
yellow. Group 5_8 is at the upper left, group 4_8 at the lower left and group 5_9 at the right.

Sources
-------

``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and the synthesis script are those of the frozen base. A1's
RTL, bench, model and cases are the patches in ``eco/a1``; ``make a1-src`` applies them to copies in
``build/a1/src`` and ``make a1-synth`` synthesizes the copy (59,430 cells, against 60,255 for the base: the
synthesis rebuilds the whole block, and a change of the ID constant alone moved it by 500 cells).
``design_a1.json`` names the copies and adds the bench run ``alarm_a1`` to the base's eleven. No stage key
of the base or the ECO revision depends on these files.

The RTL change keeps ``crc_pass`` as one net (``keep``). Without it the first equivalence run left the next
states of seven registers (``fac_alarm[0]`` to ``[4]`` and both new flags) undecided at the solver's limit
of 50,000 conflicts, because A1's synthesis had folded the CRC comparison into the alarm logic with another
order of its XOR trees. The same miter, given 2,000,000 conflicts by hand, proved all seven equal (336,648
conflicts on average). With the net kept, equivalence passes.

Derivation
----------

Sign-off's equivalence of the base's layout against A1's synthesis fails on exactly three registers:
``u_axi.s_axi_rdata[0]``, ``u_fac.u_crc_alarm.fac_alarm[0]`` and ``fac_alarm[3]`` (run with
``-D LAYOUT=build/flow/results/ihp-sg13g2/sardinia_fac/base``, its own ``--out``). Those and the two new
flags are what the patch builds, and the failing run is the proof that the check sees the change.

- Alarm bit 0 of tuner t. The base computes ``D = nor2(reset, a22oi(~pass, report_t, Q, ~clear_t))``, which
  is F_t's own rule with Q in place of F_t. F_t goes on the group's spare flop:
  ``F_t next = ~reset & (fail_t | F_t & ~clear_t)``, built from two NAND2 and the AOI21. The alarm register
  takes ``old_D & (Q | F_t)`` through the OAI21 and an inverter: on a failing block old_D is 1 and the bit
  rises only with F_t set; otherwise old_D is the base's next state. Only the register's D pin leaves its
  net.
- The spare flop's RESET_B is held high by the group's first inverter, whose input stays on its tie-low net,
  and the reset comes in through D. The flop's D passes the group's multiplexer, selected by ``scan_en``.
- ``ID``. ``rdata[0]`` takes ``old_D | (address 0x000 & load)`` through two NOR2 and an inverter, so the
  new bit sits inside the read path's existing load, hold and reset. The address decode is the base's net
  ``_005735_``; the patch script checks that its cone reads the ten word-address registers and nothing else.

``eco/a1/edit.tcl`` finds every net and pin by query from the registers' names, fails on any cell that is
not what it expects, and clears ``dont_touch`` only on the spares and tie nets that it uses.

Spare cells used
----------------

Distance is from the spare to the register that it serves (alarm bit 0 of fg, of bg, ``rdata[0]``).

.. list-table::
   :header-rows: 1
   :widths: 24 12 40 10

   * - spare
     - cell
     - function
     - distance
   * - spare_5_8_dfrbp_1_11
     - dfrbp_1
     - F_0, scan cell of chain 9
     - 81 um
   * - spare_5_8_inv_2_0
     - inv_2
     - RESET_B of F_0 held high
     - 77 um
   * - spare_5_8_nand2_2_3
     - nand2_2
     - ~fail_0 = nand(report_0, ~pass)
     - 78 um
   * - spare_5_8_nand2_2_4
     - nand2_2
     - nand(F_0, ~clear_0)
     - 79 um
   * - spare_5_8_a21oi_2_7
     - a21oi_2
     - F_0 next, with the reset
     - 88 um
   * - spare_5_8_mux2_2_9
     - mux2_2
     - scan mux before F_0
     - 77 um
   * - spare_5_8_o21ai_1_8
     - o21ai_1
     - ~(old_D & (Q | F_0))
     - 80 um
   * - spare_5_8_inv_2_1
     - inv_2
     - new D of ``fac_alarm[0]``
     - 77 um
   * - spare_4_8_dfrbp_1_11
     - dfrbp_1
     - F_1, scan cell of chain 7
     - 46 um
   * - spare_4_8_inv_2_0
     - inv_2
     - RESET_B of F_1 held high
     - 57 um
   * - spare_4_8_nand2_2_3
     - nand2_2
     - ~fail_1 = nand(report_1, ~pass)
     - 57 um
   * - spare_4_8_nand2_2_4
     - nand2_2
     - nand(F_1, ~clear_1)
     - 57 um
   * - spare_4_8_a21oi_2_7
     - a21oi_2
     - F_1 next, with the reset
     - 51 um
   * - spare_4_8_mux2_2_9
     - mux2_2
     - scan mux before F_1
     - 54 um
   * - spare_4_8_o21ai_1_8
     - o21ai_1
     - ~(old_D & (Q | F_1))
     - 53 um
   * - spare_4_8_inv_2_1
     - inv_2
     - new D of ``fac_alarm[3]``
     - 57 um
   * - spare_5_9_nor2_2_5
     - nor2_2
     - address 0x000 & load
     - 56 um
   * - spare_5_9_nor2_2_6
     - nor2_2
     - ~(old_D | that)
     - 60 um
   * - spare_5_9_inv_2_0
     - inv_2
     - new D of ``rdata[0]``
     - 54 um

Groups 5_8 and 4_8 keep a buffer, two NOR2 and the XOR2 each; group 5_9 keeps nine of its twelve cells; the
other 76 groups are untouched (``make floorplan-final`` with A1's patch table).

Nets
----

61 pins moved. 45 nets carry new wiring, which is sign-off's ``nets_rerouted``:

- 32 routed whole: the 22 new nets (``a1_*``); the three D nets that lost their register's pin
  (``_027978_``, ``_027985_``, ``_028818_``); the two scan links that lost their next flop
  (``u_status.st_fac_good[20]``, ``u_fac.u_front.index[24]``); and seven tie nets of the three groups that
  lost spare inputs. The script checks that the old wires of each lay on Metal1 to Metal3 alone.
- 13 tapped: nets that only gained pins keep every old wire and get a tap from their nearest Metal2 or
  Metal3 wire to the new pins, 25 to 92 um long: ``_005531_``, ``_005735_``, ``_015629_`` (two pins),
  ``_016002_``, ``_016076_``, ``_027976_``, ``_027983_``, the alarm registers' Q (``net10000``,
  ``net9997``), the reset buffers ``net12271`` and ``net12275``, and the scan-enable buffers ``net13899``
  and ``net13895``.

Scan
----

The chain ends reach their ports over Metal4 and Metal5 (chain 11's last flop drives its port buffer over a
Metal5 wire of 155 um), so a splice at a chain's end would have changed two more masks. Each flop instead
goes into the nearest chain link whose net lies on Metal1 to Metal3:

- F_0: ``u_status.st_fac_good[20]`` -> F_0 -> ``u_status.st_fac_good[19]``, chain 9, 519 -> 520 flops.
- F_1: ``u_fac.u_front.index[24]`` -> F_1 -> ``u_fac.u_front.index[27]``, chain 7, 519 -> 520 flops.

``make scan-flush`` with the spliced cells: SCAN FLUSH PASS, 16 chains, 7,901 flops. Given chain 8 in place
of chain 9 it failed (chain 8 shifts through 518 flops, 519 expected). ``make floorplan-final`` traces both
flops through their multiplexers, and failed once on a planted multiplexer that selected on a tie net.

Routing
-------

``eco/a1/route.tcl`` reads the patched DEF in a scratch session, makes every other net special (72,784 nets,
1,095,702 shapes), routes the 45 nets on Metal2 and Metal3 alone and writes their wiring, which
``scripts/splice_def.py`` puts into the patched DEF: 2,295 um of wire (1,385 on Metal2, 910 on Metal3) and
262 vias. The router left no violation. The global router added one antenna diode to a tap in the scratch
session during development, because a tap's pin there has no driver; the script now takes such cells out and
fails if any is left, and the detailed router cures no antenna. On the spliced layout ``eco/a1/final.tcl``
finds no antenna violation, no open or dead end (``check_wiring``) and no violation of the router's rules in
the whole block.

One via pad on Metal1 leaves its pin: the AOI21 output of group 5_8 is reached by a ``Via1_XY`` on the
pin's 0.16 um strip, and its pad overhangs the strip by 0.05 um (0.015 um2). A trial that barred the
overhang and routed the net again took the pin's other bar, whose pad overhung that bar too (by 0.03 um
across and 0.045 um at its end), and with both barred the router found no way into the pin. The overhang
stays, and the mask list names Metal1.

Frozen and mask list
--------------------

Sign-off's frozen check against the released base DEF (``build/a1/base/6_final.def``): outline, pins, pin
order, ports, placement, base layers and clock tree unchanged, and Via3, Metal4, Via4, Metal5, TopVia1 and
TopMetal1 unchanged. cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 45.

``make a1-masks`` compares the filled GDS files of the base and A1, layer by layer:

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16

   * - layer
     - base shapes
     - XOR shapes
     - XOR area (um2)
   * - Metal1.drawing
     - 23,856,298
     - 1
     - 0.015
   * - Via1.drawing
     - 8,969,151
     - 45
     - 1.493
   * - Metal2.drawing
     - 10,597,712
     - 136
     - 285.863
   * - Metal2.filler
     - 151,155
     - 192
     - 546.745
   * - Via2.drawing
     - 4,211,656
     - 165
     - 5.822
   * - Metal3.drawing
     - 4,123,814
     - 81
     - 179.099
   * - Metal3.filler
     - 139,960
     - 88
     - 225.460

Every other layer is identical: Activ, GatPoly, Cont, the implants and wells and their fill, and Via3 to
TopMetal1 with their fill. A metal respin of A1 orders five masks: Metal1, Via1, Metal2, Via2 and Metal3.

Timing of the patched paths
---------------------------

``make a1-patch-timing`` times each corner and mode in a session of its own, with sign-off's parasitics of
the A1 run, and gives the worst slack (ns) into every register pin that the patch reconnected: setup and
hold in the func mode at 8.81 ns, and hold in the scan_shift mode at the fast corner. The setup paths into
the flops' D come from ``scan_en`` through their multiplexers, within the port's budget; those into the alarm
registers start at the traceback word, through the CRC. The hold paths into the spliced links start at the
new flops' own Q, 0.19 ns at the fast corner with no hold buffer. Every slack is positive, and none is the
block's worst (setup +0.493 ns, hold +0.057 ns).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11

   * - register pin
     - setup slow
     - setup fast
     - hold slow
     - hold fast
     - shift hold fast
   * - ``spare_5_8_dfrbp_1_11/D``
     - 2.278
     - 3.889
     - 0.643
     - 0.231
     - 0.232
   * - ``u_fac.u_crc_alarm.fac_alarm[0]$_SDFF_PP0_/D``
     - 3.795
     - 6.737
     - 0.741
     - 0.269
     - 0.269
   * - ``spare_4_8_dfrbp_1_11/D``
     - 2.767
     - 4.087
     - 0.553
     - 0.197
     - 0.198
   * - ``u_fac.u_crc_alarm.fac_alarm[3]$_SDFF_PP0_/D``
     - 3.574
     - 6.663
     - 0.740
     - 0.274
     - 0.274
   * - ``u_status.st_fac_good[19]$_SDFFE_PP0P_/SCD``
     - 7.785
     - 8.239
     - 0.538
     - 0.188
     - 0.188
   * - ``u_fac.u_front.index[27]$_DFF_P_/SCD``
     - 7.787
     - 8.240
     - 0.536
     - 0.187
     - 0.187
   * - ``u_axi.s_axi_rdata[0]$_SDFFE_PP0P_/D``
     - 3.643
     - 6.605
     - 0.864
     - 0.234
     - 0.234

Sign-off
--------

``signoff run signoff/sardinia_fac_a1.toml -j 8 --record``: SIGNOFF PASS, 30 passed; not applicable:
rebuilt, levels, faults, record.

::

  PASS  frozen       13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 303 of 26565 compare points rest on 20000 random cycles
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        8 of 8 items passed
  figures: power_mw=54.348 period_ns=8.81 setup_slack_ns=0.49274 hold_slack_ns=0.056521 touched_cells=0
  SIGNOFF PASS sardinia_fac_a1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.493 ns, hold +0.057 ns (fast corner), power 54.35 mW, IR drop VDD 0.106 % and VSS 0.038 %, DRC 0
(extra rules left out, as at a release), LVS clean. Every figure is within 1 ps, 0.1 mW or 0.001 % of the
base's, since the worst paths, the drop's worst points and the activity lie outside the patch. The new
flops toggle only with FAC blocks.

Own checks on the A1 layout, with ``A1_CHECK_ARGS`` (``make signoff`` runs them):

- ``make xcheck`` on A1's RTL: XCHECK PASS.
- ``make scan-flush``: SCAN FLUSH PASS, 16 chains, 7,901 flops.
- ``make floorplan-final``: passed; 19 spares used, chains 7 and 9 of 520.
- ``make utilization``: 54.1 %, 73,025 cells.
- ``make clock-report``: run; the trees are the base's (sign-off's clock_tree item). Run again at commit
  331fe15, which counts flops only (production_layout.rst, clock report), the port registers keep their
  figures (core_clk 300, 0.073 ns off the mean at the slow corner). The core_clk registers capturing from
  axi_clk lost one gate (429 to 428, 0.705 to 0.091 ns off the mean at the slow corner), and the tree skew
  from axi_clk to core_clk went from +0.063 to +0.061 ns (slow) and +0.033 to +0.032 ns (fast).
- Power sources: VDD 387, VSS 396, as in the base.
- ``make a1-views``: views compare passed, the timing models within 0.7 ps of the block.
- ``make a1-masks``: MASK DIFF PASS. Allowed only Metal2, Via2 and Metal3, it failed on Metal1 and Via1.

Density
-------

The kit's density rules ran once on A1's filled GDS, from a copy of its configuration with
``density = true`` and an output folder of its own, as for the base (production_layout.rst)::

  FAIL  drc          3 of 4 items passed, 1135 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1366.80, 854.28)

  Activ      Density % = 40.97%      Metal3     Density % = 38.81%
  GatPoly    Density % = 25.81%      Metal4     Density % = 38.63%
  Metal1     Density % = 43.07%      Metal5     Density % = 41.71%
  Metal2     Density % = 37.84%      TopMetal1  Density % = 36.66%

As in the base, only TopMetal2, which is the chip's, misses its minimum; every layer that the block draws
passes, its windows included, with the base's figures to the hundredth.

Worse figures
-------------

- Wire: 3,519,758 um against the base's 3,517,770 (+1,988 um), the patch's 2,295 um less the old wires of
  the nets routed whole.
- Power: 54.348 mW against 54.347 mW; the new flops and gates switch only with FAC blocks and ID reads.
- Timing models: the clock-to-output of ``fac_alarm_fg[0]`` is up to 0.155 ns longer at the slow corner and
  that of ``fac_alarm_bg[0]`` 0.075 ns, since their registers' outputs now also drive a tap to the spare
  OAI21 and NAND2 of their group. The least axi_clk period at the fast corner is 0.052 ns longer. One entry
  of the setup table of ``s_axi_awaddr[10]`` moves by 0.112 ns, while the worst path from that port in the
  block moves by 1 ps; the table was not traced further. The port budgets hold at sign-off (output setup
  +1.686 ns at the slow corner).

Weak points
-----------

- The bench's ``axi`` run no longer sees a CRC alarm rise, since its failing blocks are single ones in A1;
  ``alarm_a1`` carries the clears at the alarm's edge. ``alarm_a1`` restarts a tuner by a symbol gap, a short
  burst and a core reset, not by a loss of sync or a mode change with failing blocks around it.
- The A1 cases add 1.7 MB to ``eco/a1/cases.patch``, mostly the new run's stimulus and expected output.
- The rtl check rests 303 compare points on random cycles, as for the base (the guard correlator's products).
- The Metal1 overhang above costs a mask that a router with a choice of via could have spared.

Patch on the fixed RTL's base
-----------------------------

The base was synthesized and laid out again from the fixed RTL with the same floorplan, spare grid and pin
places (commit 08fc421's flow, base DEF sha256 ``b1bc2692...fe339``). On it the patch script stopped at its
first structural check::

  A1 PATCH FAIL: _096882_ is sg13g2_or3_1, not sg13g2_inv_*

The function is unchanged, but the new netlist builds it differently, and the registers moved. We changed
the following in ``eco/a1/edit.tcl``:

- The alarm a22oi now takes ~pass straight from the CRC's OR tree, and pass is made by an inverter for the
  B2 gate. The script no longer expects an inverter on A1. It checks instead that B2 is driven by a NAND2 of
  the tuner's report and the inverse of A1, which fixes the polarity.
- The new netlist has no net that decodes address 0x000 alone (no net over the ten word-address registers
  takes its value at address 0 only, alone or paired with another). The spares now decode it from three
  nets of the read mux: ``_005035_`` (low when bits 6 to 11 are 0), ``_005041_`` (low when bits 4 and 5 are
  0) and ``_005052_`` (high when bits 2 and 3 are 0). The script evaluates each net over every value of the
  registers it reads and fails if it reads any other register. ``rdata[0]`` takes
  ``old_D | (address 0x000 & load)`` through a NOR2, a NAND2, an inverter, the AOI21 and a second inverter,
  because the load reaches the a22oi through buffers and its inverse is no longer at hand.
- Groups. Both alarm registers lie nearest to group 4_7 (69 and 79 um), and a group holds one flop. The next
  group, 4_8, cannot serve because a base Metal2 wire (``net12576``) runs over its flop's Q pin, so the
  router found no access point to it. Tuner 1 takes group 4_7 and tuner 0 group 3_7, whose
  distance to tuner 0's nets is the smaller of the two. ``rdata[0]`` is now nearest to group 5_8 (98 um).

Each new check failed once on a planted fault: ``_005052_`` given the wrong polarity, ``_005041_`` given
bits 4 and 6, and the report taken from B1 instead of A2.

``make a1-all``::

  scan: u_fac.u_viterbi.cycle_count\[1\]$_SDFFE_PP0P_ -> spare_3_7_dfrbp_1_11 -> u_fac.u_viterbi.cycle_count\[2\]$_SDFFE_PP0P_
  scan: u_status.st_fac_good\[23\]$_SDFFE_PP0P_ -> spare_4_7_dfrbp_1_11 -> u_status.st_fac_good\[24\]$_SDFFE_PP0P_
  A1 patch: 67 pins moved, 34 nets routed whole, 16 taps
  metal1 shapes outside pins: 0
  antenna violations: 0
  wiring faults: 0
  router check: no violations

The patched DEF has sha256 ``8c944c3c93b489d25d947965ad6216c2c3a13964dbfdbb301ff387fbfc8f08da``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.1 base
     - fixed RTL's base
   * - spare cells used (groups)
     - 19 (5_8, 4_8, 5_9)
     - 21 (3_7, 4_7, 5_8)
   * - spare to the register it serves
     - 46 to 88 um
     - 66 to 208 um
   * - pins moved
     - 61
     - 67
   * - nets routed whole / tapped
     - 32 / 13
     - 34 / 15 (16 pins)
   * - longest tap
     - 92 um
     - 194 um
   * - patch wiring
     - 2,295 um, 262 vias
     - 3,461 um (1,931 Metal2, 1,529 Metal3), 271 vias
   * - Metal1 pads outside pins
     - 1
     - 0
   * - masks of a metal respin
     - Metal1, Via1, Metal2, Via2, Metal3
     - Via1, Metal2, Via2, Metal3

Tuner 0's group lies 200 um from its register, so its taps (report, clear, Q and scan enable) are the long
ones. ``make a1-masks`` gives MASK DIFF PASS, and Metal1 is now unchanged.

The own checks with ``A1_CHECK_ARGS`` passed:

- ``make xcheck`` on A1's RTL: XCHECK PASS.
- ``make scan-flush``: SCAN FLUSH PASS, 16 chains, 7,919 flops (the base's 7,917 and the two flags). F_0
  is in chain 12 (520 flops) and F_1 in chain 14 (521 flops).
- ``make floorplan-final``: passed, 21 spares used (3_7 and 4_7 eight each, 5_8 five).
- ``make utilization``: 54.0 %, 72,894 cells.
- ``make clock-report``: passed, every port register within 0.265 ns of its clock's mean.
- ``signoff run signoff/sardinia_fac_a1.toml --only design,bench``: design 14 of 14, bench 16 of 16.

``make a1-patch-timing`` did not run, because there are no A1 sign-off parasitics yet. The same script was
run by hand with the flow's own extraction of the A1 layout (``6_final.spef``) and each corner's
libraries. Every slack is positive (ns, func mode at 8.81 ns, hold of the scan_shift mode at the fast
corner):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11

   * - register pin
     - setup slow
     - setup fast
     - hold slow
     - hold fast
     - shift hold fast
   * - ``spare_3_7_dfrbp_1_11/D``
     - 1.832
     - 3.659
     - 0.569
     - 0.209
     - 0.210
   * - ``u_fac.u_crc_alarm.fac_alarm[0]$_SDFF_PP0_/D``
     - 2.893
     - 6.271
     - 0.666
     - 0.253
     - 0.253
   * - ``spare_4_7_dfrbp_1_11/D``
     - 2.497
     - 3.949
     - 0.629
     - 0.235
     - 0.236
   * - ``u_fac.u_crc_alarm.fac_alarm[3]$_SDFF_PP0_/D``
     - 3.597
     - 6.519
     - 0.770
     - 0.291
     - 0.291
   * - ``u_fac.u_viterbi.cycle_count[2]$_SDFFE_PP0P_/SCD``
     - 7.768
     - 8.231
     - 0.522
     - 0.183
     - 0.183
   * - ``u_status.st_fac_good[24]$_SDFFE_PP0P_/SCD``
     - 7.779
     - 8.233
     - 0.512
     - 0.181
     - 0.181
   * - ``u_axi.s_axi_rdata[0]$_SDFFE_PP0P_/D``
     - 3.532
     - 6.314
     - 1.013
     - 0.320
     - 0.320

``make a1-picture`` ran, but the window (1770 to 2170 by 520 to 920 um) cuts off part of tuner 0's reset
tap west of 1770 um.

Sign-off of the patch
~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_CONFIGS=a1 SIGNOFF_FLAGS=--record`` ran from commit d10ba3c, in a clean clone whose
base rebuilt byte for byte and whose A1 stages found nothing to do (the same patched DEF,
``8c944c3c...``). The own checks before the sign-off pass again. The sign-off fails on two checks::

  PASS  frozen       13 of 13 items passed, 761 s
  ERROR equiv        5 of 6 items passed, 1503 s
          error registers: 10 of 7919 registers' next states are undecided: u_acquisition.u_guard.product_q[10], ...
  PASS  rtl          7 of 7 items passed, 4712 s
  FAIL  goals        7 of 8 items passed, 0 s
          fail nets_rerouted/max: 49 (at most 45)
  SIGNOFF FAIL sardinia_fac_a1 (not signed off): 28 passed; failed: equiv, goals; not applicable: rebuilt, levels, faults, record

- Goals. The configuration still held release 1.1's count of 45 rerouted nets. The patch on the new base
  reroutes 49 (34 routed whole, 15 tapped, as above), and the goal and its comment now say 49 and 21
  spares. The run with the new goal has not been made.
- Equivalence. The proof against A1's own synthesis leaves ten registers undecided at the solver's limit:
  bits 7 to 16 of the guard correlator's ``product_q``, the difference of two 8 x 8 products, in logic
  that A1 does not change. The same check with the base's synthesized netlist in place of A1's
  (``--only equiv``, a scratch configuration) decides every register and finds only the three that A1
  changes (``s_axi_rdata[0]`` and the two CRC alarms) different, with the two used spare flops unpaired.
  So the patched layout's guard correlator is the base's, and A1's synthesis builds those products
  differently from the base's. A synthesis of A1's RTL that builds its operators as the base's run did (334
  of 354 operators followed) left the same ten registers undecided, and was not kept; so did one without the
  ``keep`` on the CRC result (336 followed). ``product_i``, built from the same registers, is decided in
  every run. The ``rtl`` check,
  which compares the patched layout with A1's RTL directly, passes, with 343 of 26,619 compare points,
  these products among them, resting on 20,000 random cycles.

Figures of the failed run, not signed off and not written to runs/signoff.csv (which keeps release 1.4's
A1 rows): setup +0.407 ns, hold +0.053 ns (the base's), 54.1 mW, IR drop 0.081 %, DRC 0, LVS clean, frozen
check 13 of 13 with no cell added, removed, resized or moved.

``make a1-patch-timing`` on that run's parasitics (slack in ns; the worst of each corner and mode):

================  ==================================  ==========  ==========
Mode, corner      Worst setup end                     setup       hold
================  ==================================  ==========  ==========
func, slow        ``spare_3_7_dfrbp_1_11/D``          1.762       0.516
func, fast        ``spare_3_7_dfrbp_1_11/D``          3.679       0.177
scan_shift, slow  ``u_axi.s_axi_rdata[0]`` (D)        23.625      0.516
scan_shift, fast  ``u_axi.s_axi_rdata[0]`` (D)        26.808      0.177
================  ==================================  ==========  ==========

Not run on this patch: a sign-off that passes, A1's views and the mask list on the rebuilt base's GDS (the
mask list above is from the build of commit d0b86a6).

Patch on the base with the 32-cycle rule
----------------------------------------

The base laid out from commit e9c5014 (DEF 70e88882...) builds tuner 1's alarm next state otherwise
(a21o of a nand2b, an and2 and a nor3), routes tuner 0's alarm D net on Metal4, and has no decode net of
one polarity that the patch needed. edit.tcl now reads both forms of the alarm logic, checks that tuner 1's
reset shares its root with tuner 0's, feeds tuner 0's NOR input instead of its register's D pin, and finds
the three address-decode nets by evaluation, at either polarity, instead of by name. The patch moves 70 pins
on 22 spares of groups 3_7, 4_7 and 5_8 and reroutes 50 nets (35 whole, 15 tapped); the goal in
signoff/sardinia_fac_a1.toml now says so. ``make a1-masks`` lists four masks (Metal2, Via1, Via2 and Metal3).

Against A1's own synthesis of this RTL the equivalence check decides every register, the guard
correlator's products among them, and the sign-off from commit 51afe3b passes (SIGNOFF PASS, 30 passed;
runs/burst_spacing.rst). Why the earlier synthesis left ten of them undecided was not traced.
The patch picture is images/spaced_a1_patch.png.
