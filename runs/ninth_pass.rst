Ninth pass: the top closed again on the rebuilt partition
=========================================================

The eighth pass rebuilt the partition from a clean checkout (``cluster-rebuild-1``), but the rebuilt top did not
close: after round ``5_15_eco`` it missed setup by 0.049 ns, hold by 0.122 ns and shift-mode removal by 0.012 ns
(``top-rebuild-1``, ``runs/eighth_pass.rst``). This pass found why, corrected one committed round, added a
fourteenth and ran sign-off and the own checks on the result (run ``top-rebuild-3``).

The partition's views
---------------------

sign-off's closing notes warn that a partition's timing view must be written in a session of its own for each
corner, because with several corners loaded the fast view gets the slow corner's delays and hides hold misses at the
top. ``flow/cluster/views.tcl`` already loads one corner a session (``make views-cluster`` loops over the corners) and
takes the clock ports' driving cell out of the arcs, so nothing changed here.

``top-rebuild-1`` had been built on ``cluster-eco-8``'s views. The rebuilt partition's views differ from those only in
the cell area line of each Liberty file (7.5 um2); the LEF and every arc are equal. A top rebuilt on the rebuilt views
(in a second clone) gave a ``5_3_eco`` database equal to ``top-rebuild-1``'s in every instance, master and location
(127,181 instances). ``top-rebuild-1`` therefore stands for a top built on the rebuilt partition, and this pass went
on from its ``5_13_eco``.

The misses after the thirteenth round
-------------------------------------

Each path was read in a session with one corner loaded, on sign-off's parasitics and constraints of ``5_15_eco``.

.. list-table::
   :header-rows: 1

   * - miss (sign-off, ``5_15_eco``)
     - cause read from the path
     - room at the pin
   * - setup -0.049 ns, ``est_read_q[2]`` into ``u_intake.high_data[29]``; also ``est_read_q[24]`` (-0.016 ns, from
       the estimator SRAM) and ``low_data[31]`` (-0.011 ns), slow
     - the intake's 32-bit subtraction, a ripple of ``sg13g2_nand3_1`` and ``sg13g2_nand2_2`` (6.4 ns of the path);
       the nand3 has no stronger size
     - hold 0.12 to 0.46 ns at the capturing flops (fast); setup out of them 3.0 ns or more
   * - hold -0.122 ns, ``u_read_ptr_sync.q[3]`` into ``stage1[3]/SCD``, every corner, both modes
     - ``stage1[3]`` is clocked 0.36 ns (fast) after ``q[3]``; see below
     - setup 16 ns (func), 48 ns (shift)
   * - hold -0.072 ns, ``scan_in[4]`` into the estimator's ``divisor[2]/SCD``, fast, both modes
     - the pad's path reaches the flop 0.07 ns before its clock less the hold time
     - setup 2.2 ns (func, slow)
   * - removal -0.012 ns, ``core_rst_n`` into ``u_l1_capture.u_read_reset.stage1`` and ``stage2``, shift, fast
     - the reset reaches the synchronizers through one gate (``_22706_``, ``_22707_``) that feeds both lane 1
       reset synchronizers
     - 0.72 ns on their functional max delay (slow)

A first fourteenth round on this database (run ``top-rebuild-2``, commit ``2e8c642``) put a delay cell at
``stage1[3]/SCD`` and mended the other three as below. Sign-off's slack check then passed and the full sign-off gave
the verdict of ``top-eco-14``, but the own checks failed twice:

- ``make clock-tree``: ``l1_rxclk`` skew 1.370 ns (slow) against 0.5 ns, with ``u_read_ptr_sync.stage1[3]`` clocked
  0.64 ns after the rest of the lane.
- ``make flat-timing``: functional setup -0.109 ns (slow) from ``u_intake.result_ready_0`` into
  ``u_intake.low_data[4]``.

The first came from round ``5_14_eco``. It was written to delay the clock of the ``l1_rxclk`` lockup latch, and named
the input of that latch's own inverter, a copy that the tree builder had called ``_25478__5085`` in the recorded
database. In the rebuilt top that name belongs to the inverter of ``u_read_ptr_sync.stage1[3]`` (the latch's is
``_25478__5081``), so the round delayed that flop's clock instead: the skew and the 0.122 ns hold miss above are both
its work. The round now names the latch by its own pin, ``scan_lockup_1/GATE_N``, which no build renames. Rounds
``5_14_eco`` to ``5_16_eco`` were run again, and the delay cell at ``stage1[3]/SCD`` was dropped with its cause.

The second is a partition input. ``u_cluster0/result_ready`` is driven by the same ``sg13g2_buf_8`` that feeds the
intake's ready logic. The partition's view gives the pin 0.016 pF; in flat timing the partition's own wire from the pin
to its input buffer adds 0.30 pF, and the buffer's slower edge costs the path 0.4 ns.

Round ``5_16_eco``
------------------

A trial with setup and hold repair (the eighth pass) had shown that ``repair_timing`` does not mend the subtraction,
so the round repairs nothing and acts on named pins alone. Each edit was first tried in the one-corner sessions, with
``insert_buffer`` on the loaded database.

- ``sg13g2_buf_4`` on the clock pin of ``u_intake.high_data[26]``, ``high_data[29]``, ``high_data[31]``,
  ``low_data[29]``, ``low_data[31]`` and ``est_read_q[24]``: each is clocked 0.11 ns later at the slow corner and
  0.055 ns later at the fast one. ``high_data[30]`` stays as it was, since its hold at the fast corner (0.077 ns)
  would not allow it.
