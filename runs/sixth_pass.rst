Sixth pass: interface timing between the partitions and the top
================================================================

The fifth pass ended with both levels passing sign-off's timing, while the project's flat timing over both levels
failed by 1.92 ns of setup and 0.49 ns of hold on paths between the partitions and the top. Sign-off times those paths
against the partitions' Liberty views. This pass looked for where the views and the flat netlist part, and fixed
what could be fixed by ECO rounds on the routed databases of both levels.

Where the views were wrong
--------------------------

We read the worst flat path of ``top-eco-6`` with the partition of ``cluster-eco-6`` (slow corner)::

     6    1.316    0.451    0.209    1.788 ^ clkbuf_1_0_5_core_clk_core/X (sg13g2_buf_16)
                   0.869    0.403    2.191 ^ u_core.u_cluster3/delaybuf_183_core_clk/A (sg13g2_buf_16)
     ...
     5    0.024    0.167    0.423    5.417 ^ u_core.u_cluster3/u_result_skid/result_valid$_DFF_PN0_/Q
     2    0.773    2.388    1.373    6.791 ^ u_core.u_cluster3/output4308/X (sg13g2_buf_2)
                   2.903    0.903    7.694 ^ _22664_/A (sg13g2_inv_2)
     ...
                                    -1.919   slack (VIOLATED)

Three things stood out:

- The partition's ``core_clk`` port sits on its south edge at x = 549.5 um, and its net runs about 1.3 mm to the
  tree's root buffer. The view gives the pin 32.5 fF, while the flat session sees 234 fF behind it, so the top's
  last tree buffer drove 1.3 pF instead of the views' 0.5 pF. ``ring_clk`` has the same kind of wire (1.35 mm).
- Every output port was driven by a ``sg13g2_buf_2`` or ``sg13g2_buf_4``, sized for the partition's 50 fF output
  load. At the top, ``result_valid`` drives 0.77 pF and left the pin with a 2.4 ns slew.
- The top's tree balances its own flops against the partitions' clock pins, not against the flops behind the
  partitions' own trees. In flat timing the partitions' flops were clocked 1.53 ns after the top's at the slow
  corner (means 4.87 and 3.34 ns from the pad) and 0.75 ns after them at the fast corner.

Partition rounds
----------------

Round ``5_8_eco`` puts a ``sg13g2_buf_16`` at each clock port, which drives the port's old net, and makes every
output port buffer a ``sg13g2_buf_8``. Its first run also repaired timing and inserted 155 hold buffers. The clock
port's new net has no extracted wire in the round's session, so the far branch of the tree looked 0.3 ns early
there. Sign-off's slack check then read -0.42 ns of setup on ``sample_l1_valid``, behind one of those buffers
(``hold14706``, 1.54 ns). The round now repairs no timing, and also re-reads the port budgets after a clock change,
since they count from the tree's mean arrival. Its slack check (``cluster-eco-7``) read setup +0.091 ns and shift
hold -0.004 ns at two endpoints, from ring node registers into the register map. Round ``5_9_eco`` puts a delay cell
at each of the two (their functional setup had 2.18 ns or more).

.. list-table::
   :header-rows: 1

   * - sign-off figure, partition
     - cluster-eco-6
     - cluster-eco-8 (recorded)
   * - setup, slow
     - +0.022 ns
     - +0.104 ns
   * - hold, fast (shift, func)
     - +0.003 ns, +0.046 ns
     - +0.014 ns, +0.050 ns
   * - ``core_clk`` mean arrival, slow
     - 2.792 ns
     - 2.686 ns
   * - power, workload
     - 94.05 mW
     - 94.12 mW
   * - verdict
     - OPEN, size
     - OPEN, size (27 checks pass)

With the old top, the new partition moved the partitions' flops only 0.05 ns earlier in flat timing (means 4.69 to
4.93 ns against 4.60 to 4.98 ns). Most of the partitions' 3.0 ns of insertion is the 1.3 mm port wire and 20
levels of tree, which the buffer does not shorten.

