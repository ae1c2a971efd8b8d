Thirteenth pass: one datapath a channel
=======================================

The partition has stood OPEN on sign-off's size check alone since its first routed run: 72,188 cells by sign-off's
count against at most 51,000 (``cluster-balance-1``). Three attempts on the mapping and the adders
(``runs/first_synthesis.rst``, ``runs/eighth_pass.rst``) had brought the best synthesis to 63,251 cells and shown that
the rest of the miss is architectural: every channel carried a complete datapath for each of its two codes. This pass
makes the fourth attempt, a change of the channel's architecture, on the branch ``shared-datapath``.

The change
----------

Samples reach a channel at most every other cycle, so one datapath can serve the satellite in a sample's cycle and the
tone in the next. What had to change to make that exact:

* Both lane FIFOs are read only in odd cycles (``read_slot`` in ``trk_core``). Before, each lane read whenever its FIFO
  was not empty, never in the cycle after its own read, so a channel changing lanes could see two samples one cycle
  apart.
* Each channel has one mixer, with the sample held for the tone's cycle, and one set of six 24-bit adders writing a
  satellite and a tone bank. Each bank has its own clock gate, so the banks need no data multiplexer. The satellite
  sums are captured one cycle after the strobe reaches the channel, the tone sums a cycle later, and each bank restarts
  at its first cycle from its capture on in which the adders are free or serve it.
* The carrier queues are circular buffers whose entries are written through clock gates.
* The capture registers of the seven channels form one 64-bit shift chain. The dump writer writes the head word and
  shifts the chain, in the same cycles and at the same addresses as before, which removes its 35-to-1 word select.
* The partition's adders are Brent-Kung (``SYNTH_OPERATIONS_ARGS``), the flow's default being Kogge-Stone.

The change went through a review of its own before its RTL was merged (``doc/design_review.rst``, Review of the shared
datapath). Its six findings led to a tighter bound on the lane write pointer (1.5 ns, so that the latency stays within
11 cycles with the tone a cycle behind), the dump memory's row in the interface note's requests that meet, and clearer
capture cycles in the plan.

Cells
-----

``make synth-cluster`` on the branch, cells per unit with buffers left out (``reports/cells_per_unit.txt``):

.. list-table::
   :header-rows: 1

   * - unit
     - two datapaths, Brent-Kung (``cluster-synth-map-2``)
     - one datapath (``cluster-shared-synth-1``)
     - with the timing changes (``cluster-shared-synth-2``)
   * - correlators
     - 15,498 (14 copies)
     - 9,212 (7)
     - 9,177
   * - mixers
     - 11,591 (14)
     - 6,456 (7)
     - 6,447
   * - carrier NCOs (14)
     - 8,358
     - 8,358
     - 8,470
   * - CORDIC (7)
     - 5,210
     - 5,411
     - 5,236
   * - epoch capture (7)
     - 3,682
     - 6,125
     - 6,118
   * - carrier queues (14)
     - 4,256
     - 1,834
     - 1,834
   * - dump writer
     - 4,064
     - 49
     - 49
   * - code NCOs and generators (14 each)
     - 5,054
     - 5,026
     - 5,040
   * - loop filter
     - 2,269
     - 2,266
     - 2,497
   * - the rest
     - 3,269
     - 2,564
     - 2,594
   * - total
     - 63,251
     - 47,301
     - 47,462

The epoch capture grows by the chain's load-or-shift multiplexer on each of its 320 bits a channel, against the 4,015
cells that leave the dump writer. The count moves by about 1% with how ABC maps equivalent RTL: the CORDIC, which did
not change, moved by 201 and then by 175 cells.

Verification
------------

* The top-level testbench passes every run on both levels (``signoff run --only lock,design,bench``). The reference
  model's read rule follows the new one, its cases were made again with ``scripts/gen_cases.py``, and the testbench now
  measures the latency to the tone's cycle: ``FIGURE latency_cycles 10`` (was 8), ``FIGURE frame_cycles 2850``. The
  latency case's epoch became 4,097 cycles, so that every other strobe is odd and a sample shares the strobe's cycle.
* A differential bench, not kept in the repository, ran the partition of ``2e24672`` against the new one on identical
  stimulus (samples in odd cycles on both lanes, lane and loop changes through the slot table, ring accesses, bias
  bursts, result back-pressure, a core and a ring reset in mid-traffic), four seeds of about 600,000 cycles, comparing
  every output port and every dump memory write cycle by cycle: no mismatch. Broken copies of the restart logic and the
  adder made it fail at once.
* The channel and partition unit benches in ``tests/unit`` were adapted to the chain and pass; each was seen to fail on
  broken copies.

Placement
---------

The first placement of the new partition (``cluster-shared-place-1``) missed setup by 1.693 ns. ABC's area script maps
every Brent-Kung adder as a ripple chain, about 45 gates for 33 bits, and the paths that failed all ran through one:

