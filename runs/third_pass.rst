Third pass: partition ECO round 3, fill, top rerun
=================================================

Partition ECO round 3
---------------------

Sign-off on ``cluster-eco-3`` left three kinds of misses that the sizing rounds could not reach: five slew misses on
drivers with no stronger size in the kit, shift-mode hold at four endpoints (the ECO session holds only the functional
constraints), and one setup endpoint at -0.013 ns. The third round (``5_5_eco``) puts a ``sg13g2_buf_4`` after each
driver with no stronger size, reads the endpoints of sign-off's shift-mode hold report and puts a delay cell at each
one, and sizes to 0.05 ns of margin. With ``sg13g2_dlygate4sd1_1`` the SRAM's hold time rose with the sharper slew
(0.282 to 0.313 ns) and took most of the 0.092 ns, so the round uses ``sg13g2_dlygate4sd3_1``.

.. list-table::
   :header-rows: 1

   * - item
     - cluster-eco-3
     - cluster-eco-4
   * - setup, slow, func
     - -0.013 ns, 1 endpoint
     - -0.036 ns, 2 endpoints
   * - hold, fast, shift
     - -0.082 ns, 4 endpoints
     - +0.003 ns
   * - slew misses
     - 5
     - 0
   * - checks passed
     - 25
     - 26 (open: size, slack)

The remaining setup path runs from a dump writer register through ``sg13g2_buf_1`` fanout chains (0.6 to 0.8 ns a
stage) and a ``sg13g2_nor2_2`` driving 201 fF into a dump SRAM data pin. The round's own estimate on sign-off's
parasitics read +0.050 ns after sizing; the rerouted nets then took 0.09 ns. A fourth round sizing to 0.15 ns
(+0.077 ns in its own estimate) was tried in the build folder and is not in the flow, since sign-off has not judged it;
the recorded run is ``cluster-eco-4`` on ``5_5_eco``.

Metal fill
----------

The partition's fill put almost nothing on Metal1 to Metal3 (0, 2,247 and 2,790 tiles), since 3 x 3 um tiles with
1 um clearance rarely fit between routed wires, and the top's density deck failed on Metal1 to Metal5. Fill now keeps
0.5 um from drawn metal and 0.6 um between tiles and adds bars down to the 1 um filler width. Global density of the
partition by an own measurement (800 um windows stepped by 400 um; not committed):

.. list-table::
   :header-rows: 1

   * - layer
     - before
     - after
     - worst window after
   * - Metal1
     - 27.4%
     - 39.4%
     - 38.8%
   * - Metal2
     - 12.1%
     - 29.5%
     - 27.6%
   * - Metal3
     - 16.6%
     - 30.3%
     - 26.9%
   * - Metal4
     - 16.5%
     - 44.3%
     - 37.0%
   * - Metal5
     - 19.6%
     - 47.4%
     - 39.3%

With that partition in a scratch copy of the ``top-route-2`` GDS and the top filled the same way, Metal2 reads 31.3%
globally, still under the kit's 35%; Metal1 and Metal3 to Metal5 read 46 to 54%. The kit's density deck was not run on
the new fill. The effect of the closer fill on coupling was not measured.

Top rerun (top-route-3)
-----------------------

The top went again from synthesis with these changes:

- 15 more core supply pairs, at fixed fractions of each edge, against the 3.11% drop of ``top-route-2``, about half of
  which lay between the bond pads and the core ring.
- The estimator RTL change for sign-off's ``rtl`` check (see ``doc/plan.rst``).
- Two sites of padding on each cell in global placement, against the multiplier hotspot where ``top-route-2`` kept
  its router markers.
- Clock nets over the fanout limit of 8 get a stage of buffers (two buffers went in, on one lane clock's root).
- Repair buffers on pad nets start inside the core before legalization (a hold buffer at a pad had stopped it).

Detailed routing converged this time, and antenna repair left no violation::

    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

A sign-off ``slack`` run on the routed database showed a new miss that the constraints caused: chain 1 now starts on
a ``ring_clk`` register of the ring node, and only ``scan_in[0]`` had a crossing bound into ``ring_clk``, so
``scan_in[1]`` read -6.41 ns against a core_clk budget. The bound now covers every scan input.

One functional sizing round (``5_3_eco``, on sign-off's parasitics of the routed database) took its own estimate of
setup TNS from -370.8 to -41.1 ns and rerouted 814 nets to no violation. The shift-mode hold round (``5_4_eco``) was not
run in this pass. The top then went to GDS with the ``cluster-eco-4`` partition, seal ring and the new fill, and
``signoff run --only`` took every check but bench, coverage, mutants, gate-level simulation and DRC (those take about
two hours together at the top) into its own out folder:

.. list-table::
   :header-rows: 1

   * - check
     - top-route-2 (full run)
     - top-route-3 (partial run)
   * - setup, slow, func
     - -2.16 ns, 536 endpoints
     - -1.311 ns, 85 endpoints (estimator memory data input)
   * - IR drop
     - VDD 3.11%, VSS 2.35%
     - pass (at most 1.5%)
   * - routing
     - 27 router markers, shorts
     - pass but for the bond pads' TopMetal2 pins
   * - LVS
     - 7 shorts
     - pass (the partition as a black box, passed at its own level)
   * - macros
     - partition LEF older than the partition
     - pass
   * - equiv, rtl
     - fail (partition scan inputs; 58 multiplier registers)
     - pass (rtl: 1 of 8,413 points on random cycles)
   * - crossings
     - pass
     - fail: the L2 write-reset synchronizer's first stage feeds a lockup latch
   * - electrical
     - 25 slew, 22 capacitance misses
     - 10 slew, 4 capacitance misses
   * - measurement window
     - -0.43 ns setup, -0.20 ns hold
     - -0.62 ns setup, -0.25 ns hold

The run's last line::

    SIGNOFF FAIL roseslug_trk (not signed off): 15 passed; failed: rtl, crossings, macros, ir, lvs; open: routing,
    slack, electrical; not run: bench, coverage, mutants, gatesim, frozen, drc, rebuilt, levels, goals, faults, record

``rtl``, ``macros``, ``ir`` and ``lvs`` failed there only on their ``signoff/pending`` rows, which described
``top-route-2`` and under which nothing failed any more; those rows are removed.

The measurement window, the shift-mode hold on the new scan link, the chain stitched through a synchronizer's first
stage, and the remaining setup at the estimator memory are open. DRC, the bench, coverage, mutants and gate-level
simulation were not run on ``top-route-3`` in this pass, so none of its figures is a sign-off result, and the recorded
top run is still ``top-route-2``.

Mutants after the estimator change
----------------------------------

The estimator change redrew the top's mutants. ``signoff run --only bench,mutants`` at ``ba935eb`` caught 25 of 30
(83.3% against 85%), with one mutant proved equivalent. Survivors 10, 16, 18 and 20 and controls 95, 105 and 106 are
those explained in the second pass. The new survivor 11 leaves cluster 3's slot-table initialization counter without
reset. The resets run starts from a random state and reads slot-table words after the first reset. Reads aimed at
words 1 and 8 of the first slot, which hold nonzero reset values, were tried and did not catch it either, so that
change was not kept. Why the mutant stays invisible was not found in this pass. It is listed in ``signoff/pending``.
