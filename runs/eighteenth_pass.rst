Eighteenth pass: antenna diodes at the macros, and the partition's fill
=====================================================================

Two faults were reported in ``top-mends-3``'s GDS that sign-off had not shown. Metal fill stood within 0.42 um of
Metal2 and Metal3 at (555.5, 1955.7) um (M2Fil.c, M3Fil.c), and a stricter form of the kit's antenna deck, which counts
the metal inside the partitions and a diode only from the layer that joins it, found 18 nets over the limit of 200,
up to 1279 on Metal4, on the partitions' result outputs into the frame unit. This pass mends the fill, adds an own
antenna check, and adds three ECO rounds to the top (``5_10_eco`` to ``5_12_eco``). The partition's database is
unchanged; only its fill differs (run ``cluster-mends-3``). The top is run ``top-mends-4``.

Rebuild
-------

The build folder was empty at the start of the pass, and ``make`` rebuilt both levels from the committed files at
the committed thread counts (eight for the partition, six for the top). Sign-off's slack check on each round's
source gave the figures that the sixteenth and seventeenth passes recorded (the partition's ``5_6_eco`` -0.089 ns,
the top's ``5_3_eco`` shift-mode removal -1.021 ns, ``5_4_eco`` -1.417 ns on the reset pins' bound, ``5_9_eco``
removal +0.009 ns), so the rebuilt rounds are taken to be the recorded ones. The partition took 57 minutes from
synthesis to its routed database and 51 more for its six rounds; the top's stages through routing ran beside the
rounds, and its seven recorded rounds took about 50 minutes.

The partition's views were first written from ``6_final.odb`` while that file still held the slack check's copy of
``5_7_eco``, since the final report had not yet run. The top's first round was stopped before it finished, and the
views were written again from the final report's ``6_final.odb`` (``5_8_eco``) before any round used them.

Fill at the partitions' edges
-----------------------------

The partition's abstract (``write_abstract_lef -bloat_occupied_layers``) obstructs Metal1 to TopMetal1 from x = 9.6
to 2065.44 um of its 2075.04 um width, the extent of its cells and wiring, so the top may route in the 9.6 um strips
along its west and east edges. The partition's own fill started 5 um inside its outline and so filled those strips
too, without seeing the top's wires, while the top's fill keeps 1 um outside every macro. The reported spot lies
5.9 um inside ``u_cluster0``'s west edge (549.60 um) and 9.0 um above its spine edge (1946.70 um).

The spot was not cut out of ``top-mends-3``'s GDS, which this pass did not rebuild. A generated layout, a small
partition filled by the old ``fill.py`` and placed in a top with a wire in such a strip, gave 22 M2Fil.c markers and
one M3Fil.c marker in the kit's main deck, and two tiles lay over the top's wires outright, which MFil.c, a separation
check, passes. With the change below it gave none.

- A block's metal fill (Metal1 to Metal5) now stays 1 um inside the extent that its abstract obstructs: on
  ``cluster-mends-3`` the metal fill frame is (10.6, 5) to (2064.44, 1340.68) um, against (5, 5) to
  (2070.04, 1340.68) um before.
- At the top, ``fill.py`` stops when top wiring inside a macro's outline comes within 0.42 um of that macro's own fill,
  or over it. On the generated layout with the old partition fill it stopped at 23 places.
- ``scripts/fill_rules.drc``, the extra deck's fill rules and fill over drawn shapes on every fill layer, runs in
  both levels' sign-off as an own deck (``[decks] own``). ``make fill-rules-bad`` shows it failing on a generated case
  (``M2Fil.b`` and ``M2Fil.overlap``) and passing on its good twin.

Antennas
--------

Sign-off's antenna check reads the partitions' abstract and the SRAMs' LEF, which carry no antenna values, so it
passes nets whose metal inside a macro takes the ratio over the limit (``signoff/pending``, the ``antenna`` rows).
``make antenna-top`` and ``make antenna-cluster`` stand in. Each runs a run-time copy of the kit's antenna deck with
the edits of the report, in which a diode protects only the layers through which it is joined, and fails on a ratio
over 220 on any layer or on any marker of another antenna rule. ``make antenna-bad`` shows it failing on a generated
inverter with a long input wire, bare (``Ant.b_Metal2`` 414.26) and with its diode joined through Metal3 only, which
the kit's own deck passes, and passing with the diode joined on Metal1.

