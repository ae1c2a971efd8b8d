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
