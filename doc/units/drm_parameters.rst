DRM parameters
==============

The block decodes robustness modes A to D of the DRM system at a sample rate of
48 kHz. Every unit takes the mode constants, pilot positions, pilot phases and FAC
coding rules from one place. We keep them typed in ``model/drm_tables.py``, and
``model/gen_rtl_tables.py`` writes the RTL package ``rtl/sf_drm_pkg.sv`` from that
module, so the model and the RTL never hold separate copies. The mode timing,
frame length, pilot grid and carrier ranges already in ``rtl/sf_pkg.sv`` agree with
the tables below.

The reference is ETSI ES 201 980, Digital Radio Mondiale (DRM); System
Specification, V4.1.1. We cite it as "ES 201 980" with its clause. Clause numbers
marked with an asterisk are our best reading of the document's structure and have
not been checked against its text.

Sources and confidence
----------------------

We could not read the tables of ES 201 980 itself. Every value below was checked
against two public implementations, the Dream receiver and the gr-drm transmitter.
The gr-drm pilot and FAC position tables are taken from Dream, so the two are not
independent there, while their CRC, scrambler, puncturing and interleaver code is
written separately. A third receiver, the SDR-J DRM receiver, holds its own copy
of the time references, the gain-reference constants and the FAC coding. It agrees
with both except for two mode D entries of W1024 that break the structure described
below.

Where a value can also be derived from physics or from another table, the
self-check of ``model/drm_tables.py`` derives it and compares:

- the guard lengths from Tg/Tu, and a frame length of 400 ms in every mode,
- the frequency pilots at 750, 2250 and 3000 Hz,
- the odd-symbol phase rule of the frequency pilots from the phase advance over one
  guard interval,
- equal phases for a frequency pilot and the time reference on the same carrier,
- no FAC cell on any reference cell and every FAC cell inside every carrier range,
- the boosted gain references at the first two and last two grid carriers,
- every W1024 entry a whole multiple of 1024/9, 1024/2, 1024/11 and 1024/14 in modes
  A to D (rounded), which catches a mistyped entry,
- the CRC-8 check value of the SAE J1850 CRC, which uses the same polynomial, preset
  and inversion,
- the first 16 bits of the energy-dispersal sequence (0000 0111 1011 1110).

Any value that is "not confirmed against the standard's table" is listed at the end
of this section.

OFDM symbol and frame
---------------------

ES 201 980, clause 8.1* (numerical values of the OFDM parameters) and clause 8.3*
(carrier numbers and unused carriers).

.. list-table::
   :header-rows: 1

   * - Mode
     - Tu (samples)
     - Tg (samples)
     - Tg/Tu
     - Symbols per frame
     - Unused carriers
   * - A
     - 1152
     - 128
     - 1/9
     - 15
     - -1, 0, 1
   * - B
     - 1024
     - 256
     - 1/4
     - 15
     - 0
   * - C
     - 704
     - 256
     - 4/11
     - 20
     - 0
   * - D
     - 448
     - 352
     - 11/14
     - 24
     - 0

Unused carriers carry nothing, even where a pilot pattern would place a reference
on them. This matters in mode D only, where the gain-reference pattern reaches
carrier 0 in symbols with s mod 3 = 2. The estimator must interpolate across it.

Carrier range by spectrum occupancy (Kmin to Kmax, inclusive):

.. list-table::
   :header-rows: 1

   * - Mode
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - A
     - 2 to 102
     - 2 to 114
     - -102 to 102
     - -114 to 114
     - -98 to 314
     - -110 to 350
   * - B
     - 1 to 91
     - 1 to 103
     - -91 to 91
     - -103 to 103
     - -87 to 279
     - -99 to 311
   * - C
     - not defined
     - not defined
     - not defined
     - -69 to 69
     - not defined
     - -67 to 213
   * - D
     - not defined
     - not defined
     - not defined
     - -44 to 44
     - not defined
     - -43 to 135

The model raises an error on an undefined occupancy. In the RTL every lookup by
occupancy (``carrier_min`` and ``carrier_max`` of ``sf_pkg``, ``gain_boosted`` of
``sf_drm_pkg``) maps the undefined ones to occupancy 3, which is a design choice of
this block, not of the standard.

Frequency references
--------------------

ES 201 980, clause 8.4.2*. Three carriers in every symbol carry a reference of
amplitude sqrt(2). The phase is given in 1024ths of a turn.

.. list-table::
   :header-rows: 1

   * - Mode
     - Carriers
     - Phase (1024ths)
   * - A
     - 18, 54, 72
     - 205, 836, 215
   * - B
     - 16, 48, 64
     - 331, 651, 555
   * - C
     - 11, 33, 44
     - 214, 392, 242
   * - D
     - 7, 21, 28
     - 788, 1014, 332

