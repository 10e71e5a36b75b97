Low-power derivative
====================

LP is the base's function on a new netlist and a full new layout for a later stepping, clocked like the
118.0 MHz stepping: 8.474 ns core, 16.948 ns AXI, scan shift at 25 MHz. Ports, modes, outline, pin places,
macro places and power grid are the base's (specification, Low-power derivative: clocking). The base, the
ECO revision and A1 stay as released.

LP's signed-off layout is its second one, with every pin at the base's place. Its figures come from the layout
that ``make lp`` builds at commit de51569 (DEF ``709abd7c...``), the whole sign-off run ``signoff run
signoff/sardinia_fac_lp.toml --record`` on it, and the own checks of ``make signoff SIGNOFF_CONFIGS=lp`` on
the same layout (Layout at the base's pin places, below). The sections on the power report, the gating plan
and gating coverage were written on LP's first layout (commit 36829e4, DEF ``ef759f86...``), whose pins the
flow's pin step had placed; the RTL and netlist are the same, and the table below gives what moved. The ECO
revision's workload figures are those of its sign-off in release 1.2, and its idle figure comes from the same
``make lp-idle-power`` run as LP's.

.. image:: images/lp_final.png

The routed LP at the base's pin places (``make lp-picture``, halved, about 3.8 um a pixel). Floorplan,
macros, pins and grid as the base's.

Layout at the base's pin places
-------------------------------

LP's first layout left each pin to the flow's pin step, which fixes only the edge, so 387 of its 430 signal
pins lay elsewhere on their edges. The second layout reads flow/slot_pins.tcl, which ``make slot-pins``
writes from the base's routed DEF (every signal pin's place, layer and size, the file that s125 reads), and
changes nothing else: the RTL, the synthesized netlist (58,084 cells), the floorplan, the grid and every
other setting are those of the first layout. ``make lp-slot`` then finds LP's abstract in the base's slot::

  slot: outline 2733.6 x 1708.56, 432 pins, 77 TopMetal1 stripes, antenna figures differ on 386 pins
  (reported in the integration notes), 0 differences

=========================================  ========================  ========================
Figure (sign-off unless said)              first layout              base's pin places
=========================================  ========================  ========================
Setup at 8.474 ns, slow corner             +0.171 ns                 +0.076 ns
Hold, fast corner                          +0.094 ns                 +0.061 ns
Power, sustained workload                  25.20 mW                  24.94 mW
Power, idle (``make lp-idle-power``)       4.69 mW                   4.64 mW
core_clk arrival, slow / typ / fast        1.899 / 1.200 / 0.803     2.033 / 1.282 / 0.851
axi_clk arrival, slow / typ / fast         1.967 / 1.226 / 0.817     2.093 / 1.292 / 0.844
core_clk port skew, slow                   0.161 ns                  0.144 ns
Tree buffers and inverters                 1,852                     1,876
Gated leaves against free, slow / fast     +0.076 / +0.024 ns        +0.037 / +0.006 ns
Worst gate against free, slow / fast       +0.208 / +0.070 ns        +0.192 / +0.047 ns
Cells                                      71,546                    71,191
Cell area (utilization)                    1,103,790 um2 (53.9 %)    1,104,924 um2 (54.0 %)
Wire length                                3.643 m                   3.720 m
IR drop, VDD / VSS                         0.054 / 0.041 %           0.059 / 0.038 %
Decap droop, block / worst region          2.8 / 5.0 %               2.8 / 4.7 %
=========================================  ========================  ========================

What moved and why:

- The pins now sit where the base's floorplan put them for the base's placement, away from some of the
  registers that LP's own pin step had pulled them to, so the port logic lies farther apart: wire length
  grows by 2.1 % and the tree by 24 cells. The worst setup end is now the core reset's synchronizer
  (``u_core_reset_sync.stages[2]``, by ``core_rst_n`` on the bottom edge) to the MSC output register
  ``msc_cell_q[0]`` by its pin on the east edge (+0.076 ns), where the first layout's worst end was a clock
  gate's enable (+0.171 ns). The final ECO round resized two cells and added one buffer.
- Clock arrival rose by about 0.13 ns at the slow corner. The tree is built from the ``core_clk`` pin at
  the base's place (2,474.4 um on the bottom edge, near the east corner), and the builder's choices from
  there were not traced. Port skew fell to 0.144 ns, and the gated leaves sit closer to the free ones.
