Seventeenth pass: closing the mended RTL's top
==============================================

The sixteenth pass left the mended RTL's top (``top-mends-2``, rounds ``5_3_eco`` and ``5_4_eco``) at SIGNOFF FAIL:
``core_rst_n`` missed its functional bound by up to 1.417 ns, ten setup endpoints in the estimator and the epoch timer
missed by up to 0.148 ns, and one repair buffer drove 321.6 fF against 300. This pass added three ECO rounds to that
database (``5_5_eco`` to ``5_7_eco``) and signed the result as run ``top-mends-3``. The partition is
``cluster-mends-2`` as signed in the sixteenth pass; its views, written one corner a session, were not rewritten.

Where the reset's delay sat
---------------------------

Sessions with one corner loaded, sign-off's parasitics of ``5_4_eco`` and the committed constraints of each mode
(``roseslug_trk_func.sdc`` with ``set_max_delay 7.299 -from`` the reset pins, ``roseslug_trk_shift.sdc`` with the
pins on ``core_clk`` at an input delay of 0) gave, at the reset synchronizers' flops:

.. list-table::
   :header-rows: 1

   * - synchronizer
     - from
     - functional bound, slow (ns)
     - shift removal, slow (ns)
     - shift removal, fast (ns)
   * - core reset
     - ``core_rst_n``
     - -0.62
     - +1.95
     - +1.02
   * - L1 capture, read side
     - ``core_rst_n``
     - -1.417
     - +2.63
     - +1.22
   * - L1 capture, read side
     - ``l1_rst_n``
     - +0.553
     - +0.84
     - +0.31
   * - L2 capture, read side
     - ``core_rst_n``
     - -0.115
     - +1.50
     - +0.79
   * - L2 capture, read side
     - ``l2_rst_n``
     - +1.10
     - +0.40
     - +0.19
   * - P_INIT
     - ``core_rst_n``
     - -0.90
     - +2.16
     - +1.08
   * - P_INIT
     - ``ring_rst_n``
     - +1.11
     - +0.34
     - +0.06

``core_rst_n``'s path into the L1 capture's read-reset synchronizer (slow): the pad (0.48 ns), two delay cells of the
shift round's hold repair (``hold6186``, ``hold6187``, 1.27 ns) between the tree stage's five (3.15 ns), the
``sg13g2_buf_16`` that drives the pin's 952 fF net, the nand2 that the pin shares with ``l1_rst_n`` (1.54 ns with that
net's wire), a buffer and an inverter, and two delay cells that the shift round had put at each of the
synchronizer's flops (1.30 ns). ``core_rst_n`` had removal to spare at every one of its 700 shift-mode endpoints
(+0.79 ns fast, +1.50 ns slow at the worst), while ``l1_rst_n`` had 0.31 ns at this synchronizer: the cells at the
synchronizer's flops served ``l1_rst_n``, behind a gate that ``core_rst_n`` passes too, and the two cells after the
pad served no miss that the one-corner sessions showed. The three internal endpoints that missed were the test-mode
bypass gates' inputs, which the functional bound also reaches.

Rounds
------

All three rounds read the functional constraints and sign-off's parasitics of their source, as the earlier rounds do
(``flow/top.mk``).

``5_5_eco`` (from ``5_4_eco``):

* takes out ``hold6186`` and ``hold6187`` and one of the two delay cells at each flop of the L1 capture's read-reset
  synchronizer, with a new knob of ``eco.tcl`` (``ECO_REMOVE_BUFFERS``), which reconnects the loads of each named cell
  to its input net;
* puts two ``sg13g2_dlygate4sd3_1`` on the shared nand2's ``l1_rst_n`` input, so that the delay falls on ``l1_rst_n``
  alone;
* puts a ``sg13g2_buf_8`` beside ``est_read_q[33]`` and ``est_read_q[37]``, ``sg13g2_sdfrbpq_2`` with no stronger
  size, which drove 307 fF at a 0.98 ns slew and took 0.97 ns of the estimator's failing paths;
* reads sign-off's slew and load reports of ``5_4_eco`` (``fanout3874`` took the next size).

The same one-corner sessions, with these edits made in memory (the new nets without parasitics), gave the functional
bound +0.340 ns (slow) and shift-mode removal +0.310 ns on ``core_rst_n`` and +0.212 ns on ``l1_rst_n`` (fast); with
one cell on the nand2's input instead of two, ``l1_rst_n`` missed removal by 0.018 ns. The round rerouted 98 nets and
routed with no violation.

