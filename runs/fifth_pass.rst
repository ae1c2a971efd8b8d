Fifth pass: partition setup, metal density, lane match and flat timing
======================================================================

This pass started from ``cluster-eco-4`` (OPEN on size and on -0.036 ns of setup) and ``top-eco-5`` (OPEN on the
global Activ and Metal2 density, on the partition's level and on the ``tool:`` row for the bond pads' TopMetal2). It
ends with two recorded full sign-off runs:

- ``cluster-eco-6`` (``5_7_eco``): SIGNOFF OPEN, 27 checks pass, open on size alone (72,188 cells against 51,000).
  Setup +0.022 ns, hold +0.003 ns (shift, fast), mutants 29 of 30, DRC, LVS and IR drop pass.
- ``top-eco-6`` (``5_7_eco`` at the top, with the partition of ``cluster-eco-6``): SIGNOFF OPEN, 28 checks pass, open
  on ``routing`` (the ``tool:`` row) and ``levels`` (the partition's size). DRC now passes with the density rules.
  Setup is met in both modes at all three corners, hold +0.051 ns, the measurement window +0.014 ns setup and
  +0.095 ns hold, IR drop 1.334% on VDD.

Top-layer item
--------------

``signoff run signoff/roseslug_trk.toml --only routing`` was run again on ``top-eco-5`` with signoff 1.6d. The
``top_layer`` item still fails on the same 54 ports, all of them on bond pads' TopMetal2, so the ``tool:`` row stays
and ``make signal-layers`` still stands in::

    fail top_layer: 54 nets above TopMetal1: core_clk on TopMetal2 at 2665.000 105.000 um, core_rst_n on TopMetal2
    at 2547.000 3656.000 um, l1_data[0] on TopMetal2 at 105.000 2260.000 um, ... and 49 more

Partition setup
---------------

In ``cluster-eco-4`` the two failing dump SRAM data pins sat behind a ``sg13g2_nor2_2`` that drove 201 fF at a 1.31 ns
slew and behind chains of ``sg13g2_buf_1`` fanout buffers at 0.5 to 0.65 ns each::

     3  201.3188    1.3098    1.2546    5.9503 ^ u_dump_writer/_4545_/Y (sg13g2_nor2_2)
     5   81.5137    0.5192    0.8112    6.7615 ^ u_dump_writer/fanout5910/X (sg13g2_buf_1)
     7  101.8585    0.6466    0.7144    7.4759 ^ u_dump_writer/fanout5909/X (sg13g2_buf_1)
     ...
                                      -0.0360   slack (VIOLATED)

Sizing alone had not reached them, because the round judged its gain by its own estimate and the rerouted nets took
it back. Round ``5_6_eco`` therefore applies the slow-driver step first, with a 0.6 ns slew limit on the worst path to
each failing endpoint: 6 drivers, 2 upsized and 4 given a buffer beside them, then 15 cells sized and 18 pin swaps to
0.1 ns of margin. Sign-off's slack check (``cluster-eco-5``, slack only) then read -0.010 ns at one new endpoint,
a correlator accumulator behind a ``sg13g2_o21ai_1`` driving 81 fF at a 1.23 ns slew. Round ``5_7_eco`` repeated
the same step (1 driver buffered, 7 cells sized, 12 pin swaps).

.. list-table::
   :header-rows: 1

   * - sign-off slack item
     - cluster-eco-4 (round 3)
     - cluster-eco-5 (round 4, slack only)
     - cluster-eco-6 (round 5)
   * - setup, slow, func
     - -0.036 ns, 2 endpoints
     - -0.010 ns, 1 endpoint
     - +0.022 ns
   * - hold, fast
     - +0.003 ns
     - +0.003 ns
     - +0.003 ns

Both rounds ended with no router violation and no antenna violation. The partition's timing views written after
round 5 hold the same lines as those of ``cluster-eco-4`` in another order, apart from the area figure, so the top's
timing against the partitions did not move.

Metal density
-------------

The top's kit density deck failed on the global Activ (34.29%) and Metal2 (32.53%) density. The partitions cover 61%
of the die, and their own densities were the cause (the kit's density deck on the partition's GDS of
``cluster-eco-4``):

.. list-table::
   :header-rows: 1

   * - layer
     - partition, cluster-eco-4
     - partition, after round 4
     - top, top-eco-5
     - top, own build before sign-off
   * - Activ
     - 32.94%
     - 35.17%
     - 34.29%
     - 36.04%
   * - Metal2
     - 29.48%
     - 34.93%
     - 32.53%
     - 36.82%
   * - Metal1
     - 39.37%
     - 42.23%
     -
     - 47.88%
   * - Metal4
     - 44.33%
     - 48.21%
     -
     - 56.11%
   * - Metal5
     - 47.41%
     - 52.24%
     -
     - 57.79%

Two changes made the difference:

- The rows were filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, and about 40% of the partition's row area
  is filler. The kit's ``sg13g2_fill_8`` and ``sg13g2_fill_4`` carry 36.7% and 34.3% Activ against 29.5% for
  ``sg13g2_fill_2``, and like it they hold no device. The routed rounds now place the widest filler first. At the top,
  ``5_7_eco`` left 68,834 ``sg13g2_fill_8`` and 18,357 ``sg13g2_fill_2`` where there had been 307,715 of the latter.
- Metal fill kept 0.5 um from wires and 0.6 um between tiles, with bars of no less than 4 um2. It now keeps 0.45 um
  (the fill rules ask 0.42 um) and adds bars down to 1.0 x 1.5 um. The partition's Metal2 fill went from 68,830 to
  134,078 tiles.

The partition columns after round 4 are an own measurement of drawn and fill shapes over the outline, not the deck.
The last column is the kit's density deck on the top's GDS built with the partition of round 4, which passed every
density rule, windows included. Metal4 and Metal5 now stand at 56% and 58% against a 60% ceiling.

Lane pad-to-flop match
----------------------

The requirements accept sample capture when each lane data pin's pad-to-flop delay lies within 1.0 ns of its lane
clock's. ``make lane-skew`` on ``top-eco-4`` found ``l1_data[1]`` rising 1.102 ns ahead of ``l1_rxclk`` at the slow
corner, and ``l1_data[0]`` 0.976 ns ahead; their pad outputs drove only short nets to the capture logic. Setup on
these inputs had 5.8 ns. Round ``5_7_eco`` at the top puts a ``sg13g2_dlygate4sd1_1`` after each of the two pads and
repairs no timing. ``make lane-skew`` on ``top-eco-6`` then passes at both corners:

.. list-table::
   :header-rows: 1

   * - pin, slow corner
     - top-eco-4
     - top-eco-6
   * - l1_data[1] rising
     - -1.102 ns
     - -0.720 ns
   * - l1_data[1] falling
     - -0.407 ns
     - +0.252 ns
   * - l1_data[0] rising
     - -0.976 ns
     - -0.655 ns
   * - l1_data[0] falling
     - -0.213 ns
     - +0.114 ns

The worst pin is now ``l1_data[7]`` rising at -0.874 ns, which the round did not touch.

The ``l1_rxclk`` skew of 0.761 ns (against 0.5 ns) comes from ``scan_lockup_1``. Its opening edge comes from the
pad's rising transition and reaches it at 0.798 ns, while the capture flops take the falling one at up to 1.559 ns
(slow corner). Most of the difference is the IO pad, which passes a falling edge more slowly than a rising one (0.327
against 0.070 ns at the fast corner). Delaying the latch's clock would use up the 0.135 ns of shift-mode hold at its
input, so it was left as it is.

Own checks
----------

``make checks`` on ``top-eco-6`` and ``cluster-eco-6``: lane pad-to-flop match, channel widths, signal layers,
electromigration and IR share (1.418% of 3% on VDD) pass. Flat timing, the clock trees (``core_clk`` skew 3.095 ns,
``l1_rxclk`` 0.761 ns) and utilization (55.9% and 29.5%) fail. The IR share part first failed because it ran while
the top's sign-off was still writing its report, and passed when run again after it.

Flat timing
-----------

``make flat-timing`` times the top with the partitions' own netlists and parasitics. Its sessions read only the top's
SDC, so every crossing inside a partition lost its bound and func setup read -10.04 ns. Each partition instance now
takes the path exceptions of the partition's own SDC for the mode, prefixed with its path. A query that matches
nothing on an instance, or a command other than the expected exceptions, fails the session. On the ``top-eco-4`` and
``cluster-eco-4`` views:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - -10.043 ns
     - -1.840 ns
     - -0.487 ns
     - -0.149 ns
   * - func, fast
     - -5.641 ns
     - met
     - -0.430 ns
     - -0.160 ns
   * - shift, slow
     - met
     - met
     - -0.487 ns
     - -0.487 ns
   * - shift, fast
     - met
     - met
     - -0.430 ns
     - -0.430 ns

On ``top-eco-6`` and ``cluster-eco-6`` the same check reads func setup -1.919 ns (slow) and met (fast), func hold
-0.149 ns (slow) and -0.160 ns (fast), and shift hold -0.489 ns (slow) and -0.431 ns (fast).

What remains are paths between the partitions and the top, which sign-off times against the partitions' Liberty
views and passes. The worst setup path runs from ``u_cluster3/u_result_skid/result_valid`` into the result intake's
``high_data``:

.. list-table::
   :header-rows: 1

   * - point on the path (slow)
     - top sign-off, views
     - flat
   * - partition's core_clk pin
     - 1.918 ns
     - about 1.8 ns
   * - result_valid leaving the partition
     - 5.387 ns (pin)
     - 6.77 ns (output buffer)
   * - intake data pin
     - 9.546 ns
     - 11.61 ns
   * - slack
     - +0.221 ns
     - -1.840 ns

Three effects add up. The partition's clock port net carries 234 fF inside the partition, while the view gives the
pin 32.5 fF, so at the top the last tree buffer drives far less than it does. In the flat session the first buffer
inside the partition then takes 0.76 ns against 0.26 ns in the partition's own run, and the partition's flops are
clocked at 4.99 ns against the top's 2.92 ns. Finally, the partition's output buffer drives the top's wire with a
slower edge than the view's table gives, and the top's first gate takes 1.26 ns against 0.62 ns. The hold misses
(-0.15 ns, top bias writer into partition port registers) come from the same skew.

Sign-off's hierarchical timing is therefore optimistic on these paths by up to about 2 ns. The fix needs a buffer at
the partition's clock port, views written with the top's clock edge at that pin, and a top clock tree balanced to the
partitions' insertion delay (the flat core_clk skew is 3.1 ns for the same reason). None of these fit in this pass,
and the miss is listed in ``signoff/pending``. In shift mode a scan link from the top's chain end into a partition's
first flop misses hold by 0.49 ns, and paths from ``ring_clk`` to ``core_clk`` inside the partitions read about
-0.20 ns at the fast corner, because the partition's shift SDC bounds none of them and the top's shift exception on
scan flops' data pins finds only the top's own flops.
