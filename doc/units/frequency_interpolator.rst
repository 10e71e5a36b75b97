Frequency interpolator and CSI
==============================

The frequency interpolator (``sf_freq_interp``) forms the channel estimate H of every cell from FI_TAPS
time-interpolated grid values and derives its 8-bit CSI. One datapath serves both tuners. It works on one cell
per cycle at most, a fixed number of cycles after the cell entered, so cells of different tuners never meet.
Each tuner's mode, Kmax - Kmin and the offset of carrier 0 are latched at the first cell of its burst, as the
cell store section describes.

Window
------

Each tuner has a window register of FI_TAPS values W[0] to W[FI_TAPS-1]. A new value T(n, j) from the
tuner's time interpolation shifts in at W[0], and the oldest falls out. Let H = floor(FI_TAPS / 2). For a
cell k with grid carriers g(i) <= k < g(i+1), the window holds W[m] = T(g(i + H - m)), so it reaches at most
H grid steps above k. Near the upper band edge there is no grid carrier above Kmax to shift in, and the window
stays at W[m] = T(g(N - 1 - m)), where N is the number of grid carriers of the burst.

The position of the cell is given by f = (k - g(i)) / x, which is 0, 1/4, 1/2 or 3/4. A cell with f = 0 is
a grid carrier and takes its own value. The other cells use a Lagrange interpolator over the window, which
becomes shorter at the band edges instead of shifting. The regions are:

- lower edge, i = 0,
- upper edge, i = N - 2 with f > 0, and i = N - 1 (k = Kmax),
- normal, every other cell.

Coefficients
------------

Coefficients are 9-bit signed integers in units of 1/128, listed in window order W[0], W[1], .... They are
exact for the Lagrange polynomials at these fractions.

FI_TAPS = 4 (cubic, with quadratic edges):

.. list-table::
   :header-rows: 1

   * - case
     - f = 0
     - f = 1/4
     - f = 1/2
     - f = 3/4
   * - normal
     - 0, 0, 128, 0
     - -5, 35, 105, -7
     - -8, 72, 72, -8
     - -7, 105, 35, -5
   * - lower edge
     - 0, 0, 128, 0
     - -12, 56, 84, 0
     - -16, 96, 48, 0
     - -12, 120, 20, 0
   * - i = N - 2
     - 0, 128, 0, 0
     - 20, 120, -12, 0
     - 48, 96, -16, 0
     - 84, 56, -12, 0
   * - k = Kmax
     - 128, 0, 0, 0
     -
     -
     -

FI_TAPS = 3 (quadratic, with linear lower edge):

.. list-table::
   :header-rows: 1

   * - case
     - f = 0
     - f = 1/4
     - f = 1/2
     - f = 3/4
   * - normal, i = N - 2
     - 0, 128, 0
     - 20, 120, -12
     - 48, 96, -16
     - 84, 56, -12
   * - lower edge
     - 0, 128, 0
     - 32, 96, 0
     - 64, 64, 0
     - 96, 32, 0
   * - k = Kmax
     - 128, 0, 0
     -
     -
     -

FI_TAPS = 2 (linear):

.. list-table::
   :header-rows: 1

   * - case
     - f = 0
     - f = 1/4
     - f = 1/2
     - f = 3/4
   * - every i < N - 1
     - 0, 128
     - 32, 96
     - 64, 64
     - 96, 32
   * - k = Kmax
     - 128, 0
     -
     -
     -

Carrier 0 in mode D is unused, so its grid value is never a pilot. Its estimate is the mean of its neighbours,
with coefficients 0, 64, 0, 64 (four taps) or 64, 0, 64 (three taps), and with two taps it takes the carrier
above, 128, 0. Mode D has every carrier on the grid, so its other cells always have f = 0.

Multiply-accumulate
-------------------

  acc = sum over m of c[m] W[m],   H = (acc + 64) >> 7

I and Q are computed alike with the same coefficients. A window value whose coefficient is 0 is forced to 0
before the multiply, so that no output depends on a stale or unwritten value. The products are 25 bits and
the sum 27 bits. The largest coefficient magnitude sum is 160/128, so ``|H|`` <= 1.25 x 16,385 < 2^15 and H needs
no saturation. The MAC, with the rounding constant in its adder tree, is one pipeline stage.

CSI
---

  csi = min(255, (H_I^2 + H_Q^2) >> (2 cfg_csi_shift))

The squares are summed in the stage after the MAC, and the shift and saturation are done in the output stage.
``cfg_csi_shift`` is read in the output stage of each cell. The CSI saturates at 255 from about
``|H|`` = 16 x 2^cfg_csi_shift.