Top clock balance
-----------------

Round ``5_8_eco`` at the top puts ``sg13g2_buf_8`` cells in front of the root of the top's ``core_clk`` register
tree and in front of both SRAMs' clock pins, one at a time, until each arrival has moved by 1.48 ns at the slow
corner (the gap above, measured with the new partition). Each took 15 buffers (1.499, 1.474 and 1.474 ns). Buffers
were chosen over delay cells so that the move tracks the partitions' buffer trees across corners.

The later register tree moved every path that counts from the pads' clock edge:

.. list-table::
   :header-rows: 1

   * - run (slack only)
     - round
     - what sign-off read
   * - top-eco-7
     - 5_8_eco, clock balance
     - shift removal on the reset pins -0.63 ns (slow) and -0.49 ns (fast) at 74 endpoints; ``scan_in[4]`` hold -0.28 ns;
       SRAM read setup -0.056 ns
   * - top-eco-8
     - 5_9_eco, shift-mode hold repair (18 buffers)
     - functional recovery from ``l1_rst_n`` -1.34 ns at the lane reset synchronizers; SRAM read setup -0.056 ns;
       hold -0.05 ns at two result intake registers
   * - top-eco-9
     - 5_10_eco, sizing and endpoint skew
     - setup -0.060 ns (core reset synchronizer into ``u_cluster3/core_rst_n``); shift removal -0.213 ns (fast) at
       20 reset synchronizer and lane pointer endpoints

Round ``5_10_eco`` gave each of 14 reset synchronizer flops six clock buffers, because their reset pins missed
recovery. That mended the recovery and moved the removal miss to the same flops. The reset pins' paths have to fit
both a functional bound of 7.299 ns at the slow corner and the shift-mode removal check at the fast one, about a
factor of 2.2 apart, and we found no delay on the pad side that meets both at the lane and core synchronizers. A
reset path in shift mode of its own, past the synchronizers' reset pins, would separate them. It was not designed
in this pass.

Partition inputs
----------------

Flat timing on ``top-eco-9`` read -2.207 ns of setup and hold met in functional mode. The worst path now ran the
other way, from the top's core reset synchronizer into the partitions' clock gate enables and reset pins::

     3    0.146    0.923    1.045    6.913 ^ fanout3440/X (sg13g2_buf_1)
     5    0.366    2.274    1.988    8.901 ^ fanout3405/X (sg13g2_buf_1)
     3    0.165    0.151    0.640    9.541 ^ u_core.u_cluster2/input4252/X (sg13g2_buf_16)
     ...
                                    -1.906   slack (VIOLATED)

The view gives ``core_rst_n`` 16 fF, while the partition's wire to its input buffer adds 0.17 pF, so the top's
``sg13g2_buf_1`` fanout buffers looked adequate to sign-off (1.24 ns at a 1.26 ns slew there). Round ``5_11_eco``
makes every buffer weaker than ``sg13g2_buf_8`` on the way into a partition's data input, up to four stages back, a
``sg13g2_buf_8``: 30 cells.

Flat timing and clock trees
---------------------------

``make flat-timing``, ``make clock-tree`` and ``make lane-skew`` with the partition of ``cluster-eco-8``, each top
with its own slack-only extraction:

.. list-table::
   :header-rows: 1

   * - check
     - top-eco-6 (before)
     - top-eco-6 with the new partition
     - top-eco-9 (balanced)
     - top-eco-10 (inputs driven)
   * - func setup, slow
     - -1.919 ns
     - -0.507 ns
     - -2.207 ns
     - -0.349 ns
   * - func hold, slow and fast
     - -0.149 ns, -0.160 ns
     - -0.012 ns, -0.121 ns
     - met, met
     - met, met
   * - shift hold, slow and fast
     - -0.489 ns, -0.431 ns
     - -0.356 ns, -0.336 ns
     - -0.019 ns, -0.213 ns
     - -0.018 ns, -0.213 ns
   * - ``core_clk`` insertion and skew, slow
     - 5.032 ns, 3.095 ns
     - 4.990 ns, 3.111 ns
     - 5.616 ns, 2.195 ns
     - 5.616 ns, 2.197 ns
   * - ``core_clk`` insertion and skew, fast
     - 2.305 ns, 1.474 ns
     - 2.270 ns, 1.456 ns
     - 2.457 ns, 0.973 ns
     - 2.457 ns, 0.974 ns
   * - ``l1_rxclk`` and ``l2_rxclk`` skew, slow
     - 0.761 ns, 0.066 ns
     -
     -
     - 1.533 ns, 0.865 ns

