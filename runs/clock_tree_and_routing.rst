Clock trees and routing, first pass
===================================

All figures are at the slow corner (1.08 V, 125 C) for setup and the fast corner for hold, with 5% derates and the
locked uncertainty. Stage reports use placement estimates of the wires unless a line says that sign-off extracted them.

Partition clock tree
--------------------

Run ``cluster-cts-1`` built the tree on the placed partition (commit 965e463 without the gate split) and repaired with
sizing alone. The worst paths were the enables of the channels' clock gates::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: g_channel[5].u_channel/u_gate_sample/u_cell (rising clock gating-check end-point clocked by core_clk)
        2.828    2.828   clock network delay (propagated)
        4.000    6.828 ^ input external delay
        1.883   10.017 v g_channel[5].u_channel/_59_/Y (sg13g2_nand3_1)
        1.114    8.413   clock network delay (propagated)
       -2.712   slack (VIOLATED)

Each gate drove about 400 registers and stood near the root, 1.7 ns ahead of its registers' mean arrival, and its enable
also carries the core reset (the gates open during reset). We split every gate by location into copies of at most 32
registers before the tree (245 copies of 35 gates) and ran ``cluster-cts-2``: the gates' clocks came 0.8 ns ahead of the
mean, and the worst gating check rose to -1.50 ns, all of it on enables from ``core_rst_n`` at its 4.0 ns budget. The
budget moved to 2.5 ns (``constraints/budgets.rst``), and functional mode stopped timing the scan data pins, whose
chains now crossed clocks (-8.16 ns to ``u_ring_node/ring_out``). Run ``cluster-cts-3``:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - note
   * - cluster-cts-1
     - -2.628
     - -59.08
     - 0.045
     - gating checks from ``core_rst_n``
   * - cluster-cts-2
     - -1.500
     - -225.5
     - 0.033
     - gates split, gating checks from ``core_rst_n`` remain
   * - cluster-cts-3
     - -0.150
     - -0.259
     - 0.034
     - reset budget 2.5 ns; worst is the channel's lane register

The registers' clock arrivals at the slow corner spread from 2.84 to 3.43 ns (0.59 ns) in ``cluster-cts-3``, read
from every register's clock pin. The shift-mode session then found 725 hold misses on chain links (-0.969 ns) and
inserted 852 hold buffers, leaving hold at +0.038 ns.

Partition routing
-----------------

Global routing of ``cluster-cts-3`` (run ``cluster-grt-1``) had no overflow on any layer, with Metal2 at 64.6% and Metal3
at 61.2% of their resources after the layer adjustments of 0.65 and 0.5::

    Metal2          241398        155886           64.58%             0 /  0 /  0
    Metal3          436495        266919           61.15%             0 /  0 /  0
    Total          2016039        685597           34.01%             0 /  0 /  0

Repair at global route took setup from -0.959 to -0.095 ns. Detailed routing (run ``cluster-route-1``) took 10 minutes
on 8 threads and ended with no violation. Its first antenna repair failed legalization because the rows were full of
fill (DPL-0036), so fill is now removed before each repair and placed again after it. The second attempt ended with no
antenna violation and no routing violation.

Sign-off's first run on this layout (``signoff run signoff/trk_cluster.toml``) measured, with its own extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and fix
   * - slack
     - setup -1.238 ns (83 endpoints), hold -0.036 ns
     - the dump SRAM's data inputs; the routed stage's estimate had read -0.621 ns. A scripted ECO on the routed
       database now repairs with sign-off's parasitics
   * - constrained
     - no bound on the chain links between ``core_clk`` and ``ring_clk``
     - the scan data false path; the links are now bounded at 7.299 ns as crossings
   * - crossings
     - 269 crossings without an entry
     - the ring node's held request and response, now listed as qualified crossings
   * - sdc
     - ``core_rst_n`` budget [0, 2.5] against a configuration of [0, 4.0]
     - the configuration now holds 2.5 ns
   * - gatesim, power, ir
     - the bench failed on ``scan_out`` carrying the chain in functional mode, and an assertion fired from a random
       start before reset
     - each chain now ends in an AND gate with the scan enable; the assertions wait for reset
   * - electrical
     - 9 slew and 19 capacitance misses, among them the SRAM outputs at 97 fF against 64 fF
     - left to the ECO's repair_design
   * - drc, lvs
     - not run: the filled GDS did not exist yet when the run started
     -

Top clock tree
--------------

Run ``top-place-4`` placed the top with scan flops and buffering repair: setup -4.95 ns in the estimator's multiplier
(``b_q`` to ``sum_row``, 24 gate levels and 0.17 to 0.24 pF wires), -2.87 ns at ``meas_frame`` with ideal clocks. Moving
the estimator's registers into a compact box did not help, since flat synthesis names only the registers after their
unit, and a fence made global placement diverge (GPL-0304). Both were taken out again.

