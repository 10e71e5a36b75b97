Balanced trees and capacitance margin
=====================================

Two runs to GDS: the first with the axi_clk tree balanced and a capacitance margin of 20 %, the second with
the design rules repaired once more after timing repair at global route. Both failed the same check.

Cause
-----

The balance chain closed the gap between the trees. With one buffer at a time the chain took 22 buffers on
this run, and the routed design kept about 0.1 ns of skew between the trees at the crossing registers:

::

  tree balance: 22 buffers ahead of axi_clk, gap 2.266 ns before, 0.012 ns after at the slow corner, -0.041 ns at the fast corner
  slow   tree skew core_clk to axi_clk: -0.106 ns (launch mean less capture mean)
  fast   tree skew axi_clk to core_clk: 0.112 ns (launch mean less capture mean)

The hold buffers stayed at about 1,000, so most of them pad paths within one domain (SRAM data inputs and
the shift paths), not the crossings.

The capacitance miss moved to another SRAM output:

::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst gdl_bg.u_macro/A_DOUT[23] 72.85 fF (at most 64)

Setup repair had rebuilt the read register's logic, and the rebuilt gate (``remap16611``) stood 255 um from
the macro pin. The global-route estimate kept that net under 51 fF, the limit less 20 %, so neither design
repair at global route nor a second one behind timing repair buffered it. The flow's own extraction read
66 fF and sign-off's, with the slow corner's RC, 72.85 fF.

Fix
---

``CAP_MARGIN`` is 40 %, so estimates must stay under 38 fF on the SRAM outputs. The net now starts with a
buffer 7 um from the pin (``max_cap10454``).

============================  =========================  ==========================
Figure (flow extraction)      Margin 20 %                 Margin 40 %
============================  =========================  ==========================
Setup WNS at 8.81 ns          +0.787 ns                   +0.618 ns
Setup WNS at 8.474 ns         +0.451 ns                   +0.282 ns
Hold WNS, fast corner         +0.028 ns                   +0.041 ns
A_DOUT[23] of gdl_bg          66 fF                       buffered
Quick sign-off electrical     fails (72.85 fF)            19 of 19 pass
============================  =========================  ==========================

Unchecked
---------

Only slack and electrical were judged on these runs.
