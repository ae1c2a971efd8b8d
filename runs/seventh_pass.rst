Seventh pass: the reset pins, the lane clocks and the two clocks of each partition
===================================================================================

The sixth pass left the top (``top-eco-11``) open on sign-off's timing: shift-mode removal on the reset pins
missed by 0.213 ns at the fast corner, and one result intake register missed setup by 0.016 ns. The project's own
flat timing over both levels missed functional setup by 0.350 ns, and both lane clock skews failed. This pass
added four top ECO rounds (``5_13_eco`` to ``5_15_eco`` in ``flow/top.mk``); the partition did not change
(``cluster-eco-8``).

Every figure below is from a run named in the tables: sign-off's slack check (``signoff run --only slack``) on the
round's database, and ``make flat-timing``, ``make clock-tree`` and ``make lane-skew`` on the round's netlist with
that run's parasitics and the partition's hand-off netlist and parasitics of ``cluster-eco-8``.

The reset pins
--------------

Each reset pin reaches its reset synchronizers' reset pins directly. In functional mode sign-off bounds that path by
``set_max_delay 7.299 -ignore_clock_latency``; in shift mode the pins are timed as inputs on the tester's clock,
with removal checked at the fast corner. The sixth pass concluded that no single delay met both checks. We read
both for every reset port and synchronizer pin pair on ``top-eco-11`` (sign-off's own sessions, loaded one corner
at a time):

.. list-table::
   :header-rows: 1

   * - port to synchronizer
     - functional bound, slow
     - shift removal, fast
   * - ``core_rst_n`` to the core reset synchronizer
     - +0.733 ns
     - -0.213 ns
   * - ``l1_rst_n`` to the lane 1 read reset synchronizer
     - +0.572 ns
     - -0.171 ns
   * - ``core_rst_n`` to the lane 1 read reset synchronizer
     - +0.302 ns
     - -0.033 ns
   * - ``l2_rst_n`` to the lane 2 read reset synchronizer
     - +0.754 ns
     - -0.173 ns
   * - ``core_rst_n`` to the P_INIT reset synchronizer
     - +0.575 ns
     - -0.155 ns

Every pair had room on the functional side. The functional bound ignores clock latency, so the six clock buffers
that round ``5_10_eco`` had put on each of the 14 synchronizer flops (84 cells) did nothing for it, while in shift
mode they clocked the flops 0.34 ns (fast) later than their neighbours, which is the whole removal miss. They
were also the lane write reset synchronizers' clock buffers that failed both lane clock skews, and they launched
the core reset into the partitions late.

