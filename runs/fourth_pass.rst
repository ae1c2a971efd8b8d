Fourth pass: top rerun and four ECO rounds
==========================================

Top rerun (top-route-4)
-----------------------

The top went again from its floorplan with one change in the scan stitching. In ``top-route-3`` the L2 write-reset
synchronizer's first stage ended its domain's run in chain 0 and fed a lockup latch, which fails sign-off's
crossings check. The stitch now swaps a first stage with an earlier flop of its own clock and edge wherever a lockup
latch follows it or a share ends, and the latches in front of the partitions are named
``scan_lockup_partition_N``, so the ``[[crossing]]`` entry for them no longer depends on the numbering. Placement to
detailed routing took 26 minutes on 8 threads, and the router ended with one Metal2 spacing marker and one antenna
violation, both gone after the first ECO reroute.

The flow's own stage reports read about -5 ns of setup and hold at every stage after the tree. These figures come
from the measurement port alone. With the slow and fast corners loaded in one session, the forwarded clock's latency
mixes the corners, and its window reads -4.4 ns of setup and -4.9 ns of hold at once. All figures below are
sign-off's, from its own extraction, one corner at a time.

ECO rounds
----------

Each round reads sign-off's parasitics of its source database (``signoff run --only slack`` into an out folder of
its own) and reroutes only the nets it touched.

``5_3_eco`` (top-eco-1) worked on three causes seen in the routed database's sign-off:

- The tree puts the top's two SRAMs on the macro tree with the partitions' clock pins, about 1.7 ns ahead of the
  top's flops, whose tree is balanced to the partitions' internal latency. The SRAMs' inputs missed setup while their
  outputs had time to spare. Each SRAM now gets ``sg13g2_buf_4`` cells on its clock pin, one at a time, until its worst
  input and output slack meet: 2 on the estimator memory, 8 on the frame memory, about 0.12 ns each.
- Most remaining misses had one stage where a weak gate without a stronger size (``sg13g2_a22oi_1``,
  ``sg13g2_o21ai_1``, ``sg13g2_nand4_1``) drove 120 to 260 fF into an SRAM pin with slews of 2 ns and more. On the
  worst path to each failing endpoint, a driver with an output slew over 1.0 ns is upsized or gets a buffer beside it
  that takes over the net (114 drivers: 35 upsized, 79 buffered).
- The measurement port's data came out up to 0.29 ns early against its forwarded clock, which leaves through the
  divider flop and the kept gate. Buffers on the launching flops' clock pins move the launch without slowing the data's
  edges. Their count comes from a session with the slow corner alone (``flow/common/port_window.tcl``). Three pins
  that the flop drove straight first get an ``sg13g2_buf_16`` at the pad, as the others have.

``5_4_eco`` (top-eco-2) repairs hold alone under the shift-mode constraints. Its first try delayed functional crossing
paths into scan flops' D pins, which the kit's Liberty checks whatever SCE holds, and its sign-off read setup -2.03 ns
at 114 endpoints, the crossings' 7.299 ns bound broken. That database was dropped. The shift SDC now makes hold on scan
flops' D inputs false (they load nothing while scan_en is 1, and setup on them stays and bounds the crossings), and the
second try repaired only scan links and the reset removal.

``5_5_eco`` (top-eco-3) repeated the sizing and the window count. A 32-bit subtraction into the result intake's
``low_data`` and ``high_data`` registers stayed at -0.67 ns, and a reroute of the kept divider net moved the window
(see below).

.. list-table::
   :header-rows: 1

   * - sign-off slack item
     - top-route-4 (routed)
     - top-eco-1
     - top-eco-2
     - top-eco-3 (full run)
   * - setup, slow, func
     - -1.958 ns
     - -0.637 ns, 12 endpoints
     - -0.635 ns, 12 endpoints
     - -0.671 ns, 10 endpoints
   * - measurement window, slow
     - not read
     - setup -0.003, hold -0.065 ns
     - setup -0.002, hold -0.068 ns
     - setup -0.199 ns (9 pins), hold met
   * - shift hold, fast
     - not read
     - -0.085 ns (D pins)
     - met
     - met
   * - shift removal, fast
     - not read
     - -0.142 ns
     - met
     - met

In ``top-eco-3`` the divider's Q net (kept, so no repair may buffer it) lost 42 fF when a neighbour's legalization
moved one of its loads and the net was rerouted. The clock left 0.2 ns earlier and the data became late. ECO rounds
now hold every cell on a kept net in place and unsized, and the window count can also take launch buffers out.

Full sign-off on top-eco-3
--------------------------

``signoff run signoff/roseslug_trk.toml --record`` on ``5_5_eco``, 1 h 52 min on 12 threads::

    SIGNOFF FAIL roseslug_trk (not signed off): 23 passed; failed: crossings, constrained; open: routing, drc,
    slack, electrical, levels; not applicable: frozen, rebuilt, faults, record

- Pass: bench, coverage (99.94% lines, 98.83% branches), mutants (26 of 30, 17 of 20 in control), gate-level
  simulation, equiv, rtl, LVS, IR drop (VDD 1.334%, VSS 0.879%), grid, power (415.8 mW), clocks, macros, sdc,
  exceptions, placement, antenna.
- ``crossings`` failed only on its ``signoff/pending`` row, under which nothing failed; the row is removed.
- ``constrained`` found the shift-mode crossings unbounded, since the first shift SDC made D paths false for setup as
  well. Only hold is false now.
