Fourteenth pass: the top on the shared-datapath partition
==========================================================

The partition of the shared datapath passed sign-off in the thirteenth pass (``cluster-shared-1``), but the top had not
been built on it. This pass builds the top from synthesis on that partition's final views, derives its ECO rounds
again, since the old rounds named instances of the old top netlist, and runs the top's sign-off.

From synthesis to the routed database
-------------------------------------

The top was synthesized, floorplanned, placed, stitched and given its clock tree with the committed flow on the views
written from ``cluster-shared-1``'s routed database (``make CLUSTER_VIEW_SOURCE=build/trk_cluster/6_final.odb
route-top``, four threads). Global routing ended without overflow.

Detailed routing and antennas
-----------------------------

The first detailed route ended with no violation. The antenna check after it found 12 nets over the ratio, all in the
spine between the partition rows (y of 1,735 to 1,860 um), and the repair put 18 diodes on them. The reroute that
follows reached its guides-tiles pass at iteration 3 with 66 shorts, all in the spine, and stayed there: 20 minutes on
one thread in one run and over 30 in another, with the same count. Two changes, both for the top only:

* The top's detailed route and its antenna repair are now two stages (``5_2_droute``, ``5_2_route``), so that a repair
  starts from the routed database, and the repair's reroutes get the full schedule of 64 iterations
  (``ANTENNA_ROUTE_ITERATIONS``). With it the repair ended in three rounds with no violation.
* In the ECO rounds the same stall came back: the first try of round ``5_3_eco`` stopped with 41 shorts in the spine at
  the guides-tiles pass after its antenna repair. The rounds now give the nets they reroute their diodes from the
  global routes first (``ECO_ANTENNA_MARGIN=50``: 62 diodes in that round), and a net that still needs one after the
  detailed route loses its wires and is routed again from its guides (``ANTENNA_RIPUP``: 10 nets), so that the
  router's first pass routes it whole. Every round since ended with no routing and no antenna violation.

The antenna check leaves its temporary wires, built from the global routes and of type NONE, on the nets that it does
not repair, and the detailed router refuses such a wire (DRT-0310); the round takes them out.

A pin swap that the ECO did not reroute
---------------------------------------

The first complete run of round ``5_3_eco`` wrote a database whose extraction gave net ``_16462_`` no connection, and
the flow's final report stopped on the SPEF. The setup repair had swapped the inputs of 61 cells
(``SwapPinsMove``), among them ``_20841_``, whose net moved from pin A2 to A1 while the cell kept its master and
place. The round rerouted the nets of new, moved and resized cells only, so the old wire stayed on the old pin. A cell
whose pins changed nets now counts as changed (``eco.tcl``), and the round, rerun, rerouted 3,489 nets against 2,408.

ECO rounds
----------

Each round reads sign-off's parasitics of its source, as before. The clock trees were lined up in the first round from
flat timing on the routed database (``make clock-tree`` on ``5_2_route``, slow corner): the top's registers stood at
4.23 to 4.46 ns from the pad, the partitions' at 4.58 to 5.11 ns, u_cluster1 and u_cluster2 0.2 ns later than the
others, for 0.99 ns of skew against 0.7. Flat timing on each round's database then gave the flat-only fixes of the
next (``flow/top.mk`` tells each one's evidence).

.. list-table::
   :header-rows: 1

   * - round
     - what it does
     - sign-off's slack check on the result
   * - routed (``5_2_route``)
     -
     - setup -1.546 ns (460 endpoints), recovery -0.284 ns, shift removal -0.016 ns
   * - ``5_3_eco``
     - sizing and slow drivers (163), partition input buffers; clock lineup: register tree +0.31 ns, SRAMs and read
       gates +0.3 to +0.6 ns, u_cluster0 and u_cluster3 +0.22 ns, ring_clk pins +0.3 to +0.5 ns; the l1 lockup latch;
       seven l1 lane delay cells
     - setup -0.077 ns (8 endpoints); hold -0.217 ns at the estimator memory's data pins (slow); shift removal
       -0.239 ns at the l2 read reset
   * - ``5_4_eco``
     - hold under the shift-mode constraints
     - setup -0.076 ns (10 endpoints), hold met (+0.028 ns)
   * - ``5_5_eco``
     - more setup margin; buffers beside u_cluster3's and u_cluster2's result_valid pins, and after the inverter
       behind u_cluster2's
     - setup -0.0015 ns (1 endpoint), hold +0.032 ns
   * - ``5_6_eco``
     - more setup margin; six weak stages on u_cluster3's result_valid path take the next size; three ring_clk pins
       +0.10 ns
     - setup met (0.000 ns), hold +0.046 ns
   * - ``5_7_eco``
     - sign-off's electrical reports read (two drivers resized, one flop's net buffered), two clock repeaters to the
       ring_out register, a buffer after u_cluster0's result_valid gate
     - setup met, hold +0.052 ns

Flat timing on ``5_5_eco`` (``make flat-timing``, both levels extracted) left two misses that the views do not show:
u_cluster3's result_valid into the intake, -0.697 ns (slow), and shift-mode hold from u_cluster3's ring node into its
dump memory, -0.001 ns (fast). The clock trees (core_clk skew 0.627 ns, slow) and the lane pad-to-flop match passed
from ``5_3_eco`` on.

Flat timing on ``5_6_eco`` passed but for u_cluster0's result_valid into the intake's low_data, -0.152 ns (slow) at
eight endpoints behind ``_22296_``, a ``sg13g2_nand2_2`` that drove 0.273 pF at a 1.34 ns slew; hold passed in both
modes at both corners (+0.040 ns, shift, fast).