- Hold fell to +0.061 ns at the fast corner (ECO revision +0.064 ns), and every slack item of both modes
  and three corners passes.
- Power fell by 0.26 mW (1 %). The split by unit and group was not run again on this layout.

Everything else of the sign-off and the own checks is as before (Sign-off, Own checks). LP's function is
unchanged, so its lock-step results still hold, and ``make lp-lockstep`` passes again on this commit with
the incomplete-burst run added (thirteen runs, no output differing, no unknown at any output).

Power report of the base
------------------------

``scripts/power_groups.py`` splits sign-off's instance power of a routed revision by unit and by group,
tracing every clock pin through the tree to the port or to a gate in the DEF. ``scripts/load_duty.py`` gives
each register group's load duty from two RTL runs of the locked bench: the cycles in which the RTL writes
the group (line coverage) and those in which its value changes (VCD, a lower bound). Sustained workload, from
the sign-off runs of release 1.2: the base at 8.81 ns and the ECO revision at 8.474 ns:

=============================  =======  =========  ==========
Group                          cells    base, mW   ECO, mW
=============================  =======  =========  ==========
registers on the free clock    4,786    21.23      22.07
registers behind the 7 gates   3,113    7.94       8.25
clock tree with its gates      1,610    13.73      14.27
SRAM macros                    11       4.61       4.80
logic                          59,243   6.24       6.49
spare cells                    1,185    0.48       0.50
decap, fill, antenna, tie      188,191  0.12       0.12
total (leakage 0.13)                    54.35      56.50
=============================  =======  =========  ==========

The registers' 30.32 mW is clock-pin power: a flop on the free clock draws about 5 uW at 8.474 ns whether it
loads or not, more than the 4.5 uW mean of flops that load. 11.7 mW of it sits in register groups that load
in fewer than 5 % of the workload's cycles, 23.1 mW in idle. The five largest groups by clocked power
(register power and leaf share): the FAC block buffer (1,040 flops, written in 1.7 % of the cycles, 5.85 mW),
the status FAC words (144, 0.09 %, 0.82 mW), the tracker's previous pilots (144, 0.31 %, 0.82 mW), the gain
reference's queues (2 x 96, 9.5 %, 1.13 mW) and the guard correlator's pending sums (96, 4.3 %, 0.52 mW). The
FAC block buffer is 1,040 flops (two tuners, 130 slots of 4 bits), not the 2,080 that a reading of the RTL had
estimated. Of the base's seven gates, those of the estimator, the ACS array and the sweep stay closed in
idle, and the guard correlator's two pairs open for its samples.

Per unit (ECO revision, workload, registers + their clock share, mW): FAC front end 8.17, gain reference 6.70,
guard correlator 5.45, time reference 5.16, cell store 3.65, tracker 3.50, frequency interpolator 2.33,
status 1.47, SRAM read registers 3.62 in all, frame sync 1.07, Viterbi 1.15, input stage 0.74, CRC 0.51,
AXI 0.63. The full tables are ``make power-groups load-duty``.

Gating plan and what each group saved
-------------------------------------

The plan (specification, Low-power derivative: clocking) put a fine gate on every bank of 8 or more flops
that loads under one enable, with the enable exactly its load condition, and coarse gating only through
those enables: a unit's stages close between its samples, cells or blocks because each stage's enable is its
own valid. 159 gates were added to the base's seven, all through ``sf_clock_gate``. Sustained workload at
8.474 ns, sign-off power of each unit (registers, logic and clock share), ECO revision against LP:

==================================  ========  ========  ========
Unit (with its SRAMs)               ECO mW    LP mW     saved
==================================  ========  ========  ========
FAC front end, Viterbi, CRC            10.56      1.22      9.34
gain reference                          7.98      1.86      6.12
cell store                              4.34      2.69      1.66
frequency interpolator                  3.24      2.37      0.87
guard correlator                        9.61      6.25      3.36
time-reference correlator               8.17      5.40      2.77
pilot tracker, frame sync               4.92      0.76      4.17
status, input, AXI, resets              2.97      0.86      2.10
cell memories, pilot memories           3.82      2.36      1.46
spare cells (tree share)                0.27      0.81     -0.54
sum of units                           55.88     24.57     31.31
==================================  ========  ========  ========