Sign-off's slack and electrical checks on ``5_5_eco``:

* the functional bound's 15 misses and the ten setup misses were gone;
* ``l1_rst_n``'s bound missed by 0.028 ns at the L1 read-reset synchronizer: the first new delay cell stood at the
  nand2, at the end of the 404 fF wire from the pad's drive buffer, and took 1.16 ns with it;
* shift-mode removal missed by 0.001 ns (fast) behind the bypass mux of the synchronized core reset (``_22647_``),
  with 40 more endpoints within 0.2 ns. ``core_rst_n``'s 952 fF net had been rerouted, since the nand2 on it had
  changed, and now reached the mux 0.50 ns sooner (0.42 ns against 0.92 ns, fast), which the in-memory sessions,
  with the old wire, could not show;
* ``est_read_q[48]`` drove 302 fF against 300.

``5_6_eco`` (from ``5_5_eco``) puts a ``sg13g2_dlygate4sd3_1`` at each of the bypass mux's three loads, which leaves
the mux and ``core_rst_n``'s net untouched (the functional bound through the mux's input had 2.27 ns to spare), and
gives the second new cell on the nand2's input the shorter ``sg13g2_dlygate4sd1_1`` (0.23 ns against 0.63 ns, slow;
``l1_rst_n``'s removal there had 0.53 ns, fast), by resizing, so that no net of the nand2 is rerouted. Sign-off's slack
check on it passed in both modes at every corner: setup +0.014 ns (the estimator memory's read register into the
result intake, besides the lockup latch's borrowed 0), shift-mode removal +0.010 ns (``p_init[10]``, fast), hold
+0.051 ns. The electrical check failed on two register outputs that the round had loaded or rerouted:
``partial_rows[1][6]`` (``sg13g2_sdfrbpq_1``, 397 fF against 300, a scan link into ``u_cluster2``) and
``bias_data[14]`` (``sg13g2_sdfrbpq_2``, 646 fF against 600), whose paths had 2.42 and 3.59 ns of setup to spare.

``5_7_eco`` (from ``5_6_eco``) reads those two reports alone, with no repair: the first register took the next size
and the second a buffer beside it. 17 nets were rerouted, with no violation. Sign-off's slack and electrical checks on
it passed (42 and 19 items): setup +0.014 ns (slow), the functional bound +0.357 ns (slow), functional hold
+0.051 ns and shift-mode removal +0.010 ns (``p_init[10]``), both fast.

.. list-table:: Sign-off's slack check on each round (worst item)
   :header-rows: 1

   * - database
     - functional bound (ns, slow)
     - setup (ns, slow)
     - shift-mode removal (ns, fast)
     - electrical
   * - 5_4_eco (top-mends-2)
     - -1.417
     - -0.148
     - met
     - 1 pin
   * - 5_5_eco
     - -0.028 (``l1_rst_n``)
     - met
     - -0.001
     - 1 pin
   * - 5_6_eco
     - met (+0.357)
     - +0.014
     - +0.010
     - 2 pins
   * - 5_7_eco
     - met
     - met
     - +0.010
     - pass

Flat timing on 5_7_eco
~~~~~~~~~~~~~~~~~~~~~~

``make finish-top`` from ``5_7_eco`` and a full sign-off were started; the own checks ran beside it on the netlist
written from that database, with sign-off's parasitics of both levels (``cluster-mends-2``'s for the partitions).
Flat timing failed where sign-off's slack check, which times the partitions by their views, had passed (func, slow):

* the synchronized core reset's recovery into ``u_cluster2``'s registers and the setup of a clock gate's enable
  there, by up to 0.414 ns, with 271 endpoints within 0.1 ns. Every one of them lay behind the delay cell that
  ``5_6_eco`` had put at ``load_slew3738/A`` (0.745 ns): that branch of the bypass mux's output carries the
  functional reset to the partitions, and its shift-mode removal had needed no delay (+0.068 ns at its worst,
  fast);
* ``sample_l1_valid`` into the epoch timer's ``l1_count[12]`` and ``[13]``, by 0.133 and 0.101 ns: the register
  (``sg13g2_sdfrbpq_2``) drove 0.73 pF at a 2.32 ns slew. The views give a partition's input pin its cell's
  capacitance alone, without the partition's wire to its input buffer.