In mode D the phase of carriers 7 and 21 is increased by 512 in odd symbols, and
carrier 28 keeps its phase. No other mode has a symbol-dependent rule. The reason
is that a pilot of carrier k turns by k Tg/Tu cycles during a guard interval, which
is a whole number for every pilot except carriers 7 and 21 in mode D (5.5 and 16.5),
so those two must flip to stay one continuous tone. The tracker that compares
pilots of successive symbols must remove the flip.

Time references
---------------

ES 201 980, clause 8.4.3*. Symbol 0 of every frame carries these cells with
amplitude sqrt(2). The list includes the frequency pilots of that symbol, with the
same phase.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Mode
     - Cells
     - Carrier / phase in 1024ths
   * - A
     - 21
     - 17/973, 18/205, 19/717, 21/264, 28/357, 29/357, 32/952, 33/440, 39/856, 40/88, 41/88, 53/68, 54/836, 55/836, 56/836, 60/1008, 61/1008, 63/752, 71/215, 72/215, 73/727
   * - B
     - 19
     - 14/304, 16/331, 18/108, 20/620, 24/192, 26/704, 32/44, 36/432, 42/588, 44/844, 48/651, 49/651, 50/651, 54/460, 56/460, 62/944, 64/555, 66/940, 68/428
   * - C
     - 19
     - 8/722, 10/466, 11/214, 12/214, 14/479, 16/516, 18/260, 22/577, 24/662, 28/3, 30/771, 32/392, 33/392, 36/37, 38/37, 42/474, 44/242, 45/242, 46/754
   * - D
     - 21
     - 5/636, 6/124, 7/788, 8/788, 9/200, 11/688, 12/152, 14/920, 15/920, 17/644, 18/388, 20/652, 21/1014, 23/176, 24/176, 26/752, 27/496, 28/332, 29/432, 30/964, 32/452

Gain references
---------------

ES 201 980, clause 8.4.4.1 (positions) and 8.4.4.3 (phases). In symbol s of the
frame, the gain references sit on the carriers

  k = k0 + x (s mod y) + x y p,   for every integer p with Kmin <= k <= Kmax

and carry the phase

  theta_1024[s, k] = (4 Z256[n, m] + p W1024[n, m] + p^2 (1 + s) Q1024) mod 1024

with n = s mod y and m = floor(s / y). The term p can be negative, and the result is
the non-negative remainder. The grid spacing x and the pilot period y are the
values in ``sf_pkg`` (grid_spacing and pilot_period).

.. list-table::
   :header-rows: 1

   * - Mode
     - x
     - y
     - k0
     - Q1024
     - Gain references per symbol (spacing x y)
   * - A
     - 4
     - 5
     - 2
     - 36
     - every 20th carrier
   * - B
     - 2
     - 3
     - 1
     - 12
     - every 6th carrier
   * - C
     - 2
     - 2
     - 1
     - 12
     - every 4th carrier
   * - D
     - 1
     - 3
     - 1
     - 14
     - every 3rd carrier

The matrices have y rows (n) and Ns / y columns (m). Rows are separated by bars.
Every W1024 entry is 1024 j / d rounded, for an integer j and d = 9, 2, 11 and 14 in
modes A to D.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - Mode
     - W1024[n, m]
     - Z256[n, m]
   * - A
     - 228 341 455 | 455 569 683 | 683 796 910 | 910 0 114 | 114 228 341
     - 0 81 248 | 18 106 106 | 122 116 31 | 129 129 39 | 33 32 111
   * - B
     - 512 0 512 0 512 | 0 512 0 512 0 | 512 0 512 0 512
     - 0 57 164 64 12 | 168 255 161 106 118 | 25 232 132 233 38
   * - C
     - 465 372 279 186 93 0 931 838 745 652 | 931 838 745 652 559 465 372 279 186 93
     - 0 76 29 76 9 190 161 248 33 108 | 179 178 83 253 127 105 101 198 250 145
   * - D
     - 366 439 512 585 658 731 805 878 | 731 805 878 951 0 73 146 219 | 73 146 219 293 366 439 512 585
     - 0 240 17 60 220 38 151 101 | 110 7 78 82 175 150 106 25 | 165 7 252 124 253 177 197 142

Amplitude and precedence (ES 201 980, clause 8.4.4.2* and 8.4.4.3):

- A gain reference has amplitude sqrt(2), the same as every other reference cell.
- The gain references on the carriers Kmin, Kmin + x, Kmax - x and Kmax of the
  occupancy in use have amplitude 2. They exist only in the symbols where the
  pattern reaches those carriers. In mode A at occupancy 3, for example, these are
  carriers -114, -110, 110 and 114.