.. code-block:: text

   45   -1.693 g_channel.u_channel/u_code_nco_sat/freq -> g_channel.u_channel/u_code_sat/chip
   19   -0.921 g_channel.u_channel/u_carrier_sat/triple -> g_channel.u_channel/u_carrier_sat/phase
    8   -0.810 g_channel.u_channel/valid_m -> g_channel.u_channel/u_correlator/sat_il
   12   -0.716 u_loop_filter/control -> u_loop_filter/code_freq
   25   -0.654 u_loop_filter/carrier_freq -> g_channel.u_channel/u_carrier_tone/triple
    8   -0.475 g_channel.u_channel/u_carrier_sat/phase -> g_channel.u_channel/u_capture/word3

With the flow's Kogge-Stone adders throughout, the partition synthesizes to 53,842 cells, so fast adders could not be
had everywhere. The NCO arithmetic has two cycles by the architecture instead, and the RTL now guarantees it:

* A partition register toggles from the core reset and knows the cycle's parity. The loop filter loads a channel's words
  only in an even cycle, one cycle early when the nominal cycle is odd, which no sample can tell apart.
* The NCO phases are captured one cycle late after a sample in the strobe's cycle, when they have not changed.
* The code generators run on the sample clock, and three times the carrier word is formed every cycle from the
  channel's own word.
* Assertions check each premise, and ``constraints/trk_cluster_func.sdc`` gives the paths from the NCO registers two
  cycles.
* The correlator's restarts and bank selects are registered a cycle ahead.
* The loop filter's sum is a Kogge-Stone adder written out with kept nets (494 cells, 1.29 ns against 4.37 ns for the
  plain sum in a trial synthesis).

A second placement (``cluster-shared-place-2``) reached -0.213 ns, but the top's floorplan then found its SRAM row
reaching 20 um into the east partitions' pin span, because the narrower partition leaves less room beside its pins.
The partition's pins moved to a 3.36 um pitch (within the west 450 um), and the third placement
(``cluster-shared-place-3``) is at -0.225 ns (slow corner, estimated wires, ideal clocks), within the 5% of the period
that placement is allowed. Its outline is 2,070.24 x 1,341.90 um, from the measured area at 53%.

Clock tree and routing
----------------------

