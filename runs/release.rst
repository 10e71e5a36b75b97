Releases
========

Each release is named by its commit. The design, flow and sign-off files of a release are those of the
commit on which ``make signoff`` ran from a clean checkout. Later commits of the release add only the
records.

Release 1.5 (not named)
-----------------------

Release 1.5 is to hold the five configurations of release 1.4 and the cost-reduced derivative cr
(cost_reduced.rst). cr brought changes to shared files: the own checks read each layout's settings, the base's
settings gained the keys that they read, and the spare script takes a grid from the settings when one is
given. Before the release run, the five released layouts were rebuilt in the working checkout at commit
65400a0 (``make final eco a1-all lp s125``), and every DEF came out byte for byte as released:
``ed3975c8...`` (base), ``0b62a056...`` (ECO), ``1dc25a7a...`` (A1), ``709abd7c...`` (LP) and
``1fc45bff...`` (s125). CI (``.ci/run``, 13 steps with cr's) passed on a clean clone of commit a11f614.

Four release runs have been made for it; none has ended with every step of the six configurations passing
from one commit, so release 1.5 is not named. On this machine one run of the six does not fit a six-hour
window in any split (fourth run, below).

First run, commit a11f614
~~~~~~~~~~~~~~~~~~~~~~~~~

Two clean clones of commit a11f614 side by side, each with an empty build folder and the locked limits beside
it, at six threads each: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CONFIGS="base eco a1 lp"``, and
``make final`` then ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CONFIGS="s125 cr"`` (s125's slot
comparison reads the base's layout). The second half ended with return code 0 after 130 minutes, every step
passing, with the DEFs base ``ed3975c8...``, s125 ``1fc45bff...`` and cr ``06d8c7ef...``. The first half had
passed every step through LP's sign-off (SIGNOFF PASS on the base, 30 passed, the ECO revision and A1, 31
each; DEFs ``ed3975c8...``, ``0b62a056...``, ``1dc25a7a...`` and LP ``709abd7c...``) when the machine was
shut down; LP's idle power, views, slot and decap budget and the views comparison with release 1.2's scripts
did not run.

Second run, commit c6a815b
~~~~~~~~~~~~~~~~~~~~~~~~~~

Started again at 09:12, on a new machine with nothing kept from the first run, from two clean clones of
commit c6a815b (a11f614 with records and document fixes only), empty build folders and the locked limits
beside them, six threads and six sign-off jobs each, the same two halves. A watchdog that would pause the
second half below 3 GB of free memory never acted.

The second half ended with return code 0 at 14:19, after 307 minutes, every step passing::

  s125: make s125                              pass
  s125: make s125-lockstep                     pass
  s125: make s125-lockstep-cut-negative        pass
  s125: make xcheck                            pass
  s125: make scan-flush                        pass
  s125: make floorplan-final                   pass
  s125: make utilization                       pass
  s125: make clock-report                      pass
  s125: signoff run sardinia_fac_s125          pass
  s125: make s125-views                        pass
  s125: make s125-slot                         pass
  s125: make s125-power-sources                pass
  s125: make decap-budget                      pass
  cr: make cr                                  pass
  cr: make cr-place-checks                     pass
  cr: make cr-floorplan-check                  pass
  cr: make cr-outline-negative                 pass
  cr: make cr-pin-table-check                  pass
  cr: make xcheck                              pass
  cr: make scan-flush                          pass
  cr: make floorplan-final                     pass
  cr: make utilization                         pass
  cr: make clock-report                        pass
  cr: signoff run sardinia_fac_cr              pass
  cr: make cr-views                            pass
  cr: make cr-power-sources                    pass
  cr: make cr-ir-sparse                        pass
  cr: make cr-density                          pass
  cr: make decap-budget                        pass
  verdict sardinia_fac_s125: PASS
  verdict sardinia_fac_cr: PASS

::

  SIGNOFF PASS sardinia_fac_s125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sardinia_fac_cr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  s125 slot: outline 2733.6 x 1708.56, 432 pins, 77 TopMetal1 stripes, antenna figures differ on 392 pins, 0 differences
  power sources match the straps: VDD 387, VSS 396 (s125); VDD 348, VSS 330 (cr)
  CR PIN TABLE PASS: doc/cr_pins.rst holds the 430 signal pins of cr's 6_final.def
  CR OUTLINE NEGATIVE PASS: the five checks stopped on cr's outline with the settings flow/config.mk

Its DEFs: base ``ed3975c8...``, s125 ``1fc45bff...`` and cr ``06d8c7ef...``, byte for byte as in the first
run and as released or signed off.

The first half had passed, by 14:20, every step of the base, of the ECO revision and A1's checks before its
sign-off, with the DEFs base ``ed3975c8...``, ECO ``0b62a056...`` and A1 ``1dc25a7a...``::

  base: make xcheck                            pass
  base: make scan-flush                        pass
  base: make floorplan-final                   pass
  base: make utilization                       pass
  base: make clock-report                      pass
  base: make clock-report-negative             pass
  base: make final-timing                      pass
  base: make slot-pins-check                   pass
  base: signoff run sardinia_fac               pass
  base: timing at 8.474 ns                     pass
  base: make decap-budget                      pass
  eco: make eco (rounds, touched count)        pass
  eco: make eco-equiv                          pass
  eco: make scan-flush                         pass
  eco: make floorplan-final                    pass
  eco: make utilization                        pass
  eco: make clock-report                       pass
  eco: signoff run sardinia_fac_eco            pass
  a1: make a1-all (patch, route, GDS)          pass
  a1: make xcheck                              pass
  a1: make scan-flush                          pass
  a1: make floorplan-final                     pass
  a1: make utilization                         pass
  a1: make clock-report                        pass

::

  SIGNOFF PASS sardinia_fac: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sardinia_fac_eco: 31 passed; not applicable: rebuilt, levels, faults

A1's sign-off, started at 13:03, then passed as well (``a1: signoff run sardinia_fac_a1  pass``)::

  SIGNOFF PASS sardinia_fac_a1: 31 passed; not applicable: rebuilt, levels, faults

LP's part and the views comparison were still ahead when the run had to end for these records; it was not
finished.

Each whole sign-off took longer here than in release 1.4's single run at eight threads, with two running side
by side: the base 68 minutes (09:34 to 10:41), the ECO revision 92 (11:04 to 12:36), s125 77 (09:55 to 11:13),
cr 76 (11:45 to 13:01); A1's 88 (13:03 to 14:31). cr's own checks after its sign-off
(views, power sources, IR with every second rail, density) took another 78 minutes. At that pace, the first
half, with four configurations, needs about seven and a half hours, against five for the second, and the six
parts together about fourteen hours of this side-by-side pace: LP, which builds the base and the ECO revision
again for its idle power, is about three of them. No split into two halves fits a six-hour window on this
machine. The sign-offs are bound by long single-threaded steps (LVS, DRC, gate simulation; the load stayed
near 11 of 15 cores), so LP in a clone of its own beside the two halves is the arrangement for the next start.

Third run, commit a6fe7c2
~~~~~~~~~~~~~~~~~~~~~~~~~

Started at 15:31 from five clean clones of commit a6fe7c2 (c6a815b with records only), each with an empty
build folder and the locked limits beside it, six threads each: the base and the ECO revision in one part at
four sign-off jobs; A1, then the ECO layout and the views comparison with release 1.2's scripts, in a second;
LP, s125 (each after ``make final``) and cr in one part each, at three sign-off jobs. The second run's
arithmetic (no two halves fit a six-hour window here) led to the split; the parts are the same configurations
and own checks as the single run, given through ``SIGNOFF_CONFIGS``.

The base's part had passed its eight own checks before its sign-off when cr's part failed a step::

  cr: make cr                                  pass
  cr: make cr-place-checks                     pass
  cr: make cr-floorplan-check                  pass
  cr: make cr-outline-negative                 pass
  cr: make cr-pin-table-check                  pass
  cr: make xcheck                              pass
  cr: make scan-flush                          pass
  cr: make floorplan-final                     pass
  cr: make utilization                         pass
  cr: make clock-report                        FAIL

::

  /bin/sh: 2: cannot create build/flow/reports/ihp-sg13g2/sardinia_fac/base/clock_report_cr.rpt: Directory nonexistent

The clock report writes into the base's report folder, which only the base's flow makes. In both earlier runs
cr's part came after ``make final``, so the folder was there; a clone that builds cr alone showed the fault.
The clock report now makes the folder itself (commit 89aaae4), and the run was stopped at 16:35 to start
again from that commit, since a release is one commit.

Fourth run, commit 89aaae4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Started at 16:36 from six clean clones of commit 89aaae4 (a6fe7c2 with the clock report's folder made and the
third run's record), each with an empty build folder and the locked limits beside it, six threads and three
sign-off jobs each, one configuration a part: the base; the ECO revision; A1, then the ECO layout and the views
comparison with release 1.2's scripts; LP and s125, each after ``make final``; and cr. A watchdog paused a part
while less than 3 GB of memory was free and let it go on above 8 GB.

Every layout came out byte for byte as released or signed off: the base ``ed3975c8...`` in five clones, ECO
``0b62a056...``, A1 ``1dc25a7a...``, LP ``709abd7c...``, s125 ``1fc45bff...`` and cr ``06d8c7ef...``. Every
own check before a sign-off passed in all six parts::

  base: make xcheck                            pass
  base: make scan-flush                        pass
  base: make floorplan-final                   pass
  base: make utilization                       pass
  base: make clock-report                      pass
  base: make clock-report-negative             pass
  base: make final-timing                      pass
  base: make slot-pins-check                   pass
  eco: make eco (rounds, touched count)        pass
  eco: make eco-equiv                          pass
  eco: make scan-flush                         pass
  eco: make floorplan-final                    pass
  eco: make utilization                        pass
  eco: make clock-report                       pass
  a1: make a1-all (patch, route, GDS)          pass
  a1: make xcheck                              pass
  a1: make scan-flush                          pass
  a1: make floorplan-final                     pass
  a1: make utilization                         pass
  a1: make clock-report                        pass
  lp: make lp                                  pass
  lp: make lp-lockstep                         pass
  lp: make lp-gate-report                      pass
  lp: make xcheck                              pass
  lp: make scan-flush                          pass
  lp: make floorplan-final                     pass
  lp: make utilization                         pass
  lp: make clock-report                        pass
  s125: make s125                              pass
  s125: make s125-lockstep                     pass
  s125: make s125-lockstep-cut-negative        pass
  s125: make xcheck                            pass
  s125: make scan-flush                        pass
  s125: make floorplan-final                   pass
  s125: make utilization                       pass
  s125: make clock-report                      pass
  cr: make cr                                  pass
  cr: make cr-place-checks                     pass
  cr: make cr-floorplan-check                  pass
  cr: make cr-outline-negative                 pass
  cr: make cr-pin-table-check                  pass
  cr: make xcheck                              pass
  cr: make scan-flush                          pass
  cr: make floorplan-final                     pass
  cr: make utilization                         pass
  cr: make clock-report                        pass

cr's clock report, the third run's failure, passed in a clone without the base's build. The ECO revision
touched 4 of 73,036 cells (0.005%, at most 3.0%).

The six sign-offs did not fit the machine's memory. The sign-off command's own process held 10 to 14 GB in
each run and its tools another 2 to 5 GB, so the 47 GB ran out at 17:58 with six sign-offs started; the
watchdog then held five parts still while the base went on. At 18:26 the ECO revision's, A1's and s125's
sign-offs were stopped, since all three had passed in the second run, from c6a815b; the views comparison ran
instead in A1's clone (ECO layout rebuilt there, 18:26 to 18:47) and passed from 18:47 to 18:50, for the
base, the ECO revision and A1 in turn, each against release 1.2's scripts::

  view sets: 11 views, 0 differing
  view sets: 11 views, 0 differing
  view sets: 11 views, 0 differing

At 19:19 cr's sign-off, paused since 18:45, was stopped too, so that LP's, which no release 1.5 run had
reached before, could go on beside the base's.

The base's part ended with return code 0 at 19:34; its sign-off took 137 minutes at three jobs::

  base: signoff run sardinia_fac               pass
  base: timing at 8.474 ns                     pass
  base: make decap-budget                      pass
  verdict sardinia_fac: PASS

Its verdict, and the base's timing at the ECO revision's 8.474 ns::

  SIGNOFF PASS sardinia_fac: 30 passed; not applicable: frozen, rebuilt, levels, faults
  setup worst slack 0.156 ns, slow corner
  hold worst slack 0.057 ns, fast corner

LP's sign-off passed at 21:05, 10,124 seconds after it started (34 minutes of them held by the watchdog)::

  lp: signoff run sardinia_fac_lp              pass

::

  SIGNOFF PASS sardinia_fac_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its steps after the sign-off (idle power, views, slot, decap budget) had just started when the part was
stopped at 21:07 for these records.

What the run showed of this machine: each sign-off needs 10 to 17 GB, so two run at a time with room to
spare and a third only at risk; each takes 70 to 90 minutes at six jobs beside one other and 137 at three.
The six configurations' parts add up to about fourteen hours at two side by side (second run), so a release
run of all six from one commit takes this machine more than one six-hour window in any split. CI
(``.ci/run``, CI=true and an empty HOME) passed on a clean clone of fb41739: 13 passed, 0 failed.

Release 1.4
-----------

Release 1.4 is commit 7fcab6a. It holds the base, the ECO revision and A1 of release 1.3, LP at the base's
pin places (low_power.rst) and the speed grade s125 (speed_grade.rst), with the incomplete-burst case in both
lock-step comparisons (doc/design_review.rst, P27 to P30). ``make signoff SIGNOFF_FLAGS=--release THREADS=8
SIGNOFF_JOBS=8`` ran from a clean checkout of that commit, with an empty build folder and the locked limits
beside it. It started at 00:01 and ended with return code 0 after 194 minutes, every step passing. An
earlier start from commit 63f8b04 was stopped in the base's sign-off, because A1's model patch no longer
applied to the model with the new case (CI showed it; fixed in 7fcab6a).

The run's summary, as it printed it::

  base: make xcheck                            pass
  base: make scan-flush                        pass
  base: make floorplan-final                   pass
  base: make utilization                       pass
  base: make clock-report                      pass
  base: make clock-report-negative             pass
  base: make final-timing                      pass
  base: make slot-pins-check                   pass
  base: signoff run sardinia_fac               pass
  base: timing at 8.474 ns                     pass
  base: make decap-budget                      pass
  eco: make eco (rounds, touched count)        pass
  eco: make eco-equiv                          pass
  eco: make scan-flush                         pass
  eco: make floorplan-final                    pass
  eco: make utilization                        pass
  eco: make clock-report                       pass
  eco: signoff run sardinia_fac_eco            pass
  a1: make a1-all (patch, route, GDS)          pass
  a1: make xcheck                              pass
  a1: make scan-flush                          pass
  a1: make floorplan-final                     pass
  a1: make utilization                         pass
  a1: make clock-report                        pass
  a1: signoff run sardinia_fac_a1              pass
  lp: make lp                                  pass
  lp: make lp-lockstep                         pass
  lp: make lp-gate-report                      pass
  lp: make xcheck                              pass
  lp: make scan-flush                          pass
  lp: make floorplan-final                     pass
  lp: make utilization                         pass
  lp: make clock-report                        pass
  lp: signoff run sardinia_fac_lp              pass
  lp: make lp-idle-power                       pass
  lp: make lp-views                            pass
  lp: make lp-slot                             pass
  lp: make decap-budget                        pass
  s125: make s125                              pass
  s125: make s125-lockstep                     pass
  s125: make s125-lockstep-cut-negative        pass
  s125: make xcheck                            pass
  s125: make scan-flush                        pass
  s125: make floorplan-final                   pass
  s125: make utilization                       pass
  s125: make clock-report                      pass
  s125: signoff run sardinia_fac_s125          pass
  s125: make s125-views                        pass
  s125: make s125-slot                         pass
  s125: make s125-power-sources                pass
  s125: make decap-budget                      pass
  views: make views-release-compare            pass
  verdict sardinia_fac_eco: PASS
  verdict sardinia_fac_a1: PASS
  verdict sardinia_fac_lp: PASS
  verdict sardinia_fac_s125: PASS
  verdict sardinia_fac: PASS
  RELEASE RC 0 after 194 min

The sign-off verdicts and the own checks' result lines::

  SIGNOFF PASS sardinia_fac: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sardinia_fac_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS sardinia_fac_a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS sardinia_fac_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sardinia_fac_s125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  lp-lockstep: 13 passed, 0 failed
  IDLE POWER PASS: 4.64 mW against 35.12 mW, ratio 0.132 (at most 0.5)
  CLOCK REPORT NEGATIVE PASS: u_input.s_valid$_SDFF_PP0_ caught
  SLOT PINS PASS: flow/slot_pins.tcl holds the base's 430 signal pins
  slot: outline 2733.6 x 1708.56, 432 pins, 77 TopMetal1 stripes, antenna figures differ on 386 pins, 0 differences
  s125 views: abstract check passed, views compare passed (tolerance 10 ps)
  s125 slot: outline 2733.6 x 1708.56, 432 pins, 77 TopMetal1 stripes, antenna figures differ on 392 pins (reported in the integration notes), 0 differences
  s125 power sources: power sources match the straps: VDD 387, VSS 396
  s125 decap budget: block 59.99 mW, 5213.2 pF, droop 76.7 mV (6.4% VDD), DECAP BUDGET PASS
  views-release-compare: base, eco and a1 against 130d47e, 11 views each, 0 differing

The rebuilt DEFs (sha256 of ``6_final.def`` in the run's build folder) are the same, byte for byte, as the
signed-off ones: ``ed3975c8...`` (base), ``0b62a056...`` (ECO) and ``1dc25a7a...`` (A1) as in release 1.3,
``709abd7c...`` as LP's whole sign-off at the base's pin places, and ``1fc45bff...`` as s125's run 3.

Release 1.3
-----------

Release 1.3 is commit 39c6921. It adds the low-power derivative LP (low_power.rst) and keeps the three
revisions of release 1.2, with the clock report counting flops only, the views compared against release 1.2's,
and LP's mutant survivors traced (doc/design_review.rst, P23 to P25). ``make signoff SIGNOFF_FLAGS=--release``
ran from a clean checkout of that commit, with an empty build folder and the locked limits beside it, in
163 minutes::

  base: make xcheck                            pass
  base: make scan-flush                        pass
  base: make floorplan-final                   pass
  base: make utilization                       pass
  base: make clock-report                      pass
  base: make clock-report-negative             pass
  base: make final-timing                      pass
  base: signoff run sardinia_fac               pass
  base: timing at 8.474 ns                     pass
  base: make decap-budget                      pass
  eco: make eco (rounds, touched count)        pass
  eco: make eco-equiv                          pass
  eco: make scan-flush                         pass
  eco: make floorplan-final                    pass
  eco: make utilization                        pass
  eco: make clock-report                       pass
  eco: signoff run sardinia_fac_eco            pass
  a1: make a1-all (patch, route, GDS)          pass
  a1: make xcheck                              pass
  a1: make scan-flush                          pass
  a1: make floorplan-final                     pass
  a1: make utilization                         pass
  a1: make clock-report                        pass
  a1: signoff run sardinia_fac_a1              pass
  lp: make lp                                  pass
  lp: make lp-lockstep                         pass
  lp: make lp-gate-report                      pass
  lp: make xcheck                              pass
  lp: make scan-flush                          pass
  lp: make floorplan-final                     pass
  lp: make utilization                         pass
  lp: make clock-report                        pass
  lp: signoff run sardinia_fac_lp              pass
  lp: make lp-idle-power                       pass
  lp: make lp-views                            pass
  lp: make decap-budget                        pass
  verdict sardinia_fac_eco: PASS
  verdict sardinia_fac_a1: PASS
  verdict sardinia_fac_lp: PASS
  verdict sardinia_fac: PASS

::

  SIGNOFF PASS sardinia_fac: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sardinia_fac_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS sardinia_fac_a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS sardinia_fac_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  lp-lockstep: 12 passed, 0 failed
  IDLE POWER PASS: 4.69 mW against 35.12 mW, ratio 0.134 (at most 0.5)
  CLOCK REPORT NEGATIVE PASS: u_input.s_valid$_SDFF_PP0_ caught

The rebuilt DEF files are the same, byte for byte, as the signed-off ones: ``ed3975c8...`` (base),
``0b62a056...`` (ECO) and ``1dc25a7a...`` (A1) as in release 1.2, and ``ef759f86...`` as LP's whole sign-off.
The clock reports of the four revisions read exactly the figures restated in their records.

The views comparison against release 1.2 (``make views-release-compare``) did not run inside ``make
signoff``: the release commit chose it by a shell pattern that could not match the list of configurations,
so the step was left out without a line in the summary. It was run right after, in the same checkout of
39c6921, on the same databases, and passed (the Makefile now chooses it by make's own functions)::

  == base: 130d47e against 39c6921
  view sets: 11 views, 0 differing
  == eco: 130d47e against 39c6921
  view sets: 11 views, 0 differing
  == a1: 130d47e against 39c6921
  view sets: 11 views, 0 differing

Every view of the base, the ECO revision and A1 that release 1.3 hands off is the file that release 1.2's
scripts write from the same database, so no view changed. LP's views are new.

An earlier attempt at release 1.3 ran in two parts from two commits (2265ad5 for the base, the ECO revision
and A1, 121 minutes, all three SIGNOFF PASS with the DEF of release 1.2; 36829e4 for LP, whose sign-off step
refused ``--release`` with ``--record`` together). A release is one commit, so it was not named.

Release 1.2
-----------

Release 1.2 is commit 130d47e, the commit that added this section. It adds revision A1, a metal-only
functional change of the 113.5 MHz base on its spare cells (revision_a1.rst), to the two revisions of
release 1.1, which stay as released. Its design, flow and sign-off files are those of commit 7554e3e.
``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of 7554e3e with an empty build folder and
the locked limits beside it, rebuilt the three revisions to GDS and judged them with the release bars, in
111 minutes on this machine:

::

  base: make xcheck                            pass
  base: make scan-flush                        pass
  base: make floorplan-final                   pass
  base: make utilization                       pass
  base: make clock-report                      pass
  base: make final-timing                      pass
  base: signoff run sardinia_fac               pass
  base: timing at 8.474 ns                     pass
  base: make decap-budget                      pass
  eco: make eco (rounds, touched count)        pass
  eco: make eco-equiv                          pass
  eco: make scan-flush                         pass
  eco: make floorplan-final                    pass
  eco: make utilization                        pass
  eco: make clock-report                       pass
  eco: signoff run sardinia_fac_eco            pass
  a1: make a1-all (patch, route, GDS)          pass
  a1: make xcheck                              pass
  a1: make scan-flush                          pass
  a1: make floorplan-final                     pass
  a1: make utilization                         pass
  a1: make clock-report                        pass
  a1: signoff run sardinia_fac_a1              pass
  verdict sardinia_fac: PASS
  verdict sardinia_fac_eco: PASS
  verdict sardinia_fac_a1: PASS

  SIGNOFF PASS sardinia_fac: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sardinia_fac_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS sardinia_fac_a1: 31 passed; not applicable: rebuilt, levels, faults

All three runs passed the lock and record checks, so their figures lie within 2 % of runs/signoff.csv. The
rebuilt DEF files are the same, byte for byte, as those of the signed-off runs: the base's and the ECO
revision's as those of release 1.1 (``ed3975c8...`` and ``0b62a056...`` by SHA-256), A1's as that of its
own sign-off (``1dc25a7a...``). The filled GDS files of the base and of A1 differ in their bytes, since the
stream writer stamps the time, but ``scripts/mask_diff.py`` finds no shape that differs on any layer of
either pair.

=====================================  ======================  ======================  ======================
Figure (sign-off)                      Base                    ECO                     A1
=====================================  ======================  ======================  ======================
Period                                 8.81 ns                 8.474 ns                8.81 ns
Setup slack, slow corner               +0.493 ns               +0.157 ns               +0.493 ns
Hold slack                             +0.057 ns               +0.064 ns               +0.057 ns
Power, workload                        54.3 mW                 56.5 mW                 54.3 mW
IR drop, VDD                           0.106 %                 0.111 %                 0.106 %
Cells touched                                                  4 of 73,036             0; 19 spares used
Nets rerouted                                                                          45
Masks that differ from the base                                all                     Metal1 to Metal3, vias
=====================================  ======================  ======================  ======================

Unchecked in release 1.2: the kit's extra DRC rules (left out over 10,000 cells, as at every release), the
DRM tables against the standard's own tables, a loss of sync or mode change with failing blocks around it in
A1's bench, and the ECO's setup repair below 8.474 ns.

Release 1.1
-----------

Release 1.1 is commit ee4ad38, the commit that added this section. It holds both revisions of the frozen
netlist on the production layout: decap cells in every free site, 79 groups of spare cells and the block's
fill in the signed-off GDS (production_layout.rst). Its design, flow and sign-off files are those of commit 95469f0.
``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of 95469f0 with an empty build folder and
the locked limits beside it, rebuilt both revisions to GDS and judged them with the release bars, in 72
minutes on this machine:

::

  base: make xcheck                            pass
  base: make scan-flush                        pass
  base: make floorplan-final                   pass
  base: make utilization                       pass
  base: make clock-report                      pass
  base: make final-timing                      pass
  base: signoff run sardinia_fac               pass
  base: timing at 8.474 ns                     pass
  base: make decap-budget                      pass
  eco: make eco (rounds, touched count)        pass
  eco: make eco-equiv                          pass
  eco: make scan-flush                         pass
  eco: make floorplan-final                    pass
  eco: make utilization                        pass
  eco: make clock-report                       pass
  eco: signoff run sardinia_fac_eco            pass
  verdict sardinia_fac: PASS
  verdict sardinia_fac_eco: PASS

  SIGNOFF PASS sardinia_fac: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sardinia_fac_eco: 31 passed; not applicable: rebuilt, levels, faults

Both runs passed the lock and record checks, so their figures lie within 2 % of runs/signoff.csv. The
rebuilt DEF files of both revisions are the same, byte for byte, as those of the signed-off runs. The
filled GDS files differ in their bytes, since the stream writer stamps the time, but KLayout's layout
comparison finds the base's two files equal in every shape.

=====================================  ==========================  ==========================
Figure (sign-off)                      Base                        ECO
=====================================  ==========================  ==========================
Period                                 8.81 ns                     8.474 ns
Setup slack, slow corner               +0.493 ns                   +0.157 ns
Hold slack                             +0.057 ns                   +0.064 ns
Power, workload                        54.3 mW                     56.5 mW
IR drop, VDD                           0.106 %                     0.111 %
Decap                                  5.23 nF                     5.23 nF
Spare cells and ties                   948 and 237                 the same
Cells touched by the ECO                                           4 of 73,036
=====================================  ==========================  ==========================

Unchecked in release 1.1:

- The kit's extra DRC rules, left out as at a release over 10,000 cells.
- The density rules, run on their own for both revisions, where only TopMetal2 (the chip's) fails.
- The inside of the SRAMs, which DRC and LVS take as black boxes.

Release 1.0
-----------

Release 1.0 is commit 93ee060. It holds both revisions of the frozen netlist: the base at 8.81 ns and the
ECO revision at 8.474 ns. ``make signoff`` ran from a clean checkout of commit 358188b with an empty build folder, rebuilt both
revisions to GDS and judged them, in 45 minutes on this machine:

::

  base: make xcheck                            pass
  base: make scan-flush                        pass
  base: make floorplan-final                   pass
  base: make utilization                       pass
  base: make clock-report                      pass
  base: make final-timing                      pass
  base: signoff run sardinia_fac               pass
  base: timing at 8.474 ns                     pass
  eco: make eco (rounds, touched count)        pass
  eco: make eco-equiv                          pass
  eco: make scan-flush                         pass
  eco: signoff run sardinia_fac_eco            pass
  verdict sardinia_fac: PASS
  verdict sardinia_fac_eco: PASS

The rebuilt base DEF was the same, byte for byte, as that of the signed-off base. The clean checkout had no
locked limits beside it, so its lock check was not applicable. The release runs, in the working repository
with the lock present, were these:

::

  signoff run signoff/sardinia_fac.toml -j 8 --release
  SIGNOFF PASS sardinia_fac: 30 passed; not applicable: frozen, rebuilt, levels, faults

  signoff run signoff/sardinia_fac_eco.toml -j 8 --release
  SIGNOFF PASS sardinia_fac_eco: 31 passed; not applicable: rebuilt, levels, faults

=====================================  ==========================  ==========================
Figure (sign-off)                      Base                        ECO
=====================================  ==========================  ==========================
Period                                 8.81 ns                     8.474 ns
Setup slack, slow corner               +0.756 ns                   +0.420 ns
Hold slack                             +0.087 ns                   +0.087 ns
Power, workload                        52.1 mW                     54.2 mW
IR drop, VDD                           0.058 %                     0.060 %
Cells touched by the ECO                                           1 of 72,238
=====================================  ==========================  ==========================

Unchecked in release 1.0:

- The kit's extra DRC rules, left out as at a release over 10,000 cells.
- The density rules, outside sign-off's runs. The signed-off GDS files carry no metal fill. ``make fill``
  adds it to a copy, which passed DRC (but for the density of Activ and TopMetal2) and LVS for both
  revisions after the release runs (fill.rst).
- The inside of the SRAMs, which DRC and LVS take as black boxes.