The first full sign-off (``top-shared-1``)
------------------------------------------

``signoff run signoff/roseslug_trk.toml --record`` on ``5_6_eco`` (ten cores, 48 minutes) gave SIGNOFF FAIL: 26 checks
pass, among them slack (setup met, hold +0.046 ns), LVS, equivalence, gate-level simulation, IR, power (378.18 mW),
mutants, coverage, crossings and levels, whose partition now passes its size. What failed:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2570 s
           fail rule/M4.k: 1 of '5.17. M4.k: Max. global Metal4 density [%]: 60.00.' at (2535.00, 1816.50)
           fail rule/M5.k: 1 of '5.17. M5.k: Max. global Metal5 density [%]: 60.00.' at (2535.00, 1816.50)
   FAIL  electrical   13 of 19 items passed, 88 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _31313_/B1 2.537 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core.sample_l2_data[2]$_DFF_PN0_/Q 698.8 fF
                (at most 600), _28135_/X 301.3 fF (at most 300)
   FAIL  clocks       26 of 28 items passed, 114 s
           fail slew/func/typ_1p20V_25C: 246.1 ps (at most 150), u_core.u_ring_node.ring_out$_DFF_PN0_/CLK
   OPEN  routing      5 of 6 items passed, 309 s
           fail top_layer: 54 nets above TopMetal1: core_clk on TopMetal2 at 2575.000 105.000 um, ...

The kit's density deck read Metal4 at 60.41% and Metal5 at 61.70% of the die. The die of the shared datapath is
smaller (5,070 x 3,633 um against 5,377 x 3,844), so the partitions' own fill and the top's grid weigh more, and the
top's fill added 241,156 tiles on Metal4 and 208,088 on Metal5. The top's fill now leaves those two layers out
(``flow/finish.mk``). Round ``5_7_eco`` answers the electrical and clock misses and the flat-timing miss above; its
sign-off's slack check passed (setup met, hold +0.052 ns). The routing row is the ``tool:`` row of the pending list,
unchanged: tried again with signoff 1.6d, it still counts the 54 ports on the bond pads' TopMetal2.

Flat timing on ``5_7_eco`` (``make flat-timing`` with the round's extraction and the partition's hand-off) passed in
both modes at both corners: setup met; hold +0.113 ns (slow) and +0.051 ns (fast) in func, +0.113 ns and +0.040 ns
in shift.

The second full sign-off (``top-shared-2``)
-------------------------------------------

``signoff run signoff/roseslug_trk.toml --record`` on ``5_7_eco``, with the top's fill leaving Metal4 and Metal5 out
(ten cores, 48 minutes):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 91 s
   PASS  electrical   19 of 19 items passed, 91 s
   PASS  clocks       28 of 28 items passed, 128 s
   PASS  ir           2 of 2 items passed, 304 s
   OPEN  routing      5 of 6 items passed, 684 s
           fail top_layer: 54 nets above TopMetal1: core_clk on TopMetal2 at 2575.000 105.000 um, ...
   PASS  lvs          25 of 25 items passed, 956 s
   PASS  mutants      2 of 2 items passed, 1179 s
   PASS  drc          3 of 3 items passed, 2409 s
   figures: ... power_mw=378.19 period_ns=7.299 setup_slack_ns=0 hold_slack_ns=0.052038 ... die_aspect=1.3955
   SIGNOFF OPEN roseslug_trk (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

The kit's density deck read Metal4 at 49.26% and Metal5 at 51.94% (Activ 35.90%, Metal1 to Metal3 40.22% to 50.01%).
IR drop is 1.151% on VDD and 1.051% on VSS, fed at the 19 core supply pads each. Mutants were 28 of 30 and 18 of 20
caught, coverage 99.9% of lines and 98.7% of branches, and the five bench runs took 35.4 s on a machine that was also
running a build. The routing row is the ``tool:`` row of the pending list, tried again on both runs of this pass.

Own checks
----------

``make handoff`` and ``make checks`` on ``top-shared-2`` and ``cluster-shared-1``: flat timing passes in both modes at
both corners (hold +0.113 ns slow and +0.051 ns fast in func, +0.113 ns and +0.040 ns in shift); the core_clk tree
reads 5.146 ns of insertion and 0.617 ns of skew (slow) and 2.315 ns and 0.347 ns (fast) over 39,459 registers; the
lane trees 1.529 ns and 0.151 ns (l1_rxclk) and 1.579 ns and 0.069 ns (l2_rxclk); the worst lane pin is l2_data[5]
rising at -0.868 ns (slow); the IR share is 1.217% on VDD and 1.120% on VSS in all; channel widths (39.84 um), signal
layers and electromigration pass. The top's utilization reads 31.5% against 53% and fails, as before; the
partition's 52.7% passes. The scan shift simulations pass on both final netlists (8 chains at the top, 2 in the
partition) and their broken twins fail; the four-state simulations pass on both (366 s at the top) and their bad
twins fail.

What is left open
-----------------

* The routing row's top-layer item, a ``tool:`` row: the top ends SIGNOFF OPEN on it alone.
* The top's utilization, 31.5% against 53%.
* The views time the partition's outputs from its mean clock latency without the clock port's driving cell; the top's
  rounds answer the flat-only misses that this leaves by name (``flow/top.mk``).

CI (``.ci/run``) passed on ``ea53f9c`` in 15 min 25 s, in a fresh clone with an empty HOME.