- Where a gain reference falls on a frequency or time reference, the phase of the
  frequency or time reference applies. In symbol 0 this happens in mode B at
  carrier 49, in mode C at carriers 33 and 45, and in mode D at carriers 7 and 28.
  The estimator divides by the known value of the cell either way.

Known neighbour pairs of symbol 0
---------------------------------

The time-reference correlator multiplies each cell by the conjugate of its lower
neighbour, so it can only use carriers k where both k - 1 and k carry a known value
in symbol 0. We count time, frequency and gain references. The table gives, for
every such pair, the upper carrier k and the expected phase step theta(k) -
theta(k - 1) mod 1024. Mode B has only two pairs of time references alone (49 and
50), too few to find frame start and integer offset, and the gain references of
symbol 0 raise that to 16. The pairs are the same in every occupancy of a mode.

The table below is generated by ``python3 model/drm_tables.py --pairs-rst``, and
``python3 model/gen_rtl_tables.py --check`` fails when it differs from the model.
The RTL functions known_pair_count, known_pair_carrier and known_pair_step in
``sf_drm_pkg`` hold the same data in this order.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Mode
     - Pairs
     - Upper carrier k / phase step in 1024ths
   * - A
     - 16
     - 18/256, 19/512, 22/0, 29/0, 33/512, 40/256, 41/0, 42/512, 54/768, 55/0, 56/0, 61/0, 62/0, 63/768, 72/0, 73/512
   * - B
     - 16
     - 14/256, 19/512, 20/0, 25/0, 26/512, 32/256, 37/0, 43/512, 44/768, 49/0, 50/0, 55/0, 56/0, 62/768, 67/0, 68/512
   * - C
     - 18
     - 9/256, 10/512, 11/772, 12/0, 13/265, 14/0, 17/512, 18/256, 22/0, 25/512, 29/768, 30/0, 33/0, 37/0, 38/0, 42/768, 45/0, 46/512
   * - D
     - 28
     - 5/256, 6/512, 7/664, 8/0, 9/436, 10/0, 11/488, 12/488, 13/512, 14/256, 15/0, 16/236, 17/512, 18/768, 19/264, 20/0, 21/362, 22/186, 23/0, 24/0, 25/576, 26/0, 27/768, 28/860, 29/100, 30/532, 31/0, 32/512

FAC cells
---------

ES 201 980, clause 8.5.2*. Every frame carries one FAC block of 65 cells in modes A
to D. The cells are mapped in order of symbol and, within a symbol, of ascending
carrier, so cell j of the block takes coded bits 2j and 2j + 1. No FAC cell falls on
a reference cell or outside the narrowest carrier range of its mode. The RTL package
gives fac_count and fac_base (the block index of the first cell) per symbol,
fac_carrier and is_fac_cell.

.. list-table::
   :header-rows: 1

   * - Symbol
     - A
     - B
     - C
     - D
   * - 2
     - 26, 46, 66, 86
     - 13, 25, 43, 55, 67
     - 
     - 
   * - 3
     - 10, 30, 50, 70, 90
     - 15, 27, 45, 57, 69
     - 9, 21, 45, 57
     - 9, 18, 27
   * - 4
     - 14, 22, 34, 62, 74, 94
     - 17, 29, 47, 59, 71
     - 23, 35, 47
     - 10, 19
   * - 5
     - 26, 38, 58, 66, 78
     - 19, 31, 49, 61, 73
     - 13, 25, 37, 49
     - 11, 20, 29
   * - 6
     - 22, 30, 42, 62, 70, 82
     - 9, 21, 33, 51, 63, 75
     - 15, 27, 39, 51
     - 12, 30
   * - 7
     - 26, 34, 46, 66, 74, 86
     - 11, 23, 35, 53, 65, 77
     - 5, 17, 29, 41, 53
     - 13, 22, 31
   * - 8
     - 10, 30, 38, 50, 58, 70, 78, 90
     - 13, 25, 37, 55, 67, 79
     - 7, 19, 31, 43, 55
     - 5, 14, 23, 32
   * - 9
     - 14, 22, 34, 42, 62, 74, 82, 94
     - 15, 27, 39, 57, 69, 81
     - 9, 21, 45, 57
     - 6, 15, 24, 33
   * - 10
     - 26, 38, 46, 66, 86
     - 17, 29, 41, 59, 71, 83
     - 23, 35, 47
     - 16, 25, 34
   * - 11
     - 10, 30, 50, 70, 90
     - 19, 31, 43, 61, 73
     - 13, 25, 37, 49
     - 8, 17, 26, 35
   * - 12
     - 14, 34, 74, 94
     - 21, 33, 45, 63, 75
     - 15, 27, 39, 51
     - 9, 18, 27, 36
   * - 13
     - 38, 58, 78
     - 23, 35, 47, 65, 77
     - 5, 17, 29, 41, 53
     - 10, 19, 37
   * - 14
     - 
     - 
     - 7, 19, 31, 43, 55
     - 11, 20, 29
   * - 15
     - 
     - 
     - 9, 21, 45, 57
     - 12, 30
   * - 16
     - 
     - 
     - 23, 35, 47
     - 13, 22, 31
   * - 17
     - 
     - 
     - 13, 25, 37, 49
     - 5, 14, 23, 32
   * - 18
     - 
     - 
     - 15, 27, 39, 51
     - 6, 15, 24, 33
   * - 19
     - 
     - 
     - 
     - 16, 25, 34
   * - 20
     - 
     - 
     - 
     - 8, 17, 26, 35
   * - 21
     - 
     - 
     - 
     - 9, 18, 27, 36
   * - 22
     - 
     - 
     - 
     - 10, 19, 37