A slew and load report in the same flat session listed eleven more registers that drive partition inputs over their
limits: ``bias_data[0]``, ``[1]``, ``[24]`` and ``[29]`` (up to 1.33 pF at a 4.16 ns slew against 0.60 pF and
2.51 ns), ``sample_l2_data[0]`` to ``[4]`` and ``[7]`` (up to 0.91 pF, 2.84 ns) and ``result_ready_1`` (0.32 pF
against 0.30). Sign-off's electrical check, on the views, passes them; in sign-off their paths had 2.0 to 4.7 ns of
setup to spare. Clock trees, lane skew, channel widths, signal layers and scan shift passed on this netlist;
utilization failed as before (31.4%).

``5_8_eco`` (from ``5_7_eco``) takes the delay cell at ``load_slew3738/A`` out again and puts a buffer beside each of
the twelve registers (``sg13g2_buf_16`` where the net carried over 0.8 pF, ``sg13g2_buf_8`` elsewhere), which drives
the register's whole net; no repair runs.
It rerouted 171 nets (the twelve registers' nets all, clock leaves included) and routed with no violation. The
full sign-off of ``5_7_eco`` was stopped during its DRC, once the sixth round had been written; every check before it
had passed, LVS included, with routing OPEN on its ``tool:`` row.

Sign-off's slack and electrical checks on ``5_8_eco`` passed (42 and 19 items): setup +0.025 ns (slow, the estimator
memory's read register into the result intake; the lockup latch's borrowed time reads 0), the functional bound
+0.357 ns (slow), functional hold +0.046 ns and shift-mode removal +0.010 ns (``p_init[10]``), both fast.

Flat timing on 5_8_eco
~~~~~~~~~~~~~~~~~~~~~~

With the netlist written from ``5_8_eco`` and sign-off's parasitics of its slack check, flat timing passed in shift
mode and at the fast corner, and failed in func at the slow corner: ``u_cluster3``'s ``result_valid`` into the result
intake's ``high_data`` by up to 0.445 ns (six endpoints). The partition's output buffer drove 0.73 pF to the intake's
first gate, a ``sg13g2_inv_1`` that took 1.49 ns at the far end of the wire; on ``5_7_eco`` the same paths had over
0.1 ns to spare. The reset's recovery into the partitions and ``sample_l1_valid``'s paths passed. The flat slew and
load report still listed five top drivers whose nets reached a partition's input buffer or a top gate over the
2.51 ns slew limit (worst 3.17 ns at ``u_cluster2``'s input buffer behind ``max_cap4317``; ``wire4248``,
``wire4326``, the fifth round's buffer beside ``bias_data[14]`` and the nand3 ``_29914_``) and ``bias_data[30]`` at
its 0.60 pF limit.

``5_9_eco`` (from ``5_8_eco``) puts a ``sg13g2_buf_16`` beside ``u_cluster3``'s ``result_valid`` pin, which drives
the pin's net, and a ``sg13g2_buf_8`` beside ``bias_data[30]``, takes the five drivers to their next size, and runs
no repair.
It rerouted 150 nets with no violation (the nand3 had no stronger size and got a buffer beside it instead).

Sign-off's slack and electrical checks on ``5_9_eco`` passed: setup +0.026 ns (slow, the epoch timer's counter),
the functional bound +0.357 ns, functional hold +0.039 ns and shift-mode removal +0.009 ns (``p_init[10]``), both
fast. Flat timing on its netlist passed in both modes at both corners (hold +0.085 ns slow and +0.052 ns fast in func,
+0.009 ns fast in shift); on the final database's netlist with the final sign-off's parasitics the worst setup paths
were ``result_ready_3`` into ``high_data[31]`` (+0.003 ns),
``est_read_q[0]`` into ``low_data[20]`` (+0.023 ns) and the synchronized core reset into ``u_cluster2`` (+0.19 ns).
The flat slew report listed three nets over the limit at the slow corner, by up to 0.26 ns and none at the fast one:
``max_cap4317`` (now ``sg13g2_buf_16``) and ``max_cap4325`` at ``u_cluster1``'s and ``u_cluster2``'s input buffers,
and the new buffer behind ``_29914_`` at ``_29911_/A2``. Their far-end slews come from the wire, and the round that
could split those wires was not run (``signoff/pending``, ``flat_slew``).

Final run top-mends-3
---------------------