Run ``top-cts-1`` stopped in legalization after 3,335 hold buffers. The partition views it read had been written from
the partition's clock tree database with a 8.49 pF clock pin and 9.2 to 14.5 ns of clock tree path, which put 25.8 ns
on the wire into each partition's clock pin. Views written from the routed partition with extracted wires give 0.03 pF
and 1.89 to 2.36 ns, and the top was run again on them.

The same figures came out of a second partition run from the stitch (``cluster-route-2``), made after each chain got
its output gate: setup -0.150 ns after the tree, -0.093 ns at global route, no overflow, no routing or antenna
violation, and -1.226 ns at the SRAM's data inputs in sign-off's extraction (57 endpoints, -13.46 ns in all). The ECO
stage (``flow/common/eco.tcl``) read sign-off's parasitics of the first run and reached +0.004 ns setup and +0.05 ns
hold inside its own session by sizing and 329 hold buffers, and rerouted the 1,919 nets that it touched.

The full sign-off run on the ECO'd partition (``signoff run signoff/trk_cluster.toml --record``) ended::

    PASS  drc          3 of 3 items passed, 8164 s
    SIGNOFF FAIL trk_cluster (not signed off): 24 passed; failed: gatesim, slack, electrical; open: size

with no DRC violation, LVS, IR (0.08%, 1 mV, fed from every TopMetal1 strap), power (94.1 mW on the workload), grid,
antenna, crossings, equivalence, bench, coverage and mutants passing. Setup misses by 2.03 ns at the slow corner in
functional mode; the shift mode's hold misses by 0.063 ns at the fast corner. Its figures are in ``runs/signoff.csv``.

Top routing
-----------

With the frozen RTL (estimator multiplier in two array stages), run ``top-place-5`` placed the top at -2.802 ns with ideal
clocks. Global routing of the old floorplan (spine 193 um, estimator memory in the spine's middle) did not converge: after
three iterations 20,000 tiles were congested, all in the spine's middle and on the partitions' edges beside it. We
counted about 620 nets crossing every cut through the spine's middle::

    cut x=1200 nets crossing 615
    cut x=2000 nets crossing 606
    cut x=2800 nets crossing 618
    cut x=3400 nets crossing 281

The spine is now sized for them (260.8 um, die 5,250 x 3,761 um), both memories stand in one row at the east end, and
global routing at the top keeps more of each layer free (0.30 on Metal2, 0.20 on Metal3, 0.05 above) and blocks no
tiles round its macros. That left 599 congested tiles after three iterations, in a vertical line through the north east
partition: the north pads stood spread over the whole edge, and their wires had no path to the spine but the core's
edge. With the north pads one pitch apart over the channel between the north partitions (run ``top-grt-3``), global
routing ended with no overflow on any layer::

    Metal2          780166         61333            7.86%             0 /  0 /  0
    Metal3         1067827        120716           11.30%             0 /  0 /  0
    Metal5         1315078         97946            7.45%             0 /  0 /  0
    Total          4434577        297749            6.71%             0 /  0 /  0

The flow's own stage reports at the top load both corners in one session, which puts the slow corner's latency on the
divided clock at the fast corner too, so their -5.4 ns setup and -5.1 ns hold at the measurement outputs are not real.
One corner at a time, on ``top-grt-3`` with placement estimates, the worst paths were -0.36 ns at ``meas_frame`` (slow),
-0.27 ns on a scan data pin in the estimator (slow) and -0.05 ns hold at a partition's sample input (fast), and the
scan links into the partitions' ``scan_in`` pins missed as unbounded crossings (now bounded in the SDC).

Detailed routing at the top (run ``top-route-1``) took 5 to 6 minutes a round on 8 threads::

    [INFO DRT-0199]   Number of violations = 15815.
    [INFO DRT-0199]   Number of violations = 6275.
    [INFO DRT-0199]   Number of violations = 5329.
    [INFO DRT-0199]   Number of violations = 614.
    [INFO DRT-0199]   Number of violations = 174.
    [INFO DRT-0199]   Number of violations = 39.

The sixth round then stood at 60% with 39 violations for 40 minutes, and the run was stopped. A second run limited to
five rounds shared the machine with the partition's DRC and a CI run, reached only its second round in 40 minutes, and
was stopped too, so the top has no routed database, GDS or sign-off run from this session. The next pass starts there,
with the 39 violations of round five to read before the router's last rounds.

The partition's DC electromigration check (``scripts/electromigration.py`` on sign-off's ``ir/*.current.csv`` of
``cluster-route-2``) passed: the worst Metal1 rail segment carries 12.7% of its limit, each via 2.0%, and TopMetal1
reads no current because sign-off feeds the grid there.

Not run in this pass: hold at the fast corner with extracted parasitics on the top, the partition's shift-mode timing
after routing, and the flat timing across both levels.