The partition went on from that placement with the committed flow (``make finish-cluster``, four threads):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (flow's estimate)
     - hold WNS, fast
     - notes
   * - clock tree and its repair
     - -0.789 ns
     - +0.038 ns
     - 336 clock gate copies
   * - global route
     - -0.437 ns
     - +0.049 ns
     - no overflow; Metal2 at 53.7%, Metal3 at 47.9%
   * - detailed route
     - -0.236 ns
     - +0.049 ns
     - no violation left, no antenna violation

Read with propagated clocks at global route, the worst paths run from the carrier queues' read index through the
mixer (-0.30 ns) and through the correlator's sums (-0.15 ns). The routed partition has 48,160 cells that are not
buffers, ties, fill, antenna diodes or hold delay cells (an own count on ``5_2_route``), against 72,188 by sign-off's
count on ``cluster-balance-1``.

ECO rounds and the size check
-----------------------------

Sign-off's slack check on the routed database (before any ECO round) gave -0.005 ns of setup (func, slow) and
-0.001 ns of hold (func, fast), against -0.792 and -0.382 ns on ``cluster-balance-1``. The first round closed both, and
the eight committed rounds ran to ``5_10_eco``. On that database sign-off's size, slack and clocks checks pass
(``signoff run --only size,slack,clocks,electrical``):

.. code-block:: text

   FAIL  size         2 of 3 items passed, 10 s
           fail pending/*: nothing fails under the pending row trk_cluster:size: remove the row
   FAIL  electrical   17 of 19 items passed, 96 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_dump_port/u_memory/u_macro/A_DOUT[37] 64.08 fF (at most 64)
   PASS  slack        42 of 42 items passed, 96 s
   PASS  clocks       16 of 16 items passed, 197 s
   figures: synth_cells=51070 period_ns=7.299 setup_slack_ns=0.0969 hold_slack_ns=0.050515

The size item reads ``47414 cells (at most 51000), buffers and ties aside``, so the size row left the pending list. The
one capacitance miss is an SRAM output that only sign-off's extraction puts over, which the slack runs between the
rounds do not report. A ninth round, ``5_11_eco``, reads sign-off's capacitance reports and buffers such outputs at
their pins (``Makefile``).

On ``5_11_eco`` (``cluster-shared-1``), the same four checks pass:

.. code-block:: text

   PASS  size         2 of 2 items passed, 10 s
   PASS  electrical   19 of 19 items passed, 109 s
   PASS  slack        42 of 42 items passed, 109 s
   PASS  clocks       16 of 16 items passed, 202 s
   figures: synth_cells=51070 period_ns=7.299 setup_slack_ns=0.096833 hold_slack_ns=0.050515

.. image:: pictures/trk_cluster_shared.png

The routed partition of ``cluster-shared-1``: both SRAMs along the outer edge, the channels and the loop filter below
them, the pins on the spine edge (bottom).

Testbench run time and mutants
------------------------------

With the new RTL the bench's five runs took 106 to 114 s of simulation against their 40 s (about 37 s before). A
profile of the Verilator model put about 40% of its instructions in the scheduler: about 900 edge triggers, the latches
of the 392 partition clock gates among them, are evaluated in every time step in which a testbench process resumes,
and the old bench made 5.8 time steps a core cycle, most of them lane edges and data changes. The bench now uses fewer
time steps a lane period, holds the lanes in reset with stopped clocks in runs that need no samples, and runs the
loop-pass tests after the latency case instead of in runs of their own, each spending a millisecond before its first
strobe. The five runs then take 24.7 s on a quiet machine and 32 to 37 s beside the layout runs. The price is fewer
repeated checks (41 frames compared against 88, 1,176 phase checks against 4,164); every kind of check still runs.

Partition mutant 29 (the loop filter's load five cycles early at an odd strobe) survived, because every word change in
the cases fell at an even strobe. The latency case now carries ring writes of a tone word and a lane that take effect
at an odd strobe, and the bench checks each channel's sample count and phase exactly across them; the mutant then fails
with ``counted 3589 samples after its change to lane 1 in cycle 145561, expected 161 of lane 2 and 3427 of lane 1``.
Mutants now: partition 30 of 30 and 19 of 20 in control logic, top 28 of 30 and 18 of 20. The survivors:

* partition control 109, the ring node's receive register held while a packet waits: packets enter at least 64 ring
  cycles apart and no access takes more than 42, so the wait never happens within the specification;
* top control 97, the core side of a ring node serving the next request one core cycle sooner after a ring reset
  withdrew one: the interface note fixes no core cycle for a ring access;
* top control 109, the intake's written-word count losing bit 4 while partitions 0 and 1 still send: the estimator
  needs a count above 15 only about 250 cycles after it starts, so at worst it starts a round later, within the
  4,000-cycle frame bound (the frame time stayed 2,851 cycles with the mutant);
* top 10 and 16, as in ``runs/second_pass.rst``: the lane FIFO cannot fill with reads at 68.5 MS/s against 60 MS/s
  written, and the intake's header count is cleared by the start that activates it.

Full sign-off of the partition
------------------------------

``signoff run signoff/trk_cluster.toml`` on ``cluster-shared-1`` (the testbench as it stood during its changes above)
passed every check but ``record``, whose items only compare this run's figures with those recorded for
``cluster-balance-1``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 14 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  slack        42 of 42 items passed, 144 s
   PASS  clocks       16 of 16 items passed, 294 s
   PASS  exceptions   3 of 3 items passed, 295 s
   PASS  routing      6 of 6 items passed, 437 s
   PASS  rtl          6 of 6 items passed, 534 s
   PASS  gatesim      10 of 10 items passed, 559 s
   PASS  mutants      2 of 2 items passed, 616 s
   PASS  power        4 of 4 items passed, 679 s
   PASS  lvs          11 of 11 items passed, 798 s
   PASS  ir           2 of 2 items passed, 802 s
   PASS  drc          3 of 3 items passed, 885 s
   FAIL  record       7 of 17 items passed, 0 s
   SIGNOFF FAIL trk_cluster (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``cluster-balance-1``
     - ``cluster-shared-1``
   * - cells, sign-off's count (buffers and ties aside)
     - 72,188
     - 47,414
   * - synthesized cells
     - 76,637
     - 51,070
   * - outline
     - 2,217.12 x 1,451.52 um
     - 2,070.24 x 1,341.90 um
   * - setup, hold (sign-off)
     - +0.077, +0.016 ns
     - +0.097, +0.051 ns
   * - power, workload
     - 96.82 mW
     - 84.43 mW
   * - wire length
     - 4,964,490 um
     - 3,202,665 um
   * - IR drop
     - 0.069%
     - 0.069%

On the final testbench, ``signoff run signoff/trk_cluster.toml --record`` on the same database passed every check and
wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        9 of 9 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 704 s
   PASS  drc          3 of 3 items passed, 814 s
   PASS  ir           2 of 2 items passed, 855 s
   PASS  lvs          11 of 11 items passed, 858 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk_cluster: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

This is the first level of the design to give SIGNOFF PASS. Its bench took 26.2 s, mutants 30 of 30 and 19 of 20,
coverage 99.88% of lines and 98.82% of branches.

What was not run
----------------

* The top has not been rebuilt on the new partition. A floorplan and placement trial on views written from the placed
  partition (``top-shared-trial-1``) placed the die at 5,070 x 3,633 um with a 260.82 um spine and a 209.28 um west
  column, and the top's utilization at about 28.6% once the tree is in. Its timing there is not meaningful, because
  views written before the clock tree give the partitions' core reset pin a setup arc longer than the period
  (required time -4.30 ns at ``u_core.u_cluster2/core_rst_n``). The top's ECO rounds name
  instances of the old netlist and must be derived again.

CI
--

``.ci/run`` in a fresh clone of the branch at ``9d6746e`` with an empty ``HOME`` passed in 16 min 43 s: the bench,
coverage and mutants at both levels, the partition's flow through placement, both early runs and the floorplan check
with its failing twin. Only records changed after that commit.
