Viterbi decoder
===============

The Viterbi decoder (``sf_viterbi``, with ``sf_acs_array`` and ``sf_traceback``) decodes one FAC block at a time
over the 64-state trellis of the rate 1/4, constraint length 7 mother code. It computes branch metrics from the
depunctured soft values, runs 64 add-compare-select (ACS) units at one trellis step per cycle, writes the 64
decisions of every step to the ``vit`` memory, and traces back from state 0 after the tail. The 72 decoded bits
go to the CRC and alarm unit.

Trellis
-------

The state holds the six previous encoder input bits, the newest in bit 5. At step n the input bit a(n) moves the
encoder from state p to

::

    s = {a(n), p[5:1]}

so the two predecessors of state s are p0 = {s[4:0], 0} and p1 = {s[4:0], 1}, and the input bit is s[5]. The
mother-code output b of the transition from p with input u is the parity of ``CODE_GENERATOR_b & {u, p}``, where
bit 6 of the 7-bit generator taps u and bit 0 taps p[0], the oldest bit. The two transitions into a state have
complementary outputs, because every generator taps both the newest and the oldest bit.

Branch metrics
--------------

The soft values s0 to s3 of step n come from the front end's read register as given in the FAC front end
section, with 0 at an erased position. The branch metric of the output word (c0, c1, c2, c3) is a distance, smaller for the more
likely word:

::

    bm = sum over the kept outputs b of (c_b == 0 ? 7 - s_b : 7 + s_b)

Erased outputs add nothing. Each term lies from 0 to 14 and a step keeps at most two outputs, so a branch metric
is a 5-bit unsigned number from 0 to 28. The branch metrics of a step are registered one cycle before the ACS
uses them.

Add, compare, select
--------------------

For each state s, with the path metrics pm of the previous step,

::

    cand0 = (pm[p0] + bm(p0 -> s)) mod 512
    cand1 = (pm[p1] + bm(p1 -> s)) mod 512
    d(s)  = (n >= 6) and ((cand1 - cand0) mod 512 >= 256)
    pm'[s] = d(s) ? cand1 : cand0

Path metrics are 9-bit unsigned numbers that wrap. The compare reads the difference of two candidates as a 9-bit
two's complement number, so the lower of two candidates wins as long as they differ by less than 256. Any state
can be reached from any other in six steps, and six steps add at most 4 x 28 + 2 x 14 = 140, so the path metrics
of one step never spread by more than 140, and two candidates never differ by more than 140 + 28 = 168. No
normalization is needed. On equal candidates the predecessor p0 wins (d = 0).

In the first six steps of a block (n = 0 to 5) every decision is forced to 0. Tracing these decisions back from
any state leads to state 0 at the start of the block, which is where the encoder starts. All path metrics after
step 5 therefore carry the same offset, the metric of state 0 when the block began. The path metrics are set to
0 by reset and are not cleared between blocks, because no decision depends on that offset. A model may start
every block from zero path metrics and obtains the same decisions.

The path metrics and the decision register are clocked through a clock gate that is open only in the cycles of
a trellis step and while reset is high, so the array is idle between blocks. The gate is held open in scan
shift by ``scan_en``. The loop from a path-metric register through the 9-bit adder, the 9-bit compare and the
select back to the register is the critical path of the unit. Synthesized alone for the slow corner, it takes
5.7 ns with the 5% derate and no wire load, an estimate before placement that leaves 2.2 ns at 8.474 ns.

Decision memory
---------------

Bit s of the decision word of step n is d(s). It is written to ``vit`` address ``{t, n[6:0]}`` for tuner t, so
each tuner uses words 0 to 77 of its own 128-word half. Every traceback reads only words that its own block
wrote, so no output depends on the memory contents after reset.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - port
     - dir
     - use
   * - ``vit_en``
     - out
     - access in this cycle, low when idle and during reset
   * - ``vit_we``
     - out
     - write (decisions) or read (traceback)
   * - ``vit_addr[7:0]``
     - out
     - ``{tuner, step}``
   * - ``vit_wdata[63:0]``
     - out
     - decisions of one step, bit s for state s
   * - ``vit_rdata[63:0]``
     - in
     - registered read data, usable two cycles after the read

Traceback
---------

The traceback starts in state x = 0 after step 77 and reads the decision words of steps 77 down to 0, one per
cycle. With the word D of step n,

::

    a(n) = x[5]
    x    = {x[4:0], D[x]}

The read data is the wrapper's register, and the state select (a 64 to 1 multiplexer) works on that register, so
no logic follows the memory in the cycle of its access. The block bits are a(0) to a(71), and a(72) to a(77) are
the tail. The traceback passes them on as a 72-bit word w with w[71 - n] = a(n), so the first bit of the block
is bit 71.

Schedule
--------

The decoder takes a block in cycle g (c+7 of the front end section at the earliest).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cycle
     - step
   * - g+n, n = 0 to 77
     - read of buffer group n / 3 into the front end's register
   * - g+1+n
     - branch metrics of step n
   * - g+2+n
     - ACS step n
   * - g+3+n
     - write of the decisions of step n
   * - g+81+k, k = 0 to 77
     - read of the decisions of step 77 - k
   * - g+83+k
     - traceback step of step 77 - k
   * - g+161
     - descrambling and CRC check
   * - g+162
     - ``fac_valid``

The decoder is idle again from cycle g+161, so a waiting block is taken in cycle g+161 and its ``fac_valid``
follows 161 cycles after the first. With an idle decoder, ``fac_valid`` rises 169 cycles after the cycle in
which the block's last FAC cell is on the estimator's output stream.
