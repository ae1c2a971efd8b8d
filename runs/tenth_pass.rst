Tenth pass: a balanced core_clk tree
====================================

The whole-chip ``core_clk`` skew had stood at 2.076 ns against 0.7 ns since the first routed top (``make clock-tree``
on ``top-rebuild-3`` and ``cluster-rebuild-1``). This pass took the tree apart by where its sinks sit, balanced the
partition's tree in the flow, sized the partition for the growth that its routed database had shown, and rebuilt the
partition to sign-off (run ``cluster-balance-1``). The top was not rebuilt in this pass.

Where the skew came from
------------------------

We read every ``core_clk`` clock pin's arrival in one-corner sessions: the partition on its own final database with
sign-off's parasitics, the top on sign-off's session of ``top-rebuild-3``, and the flat figures from
``make clock-tree``. Slow corner:

.. list-table::
   :header-rows: 1

   * - sinks
     - earliest (ns)
     - latest (ns)
     - cause
   * - partition registers, from the partition's clock pin
     - 2.613
     - 3.178
     - the registers behind clock gate copies (accumulators, shadows) arrive last: the tree builder balances each
       gated branch on its own, and the gate and its branch come on top
   * - the four partitions' registers, flat from the pad
     - 4.122
     - 4.984
     - the spread above and 0.3 ns between the partitions' clock pins
   * - the top's estimator SRAM, flat
     - 3.500
     -
     - clocked early by ECO for its read path: 5.47 ns from clock to ``A_DOUT`` and a ``sg13g2_nand2_2`` that takes
       1.29 ns on the long output wire
   * - the top's intake registers, flat
     -
     - 5.414
     - clocked late by ECO rounds ``5_14_eco`` and ``5_16_eco`` for the intake's 32-bit subtraction
   * - the top's lockup latches into the partitions, flat
     -
     - 5.576
     - opened by the falling edge, on a branch of their own

The top's other registers lie within 0.16 ns of each other (4.797 to 4.953 ns from the clock's source, 5th to 95th
percentile). So the partition's own tree sets a floor of about 0.9 ns flat, and the top's useful skew adds the rest.

The partition's tree
--------------------

``flow/common/clock_gates.tcl`` now balances a clock after the tree is built (``balance_clock_tree``, called from
``flow/common/cts.tcl`` for each clock in ``CTS_BALANCE_CLOCKS``). It reads every register's arrival at the slow
corner, finds the latest one below each load pin of the tree, and walks the tree from its root. Where a whole branch
arrives early it puts a chain of ``sg13g2_buf_4`` cells at the branch's root, one for each 0.12 ns it lacks, and goes
on into the branch with that much less to find. A second pass takes up what the first misjudged. Registers behind an
inverter and latches that open on a falling gate count from the edge that launches them.