FAC channel coding
------------------

The transmitter builds and codes a FAC block in this order, and the decoder undoes
it in reverse.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Rule
   * - Block (clause 6.3)
     - 72 bits: 20 bits of channel parameters, 44 bits of service parameters and
       an 8-bit CRC. The first bit of the block is sent first.
   * - CRC (Annex D*)
     - Polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x1D), register preset to all ones,
       computed over the 64 data bits in transmission order, most significant
       register bit first, and inverted. The register bit of x^7 is sent first.
   * - Energy dispersal (clause 7.2.2)
     - The 72 bits, CRC included, are XORed with the sequence of x^9 + x^5 + 1. The
       nine register stages are set to ones at the start of every FAC block. The
       sequence starts 0000 0111 1011 1110.
   * - Mother code (clause 7.3.2*)
     - Rate 1/4, constraint length 7, generators 133, 171, 145 and 133 (octal) for
       the outputs B0 to B3. The most significant octal bit taps the newest bit.
       Six zero tail bits return the encoder to state 0, so the trellis has 78
       steps. V4.1.1 extends the mother code to rate 1/6 for mode E, and the FAC of
       modes A to D uses B0 and B1 only.
   * - Puncturing (clause 7.3.2* and 7.5.3*)
     - Rate 3/5 with a period of three steps. B0 is kept in all three steps, B1 in
       steps 0 and 2, B2 and B3 never. The kept bits of a step are sent in the
       order B0, B1. The tail steps continue the same pattern, with no special tail
       pattern for the FAC, which gives 26 x 5 = 130 bits.
   * - Bit interleaving (clause 7.3.3)
     - The FAC uses the bit interleaver with t0 = 21 over 130 bits. With s = 256
       and q = s/4 - 1 = 63, Pi(0) = 0 and Pi(i) = (21 Pi(i-1) + 63) mod 256, where
       values of 130 or more are skipped by applying the rule again. Sent bit i is
       coded bit Pi(i). The table is fac_interleave in ``sf_drm_pkg``.
   * - 4-QAM (clause 7.4*)
     - Sent bits 2j and 2j + 1 go to I and Q of cell j. Bit value 0 gives +1/sqrt(2),
       bit value 1 gives -1/sqrt(2).

The decoder therefore deinterleaves the 130 soft bits, inserts erasures for B1 in
step phase 1 and for B2 and B3 always, runs the 64-state trellis over 78 steps
ending in state 0, removes the energy dispersal from the 72 decoded bits and checks
the CRC.

Not confirmed against the standard's table
------------------------------------------

No value in this section was read from the text of ES 201 980, so strictly every
one of them is not confirmed against the standard's table. They differ in how well
they are backed:

- Confirmed by three implementations and by a derived check: the mode timing, the
  frame length, the frequency pilots with their phase rule.
- Confirmed by three implementations: the generator polynomials, the FAC rate 3/5
  pattern with its tail, the FAC interleaver with t0 = 21, the time-reference
  phases, the Z256 matrices, the Q1024 values, the gain-reference positions and
  phase formula, the boosted carriers.
- Confirmed by two independently written implementations: the CRC-8 preset,
  inversion and bit order (the polynomial by three), the energy-dispersal sequence,
  the 4-QAM mapping, the 72-bit block of 64 data bits and CRC.
- Confirmed by two implementations and the structure check: the W1024 matrices.
- Backed by one table lineage only (gr-drm takes it from Dream): the FAC cell
  positions. A wrong FAC carrier that lands on another data cell would not be
  caught by the self-check.
- The clause numbers marked with an asterisk.