``make finish-top`` from ``5_9_eco`` (final report, GDS with the partition's filled GDS, seal ring, fill), then
``signoff run signoff/roseslug_trk.toml --record`` in the run's checkout with the flow files of this pass and the RTL
of ``983913e``, at a fixed thread count, while the own checks ran on the netlist written from the final database with
sign-off's parasitics of both levels (``cluster-mends-2``'s for the partitions).

**SIGNOFF OPEN**: 29 checks passed, routing OPEN on its ``tool:`` row alone (the top-layer item counts the 54 ports
on the bond pads' TopMetal2, tried again with signoff 1.6d on this run, unchanged), and nothing failed. The run took
77 minutes, DRC (4,607 s) nearly all of it, beside the other checks.

.. list-table::
   :header-rows: 1

   * - figure
     - top-mends-3
     - top-mends-2
   * - setup (ns, slow)
     - +0.026 (the epoch timer's counter; the lockup latch's borrowed time reads 0)
     - -1.417 (``core_rst_n``'s functional bound)
   * - functional bound of the reset pins (ns, slow)
     - +0.357 (``l1_rst_n``)
     - -1.417
   * - hold and removal (ns, fast)
     - +0.009 (shift-mode removal at ``p_init[10]``); functional hold +0.039
     - +0.048
   * - electrical
     - pass
     - 1 pin
   * - cells by sign-off's count
     - 18,916 (at most 42,000)
     - 18,916
   * - cell area (um2)
     - 396,619
     - 395,744
   * - power, workload (mW)
     - 379.85
     - 379.85
   * - IR drop
     - 1.337% (VDD), 0.862% (VSS)
     - 1.337%, 0.862%
   * - mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.9%, 98.7%
     - 99.9%, 98.6%
   * - DRC, LVS, equivalence, crossings, gatesim, antennas, grid
     - pass
     - pass

``make handoff`` in the run's checkout then wrote both levels' hand-off folders from ``cluster-mends-2`` and this
run.

.. list-table:: Own checks on top-mends-3 and cluster-mends-2
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - pass in both modes at both corners; hold +0.085 ns (slow) and +0.052 ns (fast) in func, +0.085 ns and
       +0.009 ns in shift
   * - clock trees
     - pass: ``core_clk`` 4.972 ns of insertion and 0.565 ns of skew (slow), 2.151 and 0.164 ns (fast), 39,640
       sinks; ``l1_rxclk`` 1.532 and 0.148 ns, ``l2_rxclk`` 1.817 and 0.086 ns (slow)
   * - lane pad-to-flop match
     - pass at both corners; worst ``l1_data[0]`` rising -0.931 ns (slow)
   * - utilization
     - top 31.4% against 53% (FAIL, ``signoff/pending``), partition 52.7% (pass)
   * - channel widths, signal layers
     - pass
   * - scan shift
     - pass, 8 chains; the broken twin fails
   * - four-state simulation
     - pass with four final partitions: 5,000 core cycles after reset, 268,025 checks, no unknown (596 s of
       simulation); the bad twin fails with ``meas_frame`` unknown
   * - electromigration, IR share
     - pass: electromigration on both levels; IR share VDD 1.337% + 0.057% = 1.394%, VSS 0.862% + 0.072% = 0.934%,
       against 1.5% each and 3% in all

.. image:: pictures/roseslug_trk_mends_3.png
   :alt: The mended RTL's top top-mends-3 with its pad ring and the four partitions

Which files each stage ran with
-------------------------------

The run's checkout was laid anew at the start of this pass, so every file in it was newer than the databases in its
build folder. ``make`` was told to keep the stages through ``5_4_eco``, each round's source and the partition's
views and final databases (``make -o``), and each round ran with the ``flow/common/eco.tcl`` of ``40bb715`` and the
settings that the commit adding it gives it in ``flow/top.mk``; the rounds before ``5_5_eco`` use no knob that this
pass added. Sign-off's slack and
electrical checks on each round's source ran with ``--only`` into folders of their own, which the next round reads.
A fresh ``make`` runs every stage with the files of the commit.

Continuous integration
----------------------

``.ci/run`` passed in a fresh clone with an empty ``HOME`` on ``a73af53`` (26 min 29 s, at a lowered priority beside
the layout and sign-off runs), and on ``4c28e64`` (23 min 43 s, alone on the machine, whose 15 cores were otherwise
idle). Both are over the 20 minutes aimed at.
