Placed timing
=============

Sardinia-FAC (11 SRAMs, flat) missed the ECO period of 8.474 ns by 1.0 ns after placement, and the base
period of 8.81 ns by 0.67 ns, where the bar at this stage is -0.44 ns. The placement stage ran design repair
but no timing repair. The FAC decoder was retimed while this work went on, so we ran the flow on two states
of the RTL: an earlier working tree (63,386 cells after synthesis) and commit 86b349e (60,266 cells).

Cause
-----

We read the worst paths of the placed design at the slow corner. On the earlier RTL two families failed:

- Paths into ``u_acquisition.u_frame_sync.fs_frame_pos``, from the synchronous core reset
  (``u_core_reset_sync.stages[2]``) and from ``u_input.c_valid``. The reset leaves its buffer tree at about
  3.3 ns, and both nets then meet two weak gates that drive long wires.
- The last stages of the frequency interpolator's output adder (``u_freq_interp.channel_i``), which end in
  an ``xnor2_1`` driving 0.08 pF to a register placed far away.

::

   Fanout  Cap    Slew   Delay  Time
        6  0.201  1.310  0.936  5.243 ^ _091520_/Y (sg13g2_nor2_2)
        5  0.105  1.140  1.622  6.865 v _099070_/Y (sg13g2_nand2_1)
   ...
   -0.604   slack (VIOLATED)   u_acquisition.u_frame_sync.fs_frame_pos[0]$_SDFFE_PP0P_/D

        1  0.079  1.034  0.842  8.601 ^ _110942_/Y (sg13g2_xnor2_1)
   -1.008   slack (VIOLATED)   u_estimator.u_freq_interp.channel_i[15]$_DFF_P_/D

On commit 86b349e the worst paths run from ``u_frame_sync.fs_mode[1]`` to ``u_tracker.current`` and
``u_gain_ref``, through an ``inv_1``, an ``a22oi_1`` and an ``and4_1`` that each drive 0.1 to 0.17 pF
(0.8 to 1.5 ns each).

No path failed for its logic depth alone. The time went into gates too small for their loads, which
timing repair can mend without a change to the RTL.

Fix
---

A setup repair now follows detailed placement (``flow/repair_timing.tcl``, stage ``3_6``). The step runs
``repair_design`` and ``repair_timing -setup`` against 8.474 ns with a margin of 0.1 ns, at the slow corner
with ideal clocks, and then legalizes the result into ``3_place``. Buffer removal is off, so the stitched
chains keep their buffers. The step runs on four threads. Two runs, in different build folders, gave the
same ``3_place.def`` byte for byte.

On commit 86b349e the repair resized 9,225 cells (3,226 up, 5,999 down), inserted 1,055 buffers, swapped
pins on 128 cells and rebuilt 857 cones of logic. Area stayed the same (2,361,752 to 2,361,499 um2 with the
macros), and the instance count rose from 67,576 to 68,485. On the earlier RTL the figures were alike.

Results
-------

Slow corner, scan flops, clock gates, 5 % derates, 0.265 ns setup uncertainty, ideal clocks:

==================  ==========  ==========  ==========  ==========  ==========
RTL                 Period      WNS before  TNS before  WNS after   TNS after
==================  ==========  ==========  ==========  ==========  ==========
earlier tree        8.81 ns     -0.672      -2.452      +0.942      0
earlier tree        8.474 ns    -1.008      -8.393      +0.606      0
86b349e             8.81 ns     -0.169      -1.690      +0.952      0
86b349e             8.474 ns    -0.505      -9.637      +0.616      0
==================  ==========  ==========  ==========  ==========  ==========

Times are in ns, and WNS after the repair is the worst slack. The rest of this record is for commit
86b349e. Nine of the ten worst paths at 8.474 ns are SRAM reads:

::

   gdl_bg.u_macro  gdl_bg.rdata[59]  0.616      gdl_bg.u_macro  gdl_bg.rdata[61]  0.650
   gdl_bg.u_macro  gdl_bg.rdata[57]  0.620      gdl_bg.u_macro  gdl_bg.rdata[63]  0.656
   gdl_bg.u_macro  gdl_bg.rdata[52]  0.625      u_tracker.product_part_late[1]
   gdl_bg.u_macro  gdl_bg.rdata[60]  0.626        -> u_tracker.step_real[26]      0.657
   gdl_bg.u_macro  gdl_bg.rdata[55]  0.636      gdl_bg.u_macro  gdl_bg.rdata[48]  0.661
   cm0_bg.u_macro  cm0_bg.rdata[15]  0.643

SRAM read paths (macro ``A_DOUT`` to the wrapper's ``rdata`` register), worst setup slack:

============  =====================  ==============  ===============
Macro         Endpoint               8.81 ns (ns)    8.474 ns (ns)
============  =====================  ==============  ===============
cm0_bg        ``rdata[15]``          0.979           0.643
cm0_fg        ``rdata[4]``           1.031           0.695
cm1_bg        ``rdata[31]``          1.017           0.681
cm1_fg        ``rdata[47]``          1.005           0.669
gdl_bg        ``rdata[59]``          0.952           0.616
gdl_fg        ``rdata[4]``           1.025           0.689
gr_bg         ``rdata[24]``          1.161           0.825
gr_fg         ``rdata[0]``           1.187           0.851
trp_bg        ``rdata[29]``          1.043           0.707
trp_fg        ``rdata[12]``          1.080           0.744
vit           ``rdata[1]``           1.989           1.653
============  =====================  ==============  ===============

A 512x64 macro takes 6.81 ns from ``A_CLK`` to ``A_DOUT`` at this corner. That leaves about 1.07 ns at
8.474 ns for the wire, one buffer and the register's enable logic.

Checks
------

- Flow checks (constraints, unconstrained endpoints, placement, supplies) passed.
- The floorplan and scan check passed: 15 chains of 518 or 519 flops on ``core_clk`` and chain 15 with 123
  flops on ``axi_clk``. On this RTL the repair put inverter pairs behind two chain flops
  (``u_input.c_first`` and ``u_gain_ref.ph2_theta[1]``), which the check, then following buffers alone,
  failed as two cut chains and 500 unchained flops. The check now follows inverters and fails an odd number
  of them before a scan input or scan enable. Planted faults (an inverter before one ``SCD``, one before
  an ``SCE``) failed it, as the older plants still do.
- Equivalence of the placed netlist with the RTL (``scan_en`` held at 0, scan outputs removed):
  ``EQUIVALENT (exit 0)`` in about a minute, on both states of the RTL. A copy of the netlist with one ``nand2_1`` changed to a
  ``nor2_1`` ended ``NOT-EQUIVALENT (exit 1)``.
- ``signoff run --early`` on ``3_place.def``: lock, sdc, constrained and exceptions passed, placement not
  applicable, ``SIGNOFF PARTIAL``.

The placed design of commit 86b349e is in ``images/placed.png``.

Unchecked
---------

- Hold at ideal clocks is about -0.7 ns at the ``vit`` SRAM's data inputs, before and after. It is left to the hold
  repair after the clock tree.
- The margin of 0.1 ns is not yet measured against the clock tree and routing, which will take some of
  the slack.
- The inverted scan enable and inverted scan input are found by the check only. Equivalence holds
  ``scan_en`` at 0 and proves nothing about shifting.
- The scan chains are checked for their order and clocks only. Shift timing is for the scan_shift mode of
  sign-off.