The rest is decap, fill, antenna and tie cells and the spare cells' own power (0.62 mW in both).

Groups, workload and idle (``make lp-idle-power``, the idle run's window of 58,992 cycles):

=============================  =============  =============  =============  =============
Group                          ECO, workload  LP, workload   ECO, idle      LP, idle
=============================  =============  =============  =============  =============
registers, free clock          22.07 (4,786)  0.47 (100)     23.45          0.48
registers behind a gate        8.25 (3,113)   7.66 (7,803)   0.01           0.04
clock tree with its gates      14.27          6.64           10.86          3.53
SRAM macros                    4.80           4.78           0.01           0.01
logic                          6.49           5.02           0.17           0.02
spare cells                    0.50           0.50           0.50           0.50
decap, fill, antenna, tie      0.12           0.12           0.12           0.12
total, mW                      56.50          25.20          35.12          4.69
=============================  =============  =============  =============  =============

Cells in brackets. The workload is sign-off's power run of each configuration at 8.474 ns (LP: the run
with ``--only slack,clocks,power`` on this layout, 25.196 mW, equal to the whole run's). Idle is ``make
lp-idle-power``: copies of both configurations whose workload is ``+test=idle +period_ns=8.474`` over the
window of tests/cases/idle/window.toml (from_ns 700037.14 to to_ns 1199935.348), each in its own folder::

  figure                        reference    derived
  clock_power_mw                   10.864      3.528
  internal_power_mw                29.144      2.942
  sequential_power_mw              23.961      1.021
  switching_power_mw                5.842      1.618
  power_mw                         35.120      4.694
  IDLE POWER PASS: 4.69 mW against 35.12 mW, ratio 0.134 (at most 0.5)

In idle the ECO revision spends 34.3 of its 35.1 mW on clocking registers that hold their values; LP keeps
104 flops a cycle clocked on average, and what remains is the trunk of the tree to the gates (3.5 mW), the
free registers and the spare flops.

Against the plan's estimates (which counted each flop's clock pin and its leaf, not the tree above the
leaves): the FAC path saved 9.3 mW against 6.5 planned, because the Viterbi's control and metrics, the
traceback and the CRC words closed as well as the block buffer; the estimator's three units 8.7 against 4.0,
because their stage gates close between pilots and grid words inside the estimator's busy time; the guard
and time-reference correlators 6.1 against 5.2; the tracker and frame sync 4.2 against 3.0; status, input,
AXI and the SRAM read registers 3.6 against 3.5. The clock tree, 14.27 mW in the ECO revision, draws 6.64
mW in LP: closed gates stop the buffers below them, and the tree above the gates is shared out in the unit
rows. The spare flops' share of the tree rose from 0.27 to 0.81 mW, because they are now 79 of the 179
leaves that the free trunk still drives.

Gating coverage
---------------

``make lp-gate-report`` follows every register's clock pin up the tree, and ``scripts/gate_duty.py`` reads
each gate's open fraction (toggles of GCLK over those of CLK) from sign-off's activity of each run.

- 7,803 of 7,903 flops sit behind a gate (98.7 %): 166 gates, 159 of them new. 100 flops stay on the
  free clocks (88 on core_clk, 12 on axi_clk).
- Sustained workload: gated flops are clocked in 13.96 % of their cycles; on average 1,189 of 7,903 flops
  take an edge in a cycle. Idle: 0.05 %, and 104 flops a cycle.
- Of the 166 gates, 97 are open in under 5 % of the workload's cycles, 39 in 5 to 25 %, 19 in 25 to 50 % and
  11 in more. In idle only 6 gates open in more than 0.5 % of the cycles, all in the guard correlator's
  sample path and the delay-line read registers.
