Sixteenth pass: the mended RTL's layouts
========================================

The fifteenth pass mended the six RTL defects found after the freeze and started a run of both levels from ``983913e``. This
pass finished that run: the partition through a changed last ECO round to a full sign-off, and the top through ECO
rounds derived here.

Partition run cluster-mends-2
-----------------------------

``make route-cluster`` at ``983913e``, eight threads, in its own checkout and build folder. The session that started
it ended during the detailed route; ``make`` resumed it from ``5_1_grt.odb``, which the same checkout had written, and
routed at 17:27. The rounds ``5_3_eco`` to ``5_7_eco`` ran as committed at ``983913e``. Sign-off's slack check on each
round's source (slow corner):

.. list-table::
   :header-rows: 1

   * - source
     - setup (ns)
     - hold (ns)
     - worst
   * - 5_2_route
     - -0.068
     - -0.018 (fast)
     - ``g_channel[0]``'s ``mix_q[10]``; the slot table's ``A_DIN[3]`` for hold
   * - 5_3_eco
     - -0.059
     - met
     - ``mix_q[10]``
   * - 5_4_eco
     - -0.059
     - met
     - ``mix_q[10]``
   * - 5_5_eco
     - -0.059
     - met
     - ``mix_q[10]``
   * - 5_6_eco
     - -0.089
     - met
     - ``mix_q[10]``
   * - 5_7_eco
     - -0.089
     - met
     - ``mix_q[10]``; the electrical check passed

``result_valid``, which missed its output budget by 0.084 ns on ``cluster-mends-1``, did not appear among the misses
of any round: the result port's four copies of the registered ready (``7576403``) took it off the critical list.

One endpoint stayed: ``mix_q[10]`` of the first channel's mixer. Its last gate, ``_1747_``, a ``sg13g2_xor2_1`` with
no stronger size, drove 45 fF of wire to the register at a 0.5999 ns slew, just under the 0.6 ns at which the fourth
round takes slow drivers, and the slow slew cost the register 0.50 ns of setup time. No round could size it, so the
last round (``5_8_eco``) now also puts a ``sg13g2_buf_4`` beside that gate, which drives the net
(``ECO_DRIVER_BUFFER``, commit ``52216a1``). The round's make was stopped after ``5_7_eco`` had been written and
started again with the changed Makefile, so that ``5_8_eco`` ran with it; the other rounds are as at ``983913e``.

Full sign-off
~~~~~~~~~~~~~

``signoff run signoff/trk_cluster.toml --record`` from the run's checkout at ``52216a1``, whose RTL is that of
``983913e``: **SIGNOFF PASS**, 28 checks passed, in 25 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - cluster-mends-2
     - cluster-mends-1
   * - setup, worst (ns)
     - +0.124 (slow, the dump memory into ``u_dump_port.read_data[48]``)
     - -0.084
   * - hold, worst (ns)
     - +0.054 (fast, the loop filter's table data into a code NCO's frequency register)
     - +0.015
   * - cells by sign-off's count
     - 47,584 (at most 51,000)
     - 47,637
   * - utilization
     - 52.66%
     - 52.87%
   * - power, workload (mW)
     - 84.68
     - 84.88
   * - IR drop
     - 0.072% (VSS), 0.057% (VDD)
     - 0.062%
   * - mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.9%, 98.6%
     - 99.9%, 98.6%
   * - DRC, LVS, routing, antennas, crossings, equivalence, gatesim
     - pass
     - pass

The bench's runs took 55 s beside the top's rounds, over the 40 s that sign-off names, which it notes and does not
fail.

Own simulations on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the netlist written from ``6_final.odb``:

* ``make scan-sim-cluster``: both chains flush (4,764 and 4,763 flops, 256 and 257 bits compared); the broken-chain
  twin fails on chain 0 alone, as it must.
* ``make xsim-cluster``: 4,000 core cycles after reset, 42,905 checks, no unknown, two ring packets; the bad twin
  fails with ``ring_out is x``. This is the simulation that ``cluster-mends-1``'s netlist failed.

.. image:: pictures/trk_cluster_mends_2.png
   :alt: The signed partition cluster-mends-2, 2070 by 1350 um, with its two SRAMs along the top edge

Top run top-mends-2
-------------------

``make route-top`` at ``983913e``, six threads, beside the partition's rounds, on views written from the partition's
routed database (clock latency 1.943 ns): synthesis at 17:29, routed with no violation at 18:23.

Deriving the rounds
~~~~~~~~~~~~~~~~~~~

