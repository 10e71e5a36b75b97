Final layout and sign-off
=========================

Run 8: the lower band 0.6 um taller, hold repaired with a margin of 0.15 ns, and the sign-off configuration
with the structure exceptions and without the scan_shift reset entry. ``signoff run
signoff/sardinia_fac.toml -j 8 --record`` judged it in 19.5 minutes:

::

  PASS  slack        30 of 30 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 396 points of power.sources; VSS at the 396 points of power.sources
  PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          12 of 12 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: setup_slack_ns=0.66672 hold_slack_ns=0.068713 power_mw=52.661 cell_area_um2=1.0949e+06
  SIGNOFF PASS sardinia_fac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

signoff/pending is empty. A rebuild of the same sources gave the same DEF byte for byte, and a GDS that
differs only in its time stamps.

=========================================  ==========================  ==========================
Figure                                     Run 5 (first full run)      Run 8 (final)
=========================================  ==========================  ==========================
Setup slack at 8.81 ns (sign-off)          +0.409 ns                   +0.667 ns
Hold slack (sign-off)                      +0.052 ns                   +0.069 ns
Setup WNS at 8.474 ns (flow extraction)    +0.282 ns                   +0.376 ns
Router DRC, antennas after repair          0, 0                        0, 0
Kit DRC markers                            2 (NW.b1)                   0
Failed checks                              5                           0
Hold buffers at the tree step              986                         1,301
Utilization                                52.9 %                      53.0 %
=========================================  ==========================  ==========================

The project's own checks on the same layout passed: ``make xcheck``, ``make scan-flush`` (16 chains, 7,899
flops, on the final netlist), ``make floorplan-final``, ``make utilization`` (53.0 %), ``make clock-report``
and ``make final-timing``.

Unchecked
---------

- The kit's extra DRC rules and the density rules. The extra rules are left out as at a release.
- The inside of the SRAMs, which DRC and LVS take as black boxes.
- Glitch power, because the activity comes from a run without cell delays.
- 301 of 26,559 compare points of the RTL check rest on random simulation.
- Insertion delay changed from run to run (core_clk 1.9 to 3.2 ns at the slow corner) with the placement.

.. image:: images/final.png