The round ``5_10_eco`` (knob ``ECO_DIODES`` of ``eco.tcl``) puts a ``sg13g2_antennanp`` beside every input pin of the
partitions and the SRAMs and beside every gate that a partition output drives, and runs no repair. It placed 981
diodes, rerouted 892 nets, and routed with no violation. Sign-off's checks on it then missed where the rerouted nets
had changed:

- shift-mode removal from ``core_rst_n`` at the P_INIT and core reset synchronizers and the P_INIT registers, by up
  to 0.077 ns (fast): the pin's shared net now drove 723 fF against 782 fF, and the test-mode bypass's nor2 took
  0.359 ns against 0.442 ns. The functional bound at those synchronizers had 1.30 ns or more (slow, one-corner
  session on the round's parasitics);
- setup from ``est_read_q[27]`` into the intake's ``low_data[23]`` by 0.017 ns, behind ``fanout3333``, a
  ``sg13g2_buf_2`` that drove 159 fF at a 0.51 ns slew;
- three gates over the 2.51 ns slew limit (by up to 0.34 ns) and two fanout buffers over 300 fF.

``5_11_eco`` put one ``sg13g2_dlygate4sd3_1`` at each of the six shift-mode misses' pins, took ``fanout3333`` and two
drivers to their next size and buffered three, and ran no repair (90 nets rerouted). Its checks left one hold miss,
0.007 ns (fast) from ``scan_in[7]`` at ``block_sum_one[3][8]``'s scan input, which had passed by 0.022 ns on
``5_10_eco``, and ``product[25]`` driving 301 fF against 300. ``5_12_eco`` put a ``sg13g2_dlygate4sd1_1`` at that scan
input and took the register to its next size (23 nets rerouted).

.. list-table:: Sign-off's slack and electrical checks on each round (worst item)
   :header-rows: 1

   * - database
     - setup (ns, slow)
     - hold and removal (ns)
     - electrical
   * - 5_9_eco
     - met
     - +0.009 (shift removal, fast)
     - pass
   * - 5_10_eco
     - -0.017
     - -0.077 (shift removal, fast)
     - 8 pins
   * - 5_11_eco
     - met
     - -0.007 (hold, fast)
     - 1 pin
   * - 5_12_eco
     - met
     - +0.039 (hold, fast)
     - pass

Partition run cluster-mends-3
-----------------------------

``cluster-mends-2``'s database (``5_8_eco``), filled with the new ``fill.py``: ``signoff run
signoff/trk_cluster.toml --record`` gave **SIGNOFF PASS**, 28 checks, in 14 minutes, the own fill deck among DRC's
items (39 rules ran), with the recorded figures unchanged (setup +0.124 ns, hold +0.054 ns, 84.68 mW). ``make
antenna-cluster`` passed in 17 minutes: the only markers were ``dump_chain[56]``'s delay cell ``hold11112`` at 202.75
from Metal3 up, under the 220 that may stand. The partition's netlist is the one that the sixteenth pass simulated,
and its scan and four-state simulations were not run again.

Final run top-mends-4
---------------------

``make finish-top`` from ``5_12_eco`` (final report, GDS with ``cluster-mends-3``'s filled GDS, seal ring, fill); the
top's fill passed its new guard on every layer. ``signoff run signoff/roseslug_trk.toml --record`` then gave
**SIGNOFF OPEN**: 29 checks passed, the own fill deck among DRC's items, and routing is OPEN on its ``tool:`` row
alone (the 54 ports on the bond pads' TopMetal2, unchanged with signoff 1.6d). The run took 37 minutes, DRC
(2,226 s) the longest check. Sign-off's antenna check notes that it did not check the inputs of ``trk_cluster``,
``bondpad_70x70`` and ``sg13g2_IOPadOut30mA`` for want of ``ANTENNAGATEAREA``, and that nothing fails under the
pending row; the row stays, since the check cannot see those pins.

.. list-table::
   :header-rows: 1

   * - figure
     - top-mends-4
     - top-mends-3
   * - setup (ns, slow)
     - +0.020 (``est_read_q[0]`` into ``low_data[20]``; the lockup latch's borrowed time reads 0)
     - +0.026
   * - functional bound of the reset pins (ns, slow)
     - +0.358 (``l1_rst_n``)
     - +0.357
   * - hold and removal (ns, fast)
     - +0.039 (``u_cluster2``'s ``result_data[25]`` into ``low_data[25]``); shift-mode removal +0.058
     - +0.009 (shift-mode removal at ``p_init[10]``)
   * - electrical
     - pass
     - pass
   * - cells by sign-off's count
     - 18,916 (at most 42,000), buffers and ties aside; the diodes left it unchanged
     - 18,916
   * - cell area (um2)
     - 402,153
     - 396,619
   * - power, workload (mW)
     - 379.88
     - 379.85
   * - IR drop
     - 1.337% (VDD), 0.862% (VSS)
     - 1.337%, 0.862%
   * - DRC, LVS, equivalence, crossings, gatesim, mutants, coverage
     - pass
     - pass

``make antenna-top`` on the final GDS passed in about 28 minutes. Its only markers were the partition's
``dump_chain[56]`` at 202.75, reported once in the partition's own frame; no top net was over 200.

The reported spot and the partitions' edge strips were cut out of the final GDS (a 200 um window round
(555.5, 1955.7) um and each partition's west and east edge, 20 um either side, full height) and run through the kit's
main and maximal decks with ``run_drc.py --run_mode=flat --no_density``. No M1Fil.c to M5Fil.c or TopMetal fill marker
appeared in any of the 17 clips; a copy of the window with one fill box 0.30 um from Metal2 and one from Metal3
gave both markers. Every other marker lay within 1 um of a clip's edge (shapes cut by the clip), except
``metal1_pin_Offgrid`` at a Metal1 pin box of the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``, which the kit's own GDS
holds too; sign-off treats the kit's SRAMs as black boxes. The kit's ``metalnfiller`` table on the whole GDS gave no
marker (139 s), and a direct measurement in the strips found no fill within 0.455 um of drawn metal on Metal1 to
Metal5. The same reading noted that 201 of the GDS's 391 cells hold some of their shapes two or three times, as if
the GDS merge had read a macro's or cell's layout more than once; identical shapes merge in the decks, and this was
not looked into further.

``make handoff`` then wrote both levels' hand-off folders from ``cluster-mends-3`` and this run, and the own checks
ran on them.

.. list-table:: Own checks on top-mends-4 and cluster-mends-3
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - pass in both modes at both corners; setup +0.01 ns (``low_data[20]``, slow) besides the lockup latch; hold
       +0.089 ns (slow) and +0.053 ns (fast) in func, +0.154 ns and +0.053 ns in shift
   * - clock trees
     - pass: ``core_clk`` 4.977 ns of insertion and 0.567 ns of skew (slow), 2.172 and 0.182 ns (fast), 39,640
       sinks; ``l1_rxclk`` 1.532 and 0.148 ns, ``l2_rxclk`` 1.830 and 0.084 ns (slow)
   * - lane pad-to-flop match
     - pass at both corners; worst ``l1_data[0]`` rising -0.931 ns (slow)
   * - utilization
     - top 31.7% against 53% (FAIL, ``signoff/pending``), partition 52.7% (pass)
   * - channel widths, signal layers
     - pass
   * - electromigration, IR share
     - pass: IR share VDD 1.337% + 0.057% = 1.395%, VSS 0.862% + 0.072% = 0.934%
   * - antennas
     - pass on both levels (above)
   * - scan shift
     - pass, 8 chains, on netlists written from both levels' final databases; the broken twin fails
   * - four-state simulation
     - pass with four final partitions: 5,000 core cycles after reset, 268,025 checks, no unknown (451 s of
       simulation); the bad twin fails

.. image:: pictures/roseslug_trk_mends_4.png
   :alt: The top top-mends-4 with its pad ring and the four partitions

Which files each stage ran with
-------------------------------

Every stage ran from the files committed at the time. The partition's rounds and the top's rounds through
``5_9_eco`` ran with the ``eco.tcl`` of ``588db7d``, whose new knob (``ECO_DIODES``) those rounds do not set, and the
partition's fill and views with the ``fill.py`` of ``3bb5865``. Rounds ``5_11_eco`` and ``5_12_eco`` were written
after ``5_10_eco``'s checks and ran as committed at ``4223638``. The view rule's new dependency (``5eaf73f``) came
after the views had been written again from the final report's database.

Continuous integration
----------------------

``.ci/run`` passed in fresh clones with an empty ``HOME`` on ``5eaf73f`` (14 min 26 s, beside the top's own checks
and simulations) and on ``b88c0f6`` (14 min 31 s, with the machine otherwise idle), both within the 20 minutes aimed
at. The clones lay outside the project's folder, so sign-off's lock check printed N/A there.
