Twelfth pass: flat timing at the top
====================================

The eleventh pass left the top (``top-balance-1``, round ``5_12_eco``) meeting sign-off's timing at its own level on
the partitions' Liberty views, but flat timing over both levels (``make flat-timing``) missed in three places. This pass adds one ECO
round, ``5_13_eco``, on that routed database; the result is run ``top-balance-2``. The partition
(``cluster-balance-1``) is unchanged.

The misses on 5_12_eco
----------------------

One-corner STA over both netlists with sign-off's parasitics (``scripts/flat_session.tcl``, the session that
``make flat-timing`` uses), with the worst path of each kind read stage by stage:

- **Functional setup, slow, -0.080 ns** at eight of the intake's ``high_data`` registers. Every path came from
  ``u_cluster3``'s ``result_valid`` and ran through ``_28651_``, a ``sg13g2_nor2_2`` that drove 0.118 pF of fanout
  buffers at a 0.924 ns slew (0.849 ns for the stage); the next buffer took 0.590 ns on that slew. The launching
  register is clocked 0.75 ns after the capturing one in flat timing (5.391 against 4.639 ns), which the top's views
  do not show, so the top's own repair saw slack there.
- **Functional setup, slow, -0.054 ns** at ``low_data[2]``, from the intake's ``result_ready_2`` through ``_28848_``, a
  ``sg13g2_a21oi_2`` at a 0.656 ns slew into 0.098 pF (0.615 ns).
- **Recovery, slow, -0.068 ns** at six registers of ``u_cluster2``. The core reset leaves its synchronizer through
  ``_22183_``, the test-mode gate (``sg13g2_a21o_2``), which drove 0.307 pF at a 0.980 ns slew (0.853 ns), and then
  crosses the partition's own reset tree of ``sg13g2_buf_1`` fanout buffers. Removal on that net had 0.31 ns or more
  at the fast corner.
- **Shift-mode hold, fast, -0.031 ns** from the ring node's ``ring_clk`` registers (``access_addr``) into the register
  map's ``state`` and the dump memory's address in ``u_cluster0`` and ``u_cluster3``, with a dozen more endpoints
  within 0.01 ns. ``ring_clk`` reached those registers at 1.381 ns and ``core_clk`` the capturing ones at 2.404 ns. The
  paths the other way, ``core_clk`` into ``ring_clk`` registers inside the partitions, had 0.68 ns or more of hold.

Round 5_13_eco
--------------

Each edit answers one of the paths above (``flow/top.mk``):

.. code-block:: text

   eco: sg13g2_buf_8 beside _28651_/Y
   eco: sg13g2_buf_8 beside _28848_/Y
   eco: sg13g2_buf_16 beside _22183_/X
   eco: u_core.u_cluster0/ring_clk clock +2 buffers, 0.201 ns
   eco: u_core.u_cluster1/ring_clk clock +2 buffers, 0.201 ns
   eco: u_core.u_cluster2/ring_clk clock +2 buffers, 0.201 ns
   eco: u_core.u_cluster3/ring_clk clock +2 buffers, 0.201 ns
   eco: 111 nets rerouted

All four ``ring_clk`` pins move together, so the ring's paths between partitions keep their balance. The round's
own setup and hold repair ran as in the earlier rounds, with a setup margin of 0.15 ns.

Results on 5_13_eco
-------------------

Sign-off's slack and clocks checks on the routed database, before the full run: both pass, setup 0.000 ns and hold
+0.051 ns (``signoff run --only slack,clocks``).

Flat timing over both levels, on a netlist written from ``5_13_eco``'s final database and the parasitics of that
slack run, with ``cluster-balance-1``'s hand-off (``make flat-timing`` with ``TOP_NETLIST`` and ``TOP_SPEF`` given):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - on 5_12_eco
   * - func, slow
     - 0.000 (met)
     - +0.124
     - -0.080 setup (and -0.068 recovery)
   * - func, fast
     - 0.000 (met)
     - +0.051
     - pass
   * - shift, slow
     - 0.000 (met)
     - +0.124
     - pass
   * - shift, fast
     - 0.000 (met)
     - +0.044
     - -0.031 hold

``make clock-tree`` and ``make lane-skew`` in the same run pass with the same figures as on ``5_12_eco``: ``core_clk``
5.302 ns of insertion and 0.555 ns of skew (slow), 2.399 ns and 0.337 ns (fast); worst lane match ``l2_data[5]``
rising, -0.836 ns (slow).

The routing row
---------------

Every ``tool:`` row was tried again. ``signoff run --only routing`` on ``5_12_eco`` with
signoff 1.6d gave the same ``top_layer`` item as before: 54 nets above TopMetal1, each at a bond pad's TopMetal2. The
row stays open with its reason; ``make signal-layers`` still stands in for it.

Sign-off of top-balance-2
-------------------------