The rounds were first tried on the fifteenth pass's routed top (``top-mends-route-1``) with ``cluster-mends-1``'s
views, in a scratch copy of the tree. That try showed the first round's clock delays, reset and lane delays and
partition input buffers landing as meant (sign-off's setup went from -1.424 to -0.369 ns, the flat ``l1_rxclk`` skew
from 0.753 to 0.146 ns, the lane pins within the window), that the shift round's hold repair mended removal misses of
up to 0.64 ns, and that the read registers behind the estimator's and the frame's read gates hang on a branch of their
own, which the register tree's root does not move (they stayed at 3.98 ns).

On ``top-mends-2``'s routed database, sign-off's slack check with views of the partition's ``5_5_eco`` gave -2.201 ns
of setup (the estimator into its memory, behind weak drivers), -0.654 ns at ``meas_frame`` and -0.790 ns of
shift-mode removal (``l2_rst_n``). Flat timing against the same round (both levels with sign-off's parasitics, slow,
from the ``core_clk`` pad):

.. list-table::
   :header-rows: 1

   * - clock pins
     - arrival (ns)
   * - the top's registers
     - 4.01 to 4.39 (median 4.19)
   * - registers behind the read gates
     - 4.17 to 4.39
   * - estimator memory, frame memory
     - 4.27, 4.22
   * - u_cluster0 to u_cluster3 registers
     - 4.68 to 4.92, 4.49 to 4.73, 4.47 to 4.70, 4.66 to 4.90

``core_clk`` skew was 0.911 ns against 0.7, and ``l1_rxclk`` 0.757 ns against 0.5, from the lockup latch. In shift
mode each partition missed hold from its ring node into the slot table's port B by 0.210, 0.105, 0.092 and 0.196 ns
(fast); the frozen RTL's first mended top had shown that a ``ring_clk`` delay measured at the slow corner moves such a
miss by about a third of it at the fast one. ``l1_data[4]`` to ``l1_data[7]`` rising reached their flops 1.02 to
1.05 ns ahead of the lane clock (slow), against 1.0 ns. ``meas_frame``'s register also drove the next flop of a scan
chain across the core. The recipe is in ``flow/top.mk``, with each figure beside the setting it gave.

Rounds
~~~~~~

The first round (``5_3_eco``) put in 6 ``sg13g2_buf_8`` at the register tree's root (0.603 ns), 6 at each read gate
(0.593 to 0.597 ns), 6 at the frame memory's clock (0.593 ns), 5 at the estimator memory's (0.495 ns), 8, 4, 4 and 8
at the partitions' ``ring_clk`` pins (0.796 and 0.405 ns) and one at the forwarded clock's divider (0.103 ns); it
split ``meas_frame``'s scan load, delayed the lockup latch and four lane pins, took 82 slow drivers on failing paths
(25 resized, 57 buffered) and 49 buffers into the partitions' inputs to ``sg13g2_buf_8``, and rerouted 2,650 nets
with no violation.

The reset pins took three tries, each on the same routed database:

.. list-table::
   :header-rows: 1

   * - try
     - first round
     - shift round
     - sign-off after the shift round (slow)
   * - 1
     - three delay cells after ``core_rst_n``'s and ``l2_rst_n``'s pads
     - hold repair
     - removal met (``core_rst_n`` +0.143 ns); ``core_rst_n``'s functional bound -0.364 ns
   * - 2
     - three after ``l2_rst_n``'s pad only
     - hold repair: removal of -1.021 ns at the core reset's synchronizer took three delay cells on ``core_rst_n``'s
       shared net
     - the functional bound -1.008 ns
   * - 3 (committed)
     - as try 2
     - 38 delay cells at the 35 pins that missed, as many as each one's slack needed, then the hold repair (6 more
       cells, two of them on ``core_rst_n``'s net again)
     - the functional bound: recovery -1.417 ns at the L1 capture's reset synchronizer, -0.952 ns at an internal
       endpoint of the P_INIT reset, 12 recovery and 3 setup endpoints in all; -0.148 ns from the estimator memory's
       read registers into the estimator's ``x00`` and ``bias`` (nine endpoints) and -0.022 ns in the epoch timer's
       counter; hold +0.048 ns

The functional bound (``set_max_delay 7.299 -ignore_clock_latency -from`` the reset pins) counts the release edge as
well as the assertion. ``core_rst_n`` reaches the L1 and L2 captures' reset synchronizers through the tree stage's five
delay cells after its pad, a ``sg13g2_buf_16`` driving 952 fF across the core and a ``sg13g2_nand2_2`` that takes
1.54 ns behind it. On the L1 capture's synchronizer, before any delay of the shift round, removal missed by 0.85 ns
and the bound had 1.15 ns: a window of 0.30 ns for the delay that both want, which the two cells at the pin (1.30 ns)
overshoot. A setup-margin round (0.15 ns of margin, slow drivers from a 0.5 ns slew) was written and started, and
stopped for time: it could have sized the estimator's paths, not the delay cells on the reset's paths. It is not in
the flow, since it never finished.

