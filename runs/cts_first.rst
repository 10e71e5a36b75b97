First clock trees
=================

The first clock-tree run on the full-size placement (build/flow, ``make cts THREADS=8``). It decided the
tree settings and showed that the two trees needed balancing.

Set-up
------

- Leaf clusters of 7 registers (``CTS_CLUSTER_SIZE``), so that each SRAM clock pin hung on a leaf keeps that
  leaf within Liberty's fanout limit of 8. A buffer distance of 160 um and a skew bound of 0.15 ns.
- The eleven SRAM clock pins are taken off before the tree and hung afterwards on the leaf of the nearest
  register that shared their clock net.
- No timing repair inside the tree step. The constraints are read again once the tree stands, so that the
  port budgets count from the tree's mean arrival, and timing is repaired there against 8.474 ns with a
  hold margin of 0.1 ns at both corners.

What we saw
-----------

Both clocks got a tree, and no clock net was left without a buffer. The core tree is deep, because its
7,776 sinks are spread over the 2.7 mm die and every leaf drives 7 pins at most:

::

  [INFO CTS-0901]  Latency 2278.1 - 2396.8 ps, skew 118.7 ps, largest slew at a register 85.5 ps
  [INFO CTS-0901]  Latency 870.2 - 879.1 ps, skew 9.0 ps, largest slew at a register 43.3 ps   (axi_clk)
  [INFO RSZ-0032] Inserted 1029 hold buffers.
  [INFO LPN-0116] The worst path runs from scan_en to u_axi.read_word_address\[5\]$_DFFE_PP_/SCE, with slack -0.088.

The axi_clk registers were clocked about 1.5 ns before the core_clk registers at the slow corner, and the
worst setup path was a core-clocked input (``scan_en``) captured by axi_clk. Letting the short tree wait for
the long one with the tree builder's own option changed nothing.

============================  =========================  ==========================
Figure (8.474 ns, estimates)  After the tree              After repair
============================  =========================  ==========================
Setup WNS                     -0.149 ns                   -0.088 ns
Setup TNS                     -1.9 ns                     -0.433 ns
Hold WNS                      -1.076 ns                   +0.100 ns
============================  =========================  ==========================

Fix
---

A chain of buffers now goes ahead of the axi_clk tree in the post-tree step (``flow/cts_post.tcl``), added
one at a time until the mean arrivals of the two clocks agree at the slow corner by placement estimates.
See the third record for its effect.

Unchecked
---------

Nothing of sign-off was run on this layout. The picture below is of the tree step of run 5 (third record),
because later runs overwrote this one.

.. image:: images/cts.png