``signoff run signoff/roseslug_trk.toml --record`` on ``5_13_eco`` (signoff 1.6d, commit ``a774014``) ended SIGNOFF
OPEN: 28 checks pass, and the two that fail are on the pending list, the ``tool:`` routing row and ``levels``, which
reads the partition's own verdict (OPEN on its size). The figures went into ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 90 s
   PASS  clocks       28 of 28 items passed, 128 s
   PASS  gatesim      10 of 10 items passed, 255 s
   OPEN  routing      5 of 6 items passed, 318 s
   PASS  ir           2 of 2 items passed, 390 s
   PASS  lvs          25 of 25 items passed, 964 s
   PASS  mutants      2 of 2 items passed, 1310 s
   PASS  drc          3 of 3 items passed, 2543 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN roseslug_trk (not signed off): 28 passed; open: routing, levels; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-balance-2
   * - setup, every mode and corner
     - 0.000 ns (met)
   * - hold, func (slow, typical, fast)
     - +0.124, +0.095, +0.051 ns
   * - hold, shift (slow, typical, fast)
     - +0.124, +0.095, +0.051 ns
   * - removal, func and shift (fast)
     - +0.307 and +0.104 ns
   * - IR drop
     - 1.393% on ``VDD``, 1.090% on ``VSS``
   * - power (workload, typical)
     - 428.2 mW
   * - mutants
     - 26 of 30, control 17 of 20
   * - coverage
     - lines 99.94%, branches 98.82%
   * - cell area (sign-off)
     - 395,300 um2
   * - synthesized cells
     - 20,278 (18,525 buffers and ties aside)

Own checks
----------

``make handoff`` wrote the top's hand-off from this run, and ``make checks`` ran on it with ``cluster-balance-1``'s
hand-off (unchanged). Every check passes but the top's utilization:

.. list-table::
   :header-rows: 1

   * - own check
     - result on top-balance-2 and cluster-balance-1
   * - ``make flat-timing``
     - pass in all four sessions: setup met; hold +0.124 (func, slow), +0.051 (func, fast), +0.124 (shift, slow),
       +0.044 ns (shift, fast)
   * - ``make clock-tree``
     - pass: ``core_clk`` 5.302 ns and 0.555 ns (slow), 2.399 ns and 0.337 ns (fast); ``l1_rxclk`` 1.540 and
       0.154 ns, ``l2_rxclk`` 1.629 and 0.056 ns (slow)
   * - ``make lane-skew``
     - pass at both corners, worst ``l2_data[5]`` rising -0.836 ns (slow)
   * - ``make utilization``
     - 53.0% in the partition passes, 29.3% at the top fails
   * - ``make channel-width``, ``signal-layers``, ``electromigration``
     - pass
   * - ``make ir-share``
     - pass: 1.462% on ``VDD`` and 1.155% on ``VSS`` in all
   * - ``make checks-bad``
     - every check fails on its damaged input
   * - ``make scan-sim-top``
     - every chain flushes (8); the broken twin fails
   * - ``make xsim-top``
     - no unknown control output after reset (377 s of simulation); the bad twin fails

The partition's own simulations (``scan-sim-cluster``, ``xsim-cluster``) were not run again, since the partition did
not change; their results on ``cluster-balance-1`` are in ``runs/eleventh_pass.rst``.

Second clone
------------

Two fresh clones of the branch were built beside this work, each with its own build folder, at four threads:

- The top alone, from synthesis through all eleven ECO rounds and the fill (``make finish-top``), at ``a774014``, on a
  copy of this checkout's partition build. Its ``6_final.odb`` matched the signed one in every instance, master,
  location and orientation, in its net count and in its routed wire length; the netlists written by the flow are
  byte for byte the same; and KLayout's layout comparison found the two filled GDS files equal (their bytes differ
  only in the files' dates). ``5_12_eco`` matched as well, although the ECO settings that it uses were merged into
  one loop of ``eco.tcl`` after the eleventh pass had built it.
- Both levels from scratch (``make layouts``), at ``74ed7c6`` for the partition. Its partition matched this
  checkout's ``cluster-balance-1`` at ``5_6_eco`` and at ``6_final`` in the same terms: every instance, master,
  location and orientation, the flow's netlist byte for byte, and the filled GDS equal by KLayout's comparison. Its
  LEF, slow Liberty view and latency file are the same files; the fast and typical views hold the same lines, with
  two timing groups of one pin in the other order. This clone was stopped in its top's tree stage, since the first
  clone had already rebuilt the top.

``.ci/run`` passed on ``c602f20`` in a fresh clone with an empty HOME, in 19 min 45 s while both clones were building.

What was not done
-----------------

- The partition's size (72,188 cells against 51,000) and the top's utilization (29.3%) stay open
  (``signoff/pending``).
- The partition's views still carry the latency without the clock port's driving cell (2.325 ns against sign-off's
  2.757 ns). The top's tree was lined up with the partitions' registers afterwards by round ``5_10_eco``; writing
  the views with sign-off's figure would change the top from the tree stage on and call for the ECO rounds to be
  derived again.
- Round ``5_13_eco`` names three synthesized gates (``_28651_``, ``_28848_``, ``_22183_``). The second clone gave
  them the same names, but any change before the ECO rounds calls for the names to be read again.
- The partition's own simulations were not run again, since the partition did not change.
