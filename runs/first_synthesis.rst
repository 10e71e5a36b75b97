First synthesis and the choice of FI_TAPS
=========================================

The full RTL was synthesized at the slow corner (1.08 V, 125 C) against the functional constraints at
8.81 ns, with every register kept under its source name. We synthesized it once for each accepted value of
FI_TAPS and counted cells as the size check counts them, that is without buffers, tie cells and macros.

The runs were made from commit ``bad2d40`` with the synthesis script of ``tools/`` and the parameter given
on the command line.

Results
-------

=========  ===========  =======  =====  ===========  ======  ===============
FI_TAPS    all cells    buffers  ties   logic cells  flops   cell area (um2)
=========  ===========  =======  =====  ===========  ======  ===============
2          60,266       2,529    2      57,724       7,899   870,487
3          61,559       2,516    2      59,030       8,004   885,781
4          63,386       2,631    2      60,742       8,109   907,368
=========  ===========  =======  =====  ===========  ======  ===============

The cell area excludes the eleven macros (1,312,675 um2). The planned size is about 32,000 cells, and the
size bar of the specification is 1.5 times its cells setting of 64,000.

Decision
--------

- FI_TAPS = 2 comes nearest the planned 32,000 cells, so the top's default is now 2. The latency stays 26
  cycles, as for every tap count.
- The design is still 1.8 times the planned size. The frequency interpolator explains only 3,000 cells of
  the gap. By unit, from the unit syntheses at 8.474 ns:

  ==================================  ============  =========
  group                               cells         planned
  ==================================  ============  =========
  acquisition (input stage included)  about 20,000  8,600
  estimator, 4 taps                   23,652        11,000
  FAC decoder                         15,973        11,500
  AXI slave and status registers      about 1,750   2,000
  ==================================  ============  =========

- The largest parts are the multipliers of the pilot division and the time interpolation (one datapath per
  tuner, because a shared one collides when bursts of the two tuners follow back to back in modes D and A),
  the soft-bit buffers of the FAC front end (2,080 flops), the running sums and peaks of the guard
  correlator (eight modes and tuners) and the tracker's CORDIC. No function was cut and nothing was added
  to reach a size.

Excerpt of the synthesis report, FI_TAPS = 2::

     8727    94675.736   sg13g2_a22oi_1
     7831   383631.293   sg13g2_dfrbpq_1
     8385    45641.233   sg13g2_inv_1
     3232    46913.125   sg13g2_xnor2_1
   Chip area for module '\sardinia_fac': 2183162.326477

Unchecked
---------

- The unit figures come from each unit synthesized alone, and they do not add up exactly to the flat count.
- The reference model's self-check tracks a phase slope to 1% on every used carrier at FI_TAPS = 2. The
  unused carrier 0 of mode D, which is only interpolated across, reads 3% off with two taps, and the
  check leaves unused carriers out.
