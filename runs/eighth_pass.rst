Eighth pass: the partition's size, the hand-off and a clean rebuild
===================================================================

The partition stays OPEN on its size alone (72,188 cells by sign-off's count against at most 51,000). Two earlier
attempts had cut it: the mixer rewrite with clock gates on the words and sums, and a synthesis with ripple adders
(``runs/first_synthesis.rst``). This pass made the third, a study of how the flow maps the unchanged RTL, and then
completed the hand-off and started a rebuild of both levels from a clean checkout.

Synthesis mapping
-----------------

We synthesized the partition at commit ``ff39ae0`` with the flow's own synthesis and changed one setting at a time.
Each count is ``scripts/count_cells.py`` on the run's statistics, with buffers left out. The first row reproduces the
recorded netlist exactly.

.. list-table::
   :header-rows: 1

   * - run
     - adders
     - ABC script
     - ABC delay target
     - cells, buffers aside
     - cell area (um2)
   * - ``cluster-synth-map-1``
     - Kogge-Stone (the flow's default)
     - area
     - 7.299 ns
     - 72,250
     - 1,086,724
   * - ``cluster-synth-map-2``
     - Brent-Kung
     - area
     - 7.299 ns
     - 63,251
     - 1,014,565
   * - ``cluster-synth-map-3``
     - Kogge-Stone
     - speed
     - 7.299 ns
     - 85,200
     - 1,362,727
   * - ``cluster-synth-map-4``
     - Brent-Kung
     - speed
     - 7.299 ns
     - 76,322
     - 1,251,005
   * - ``cluster-synth-map-5``
     - Brent-Kung
     - area
     - 20 ns
     - 63,251 (same netlist as map-2)
     - 1,014,565
   * - ``cluster-synth-map-6``
     - Brent-Kung
     - speed
     - 30 ns
     - 76,322 (same netlist as map-4)
     - 1,251,005

Every run has 9,636 registers. The delay target changed nothing, so the mapping is not held back by the clock.
A seventh run with the flow's wrapped operators stopped at its database step, which asks for a hierarchical
OpenROAD flow, and its statistics count each shared adder module once, so it gives no usable figure.

One correlator synthesized alone shows why the adder choice is worth no more. With its six 24-bit sums written as an
explicit ripple-carry function it mapped to 1,239 cells, against 1,242 with Brent-Kung and 1,528 with Kogge-Stone.
ABC restructures the ripple chain to the same size, and six 24-bit accumulators with their restart gating and code
wipe-off need about 800 logic cells at any adder style in this library, which has no full-adder cell.

Per unit, the Brent-Kung run has 7,864 cells a channel, of which 1,258 are registers:

.. list-table::
   :header-rows: 1

   * - unit, per channel
     - cells
   * - two correlators (12 accumulators)
     - 2,214
   * - two mixers
     - 1,656
   * - two carrier NCOs
     - 1,194
   * - CORDIC
     - 744
   * - two carrier queues
     - 608
   * - epoch capture (shadow registers)
     - 526
   * - two code NCOs
     - 516
   * - two code generators, angle buffer, channel
     - 401

Beyond the channels there are the dump writer's word select (4,064), the loop filter (2,269) and the ring node,
register map, ports and wrappers (about 1,900).

The best setting leaves the partition at 63,251 cells, still 24% over 51,000, so the recorded design keeps the
flow's default adders. Changing them alone would move the outline, the top's die and every closed ECO round of both
levels for no change in the verdict.

What the size would take
------------------------

The cells follow the architecture: a full datapath for the satellite and another for the tone in every channel,
each taking one sample every two or more core cycles. By an estimate from the per-unit counts above, not from a run,
sharing the mixer and the correlator adders between the satellite and the tone on alternate cycles would save about
1,050 cells a channel, and one word select in each channel in place of the dump writer's 35-way select about 2,000
more. That reaches about 54,000 with Brent-Kung adders, still above 51,000, and it changes the channel pipeline that
the latency figures rest on, so it is an architecture change that needs its own review. Nothing of it was built.

With three attempts made, the size stays listed in ``signoff/pending`` with its best figure and cause, and the
partition's sign-off stays OPEN on it. The requirements' estimate of 17,000 cells a partition is about a quarter of
the recorded count.

Hand-off
--------

``make handoff`` now also copies sign-off's timing reports (setup, hold, slew, capacitance and fanout, for each mode
and corner), its IR reports for ``VDD`` and ``VSS`` and its ``report.json`` next to each level's GDS, netlist,
constraints and parasitics, which is the hand-over that the requirements list. It ran on ``cluster-eco-8`` and
``top-eco-14``. ``doc/integration.rst`` is the note that goes with it.

A rebuild from a clean checkout
-------------------------------

``make signoff`` had not been run from a clean checkout before. We cloned ``ff39ae0`` into a new folder with an empty
build folder and ran it at the Makefile's four threads (run ``cluster-rebuild-1``). In parallel, a second clone
rebuilt the top alone from synthesis on the recorded partition's views, hand-off GDS and chain file (run
``top-rebuild-1``). Each stage was compared with the recorded database by its instances, masters and locations.

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - synthesis
     - same netlist
     - same netlist
   * - floorplan
     - same
     - same
   * - placement, clock tree
     - same
     - different (24,226 against 24,606 instances placed, 25,316 against 25,364 after the tree)
   * - detailed route
     - same but for the filler cells, slack -1.226 ns and -0.074 ns as recorded
     - 0 violations, slack -1.640 ns and -0.252 ns (-1.958 ns and -0.370 ns recorded)