The first column of the table is the fifth pass's result. The second is not a built design. It pairs the old top with
the new partition, to show what the partition rounds alone gave. On ``top-eco-10`` functional hold is met across the
hierarchy for the first time, and the worst functional setup path is the same core reset into the partitions'
clock gates, now 0.349 ns short:

- The core reset synchronizer's clock carries six of the buffers from round ``5_10_eco``, so the reset leaves it
  about 0.3 ns later than before.
- The ``core_clk`` skew that is left is mostly the top's SRAMs. The estimator SRAM is clocked first, at 3.420 ns,
  because the earlier rounds skewed the SRAMs' clocks early for their read paths. The partitions' scan lockup latch is
  clocked last, at 5.616 ns.
- The lane clock skew rose from 0.761 and 0.066 ns to 1.533 and 0.865 ns. The lane write reset synchronizers also
  took six buffers each in round ``5_10_eco``. The lane pad-to-flop match still passes at both corners.

Shift-mode hold at the fast corner is the reset removal miss that sign-off also reports.

Sign-off
--------

Round ``5_12_eco`` took the slew misses that the last slack check's reports listed (a gate at 2.635 ns against
2.507 ns, an SRAM address pin 0.013 ns over) by buffering their drivers, and sized to 0.05 ns of margin. The recorded
full sign-off of its database, ``top-eco-11``, is OPEN with 27 checks passing:

.. list-table::
   :header-rows: 1

   * - sign-off figure, top
     - top-eco-6
     - top-eco-11
   * - setup, slow (func)
     - 0.000 ns
     - -0.016 ns, one result intake register
   * - hold, fast (func, shift)
     - +0.053 ns, +0.051 ns
     - +0.052 ns, +0.050 ns; shift removal -0.213 ns at 19 reset endpoints
   * - measurement window, slow (setup, hold)
     - +0.014 ns, +0.095 ns
     - +0.014 ns, +0.094 ns
   * - mean ``core_clk`` arrival at the top's registers, slow
     - 3.152 ns
     - 4.619 ns
   * - IR drop, VDD
     - 1.334%
     - 1.340%
   * - power, workload
     - 416 mW
     - 417.2 mW
   * - open items
     - routing (``tool:``), levels
     - routing (``tool:``), levels, slack

The ``slack`` row in ``signoff/pending`` names both misses. ``signoff run --only routing`` was tried again on
``top-eco-6`` with signoff 1.6d, and the ``top_layer`` item still counts the 54 bond pad ports.

What is left
------------

- The reset pins need a shift-mode path of their own past the synchronizers' reset pins, so that the functional bound
  and the shift-mode removal check stop sharing one delay. After that, the synchronizers' clock buffers from round
  ``5_10_eco`` can come out, which also gives back the lane clock skew and about 0.3 ns on the core reset into the
  partitions.
- The partition's views still give input pins their cell's capacitance only. Input buffers at the ports, as the clock
  ports now have, would make the views hold what the top drives.
- On ``top-eco-7`` the top's sign-off passed the core reset into ``u_cluster2`` with +0.418 ns, ending at the pin
  with the view's setup of 0.188 ns, while flat timing failed the same launch by 1.906 ns at a clock gate enable 2.9 ns
  inside the partition. The weak buffers explain about 1.3 ns of that. We did not find out how the view's arc for
  this pin was formed, so the view's constraints on the partition's inputs stay in question until flat timing passes.
