Density rules on the base
=========================

The kit's density rules ran once on the filled base of commit 787c09b, in the first whole sign-off of that
layout (``[decks] density = true``). The block's own fill is plain fill cells, which carry no metal and no
active area, and the flow adds no metal fill. Every global minimum failed, and so did the 800 um window
rules on Metal1 to Metal5:

::

  Activ      Density % = 29.12%  [Min = 35.00%,  Max = 55.00%]
  GatPoly    Density % = 19.25%  [Min = 15.00%]
  Metal1     Density % = 25.47%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 14.40%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 16.95%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 16.52%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 14.08%  [Min = 35.00%,  Max = 60.00%]
  TopMetal1  Density % = 11.62%  [Min = 25.00%,  Max = 70.00%]
  TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

  fail rule/M1Fil.h: 6 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
  fail rule/M2Fil.h: 24 of '5.18. M2Fil.h: ...'
  fail rule/M3Fil.h: 15 of '5.18. M3Fil.h: ...'
  fail rule/M4Fil.h: 17 of '5.18. M4Fil.h: ...'
  fail rule/M5Fil.h: 24 of '5.18. M5Fil.h: ...'

The density rules took 21 minutes of the run, 16 of them on Metal5.

=============  ==============  ==========================================================
Layer          Global density  Who can cure a miss
=============  ==============  ==========================================================
Activ          29.1 %          the block, by active fill outside the SRAMs
Metal1 to 5    14 to 25 %      the block, by metal fill (Metal1 to Metal4 outside the SRAMs)
TopMetal1      11.6 %          the block, by fill between the straps
TopMetal2      0 %             the chip only, since TopMetal2 is left to it
=============  ==============  ==========================================================

Sign-off's whole runs leave the density rules out, as before. TopMetal2 is a chip-level miss in every case.
The block fill that followed (fill.rst) brings every other layer but Activ within its limits.