Trials on the placed partition of ``cluster-rebuild-1``, with the tree built as recorded and the chains added
(placement estimates, from the partition's clock pin):

.. list-table::
   :header-rows: 1

   * - trial
     - chains
     - spread, slow (ns)
     - spread, fast (ns)
     - median, slow (ns)
   * - tree as recorded
     - none
     - 0.594
     - 0.286
     - 3.098
   * - ``sg13g2_buf_2`` at 0.10 ns, two passes
     - 1,118 cells
     - 0.286
     - 0.209
     - 3.618
   * - ``sg13g2_buf_4`` at 0.12 ns, two passes
     - 642 cells
     - 0.190
     - 0.165
     - 3.463
   * - ``sg13g2_buf_4`` at 0.18 and 0.12 ns, then ``sg13g2_buf_2`` at 0.08 ns
     - 1,109 cells
     - 0.248
     - 0.172
     - 3.428

A ``sg13g2_buf_2`` in front of a ``sg13g2_buf_16`` slows that buffer's edge as well, so the first trial overshot its
target by 0.17 ns, while the ``sg13g2_buf_4`` chains overshot least. The flow uses those.

The partition's outline
-----------------------

The outline had been sized for 53% with 15% growth from the synthesized cells and scan flops to the final ones. The
routed ``cluster-rebuild-1`` grew by 22.2% (1,206,182 to 1,474,091 um2) and ended at 55.9%. With the chains' 0.5% more
the growth is now 1.23, which gives an outline of 2,217.12 x 1,451.52 um (2,158.08 x 1,406.16 um before) and a chip
core 4,555 um wide.

The rebuilt partition
---------------------

The partition was built from synthesis with the Makefile's four threads, the tree and outline of commit ``0a8891d``
and the ECO rounds as committed at ``f6e9f27``. Its synthesized netlist is the same as before.

.. list-table::
   :header-rows: 1

   * - stage
     - ``cluster-rebuild-1``
     - ``cluster-balance-1``
   * - chains added by the tree's balance
     -
     - 886 ``sg13g2_buf_4``
   * - ``core_clk`` spread at global route, slow and fast (ns)
     - 0.556
     - 0.261 and 0.122
   * - median ``core_clk`` arrival at global route, slow (ns)
     - 2.915
     - 3.210
   * - setup WNS at global route, slow (flow's estimate, ns)
     - -0.093
     - -0.134
   * - global route overflow
     - 0
     - 0
   * - setup WNS after detailed routing (flow's estimate, ns)
     - -0.621
     - -0.357
   * - sign-off's slack on the routed database, func setup and shift hold, slow (ns)
     - -1.226 and +0.047
     - -0.792 and -0.382

The balanced tree stands about 0.4 ns later than the ring node's ``ring_clk`` tree, which was not balanced. In shift
mode, where one tester clock drives both ports, eleven endpoints from the ring node into the register map, the dump
port and the slot table's port B then missed hold by up to 0.382 ns (slow) on the routed database. Round ``5_5_eco``
delays every endpoint of sign-off's shift-mode hold misses, and it stopped on its own guard: sign-off's report lists
five paths a clock group, so five misses in a group may hide more. A new step writes every miss in a session with the
shift constraints and sign-off's parasitics (``flow/common/shift_hold_report.tcl``). It listed the same eleven
endpoints as a query of sign-off's own session, and rounds ``5_5_eco`` and ``5_9_eco`` read it.

A trial of the top's tree
-------------------------

The top's tree was built again on the stitched placement of ``top-rebuild-3`` with the same balance, and the
partitions' clock pins counted 2.80 ns late, the median latency behind the pin of ``cluster-rebuild-1`` (run
``top-balance-trial-1``, settings given on the command line, not committed in this form). Placement estimates, slow
corner, from the clock's source; each partition's pin with the 2.80 ns added:

.. list-table::
   :header-rows: 1

   * - sinks
     - ``top-rebuild-3``'s tree (ns)
     - balanced (ns)
   * - top registers
     - 3.603 to 4.101
     - 5.417 to 5.683
   * - partitions' ``core_clk`` pins, with their latency
     - 5.004 to 5.308
     - 5.540 to 5.746
   * - SRAMs
     - 2.212 and 2.308
     - 5.550 and 5.571
   * - lockup latches, from their falling edge
     - 3.644 to 4.621
     - 5.484 to 5.629

In the recorded top these differences were closed afterwards by ECO rounds, with 1.48 ns of ``sg13g2_buf_8`` cells in
front of the top's register tree and both SRAMs. The balanced tree puts the top's registers, the SRAMs, the latches
and the partitions' registers within 0.33 ns of each other at this stage. With the estimator SRAM no longer clocked
about 1 ns ahead of the registers, its read path (5.47 ns from clock to ``A_DOUT`` at the slow corner) loses that
lead: the capturing registers must stand by the SRAM's outputs, or the path needs a register stage, before such a top
can close. The top was not routed in this pass.

The partition's seven ECO rounds then ran as committed, but for the shift-mode list and one more fault: round
``5_7_eco`` stopped on an empty slow-path report, because ``5_6_eco`` had already met setup. A report that says "No
paths found." now leaves that step nothing to do, while an unreadable one still stops it. Each figure is sign-off's
slack check on the round's source, worst at each corner:

.. list-table::
   :header-rows: 1

   * - after round
     - func setup, slow (ns)
     - func hold, fast (ns)
     - shift hold, slow (ns)
     - shift hold, fast (ns)
   * - ``5_2_route``
     - -0.792
     - -0.036
     - -0.382
     - -0.258
   * - ``5_3_eco``
     - -0.321
     - +0.030
     - -0.382
     - -0.258
   * - ``5_4_eco``
     - -0.193
     - +0.048
     - -0.382
     - -0.258
   * - ``5_5_eco`` (eleven delay cells)
     - -0.144
     - +0.031
     - -0.134
     - -0.152
   * - ``5_6_eco``
     - +0.073
     - +0.048
     - -0.132
     - -0.152
   * - ``5_7_eco``
     - +0.079
     - +0.048
     - -0.132
     - -0.152
   * - ``5_8_eco``
     - +0.120
     - +0.051
     - -0.133
     - -0.165
   * - ``5_9_eco`` (six more delay cells)
     - -0.013
     - +0.019
     - met
     - met

Sign-off on ``5_9_eco`` (``signoff run signoff/trk_cluster.toml``, signoff 1.6d)::

    OPEN  size         1 of 2 items passed, 18 s
    FAIL  slack        41 of 42 items passed, 178 s
            fail setup/func/slow_1p08V_125C: -0.013384 ns (at least 0), u_ring_node/access_addr[11]$_DFFE_PP_/Q to
            u_slot_table_port/u_memory/u_macro/B_WEN; 1 of 19707 endpoints miss, by 0.01338 ns in all
    PASS  drc          3 of 3 items passed, 749 s
    PASS  ir           2 of 2 items passed, 764 s
    SIGNOFF FAIL trk_cluster (not signed off): 26 passed; failed: slack; open: size

The one miss is a ring node crossing into the slot table's write enable, bounded by ``set_max_delay 7.299``. The path
already carried eight delay cells from the tree's shift-mode hold repair, and round ``5_9_eco`` added one at
``B_WEN``. Every other check passed, LVS, DRC and IR drop among them. An eighth round that sizes for setup alone
(``5_10_eco``) was added for it.

Round ``5_10_eco`` resized two cells and swapped the pins of one on that path, and rerouted four nets. Sign-off on
it::

    PASS  slack        42 of 42 items passed, 145 s
    PASS  drc          3 of 3 items passed, 769 s
    PASS  lvs          11 of 11 items passed, 779 s
    PASS  ir           2 of 2 items passed, 831 s
    SIGNOFF OPEN trk_cluster (not signed off): 27 passed; open: size

Setup is +0.077 ns and hold +0.016 ns, so the partition is open on its size alone, as ``cluster-rebuild-1`` was.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cluster-rebuild-1``
     - ``cluster-balance-1`` at ``5_9_eco``
   * - ``core_clk`` spread of the registers from the clock pin, slow and fast (ns)
     - 0.565 and 0.259
     - 0.268 and 0.107
   * - median ``core_clk`` arrival from the clock pin, slow (ns)
     - 2.802
     - 2.891
   * - mean latency written with the views, slow (ns)
     -
     - 2.325
   * - utilization, own check
     - 55.9%
     - 53.0%
   * - outline (um)
     - 2,158.08 x 1,406.16
     - 2,217.12 x 1,451.52
   * - cells by sign-off's count, buffers and ties aside
     - 72,188
     - 72,188
   * - power, workload (mW)
     - 94.12
     - 96.82
   * - scan shift, two chains
     - pass
     - pass, and the broken twin fails

The spreads come from one-corner STA sessions on the final database with sign-off's parasitics and the functional
constraints, which give the clock port its driving cell; the views leave that cell out, so their latency is lower.

The routing row
---------------

Sign-off's ``tool:`` routing row was tried again on ``top-rebuild-3`` (``signoff run --only routing``, signoff 1.6d).
Its top-layer item still counts the 54 ports on the bond pads' TopMetal2 as signal wiring above TopMetal1, so the row
stays as it was.

What is left
------------

- The top has not been built on this partition. Its outline is larger (the partition's floorplan derives a chip core
  4,555 um wide, against 4,437 um), its registers sit behind a later tree, and the top's own tree is now balanced against them with the latency
  file. The estimator SRAM's read path has to be rebuilt first (registers at the SRAM's outputs or a register stage),
  and the intake's subtraction has to close without the clock delays of rounds ``5_14_eco`` and ``5_16_eco``. The
  top's named ECO rounds were made for ``top-rebuild-3`` and must be read again.
- The whole-chip skew is therefore not measured on this tree. The partition's 0.268 ns and the top trial's 0.33 ns
  add up to about 0.6 ns, under the 0.7 ns target, but no flat run has measured it.
- The partition's size is unchanged by this pass.