A session with the round's database and sign-off's parasitics (slow, the same constraints) split the misses by edge:
``core_rst_n`` rising, the release, misses at 12 endpoints (worst -1.417 ns), and falling, the assertion, at 3 (worst
-0.952 ns, the P_INIT reset); the other reset pins meet the bound on both edges (worst +0.553 ns). Bounding the
assertion alone would therefore not be enough. In shift mode the same pin drives the top's register resets directly,
through the test-mode bypass, and those need the delay cells on its shared net; the synchronizers and the captures'
reset gates sit behind them. What would mend it, not done here: give the synchronizers and the captures' reset gates a
branch of their own from the pad, ahead of those cells, with delay cells at the synchronizers' pins for their removal,
and a faster driver on the 952 fF net.

Final report, fill and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make finish-top`` wrote the final report, the GDS with the partition's filled GDS, the seal ring and the fill from
``5_4_eco``. ``signoff run signoff/roseslug_trk.toml --record`` from the run's checkout (flow files as at ``824d25b``,
RTL of ``983913e``) gave **SIGNOFF FAIL** on slack and electrical, with routing OPEN on its ``tool:`` row:

* slack: the reset pins' functional bound as above (12 recovery and 3 setup endpoints, worst -1.417 ns), and ten
  setup endpoints of up to -0.148 ns in the estimator and the epoch timer; hold met (+0.048 ns).
* electrical: ``fanout3874/X`` drives 321.6 fF against 300 (slow, both modes).
* routing: the top-layer item counts the 54 ports on the bond pads' TopMetal2, as on every top since ``top-eco-5``.

The other 27 checks passed, DRC (54 minutes, the density deck most of it) and LVS among them: 18,916 cells by
sign-off's count (20,722 synthesized), IR drop 1.337% (VDD) and 0.862% (VSS) fed at the pads, 379.85 mW with each
partition counted at 84.68 mW, mutants 28 of 30 and 18 of 20, and the measurement port's window. The bench's runs took
52 s beside the own checks, over the 40 s that sign-off names, which it notes and does not fail. The whole run took
75 minutes.

Own checks on the final top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the netlists written from both final databases and sign-off's parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - FAIL: func slow setup -1.417 ns at the L1 capture's reset synchronizer and -0.15 ns at the estimator's
       ``x00[28]``, as sign-off's; hold met in both modes at both corners (+0.089 ns slow, +0.050 ns fast); the shift
       mode's misses into the partitions' slot tables, -0.210 ns before the rounds, are gone
   * - clock trees
     - pass: ``core_clk`` 4.967 ns of insertion and 0.540 ns of skew (slow), 2.150 and 0.166 ns (fast);
       ``l1_rxclk`` skew 0.148 ns, ``l2_rxclk`` 0.031 ns (fast)
   * - lane pad-to-flop match
     - pass at both corners; worst ``l1_data[0]`` rising -0.931 ns (slow)
   * - utilization
     - top 31.4% against 53% (FAIL, an open row in signoff/pending), partition 52.7% (pass)
   * - channel widths, signal layers
     - pass (39.84 um)
   * - scan shift
     - pass, 8 chains; the broken twin fails on its chain alone
   * - four-state simulation
     - pass, the top with four final partitions (524 s of simulation); the bad twin fails
   * - electromigration, both levels
     - pass
   * - IR share, both levels
     - pass: VDD 1.337% + 0.057% = 1.395%, VSS 0.862% + 0.072% = 0.934%, against 1.5% each and 3% in all

Which files each stage ran with
-------------------------------

``make`` judges stages by file dates, so stages were kept with ``make -o`` where a later commit changed a file that they
depend on but not in a part that they use. The partition's rounds ``5_3_eco`` to ``5_8_eco`` ran with ``eco.tcl`` and
``stage.tcl`` of ``983913e``; HEAD adds knobs that the partition's rounds do not set (pad delays, port load splitting)
and counts shift-mode delay cells by slack, which gives one cell for any miss under 0.2 ns, as before; ``5_8_eco``'s
shift-mode report listed no miss. The top's ``5_3_eco`` ran with the ``eco.tcl`` of the third try's commit but for its
shift-mode cell count, which that round does not use. A fresh ``make`` runs every stage with HEAD's files.

Continuous integration
----------------------

``.ci/run`` passed in fresh clones with an empty ``HOME`` on ``ebfa3dd`` (25 min 58 s, beside the top's rounds) and on
``4ee580b`` (25 min 39 s, beside the top's sign-off), both at a lowered priority. Neither was timed on a quiet machine,
so whether CI stays within its 20 minutes there is not measured here.
