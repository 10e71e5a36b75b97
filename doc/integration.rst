Integration notes
=================

These notes list what the chip must provide for the block to work as signed off, and what the block leaves to the
chip.

Clocks
------

- ``core_clk`` and ``axi_clk`` come from the same PLL, with ``axi_clk`` at half the core frequency and every
  other core rising edge on an AXI rising edge.
- The clock ports enter on opposite edges (``core_clk`` on the south edge, ``axi_clk`` on the north edge). The
  skew between the two ports must stay within 100 ps in both directions. Sign-off adds 100 ps to the
  inter-clock setup and hold uncertainty, so a larger skew is not covered.
- Port budgets count from the mean clock arrival at the block's registers, which the chip's clock tree must
  balance against its own registers at the other end of each path.

Resets
------

- ``core_rst_n`` and ``axi_rst_n`` are asserted asynchronously by the chip and sampled by a three-flop
  synchronizer in each domain. Each must be held low for at least four cycles of its own clock, with the clock
  running. A reset without a running clock takes effect only when the clock starts.
- Either domain can be reset alone. The interface specification gives the behaviour of each case.

Streams
-------

- The FFT must keep its contract: one symbol of one tuner per burst, every carrier from Kmin to Kmax in
  ascending order, one cell every two core cycles without gaps, and at least 32 cycles between two bursts of
  the same tuner. A burst that breaks the contract restarts that tuner's estimator.
- The correction words are registered at the west edge. Their output budget is 55% of the period, because the
  front end sits across the die.

Power
-----

- The block's supply pins are its vertical TopMetal1 straps (3.6 um wide, VDD at x = 76.86 + 75.6 k um and
  VSS at x = 39.06 + 75.6 k um). TopMetal2 stays with the chip.
- The chip's TopMetal2 rails must run west to east with one rail of each supply every 151.2 um, VDD at
  y = 75.6 + 151.2 k um and VSS at y = 151.2 + 151.2 k um in block coordinates, and vias at every crossing
  with a strap of the same net. The block was signed off with its IR drop fed at these crossings only.
- The static IR drop limit of 3% per rail is the block's own share.

Test
----

- Full scan with 16 chains at 25 MHz, ``scan_en`` and ``test_mode`` high during shift. Memory test is not part of
  this block: the SRAMs' BIST ports are tied off, and scan does not reach inside the macros.
