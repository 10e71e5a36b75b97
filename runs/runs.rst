Runs
====

Every run that decided something, in order. Times are in ns at the slow corner, ideal clocks before the
clock tree. Hold is the worst hold slack at the slow corner before hold repair. Area is that of the
standard cells alone, the macros (1,312,675 um2) aside.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - period
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synthesis, FI_TAPS 2, 3, 4
     - bad2d40
     - synthesis
     - 8.81
     -
     -
     -
     -
     -
     - 870,487 / 885,781 / 907,368
     - first_synthesis.rst
   * - floorplan sized from the plan
     - before 2a5f639
     - placement
     - 8.81
     - -2.010
     - -167.9
     -
     -
     -
     - 1,094,092
     - first_floorplan.rst
   * - floorplan sized from the first synthesis
     - before 2a5f639
     - placement
     - 8.81
     - -1.673
     - -104.2
     - -0.70
     - 0.099
     -
     - 1,090,023
     - first_floorplan.rst
   * - retimed RTL, no timing repair
     - 86b349e
     - placement
     - 8.81 / 8.474
     - -0.169 / -0.505
     - -1.690 / -9.637
     - -0.71
     -
     -
     - 1,048,824
     - placed_timing.rst
   * - retimed RTL, setup repair after placement
     - 86b349e
     - placement
     - 8.81 / 8.474
     - +0.952 / +0.616
     - 0 / 0
     - -0.71
     -
     -
     - 1,048,824
     - placed_timing.rst