- By unit, flop-weighted open fraction in the workload and in idle (%):

  ==========================  =====  ========  ======
  Unit                        flops  workload  idle
  ==========================  =====  ========  ======
  guard correlator            1,344  17.9      0.26
  FAC front end               1,281  0.6       0
  gain reference              953    8.7       0
  time-reference correlator   874    27.8      0
  Viterbi and traceback       786    1.0       0
  pilot tracker               532    1.6       0
  cell store                  399    20.2      0
  estimator (base's gate and  303    98.2      0
  interpolator's taps)
  frequency interpolator      168    8.7       0
  frame sync                  152    2.8       0
  status, AXI, CRC            415    0.1       0
  input stage                 94     32.6      0.02
  SRAM read registers         576    0.9-34.7  0-0.49
  ==========================  =====  ========  ======

The free registers are the reset synchronizers, the first register of each stream (sample and cell valid
flags, AXI handshakes), the frame sync's event outputs (restart, mode change, loss of sync, sweep request),
the alarm registers, the AXI clear-request crossing, the SRAM wrappers' read_pending flags, which give their
gates' enables, and the few registers of each unit that an event loads in any cycle. The 79 spare flops stay
on the free clock.

Busiest gates, workload and idle (open fraction in %):

::

  gate                                                  flops  workload %  idle %
  u_estimator.u_interpolator_gate                         178      98.17     0.00
  u_estimator.u_gate (the base's)                         125      98.23     0.00
  u_acquisition.u_tref.u_multiply_gate                     48      98.17     0.00
  u_estimator.u_cell_store.u_msc_gate                      80      41.06     0.00
  u_acquisition.u_tref.u_check_sum_gate                    63      49.13     0.00
  u_acquisition.u_guard.g_sums[0].u_sum_gate (base's)     252      11.65     0.16
  u_acquisition.u_guard.u_address_gate                     26      92.62     1.38
  u_acquisition.u_guard.u_product_gate                     31      75.27     1.06
  gdl_bg.u_read_gate, gdl_fg.u_read_gate                   64      34.70     0.49

The interpolator's taps and the estimator's own pipeline stay open through a burst, because the estimator
takes a cell every two cycles; the time reference's multiplier takes every cell.

Clock tree before and after
---------------------------

=========================================  ========================  ========================
Figure                                     ECO revision              LP
=========================================  ========================  ========================
Gates                                      7                         166
Registers behind a gate                    3,113                     7,803
Registers on the free clock                4,786                     100
Tree buffers and inverters                 1,603                     1,852
of which buf_4 / buf_8 / buf_16 / other    1,247 / 256 / 55 / 45     899 / 690 / 93 / 170
Core clock arrival, slow / typ / fast      1.791 / 1.127 / 0.751     1.899 / 1.200 / 0.803
Port skew (sign-off, worst corner)         0.083                     0.161
Clock-pin slew at typ, worst               65.7 ps                   53.2 ps
Clock power, workload                      14.27 mW                  6.64 mW
Clock power, idle                          10.86 mW                  3.53 mW
=========================================  ========================  ========================

The tree is the flow's (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``) on LP's netlist, with the base's
settings: leaf clusters of 7, skew bound 0.15 ns, the SRAM clock pins hung on the nearest leaf after the tree
and the AXI root delayed to core_clk's mean. The builder treats each gate as a sink of its parent tree and
builds a tree below it, so the plan's trunk-to-gates, leaves-from-gates shape comes out of it without a
script of our own. The gates sit 1 to 4 buffer levels below the root (5, 100, 57 and 4 gates), where the
placer put them among their registers.

- Gated against free leaves (``make lp-gate-report``, the flow's extraction): free leaves of core_clk
  arrive at 1.842 ns mean at the slow corner (1.719 to 1.951) and 0.802 ns at the fast; gated leaves at
  1.918 and 0.826 ns, +0.076 and +0.024 ns against the free ones. The furthest gate's leaves are +0.208 ns
  (slow) and +0.070 ns (fast) off the free mean, inside sign-off's 0.5 ns spread for port registers.
  Every gated subtree therefore meets the plan's aim of the free leaves' mean insertion, and port
  registers (``fac_word``, ``corr_word``, ``msc_*``, ``s_axi_rdata``) may sit behind gates.
- Sign-off's clocks check: port skew 0.161 / 0.094 / 0.064 ns (slow / typical / fast) on core_clk and 0.028
  / 0.019 / 0.014 ns on axi_clk, clock-pin slew 53.2 ps at most (limit 150).
- The flow's clock report (``make clock-report``, the flow's extraction) counted the gates' own clock pins
  among the registers until commit 331fe15, and read 0.67 ns of spread at the port registers. Run again
  at that commit on the same layout, it counts flops only and leaves out 6 gates on port paths:

  ===================================  ============================  ============================
  Registers, slow corner               before                        flops only
  ===================================  ============================  ============================
  core_clk port registers              306, 1.261 to 1.995, 0.666    304, 1.820 to 1.995, 0.112
  axi_clk port registers               125, 1.355 to 2.054, 0.671    121, 2.022 to 2.054, 0.020
  core_clk capturing from axi_clk      444, 1.166 to 2.007, 0.753    428, 1.819 to 2.007, 0.119
  tree skew axi_clk to core_clk        +0.122 ns                     +0.102 ns
  ===================================  ============================  ============================

  Each row gives the count, the insertion range and the largest distance from the mean in ns. At the fast
  corner the port registers now lie within 0.048 ns (core_clk) and 0.011 ns (axi_clk) of their means,
  against 0.284 and 0.286 ns before, and the tree skew from axi_clk to core_clk is +0.029 ns (+0.037).
- Leaf drive: the builder again chose buf_4 for most leaves of up to 7 sinks, and buf_8 where a leaf
  drives a gate's subtree as well; the worst clock-pin slew is a third of Liberty's and sign-off's limits.
  Why the builder picks buf_4 over buf_2 was not traced inside it.
- The tree has 249 more buffers than the ECO revision's, for the subtrees below the gates, and 0.1 ns more
  insertion at the slow corner. Its power fell by 7.6 mW in the workload and 7.3 mW in idle.

Timing
------

Setup at the slow corner with 5 % OCV and the locked 0.265 ns uncertainty, hold at the fast corner, from
sign-off's timing of this layout:

- Setup +0.171 ns, hold +0.094 ns (ECO revision: +0.157 and +0.064 ns). Scan shift: setup +15.80 ns.
- The worst setup end is a gating check: ``u_input.c_valid`` to the estimator gate's enable
  (``u_estimator.u_gate.u_gate/GATE``), +0.171 ns. The gate's clock pin sits at 1.03 ns, against 1.84 to
  1.92 ns at the registers, so its enable gets 0.8 ns less of the cycle. Next: the reset synchronizer to
  ``msc_cell_i[3]`` (+0.295 ns), ``c_tuner`` to the gain reference's pilot gate (+0.461 ns), and the
  gain reference's phase ROM (+0.574 ns), the base's worst data path.
- Enable paths of every gate, from ``make lp-gate-report`` with the flow's extraction: setup +0.643 ns at
  the worst (the estimator gate; sign-off reads +0.171 on the same path with 12 % more capacitance), hold
  +0.186 ns at the worst (the AXI read-address gate). The gate report lists all 166 with their leaves.
- Before the final stage's ECO round, the flow read the estimator gate's enable at +0.64 ns and sign-off
  at -0.005 ns: the path from the reset synchronizer through the cell store's burst logic ran through a
  NAND2 and a NAND3 with 1.5 ns slews on 100 to 300 fF. ``make lp`` now runs the base's ECO round
  (``eco/round.tcl``) on the filled database with sign-off's extraction and a 0.1 ns margin: it resized one
  cell and added five buffers, and sign-off then read +0.171 ns.
- Gating checks are timed in both modes at all three corners by sign-off's slack check (30 of 30 items).

Cells and area
--------------

==========================================  ========================  ========================
Figure                                      ECO revision              LP
==========================================  ========================  ========================
Synthesized cells                           60,255                    58,084
Flops                                       7,899                     7,903
Clock gates                                 7                         166
Placed cells (logic, tree, repair, spares)  73,028                    71,546
Cell area                                   1,110,612 um2             1,103,790 um2
Utilization, routed                         54.1 %                    53.9 %
==========================================  ========================  ========================

LP's fine gates take the place of hold multiplexers, so logic falls by more than the 159 gates and 249
tree buffers add. Four flops are new: two enable registers of the FAC front end (``product_load``,
``soft_refresh``), one of the guard correlator (``step_wrap``) and one of the time reference
(``address_refresh``), each remembering the cycle after a load so that a gate opens for it.

Before and after
----------------

=========================================  ====================  ====================
Figure, 8.474 ns                           ECO revision          LP
=========================================  ====================  ====================
Setup slack, slow corner                   +0.157 ns             +0.171 ns
Hold slack, fast corner                    +0.064 ns             +0.094 ns
Power, sustained workload                  56.50 mW              25.20 mW (-55 %)
Power, idle                                35.12 mW              4.69 mW (-87 %)
Clock power, workload / idle               14.27 / 10.86 mW      6.64 / 3.53 mW
Registers, workload (free + gated)         30.32 mW              8.13 mW
Logic, workload                            6.49 mW               5.02 mW
SRAM macros, workload                      4.80 mW               4.78 mW
Core clock insertion, slow                 1.791 ns              1.899 ns
Port skew, core_clk, slow                  0.083 ns              0.161 ns
Latency, throughput                        26 cycles, 2.0        26 cycles, 2.0
Coverage, lines / branches                 99.5 / 98.1 %         99.5 / 97.3 %
Mutants, all / control                     28 of 30, 18 of 20    27 of 30, 19 of 20
=========================================  ====================  ====================

The goals: power at most 48.0 mW in the workload (met by 22.8 mW, at the first layout), idle at most
half of the ECO revision's (0.134 of it).

Function
--------

- The locked bench passes all twelve runs on LP's RTL at 8.474 ns: the base's eleven and ``idle``, with 26
  cycles of latency and one cell every two cycles (sign-off bench; CI runs it).
- ``make lp-lockstep`` runs LP's RTL beside the base's under the locked bench on all twelve runs and
  compares all 27 outputs in four states at every rising edge of core_clk, from the first reset on: 12 of 12
  pass, 0 outputs differ in 1,051,913 compared cycles. It fails on both wrong copies kept in lp/lockstep:
  LP's burst gate in the cell store without the restart (review row LP-1's case) fails acquisition on
  ``msc_valid`` from cycle 20169, where the first synced burst leaves on stale words, and alarm registers
  gated by the FAC report alone fail restart on ``fac_alarm_bg`` from cycle 41496 while the bench passes
  that copy. CI runs all three.
- Proof: ``make lp-equiv`` asks the equivalence tool to pair LP's registers with the base's, each clock
  gate taken as its flops' enable. On LP's RTL as released here it ends INCONCLUSIVE (exit 2): with registers paired by name or behaviour, 3,641 points differ, because the pipeline registers that load only under their stage's valid hold other values than the base's between valids, and 1,076 points rest on registers that have no partner (the base's unpaired gate latches among them) and were not compared in full. The lock-step run is therefore what stands for LP's function;
  the proof stands only for copies with fine gates whose enable is exactly the bank's load condition
  (tools/README.rst).
- Sign-off's own function checks on LP's RTL and netlists: rtl and equiv (LP's synthesis and layout against
  LP's RTL) pass; gatesim passes all twelve runs on the synthesized and final netlists from three random
  starts and all ones; the four-state reset check (``make xcheck`` on LP's RTL) passes.
- Coverage on LP's RTL: 99.46 % of lines and 97.29 % of branches. Mutants: 27 of 30 over all modules (2
  more proved equivalent) and 19 of 20 in control (3 more proved equivalent).

Sign-off
--------

``signoff run signoff/sardinia_fac_lp.toml --record -j 8`` on the layout at the base's pin places, in the
working copy of commit b87f7bb, 28 minutes (the locked limits beside it; runs/signoff.csv takes LP's rows)::

  PASS  lock         3 of 3        PASS  slack       30 of 30      PASS  drc          3 of 3
  PASS  design      14 of 14       PASS  clocks      16 of 16      PASS  lvs         12 of 12
  PASS  bench       16 of 16       PASS  electrical  19 of 19      PASS  ir           2 of 2
  PASS  coverage     3 of 3        PASS  sdc         21 of 21      PASS  power        4 of 4
  PASS  mutants      2 of 2        PASS  constrained 19 of 19      PASS  routing      6 of 6
  PASS  gatesim     24 of 24       PASS  exceptions   3 of 3       PASS  antenna      1 of 1
  PASS  equiv        6 of 6        PASS  corners     12 of 12      PASS  placement    3 of 3
  PASS  rtl          7 of 7        PASS  parasitics   3 of 3       PASS  macros      15 of 15
  PASS  structure    7 of 7        PASS  crossings    3 of 3       PASS  grid         7 of 7
  PASS  size         2 of 2        PASS  goals        6 of 6
  figures: synth_cells=58084 cell_area_um2=1.1049e+06 wire_length_um=3.7197e+06 power_mw=24.941
           period_ns=8.474 setup_slack_ns=0.076221 hold_slack_ns=0.060956
  setup/func/slow_1p08V_125C: 0.076221 ns, u_core_reset_sync.stages[2]$_DFF_P_/Q to
           u_estimator.u_cell_store.msc_cell_q[0]$_SDFF_PP0_/D
  goals: period_ns 8.474 (at most 8.474), power_mw 24.941 (at most 48)
  ir: VDD 0.059 %, VSS 0.038 % (at most 3)
  SIGNOFF PASS sardinia_fac_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier run of the same command on this layout failed only its lock check, because the locked limits of
another configuration had not been copied in yet; every other check passed with the same figures. The first
layout's sign-off (commit 27ff75b, DEF ``ef759f86...``) read setup +0.171 ns, hold +0.094 ns and 25.196 mW.

Own checks
----------

On LP's layout at the base's pin places, each from its make target with LP's database, floorplan, stitch
log and RTL (``LP_CHECK_ARGS``), in ``make signoff SIGNOFF_CONFIGS=lp``:

- Four-state reset (``make xcheck`` on LP's RTL): no control output unknown after reset, 54,032 cycles.
- Scan flush (``make scan-flush``): 16 chains, 7,903 flops, no broken chain. Every gate opens with
  ``scan_en``, so the gated flops shift.
- Floorplan and spare check (``make floorplan-final``): pins, macros and rows as the floorplan; 79 spare
  groups, 1,185 cells with their ties, the farthest register 0.97 pitches from a group; scan_en tree of
  1,714 buffers and inverters, largest fanout 8.
- Utilization: 54.0 % (71,191 cells, 1,104,924 um2, with the macros over the core), against 60 % at most.
- Clock report (``make clock-report``): core_clk port registers within 0.062 ns of their mean at the slow
  corner, axi_clk within 0.052 ns. Gate report (``make lp-gate-report``): above.
- Slot (``make lp-slot``): 0 differences from the base's abstract, DEF pins and straps.
- Idle power (``make lp-idle-power``): 4.64 mW against the ECO revision's 35.12 mW, ratio 0.132.
- Power sources: the configuration's 387 VDD and 396 VSS points lie on LP's straps (sign-off's ir check).
- Decap budget (``make decap-budget`` with LP's sign-off power at 8.474 ns): PASS. The block draws a
  cycle's charge of 176.1 pC from 5.26 nF of decap (153,792 cells), a droop of 33.5 mV (2.8 %), and the
  upper band, the worst region, 4.7 %.
- Density (``make lp-density``, the kit's density rules on the filled GDS, 23 minutes at -j 4): only TM2.c,
  the chip's TopMetal2, fails, as on the first layout, where Activ read 40.98 %, GatPoly 25.87 %, Metal1
  43.09 %, Metal2 38.23 %, Metal3 39.21 %, Metal4 38.57 %, Metal5 41.00 % and TopMetal1 36.63 %::

    FAIL  drc          3 of 4 items passed, 1373 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1366.80, 854.28)

Figures that got worse
----------------------

- Clock insertion at the slow corner is 2.033 ns against the ECO revision's 1.791: the gates add a stage,
  and the tree from the base's pin place added 0.13 ns more (Layout at the base's pin places). Port skew is
  0.144 ns against 0.083, still under a third of sign-off's bound.
- Setup is +0.076 ns against the ECO revision's +0.157 ns, on the core reset's path to an MSC output
  register between the base's pin places of ``core_rst_n`` and ``msc_cell_q[0]``.
- Cell count after placement and the tree: 273 more tree buffers for the subtrees below the gates; the
  hold multiplexers that the fine gates removed give back more (58,084 synthesized cells against 60,255).
- The spare flops' share of the tree rose from 0.27 to 0.81 mW (above).
- The idle run's power is the floor between symbols. A real symbol adds a burst of cells and, once per
  1,280 samples, the guard correlator's window close; the idle run has neither in its window.

Open
----

- LP's equivalence with the base rests on the lock-step simulation of thirteen runs, not on a proof: the
  proof with gates as enables ends inconclusive on the valid-gated pipeline registers (Function).
- Four mutants survive on LP's RTL. By their traces no legal input shows them at an output, and none has a
  finished proof (testbench section).
- The idle figure leaves out what a real symbol brings between the windows: one burst of cells per symbol
  and the guard correlator's window close every 1,280 samples.
- The flow's own extraction differs from sign-off's by up to 0.65 ns on long enable paths
  into gates high in the tree; the final ECO round closes it with 0.1 ns of margin, measured on one layout.
- The tree builder's choice of buf_4 and buf_8 leaves was not traced inside the builder.
