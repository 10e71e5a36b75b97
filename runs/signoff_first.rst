First full sign-off
===================

The layout of run 5 (third record) was judged by ``signoff run signoff/sardinia_fac.toml -j 8`` in 19
minutes. Function, timing in both modes at all three corners, placement, grid, antennas, routing, IR drop
and LVS passed. Five checks failed:

::

  FAIL  structure    fail constant_output: 2 constant outputs not listed under [[allow]] ...: s_axi_bresp[0], s_axi_rresp[0]
                     fail unread_input: 38 unread inputs not listed under [[allow]] ...: s_axi_araddr[0], s_axi_araddr[1], ...
  FAIL  crossings    fail other/core_rst_n: axi_rst_n: matches no crossing that an earlier entry has not taken
                     note: mode scan_shift only shifts scan chains, and was not searched
  FAIL  mutants      fail pending/all: nothing fails under the pending row sardinia_fac:mutants:all: remove the row
  FAIL  drc          fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
                     at (1590.22, 768.59) in sardinia_fac, (770.26, 768.59) in sardinia_fac
  ERROR record       error run: runs/signoff.csv has no row for sardinia_fac

  figures: setup_slack_ns=0.40861 hold_slack_ns=0.052325 power_mw=52.746 core_area_um2=4.5414e+06

Causes and fixes
----------------

- Structure. The AXI slave answers OKAY or SLVERR, ignores the byte address within a word and drops write
  bits that hold no register field, and the guard correlator rounds each sample to its upper bits. Each
  group now has an ``[[allow]]`` entry with its reason. ``--only structure,crossings`` then passed.
- Crossings. The scan_shift entry of the resets could never match, because sign-off does not search a
  shift-only mode. The entry is removed, and the functional synchroniser entry stays.
- Mutants. The bar is now met (survivors are noted, not failed), so the pending row goes.
- DRC. Each marker spans the full bottom edge of gdl_fg and gdl_bg (row C2), from y = 767.73 to 769.455 um.
  The SRAM's N-well reaches 0.225 um below its edge and the N-well of the cell row below ends 0.39 um above
  its top, which left 1.725 um of P-well. The lower band is 0.6 um taller (556.26 um), so row C2 keeps
  2.3 um and row C1 cuts the cell row above it.
- Record. The next full run writes ``runs/signoff.csv`` with ``--record``.

The new floorplan gave a new placement and trees, and its quick sign-off failed one hold end:

::

  fail hold/func/fast_1p32V_m40C: -0.009353 ns (at least 0), u_acquisition.u_tref.product_word[27]$_DFFE_PP_/Q
       to trp_bg.u_macro/A_DIN[27]; 1 of 24400 endpoints miss

A second hold repair behind the design repair at global route changed nothing there (the estimate held it
at +0.1 ns), so the hold margin went from 0.1 to 0.15 ns. That cost 1,301 hold buffers at the tree step
(1,005 before) and met hold with +0.069 ns at sign-off.

============================  =========================  ==========================
Figure (sign-off)             Run 5                       Run 8
============================  =========================  ==========================
Setup slack at 8.81 ns        +0.409 ns                   +0.667 ns
Hold slack                    +0.052 ns                   +0.069 ns
DRC markers (NW.b1)           2                           see the fifth record
Failed checks                 5                           see the fifth record
============================  =========================  ==========================

Unchecked
---------

The kit's extra DRC rules (``[decks] extra_rules = false``, as at a release over 10,000 cells), density, and
the inside of the SRAMs, which both decks take as black boxes.

.. image:: images/run5.png