- ``sg13g2_dlygate4sd3_1`` at ``divisor[2]/SCD``.
- ``sg13g2_dlygate4sd1_1`` at the input of the lane 1 reset gate ``_22707_``.
- ``sg13g2_buf_8`` beside ``u_cluster0/result_ready``, which takes the partition's wire off the intake's path.

The round inserted ten cells and rerouted 57 nets, in under four minutes at four threads. ``flow/top.mk`` gives the
cause of each edit (commit ``e7f1c24``). On its database sign-off's slack check passed in both modes at every corner
(worst register setup +0.032 ns at ``high_data[30]``), and the project's flat timing passed in both modes at both
corners, as did both lane clock trees (``l1_rxclk`` skew 0.149 ns, slow).

Sign-off
--------

``signoff run signoff/roseslug_trk.toml --record`` on round ``5_16_eco``, with the rebuilt partition's GDS, views and
sign-off report (run ``top-rebuild-3``, ``e7f1c24``, signoff 1.6d)::

    PASS  slack        42 of 42 items passed
    OPEN  routing      5 of 6 items passed, 246 s
    PASS  ir           2 of 2 items passed, 270 s
    PASS  lvs          25 of 25 items passed, 866 s
    PASS  drc          3 of 3 items passed, 2356 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN roseslug_trk (not signed off): 28 passed; open: routing, levels; not applicable: frozen, rebuilt, faults, record

This is the verdict of ``top-eco-14``: 28 checks pass, and the two open items are the same ones. ``routing`` is the
``tool:`` row (sign-off counts the ports on the bond pads' TopMetal2 as signal wiring above TopMetal1; tried again
here, as the tool's notes ask, with the same result), and ``levels`` is the partition's OPEN verdict (its size).
``top-rebuild-2`` had given the same verdict before its own checks failed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-rebuild-3``
     - ``top-eco-14``
   * - worst register setup, slow (func)
     - +0.032 ns (``u_intake.high_data[30]``)
     - +0.008 ns
   * - latch setup after time borrowing
     - 0.000 ns (``scan_lockup_2``)
     - 0.000 ns
   * - measurement port window, setup and hold (slow)
     - +0.012 ns and +0.078 ns
     - +0.014 ns and +0.094 ns
   * - func hold (fast)
     - +0.053 ns (``result_data[26]`` from a partition into ``high_data[26]``)
     - +0.053 ns
   * - shift hold and removal (fast)
     - +0.067 ns and +0.050 ns (``l2_rst_n``)
     - +0.050 ns
   * - IR drop, VDD and VSS
     - 1.337% and 0.885%
     - 1.338% and 0.886%
   * - power (workload, typical)
     - 416.77 mW
     - 416.82 mW
   * - cell area (sign-off)
     - 389,953 um2
     - 390,726 um2
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The worst functional hold sits on a flop whose clock the round delayed (0.143 ns before, read with one corner loaded;
0.053 ns after). ``runs/signoff.csv`` holds the recorded figures.

Own checks
----------

``make own-checks`` ran on ``top-rebuild-3`` with the rebuilt partition (``cluster-rebuild-1``), on the hand-off
netlists and sign-off's parasitics, at ``e7f1c24``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - pass in both modes at both corners: func hold +0.078 ns (slow) and +0.050 ns (fast), shift hold +0.193 ns and
       +0.020 ns, setup met (``top-rebuild-2``: func setup -0.109 ns)
   * - ``make clock-tree``
     - FAIL on ``core_clk`` alone: insertion 5.576 ns, skew 2.076 ns (slow; 2.433 and 0.928 ns fast) against 6.0 and
       0.7 ns. ``l1_rxclk`` 1.555 and 0.149 ns, ``l2_rxclk`` 1.707 and 0.068 ns, both pass (``top-rebuild-2``:
       ``l1_rxclk`` skew 1.370 ns)
   * - ``make lane-skew``
     - pass at both corners; worst ``l1_data[7]`` rising, -0.874 ns (slow)
   * - ``make utilization``
     - FAIL: 29.7% at the top and 55.9% in the partition against 53%
   * - ``make channel-width``, ``signal-layers``, ``electromigration``
     - pass (channels 39.84 um)
   * - ``make ir-share``
     - pass: VDD 1.337% + 0.083%, VSS 0.885% + 0.064%
   * - ``make scan-sim-cluster``, ``scan-sim-top``
     - pass: 2 and 8 chains flush on the routed netlists; both broken twins fail
   * - ``make xsim-cluster``, ``xsim-top``
     - pass (the top in 328 s); both bad twins fail
   * - ``make checks-bad``
     - every check fails on its damaged input

The ``core_clk`` skew and the utilization are the open items that the seventh pass left; the partition's own tree
was not changed, and the spread of its flops (0.836 ns, slow) was not measured again.

A rebuild from a clean checkout
-------------------------------

The second clone of the eighth pass had built the partition and, from synthesis on that partition's views, the top
through ``5_3_eco`` with ``make``. Its ``make`` then ran the top's rounds ``5_4_eco`` to ``5_16_eco``: first with the
rounds of ``2e8c642``, which gave a ``5_16_eco`` equal to ``top-rebuild-2``'s (127,027 instances, same masters and
locations), and then, after ``e7f1c24``, rounds ``5_14_eco`` to ``5_16_eco`` again, which gave a database equal to
``top-rebuild-3``'s (127,025 instances). The rounds repeat exactly at four threads, and the signed top is what
``make signoff`` builds from the committed files. That clone's own sign-off run and the steps after ``5_16_eco``
(report, GDS, fill) were not compared.

.. image:: pictures/roseslug_trk_rebuild3.png
   :alt: The routed top of run top-rebuild-3
