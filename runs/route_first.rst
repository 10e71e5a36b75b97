First route to GDS
==================

The first run through global and detailed routing, fill and the GDS merge (``make final THREADS=8``), with
the trees of the first record.

What we saw
-----------

Global routing ended with no edge short of tracks, and detailed routing converged in five iterations:

::

  [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 629.     (iteration 0)
  [INFO DRT-0199]   Number of violations = 0.       (iteration 5)
  [INFO GRT-0012] Found 241 antenna violations.     (after detailed route; 8, then 0 after repair)

The GDS holds each pin on the drawing layer as well as on the pin purpose (Metal2 10/0 and 10/2 at
``core_clk``), so the pin copy that sky130 needs before DRC is not needed here.

A quick sign-off (``--only slack,electrical --out build/so_quick``) passed every slack item and failed one
pin:

::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst gdl_fg.u_macro/A_DOUT[24] 66.27 fF (at most 64)

============================  =========================  ==========================
Figure                        Global route (estimates)    Routed (flow extraction)
============================  =========================  ==========================
Setup WNS at 8.81 ns          n/a                         +0.168 ns
Setup WNS at 8.474 ns         +0.139 ns                   -0.034 ns (TNS -0.197)
Hold WNS, fast corner         +0.101 ns                   +0.039 ns
Router DRC                    n/a                         0
============================  =========================  ==========================

The worst setup path at 8.81 ns ran from ``scan_en`` on core_clk into an axi_clk register, which the tree
imbalance of the first record explains.

Fix
---

Capacitance repair keeps a margin (``CAP_MARGIN``), first 20 %, and the axi_clk tree is balanced against the
core tree.

Unchecked
---------

Only slack and electrical were judged. The layout was overwritten by the next run.