The partition rebuilds exactly. The top does not, because its recorded placement, clock tree and routing
(``top-route-4``) were built against the partition views of that time and then held while seven partition ECO
rounds changed the views. A top built from the committed files reads the final views, so its repair and tree
differ from the start. The recorded partition's routed database also carries the narrow filler cells of the time
before the flow changed to wider ones.

Two flow faults stopped the rebuild, and both are fixed:

- The partition's first ECO round stopped with ``RSZ-3001`` (``insertBufferAfterDriver: Cannot convert net to
  odb::dbNet``). The scan-input buffer looked its net up with the brackets escaped twice, so the lookup found nothing.
  The recorded rounds never reached that line, since they were built before it was written and their scan inputs
  already had buffers. The lookup is fixed, and an empty result now stops the round with its own message.
- The top's output window measurement for round ``5_5_eco`` ran for 30 minutes without end. On ``meas_data[6]`` one
  launch buffer moved the window from 0.006 ns of hold miss to 0.002 ns of setup miss, and the measurement stepped
  back and forth. Each port now moves one way only.

The rebuilt partition
---------------------

With both fixes in (``d792064``), the partition's seven rounds ran on the rebuilt routed database and followed the
recorded ones to within a few picoseconds. Each figure is sign-off's slack check on the round's database.

.. list-table::
   :header-rows: 1

   * - after round
     - setup, rebuilt (ns)
     - hold, rebuilt (ns)
     - setup, recorded (ns)
     - hold, recorded (ns)
   * - ``5_6_eco``
     - -0.008
     - +0.003
     - -0.010
     - +0.003
   * - ``5_7_eco``
     - +0.024
     - +0.003
     - +0.022
     - +0.003
   * - ``5_8_eco``
     - +0.091
     - -0.002
     - +0.091
     - -0.004
   * - ``5_9_eco`` (sign-off)
     - +0.091
     - +0.003
     - +0.104
     - +0.014

``signoff run signoff/trk_cluster.toml --record`` on the rebuilt partition (run ``cluster-rebuild-1``) gave the
recorded verdict::

    PASS  slack        42 of 42 items passed, 226 s
    PASS  drc          3 of 3 items passed, 1007 s
    OPEN  size         1 of 2 items passed, 21 s
    SIGNOFF OPEN trk_cluster (not signed off): 27 passed; open: size; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup is +0.091 ns (slow), functional hold +0.050 ns and shift-mode hold +0.003 ns (fast), against +0.104, +0.050
and +0.014 ns for ``cluster-eco-8``. IR drop reads 0.083% and power 94.12 mW, as before, and DRC and LVS pass. Its
views have the same LEF and the same arcs, listed in another order, with 7.5 um2 less cell area. This is now the
recorded partition in ``runs/signoff.csv``, and ``make`` builds it from the committed files. The own checks of the
seventh pass were not run again on it.

The rebuilt top
---------------

``top-rebuild-1`` ran every committed top round on the recorded partition's views. Its rounds ``5_3_eco`` to
``5_7_eco`` closed sign-off's slack check in both modes at every corner, with +0.036 ns of hold. The later rounds were written for the recorded database. Round ``5_8_eco``
delays the top's register tree by the 1.48 ns measured there, and rounds ``5_13_eco`` to ``5_15_eco`` act on
pins chosen from its reports. On the rebuilt top they leave, after ``5_15_eco``:

- setup -0.049 ns at three endpoints, from the estimator memory's read register into the result intake's
  ``high_data[29]`` (slow);
- hold -0.122 ns at a lane 1 read pointer synchronizer's scan input, in both modes;
- shift-mode removal -0.012 ns on ``core_rst_n`` into the lane 1 read reset synchronizer (fast).

A trial sixteenth round (setup sizing with 0.1 ns of margin and hold repair, not committed) took the synchronizer's
hold miss away, but left setup at -0.062 ns, a hold miss of -0.072 ns from ``scan_in[4]`` and the removal miss. The
top has to be closed again on the rebuilt partition. A rebuild of it on the rebuilt views was still running when this
pass ended. Sign-off, flat timing and the other own checks have not been run on a rebuilt top.

Until that is done, the recorded top ``top-eco-14`` stands as the last one signed, built against ``cluster-eco-8``,
which ``make`` no longer produces.
