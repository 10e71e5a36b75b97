Input stage
===========

The input stage (``sf_input_stage``) registers the sample and cell ports once and
hands the copies to every other unit as the sample bus (``s_*``) and the cell bus
(``c_*``). It marks the first and last carrier of each tuner's range, checks every
burst against the FFT contract of the interface description and reports the end
of each burst with its verdict. It holds no arithmetic beyond comparisons.

Cycle numbers below count core clock cycles. "Cycle p" is the cycle in which a
signal is high at its port or register output, and a register written "at the end
of cycle p" shows the new value in cycle p+1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - use
   * - ``smp_valid``, ``smp_tuner``, ``smp_i/q[15:0]``
     - in
     - sample port
   * - ``fft_valid``, ``fft_tuner``, ``fft_symbol[4:0]``, ``fft_carrier[9:0]``,
       ``fft_i/q[11:0]``
     - in
     - cell port, carrier signed
   * - ``cfg_enable[1:0]``, ``cfg_occupancy[t][2:0]``
     - in
     - configuration, axi domain
   * - ``fs_mode[t][1:0]``
     - in
     - active mode of each tuner, from the frame sync
   * - ``s_valid``, ``s_tuner``, ``s_i/q[15:0]``
     - out
     - sample bus
   * - ``c_valid``, ``c_tuner``, ``c_symbol[4:0]``, ``c_carrier[9:0]``,
       ``c_i/q[11:0]``, ``c_first``, ``c_last``, ``c_mode[1:0]``,
       ``c_occupancy[2:0]``
     - out
     - cell bus
   * - ``burst_end``, ``burst_end_tuner``, ``burst_complete``, ``burst_gap``
     - out
     - end of a burst and its verdict

Port registers
--------------

A sample or cell at the port in cycle p is on its bus in cycle p+1.

- ``s_valid`` = ``smp_valid`` and ``cfg_enable[smp_tuner]`` and not reset.
- ``c_valid`` = ``fft_valid`` and ``cfg_enable[fft_tuner]`` and not reset.
- ``c_first`` = ``c_valid`` and ``fft_carrier == carrier_min(fs_mode[fft_tuner],
  cfg_occupancy[fft_tuner])`` and ``quiet_count[fft_tuner] == 0``.
- ``c_last`` = ``c_valid`` and ``fft_carrier == carrier_max(fs_mode[fft_tuner],
  cfg_occupancy[fft_tuner])``.
- ``c_mode`` = ``fs_mode[fft_tuner]`` and ``c_occupancy`` = ``cfg_occupancy[fft_tuner]``, the
  values with which ``c_first`` and ``c_last`` were found.
- The data fields copy their ports in every cycle.

Each tuner has a count ``quiet_count``, cleared by reset, that is loaded with 31
at the end of every cycle in which a cell of the tuner is at the port and counts
down to 0 otherwise. A cell at Kmin is therefore a first cell only when no cell of
its tuner was at the port in the 31 cycles before it, which the cell stream rule
of the interface description asks of a burst's first cell.

``fs_mode`` and ``cfg_occupancy`` are read in cycle p, the cycle in which the cell
is at the port. An occupancy that the mode does not define uses the range of
occupancy 3, as ``carrier_min`` and ``carrier_max`` of ``sf_pkg`` do. While reset
is high both valid outputs are low, so a cell or sample at the port in the last
cycle of reset is lost.

Burst check
-----------

The check watches the cell bus and keeps one burst in progress at a time. Its
state is ``in_burst``, the burst's tuner, symbol and expected next carrier, a flag
``burst_ok``, and ``cell_before``, which is ``c_valid`` of the previous cycle. All
of it is cleared by reset. In cycle t the following rules apply, the first that
matches:

1. In a burst, a cell that fits (``cell_before`` low, same tuner, same symbol,
   carrier equal to the expected one) continues the burst and the expected
   carrier becomes ``c_carrier + 1``. If the cell has ``c_last``, the burst ends
   with ``burst_complete = burst_ok``.
2. In a burst, a cell that does not fit ends the burst with ``burst_complete = 0``.
   If the cell has ``c_first`` it starts a new burst at once (rule 4 applied to
   it). Otherwise the cell belongs to no burst.
3. In a burst, a cycle without a cell while ``cell_before`` is also low (a missing
   cell) ends the burst with ``burst_complete = 0``.
4. Outside a burst, any cell starts a burst with its tuner and symbol, expected
   carrier ``c_carrier + 1`` and ``burst_ok = c_first and not cell_before``. A cell
   that has ``c_last`` ends this burst in the same cycle with
   ``burst_complete = 0``.

A burst that starts less than 32 cycles after a cell of its tuner has no ``c_first``
on its first cell, so rule 4 starts it with ``burst_ok = 0``. It ends like any
other burst, at its ``c_last`` cell by rule 1 or earlier by rules 2 and 3, always
with ``burst_complete = 0``.

A burst that ends in cycle t gives ``burst_end`` high in cycle t+1 only, together
with ``burst_end_tuner`` (the burst's tuner), ``burst_complete`` and
``burst_gap``. A complete burst therefore ends with ``burst_end`` in the cycle
after its ``c_last`` cell, and a burst that loses a cell ends three cycles after
its last cell. Since the first cell of a burst can never carry ``c_last`` (Kmin is
below Kmax in every mode), two bursts never end in the same cycle.

Symbol gap
~~~~~~~~~~

Each tuner keeps the symbol of its last complete burst and a flag that one
exists, both cleared by reset only. For a burst ending in cycle t,
``burst_gap = 1`` when the flag is set and the burst's symbol differs from the
stored symbol plus one (modulo 32). The first burst after reset has
``burst_gap = 0``. The stored symbol is replaced at the end of every complete
burst, with or without a gap, and incomplete bursts leave it alone.

A cell of a disabled tuner never reaches the cell bus, so disabling a tuner in the
middle of one of its bursts ends that burst as incomplete through rule 3.

Notes for the other units
-------------------------

- ``c_first`` and ``c_last`` are correct only for the cells of a complete burst.
  Units drop the data of a burst whose ``burst_complete`` is low.
- A unit that keeps a burst's mode, occupancy or carrier range takes it from
  ``c_mode``, ``c_occupancy`` and ``c_carrier`` of the burst's first cell, so
  that the burst keeps the values with which that cell was flagged.
- A ``c_first`` cell comes at least 32 cycles after the last cell of its tuner,
  so a unit whose pipeline holds a burst's cells for at most 31 cycles after
  they are on the cell bus can take per-burst state at the next first cell.
- A burst of the other tuner can start two cycles after the last cell, which is
  the cycle after ``burst_end``.
- The sample bus carries a new sample at most every 16 cycles, because the port
  does.
