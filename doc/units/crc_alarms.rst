CRC and alarms
==============

The CRC and alarm unit (``sf_crc_alarm``) takes the 72 decoded bits of a block from the traceback, removes the
energy dispersal, checks the CRC-8, puts the FAC word out and keeps the three alarms of each tuner. It works in
the cycle after the traceback's last step and registers all its outputs.

Descrambling and CRC
--------------------

The energy-dispersal sequence restarts for every FAC block, so it is the same 72 bits p(0) to p(71) for every
block, with p(0) the first bit of the sequence (0000 0111 1011 1110 ...). With the traceback word w
(w[71 - n] = a(n)),

::

    fac_word[71 - n] = a(n) xor p(n)    for n = 0 to 71

so ``fac_word[71]`` is the first bit of the block, ``fac_word[71:8]`` holds the 64 data bits in transmission
order and ``fac_word[7:0]`` the received CRC, with its first bit in ``fac_word[7]``. The CRC is computed over
``fac_word[71:8]``, from bit 71 down, with the polynomial, preset and inversion of the DRM parameters section.
The block passes when the result equals ``fac_word[7:0]``, bit 7 of the result against ``fac_word[7]``.

Outputs
-------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - port
     - meaning
   * - ``fac_valid``
     - high for one cycle per reported block, whether its CRC passes or not
   * - ``fac_tuner``
     - tuner of the block (0 = fg)
   * - ``fac_word[71:0]``
     - descrambled block, held until the next ``fac_valid``
   * - ``fac_alarm[t][2:0]``
     - alarms of tuner t, {loss of sync, mode change, CRC failure}
   * - ``fac_done``, ``fac_done_tuner``
     - same cycle and value as ``fac_valid`` and ``fac_tuner``, for the status counters
   * - ``fac_crc_ok``
     - CRC result of the block, valid with ``fac_done``

``fac_tuner`` and ``fac_crc_ok`` hold their values between blocks, like ``fac_word``. All outputs are 0 after
reset. A block whose CRC fails is reported too, with ``fac_valid`` high and the CRC alarm set, so the host can
still read the word.

Alarms
------

Each tuner t has three alarm bits, updated at every clock edge from the events of the cycle before it:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - bit
     - set by
     - cleared by
   * - 2, loss of sync
     - ``fs_sync_lost[t]``
     - a block of t that passes its CRC
   * - 1, mode change
     - ``fs_mode_change[t]``
     - a block of t that passes its CRC
   * - 0, CRC failure
     - a block of t that fails its CRC
     - a block of t that passes its CRC

An event in cycle e shows in ``fac_alarm`` from cycle e+1. A block changes the alarms in the same cycle in which
its ``fac_valid`` is high, so ``fac_alarm[t]`` in that cycle already shows the result of the block: all zero for
a passing block, bit 0 set for a failing one. When a set and a clear of the same bit fall in one cycle, the set
wins. Reset clears every alarm.

Blocks dropped by a restart
---------------------------

The mode-change and loss-of-sync pulses always come with a restart of the tuner, and the front end drops the
block that it is collecting or that waits. A block that the decoder has already taken is decoded, but it is not
reported when ``fs_restart[t]`` of its tuner is high in any cycle from the cycle of its first FAC cell on the
estimator's output stream up to the cycle before its ``fac_valid``. Such a block raises neither ``fac_valid``
nor ``fac_done`` and leaves the alarms alone. A passing block therefore only clears alarms raised before the
block began, never one raised while it was being decoded.

Revision A1
-----------

In fading a single FAC block often fails its CRC, and with the rule above the CRC alarm then follows every
block, so the host cannot tell one lost block from a lost service. Revision A1 raises the CRC alarm on the
second failing block of a tuner instead. The base and the ECO revision keep the rule above, and software tells
the two apart by the ``ID`` register, whose A1 value the interface specification gives.

Each tuner t keeps one more bit, F_t, which is set when the last reported block of t failed its CRC. A
reported block of t is one with ``fac_valid`` high and ``fac_tuner`` = t. In A1 the CRC alarm bit and F_t
change as follows:

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - event
     - F_t
     - bit 0 of ``fac_alarm[t]``
   * - reported block of t that passes its CRC
     - cleared
     - cleared, with bits 1 and 2
   * - reported block of t that fails, F_t clear
     - set
     - stays 0
   * - reported block of t that fails, F_t set
     - stays set
     - set
   * - reported block of the other tuner
     - unchanged
     - unchanged
   * - restart of t, or a block of t that a restart drops
     - unchanged
     - unchanged
   * - core reset
     - cleared
     - cleared

Bit 0 is therefore high only while F_t is set. In the ``fac_valid`` cycle of a block, ``fac_alarm[t]``
already shows the result of the block: all zero for a passing block, and bit 0 set for a failing block whose
tuner's previous reported block failed too. A failing block after a passing one, or as the first block after
reset, leaves bit 0 at 0.

Because a restart leaves F_t alone, the first failing block after a loss of sync or a mode change raises bit 0
when the last block reported before the restart failed. Blocks of the other tuner in between never matter.

Everything else is as in the base: the set-wins rule, the mode-change and loss-of-sync bits, ``fac_valid``,
``fac_word``, ``fac_done`` and ``fac_crc_ok``. Every failing block still counts as bad in the FAC counters,
whether or not it raises bit 0. ``ALARM`` keeps a sticky copy of each rise of ``fac_alarm``, so a third
failing block in a row, which leaves bit 0 high, does not set a sticky bit that software has cleared.