- DRC: every spacing marker of ``top-route-2`` is gone. Two global density rules fail: Activ 34.29% and Metal2 32.53%
  against 35%. Metal1 and Metal3 to Metal5 pass (43 to 54%).
- Electrical: one slew 0.019 ns over at the ring node's ``ring_out`` flop, driven straight from partition 3's output,
  and the estimator memory's ``A_DOUT[52]`` at 68.2 fF against 64.
- Routing: the bond pads' TopMetal2 pins, see ``signoff/pending`` (a ``tool:`` row) and ``make signal-layers``.

Round 4 (top-eco-4)
-------------------

``5_6_eco`` takes sign-off's parasitics of ``top-eco-3`` (the full run's, copied into the round's out folder, since
they come from the same database) and does three things:

- Endpoint skew: a flop that misses setup while the paths it launches have time to spare gets ``sg13g2_buf_4`` cells
  on its clock pin, one at a time, under the SRAMs' rule. Eight intake registers took 3 to 6 buffers, and two
  estimator registers one each; the outputs kept 3.5 ns or more.
- The window count now also takes launch buffers out: every data pin lost one or two and ``meas_frame`` one.
- Cells on kept nets stay in place and unsized through the round.

This round ran in a scratch results folder while the full run on ``top-eco-3`` read the build folder, and was copied
in afterwards. ``signoff run --only slack,electrical,constrained,crossings`` on it (its own out folder):

.. list-table::
   :header-rows: 1

   * - item
     - top-eco-3
     - top-eco-4
   * - setup, func, slow
     - -0.671 ns, 10 endpoints
     - met (0 ns worst, a lockup latch's borrowed time)
   * - measurement window, slow
     - setup -0.199 ns, hold met
     - setup +0.014 ns, hold +0.095 ns
   * - hold, shift, fast
     - met
     - +0.051 ns
   * - slew and capacitance
     - 1 and 1 over
     - unchanged: 1 and 1 over
   * - constrained
     - shift crossings unbounded
     - pass, after the exception change below

The first shift SDC made D paths false for setup too, so the crossings between the four shift clocks had no bound,
and then, with hold false from everything, the lane input ports lost their hold check. The exception is now hold only,
from register clock pins to the scan flops' D inputs.

The electrical misses stayed because the ECO matched SRAM pins by ``*/u_macro/*``, which the top's flattened names
(``...u_estimator_memory.u_macro/A_DOUT[52]``) do not match, and skipped drivers with no sized kind, such as a
partition's output. Both are fixed in ``flow/common/eco.tcl`` after ``top-eco-4`` was built, and the round now also
reads sign-off's slew and capacitance reports. The committed flow's ``5_6_eco`` therefore differs from the database
that ``top-eco-4`` judged in those two buffers.

Full sign-off on top-eco-4
--------------------------

``signoff run signoff/roseslug_trk.toml --record`` on ``5_6_eco``::

    SIGNOFF OPEN roseslug_trk (not signed off): 26 passed; open: routing, drc, electrical, levels; not applicable:
    frozen, rebuilt, faults, record

Every failing item is on a ``signoff/pending`` row. Setup is met in both modes at every corner (the worst, 0 ns, is
a lockup latch's borrowed time), hold is +0.051 ns at worst (shift, fast), and the window +0.014 ns (setup) and
+0.095 ns (hold) at the slow corner. DRC and electrical read as in ``top-eco-3``. IR drop is 1.334% (VDD) and 0.881%
(VSS), power 416.0 mW on the workload run.

The own checks then ran on ``top-eco-4`` with ``cluster-eco-4`` (``make handoff checks``). IR share (1.418% and
0.944% of 3%), electromigration, channel widths and signal layers pass. Flat timing still fails, since its sessions
leave the partitions' own crossing bounds out (-10.04 ns into crossings inside them), the whole-chip ``core_clk`` skew
is 3.095 ns (slow), as the ECO clocks the top's SRAMs earliest on purpose, ``l1_rxclk`` skew is 0.761 ns, and one lane
bit (``l1_data[1]`` rising) misses the pad-to-flop match by 0.102 ns at the slow corner.

Round 4 as the flow builds it (top-eco-5)
-----------------------------------------

With the two ECO fixes above (SRAM pins by ``*u_macro/*``, partition outputs buffered like drivers with no stronger
size, sign-off's slew and capacitance reports read), ``5_6_eco`` was run again from ``5_5_eco`` with the same
window counts. It put a buffer at the estimator memory's ``A_DOUT[52]`` and one after partition 3's ``ring_out``
pin, and rerouted 166 nets to no violation. ``signoff run --record`` on it::

    SIGNOFF OPEN roseslug_trk (not signed off): 27 passed; open: routing, drc, levels; not applicable: frozen,
    rebuilt, faults, record

The slew and capacitance items pass now; timing reads as in ``top-eco-4`` (setup met, hold +0.051 ns, window
+0.014 ns and +0.095 ns), IR drop 1.334% and 0.881%, power 416.0 mW. DRC is unchanged: Activ 34.29% and Metal2
32.53% global density. This is the recorded top run, and ``make`` builds it from the committed files. The own checks
above ran on ``top-eco-4``; the two buffers do not touch what they measure except flat timing, which fails for its
own reason.

Mutant 11
---------

The resets run now catches mutant 11 (cluster 3's initialization counter without reset). Its counter had kept
stepping through the 400 ns reset and wrapped, so the table ended correct, and what the mutant changes is that the
table is ready early. The run places one 240-cycle core reset per partition so that an ID read arrives about 128
cycles into the 256-cycle initialization, where the specification requires the error status.