Round ``5_13_eco`` takes the 84 buffers out (a new ``ECO_UNSKEW`` step in ``flow/common/eco.tcl``, which puts each
flop's clock pin back on the net that fed its chain) and gives ``l1_rst_n`` a delay cell on its test-mode bypass
alone (``ECO_PIN_DELAY``): that input of a nand2 is held off in functional mode, and there ``l1_rst_n`` missed
removal by 0.062 ns at the lane 1 pointer flops, which carry no skew buffers. The round's own setup repair sized
nothing: its session loads both corners, so the forwarded measurement clock reads -5.7 ns and holds the repair.

Round ``5_14_eco`` then mends the last setup miss (-0.003 ns after ``5_13_eco``, ``est_read_q[2]`` into
``high_data[27]``). The path is the intake's 32-bit subtraction, a ripple of ``sg13g2_nand2_2`` and
``sg13g2_nand3_1`` stages; the kit has no stronger ``nand3``, so the capturing register's clock pin takes one
``sg13g2_buf_4``. Its hold had 0.25 ns (functional, fast) and 0.36 ns (shift), and its own paths out 4.46 ns.

The lane clocks
---------------

Without the synchronizers' buffers, ``l2_rxclk`` skew fell to 0.066 ns and ``l1_rxclk`` to 0.761 ns (slow). The
five earliest and latest sinks, which ``make clock-tree`` now lists, showed a single outlier: the ``l1_rxclk`` lockup
latch ``scan_lockup_1`` at 0.798 ns, against 1.531 to 1.559 ns for every flop. The latch's ``GATE_N`` has an
inverter of its own, one of five cloned from the tree's branch, and that inverter drives only the latch. Round
``5_14_eco`` puts a ``sg13g2_dlygate4sd3_1`` in front of that inverter and another on the latch's data input, so
the latch's hold is kept (0.14 ns, fast, before and after).

Flat timing and the partitions' two clocks
------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - top-eco-11 (sixth pass)
     - top-eco-12 (``5_13_eco``)
     - top-eco-13 (``5_14_eco``)
     - top-eco-14 (``5_15_eco``)
   * - sign-off setup, slow
     - -0.016 ns
     - -0.003 ns
     - met (worst 0.000 ns)
     - met (worst 0.000 ns)
   * - sign-off hold, fast (both modes)
     - -0.213 ns (shift removal)
     - +0.050 ns
     - +0.050 ns
     - +0.050 ns
   * - flat func setup, slow
     - -0.350 ns
     - -0.003 ns
     - met
     - met
   * - flat func hold, slow and fast
     - met, met
     - +0.094 ns, +0.050 ns
     - +0.094 ns, +0.050 ns
     - +0.094 ns, +0.050 ns
   * - flat shift hold, slow and fast
     - -0.018 ns, -0.213 ns
     - -0.018 ns, -0.160 ns
     - -0.018 ns, -0.160 ns
     - +0.175 ns, +0.016 ns
   * - ``l1_rxclk`` skew, slow and fast
     - 1.533 ns, 0.647 ns
     - 0.761 ns, 0.320 ns
     - 0.147 ns, 0.056 ns
     - 0.147 ns, 0.056 ns
   * - ``l2_rxclk`` skew, slow and fast
     - 0.865 ns, 0.361 ns
     - 0.066 ns, 0.027 ns
     - 0.066 ns, 0.027 ns
     - 0.066 ns, 0.027 ns
   * - ``core_clk`` insertion and skew, slow
     - 5.616 ns, 2.197 ns
     - 5.616 ns, 2.196 ns
     - 5.616 ns, 2.196 ns
     - 5.616 ns, 2.196 ns
   * - lane pad-to-flop match
     - pass
     - pass
     - pass
     - pass

With the reset removal gone, flat shift-mode hold showed what it had hidden: 56 endpoints inside the partitions, all
from ``ring_clk`` into ``core_clk``, from the ring node's access registers into the register map, the dump port
and the slot table SRAM's port B. The worst, ``u_cluster1/u_register_map/upper_half`` from
``u_ring_node/access_addr[0]``, missed by 0.160 ns (fast); its partition's own sign-off passes the same path with
0.014 ns. The partition is signed with both clocks reaching its ports at once. At the top, at the fast corner,
the core clock's last top buffer drives three partitions' clock pins (0.54 pF) and each port's 1.3 mm wire, so
``core_clk`` reaches the partition's tree about 0.18 ns later than ``ring_clk`` does. In functional mode these
paths are crossings with no hold check; in shift mode one tester clock drives both pads.

Round ``5_15_eco`` delays each partition's ``ring_clk`` pin by four ``sg13g2_buf_8`` (0.42 ns at the slow corner)
and gives each partition's ``scan_in[0]``, whose chain starts on ``ring_clk``, a ``sg13g2_dlygate4sd3_1``, since the
scan link into the partition had 0.109 ns of hold in flat timing. Paths from ``core_clk`` into ``ring_clk`` inside
the partitions had more than 0.4 ns of hold, and the ring ports more than 45 ns.

Sign-off
--------

The round's slack check (``top-eco-14``, slack only) passed, and so did the project's flat timing in both modes at
both corners. The recorded full sign-off of the same database, ``top-eco-14``, is OPEN with 28 checks passing:

.. list-table::
   :header-rows: 1

   * - sign-off figure, top
     - top-eco-11
     - top-eco-13 (recorded)
     - top-eco-14 (recorded)
   * - setup, worst register path, slow (func)
     - -0.016 ns
     - +0.011 ns
     - +0.008 ns
   * - hold, fast (func, shift)
     - +0.052 ns; shift removal -0.213 ns
     - +0.053 ns, +0.050 ns
     - +0.053 ns, +0.050 ns
   * - measurement window, slow (setup, hold)
     - +0.014 ns, +0.094 ns
     - +0.014 ns, +0.094 ns
     - +0.014 ns, +0.094 ns
   * - IR drop, VDD
     - 1.340%
     - 1.338%
     - 1.338%
   * - power, workload
     - 417.2 mW
     - 416.80 mW
     - 416.82 mW
   * - open items
     - routing (``tool:``), levels, slack
     - routing (``tool:``), levels
     - routing (``tool:``), levels

Sign-off's setup figure reads 0.000 ns from ``top-eco-13`` on: its worst endpoint is now the ``l2_rxclk`` lockup latch
after time borrowing. The routing row's ``top_layer`` item was read again on both recorded runs, with signoff 1.6d,
and still counts the 54 bond pad ports.

Own checks on the hand-off views of ``top-eco-14`` and ``cluster-eco-8`` (``make handoff``, ``make checks``): flat
timing, clock trees for both lanes, lane pad-to-flop match, channel widths, signal layers, electromigration and IR
share (1.421% VDD, 0.950% VSS) pass; the ``core_clk`` tree (2.196 ns of skew) and utilization (55.9% and 29.8%) fail.
``make checks-bad`` on the same views showed each of the eight checks failing on its damaged input, the clock tree
check (which now also lists the five earliest and latest sinks) among them.

The ``core_clk`` arrivals over the flat design (``top-eco-14``, slow corner, from the pad):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - earliest
     - median
     - latest
   * - partitions' registers
     - 37,884
     - 4.148 ns
     - 4.495 ns
     - 4.984 ns
   * - top's registers
     - 2,178
     - 4.390 ns
     - 4.559 ns
     - 5.434 ns
   * - top's lockup latches into the partitions
     - 6
     - 4.545 ns
     - 5.556 ns
     - 5.616 ns
   * - top's SRAMs
     - 2
     - 3.420 ns
     -
     - 4.392 ns

The partitions' registers alone spread over 0.836 ns, more than the 0.7 ns target, so no top round closes it; the
estimator SRAM's early clock carries its read path (+0.070 ns of setup on ``top-eco-11``).

Scan shift on the routed top netlist of ``top-eco-14`` (with the partition's routed netlist of ``cluster-eco-8``)
flushes all eight chains, and the broken twin fails as it must.

Two faults in how the own checks had been run were found on the way. Running the scan simulations with
``CLUSTER_SCAN_NETLIST`` pointed at the hand-off netlist makes that file a target of the rule that writes the
placed database's netlist, and after the last pass it had been rewritten from ``3_4_stitch.odb``; the first flat
timing run of this pass then stopped on 11,160 unannotated drivers inside the partitions, as it must. The same run
had rebuilt the partition's views from the placed database. The views were restored from the hand-off copies of
``cluster-eco-8`` before round ``5_13_eco``, the netlist was written again from the final database, and ``make
signoff`` now gives the scan simulations the final databases and folders of their own (``flow/signoff.mk``).

What is left
------------

- The ``core_clk`` skew, above.
- The partition's shift-mode hold between its two clocks now rests on the top's ``ring_clk`` delay. A partition ECO
  that gives those 56 paths a delay cell each would make the partition stand alone.
- The partition's size and both utilizations (open rows in signoff/pending), unchanged.
