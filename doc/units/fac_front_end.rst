FAC front end
=============

The FAC front end (``sf_fac_front``) watches the estimator's output stream, picks out the 65 FAC cells of each
tuner's frame, turns every cell into two soft values and stores them, deinterleaved, in a block buffer per tuner.
A complete block waits in its buffer until the Viterbi decoder takes it. The unit sits in ``sf_fac_decoder``
together with the Viterbi decoder and the CRC and alarm unit.

The FAC positions, the bit interleaver and the puncturing pattern are those of the DRM parameters section.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - port
     - dir
     - use
   * - ``msc_valid``, ``msc_tuner``
     - in
     - estimator output stream, one cell every two cycles at most
   * - ``msc_symbol[4:0]``, ``msc_carrier[9:0]``
     - in
     - frame position and signed carrier index of the cell
   * - ``msc_cell_i/q[11:0]``
     - in
     - received cell, signed
   * - ``msc_est_i/q[15:0]``
     - in
     - channel estimate of the cell, signed
   * - ``fs_mode[t]``
     - in
     - robustness mode of tuner t, read in the cycle of each cell
   * - ``fs_restart[t]``
     - in
     - restart pulse of tuner t
   * - ``cfg_soft_shift[3:0]``
     - in
     - scaling of the soft values (axi domain, quasi-static)

Cell selection
--------------

A cell on the stream is a FAC cell when ``msc_valid`` is high and ``is_fac_cell(fs_mode[msc_tuner], msc_symbol,
msc_carrier)`` is true. Each tuner has a collection state (idle, collecting, complete) and a cell count n. For
every FAC cell of tuner t, in the cycle in which it is on the stream, the following rules apply in this order:

- If ``fs_restart[t]`` is high in the same cycle, the cell is ignored and a block being collected is dropped.
- If tuner t holds a complete block, or the decoder is still reading its buffer, the cell is ignored.
- A cell with block index 0 (the first FAC carrier of the first FAC symbol of the mode) starts a new block. It
  is stored as cell 0 and n becomes 1, whatever was being collected.
- Otherwise, while collecting, a cell that opens a symbol (``msc_carrier == fac_carrier(mode, symbol, 0)``) is
  checked against the table. If n differs from ``fac_base(mode, symbol)`` the block is dropped and the cell is
  ignored. In every other case the cell is stored as cell n and n is incremented, as long as n is below 65.
- While idle, every other FAC cell is ignored.

The check at the start of each symbol catches a symbol that the estimator did not put out. The block is complete
when its 65th cell has been stored, which is when the soft value of its last Q component is written (six
cycles after the cell, see below). An ``fs_restart[t]`` in any cycle drops a block of tuner t that is being
collected or that is complete and waiting. A block that the decoder has already taken is finished but not
reported, as given in the CRC and alarms section.

Soft values
-----------

Equalization multiplies the cell by the conjugate of its estimate. With the cell c = ci + j cq and the estimate
h = ei + j eq,

::

    re = ci * ei + cq * eq
    im = cq * ei - ci * eq

are exact 29-bit signed integers. The product is the equalized cell weighted by |h|^2, so it is already weighted
by the channel state, and ``msc_csi`` is not used. Each component becomes one soft value:

::

    shift = 10 + cfg_soft_shift
    soft  = min(7, max(-7, floor(x / 2^shift)))

with x = re for the first bit of the cell and x = im for the second. The division rounds toward minus infinity
(an arithmetic shift right). A soft value is a 4-bit two's complement number from -7 to +7, and -8 never occurs.
A positive value favours bit value 0, because the 4-QAM mapping sends 0 as +1. The offset of 10 places the useful
range of ``cfg_soft_shift`` around the 12-bit cells and 16-bit estimates that the estimator delivers. The value
of ``cfg_soft_shift`` is read three cycles after the cell for the I component and five cycles after it for the
Q component, so it should only be changed while no FAC cells are arriving.

Deinterleaving and storage
--------------------------

Cell j of a block carries the received bits 2j (I) and 2j + 1 (Q). Received bit i is coded bit
``fac_interleave(i)``, so the soft value of the I component of cell j is stored in slot ``fac_interleave(2j)`` of
the tuner's buffer and that of the Q component in slot ``fac_interleave(2j + 1)``. The buffer holds 130 slots of
4 bits per tuner, in coded-bit order. Coded bits are numbered in the order in which the transmitter sends them
before interleaving, trellis step by trellis step, B0 before B1. Since every block writes all 130 slots, a
complete block never contains a value from an earlier block.

Depuncturing
------------

The puncturing period is three trellis steps with five kept bits, so the decoder reads the buffer in groups of
five slots. Group m (slots 5m to 5m + 4) feeds trellis steps 3m, 3m + 1 and 3m + 2, which covers the 78 steps
with 26 groups. Every position that the pattern does not keep is an erasure with soft value 0.

.. list-table::
   :header-rows: 1

   * - step n mod 3
     - B0
     - B1
     - B2
     - B3
   * - 0
     - slot 5m
     - slot 5m + 1
     - erased
     - erased
   * - 1
     - slot 5m + 2
     - erased
     - erased
     - erased
   * - 2
     - slot 5m + 3
     - slot 5m + 4
     - erased
     - erased

The front end reads one group per cycle through a one-hot multiplexer over both buffers and registers it for
the decoder, so the buffer keeps its contents while it is read. The read runs one cycle ahead of the decoder.
With g the cycle in which the decoder takes the block (see the Viterbi decoder section), the group of step n is
read in cycle g+n, from the buffer of the tuner granted in that cycle when n = 0. The buffer is free again for
the next block of its tuner from cycle g+79.

Pipeline
--------

With a FAC cell on the stream in cycle c, the unit works as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - c
     - table lookups, collection rules, cell and estimate registered
   * - c+1
     - product ci*ei
   * - c+2
     - product cq*eq
   * - c+3
     - product cq*ei, soft value of the I component and its slot address
   * - c+4
     - I value written, product ci*eq
   * - c+5
     - soft value of the Q component and its slot address
   * - c+6
     - Q value written, block complete after the 65th cell
   * - c+7
     - earliest cycle in which the decoder can take the block

One multiplier forms the four products of a cell in turn. This needs FAC cells at least four cycles apart on
the stream. The FAC positions keep them at least 16 cycles apart, both within a symbol and across two bursts
that follow each other. Both tuners share one write port into the buffers, so two blocks never complete in the
same cycle.

Two blocks waiting
------------------

The decoder takes one block at a time. When it is idle it takes a complete block in the first cycle after
completion (c+7 above). When both tuners hold a complete block, it takes the one that completed first. The other
block waits in its buffer, where the tuner's next FAC cells cannot disturb it, and the decoder takes it in the
first cycle in which it is idle again. The Viterbi decoder section gives that cycle. A tuner whose block waits
ignores its own FAC cells until the decoder has read the block, which in practice never loses a block, because
two FAC blocks of one tuner are a frame apart.
