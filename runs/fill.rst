Block fill
==========

The base missed the kit's density rules on every layer (density.rst), because the flow draws no metal or
active fill. We now add filler shapes to a copy of the final GDS with ``make fill``, which runs
scripts/fill_gds.py on ``FILL_GDS_IN`` (the base's 6_final.gds by default) and writes ``FILL_GDS_OUT``
(build/fill/base/6_final_fill.gds). The stage runs again when the input GDS, the script or fill.mk change.
The ECO revision can call the same target with its own GDS and output names.

The fill has since moved into the flow's final stage, and the filled GDS is the one that sign-off judges
(run record "Production layout"). The ``make fill`` target is gone.

Fill rules
----------

Every filler shape is a square on the kit's filler datatype (22), drawn in the top cell. The fill is
placed in passes, so the larger squares go first and the smaller ones fill what they leave, a gap away.
Each pass is laid on one grid over the whole die and then on three more grids shifted by half a pitch.
Each grid fills only what lies at least the pass's gap, in x or in y, from every square placed before it.

=========  ==========================================  =============  ==========  ==================
Layer      Kept away from (um)                         Kept out of    Die edge    Squares (side/gap)
=========  ==========================================  =============  ==========  ==================
Activ      Activ 0.42, GatPoly and Cont 1.1,           every cell     1.5         4.5/0.5, 2.0/0.5,
           NWell and nBuLay 1.0, TRANS 1.0                                        1.2/0.5
Metal1     Metal1 0.42                                 SRAMs          1.0         4.0/0.5 to 1.0/0.42
Metal2, 3  own metal 0.5                               SRAMs          1.0         4.0/1.0 to 1.2/0.5
Metal4     Metal4 0.6                                  SRAMs          1.0         4.0/1.5 to 1.2/0.6
Metal5     Metal5 0.6                                  none           1.0         4.0/1.5 to 1.2/0.6
TopMetal1  TopMetal1 3.0                               none           3.0         8.0/3.0, 5.0/3.0
=========  ==========================================  =============  ==========  ==================

- The SRAMs draw Metal1 to Metal4 over their whole area and nothing above, so Metal5 and TopMetal1 are
  filled over them between the straps.
- Activ fill stays off every cell, since sign-off takes no device layer over a cell. Only the ring between
  the die edge and the core and the blocked gaps between the SRAMs are left to it.
- GatPoly needs no fill (19.25 %, minimum 15 %).
- Nothing is drawn on TopMetal2. The script refuses a GDS that already holds filler shapes.
- The metal squares keep more than the kit's 0.42 um from Metal2 to Metal5 wires to limit the coupling.

Before it writes the GDS, the script holds the filler shapes of every layer that it fills to the kit's
filler rules below (um), and stops on any marker. ``--check`` does the same on a filled GDS.

=========  ===============  =============  ===============  ===================
Layer      Min. width       Max. width     Min. space       Min. space to TRANS
=========  ===============  =============  ===============  ===================
Activ      1.0 (AFil.a1)    5.0 (AFil.a)   0.42 (AFil.b)    1.0 (AFil.e)
Metal1..5  1.0 (MnFil.a1)                  0.42 (MnFil.b)   1.0 (MnFil.d)
TopMetal1  5.0 (TM1Fil.a)                  3.0 (TM1Fil.b)   4.9 (TM1Fil.d)
=========  ===============  =============  ===============  ===================

Results
-------

The kit's density deck gives the global numbers below. The window columns are the script's own
800 um windows on a 400 um step, laid out as the deck lays them. The deck found no window out of its
limits after fill, and the highest window is 44.4 % (Metal3), against a maximum of 75 %.

=========  ==============  ==============  ===================  ===================  ==========
Layer      Global before   Global after    Worst window before  Worst window after   Limits
=========  ==============  ==============  ===================  ===================  ==========
Activ      29.12 %         32.59 %         25.57 %              28.96 %              35..55
GatPoly    19.25 %         19.25 %         18.31 %              18.31 %              15
Metal1     25.47 %         41.99 %         18.61 %              39.74 %              35..60
Metal2     14.40 %         37.93 %         4.91 %               31.77 %              35..60
Metal3     16.95 %         38.93 %         6.54 %               32.99 %              35..60
Metal4     16.52 %         38.71 %         4.51 %               34.85 %              35..60
Metal5     14.08 %         41.64 %         8.27 %               38.72 %              35..60
TopMetal1  11.62 %         36.86 %         9.55 %               33.01 %              25..70
TopMetal2  0 %             0 %             0 %                  0 %                  25..70
=========  ==============  ==============  ===================  ===================  ==========

Sign-off's drc and lvs ran on the filled GDS with the density rules added to a copy of the configuration
(build/fill/sardinia_fac.toml):

::

  FAIL  drc          3 of 5 items passed, 2014 s
          fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
  PASS  lvs          12 of 12 items passed, 1475 s

The main deck's filler rules (AFil.c, AFil.c1, AFil.d, AFil.e, MnFil.c, MnFil.a2, TM1Fil.c, TM1Fil.a1)
found nothing. The extra deck's filler rules (width and space of the filler itself, AFil.a, a1 and b,
MnFil.a1 and b, TM1Fil.a and b) are left out of sign-off's runs, so we checked them on their own with the
same values.

The first fill placed the squares on a grid of their own in each polygon of the free area. Sign-off passed
it, but the extra rules found 168 squares closer than 0.42 um to their neighbours, where two polygons met
(118 of them on Metal2). Every pass now keeps to grids over the whole die, and the shifted grids win back
most of the density that this costs. The extra rules then found nothing.

Open points
-----------

- Activ stays at 32.6 %. The cells cover 94 % of the die and the rest is filled, so the missing 2.4 % can
  only be made up by the chip around the block (the rule is global, and the chip's area is larger).
- TopMetal2 is left to the chip.
- Timing was not measured with fill. Sign-off extracts from the DEF, which carries no fill. The squares
  float and keep 0.5 to 0.6 um from the Metal2 to Metal5 wires. We estimate a few percent more wire
  capacitance, against the 12 % that sign-off adds at the slow corner.

The script takes 10 minutes on 4 threads (25 on one) and adds 908,000 squares. In sign-off, the density
rules took 12 minutes of one thread on the filled GDS, against 21 on the bare one, and drc and lvs took
34 minutes together with 3 jobs.

ECO revision
------------

The same stage on the ECO revision's GDS (``make fill FILL_GDS_IN=build/flow/results/ihp-sg13g2/sardinia_fac/eco/6_final.gds
FILL_GDS_OUT=build/fill/eco/6_final_fill.gds``, 435 s on 8 threads) gave the base's densities to two decimals, since
the ECO resized one cell. Sign-off's drc with the density rules and lvs, on a copy of the configuration that
points at the filled GDS, ended the same way as on the base:

::

  PASS  lvs          12 of 12 items passed, 1029 s
  FAIL  drc          3 of 5 items passed, 1293 s
        fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
