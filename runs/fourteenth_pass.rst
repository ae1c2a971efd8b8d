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
     - FILLED BELOW

Flat timing on ``5_5_eco`` (``make flat-timing``, both levels extracted) left two misses that the views do not show:
u_cluster3's result_valid into the intake, -0.697 ns (slow), and shift-mode hold from u_cluster3's ring node into its
dump memory, -0.001 ns (fast). The clock trees (core_clk skew 0.627 ns, slow) and the lane pad-to-flop match passed
from ``5_3_eco`` on.
