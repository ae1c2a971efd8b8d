Eleventh pass: the top on the balanced tree
===========================================

The tenth pass balanced the partition's ``core_clk`` tree and rebuilt the partition (``cluster-balance-1``), but left
the top on the old partition. This pass rebuilt the top from synthesis on the views of ``cluster-balance-1``, with the
same balancing against the partitions' registers, and took it to sign-off (run ``top-balance-1``, branch
``clock-balance``). Every ECO round that moved a clock in ``top-rebuild-3`` is gone.

RTL changes
-----------

The trial at the end of the tenth pass showed two paths that the old top had closed only by clocking registers early
or late. Both changes keep the function, and the bench passes all 11 runs with the same figures (frame 2,850 cycles,
latency 8 cycles). The top's mutants give the same seven survivors as before.

- The estimator and frame SRAMs' read registers (``est_read_q``, ``frame_read_q``) are opened by a clock gate
  (``u_gate_est_read``, ``u_gate_frame_read``) in place of an enable multiplexer. The slow corner's read takes 5.47 ns
  of the 7.299 ns period, and the multiplexer's ``sg13g2_nand2_2`` on the long output wire took 1.29 ns of it.
- The intake's subtraction ``low_data - est_read_q[31:0]`` (and ``high_data``) is a carry-select one
  (``rtl/top/carry_select_subtractor.sv``), with two 16-bit halves. A SAT miter in Yosys proved it equal to the
  32-bit subtraction. The first version selected the upper half with ``?:``, and Yosys's ``opt_share`` merged the two
  upper adders behind the multiplexer, so that the borrow rippled through the upper half again: -1.90 ns at the clock
  tree stage (slow, placement estimate). An AND-OR select keeps the three adders apart.

Inputs at the pads and the partitions' ring clock
-------------------------------------------------

The balanced tree is deep: the top's registers are clocked about 5.3 ns after the ``core_clk`` pad at the slow corner
and 2.5 ns at the fast one. The scan inputs, and in shift mode the reset pins, may change at the clock's edge at the
pins, so hold on their paths needs that much delay. The first build of the tree left this to the flow's hold repair,
which put ``sg13g2_dlygate4sd3_1`` cells on the long nets (one drove 0.275 pF at a 1.69 ns slew). One-corner STA on that
``4_cts`` database (slow, placement estimate):

.. code-block:: text

   u_core.u_l2_capture.u_read_reset.stage1$_DFF_PN0_/RESET_B    7.05    9.24   -2.19 (VIOLATED)
   u_core.u_core_reset.stage1$_DFF_PN0_/RESET_B                 6.66    7.17   -0.51 (VIOLATED)
   u_core.u_frame_unit.u_estimator.u_multiplier.carry_row[36]$_DFFE_PP_/SCD   11.35   12.24   -0.89 (VIOLATED)

The top now puts these delay cells beside the pad, behind a ``sg13g2_buf_8`` that drives the net, one at a time until
hold has 0.05 ns (``flow/top/pad_inputs.tcl``). The scan inputs get theirs before the tree's timing repair
(``flow/top/cts_finish.tcl``, sourced by ``flow/common/cts.tcl`` through ``CTS_FINISH_TCL``), and the reset pins in
the shift-mode session (``flow/top/shift_hold.tcl``), since their removal counts only there. With 6 cells on
``core_rst_n`` the functional bound then had 0.796 ns to spare and shift-mode removal 0.43 ns (one corner each).

The balanced ``core_clk`` reached the partitions' pins 0.59 to 0.74 ns after ``ring_clk`` (slow). The same script
delays each partition's ``ring_clk`` pin with ``sg13g2_buf_4`` cells, one at a time, to within 0.06 ns of its
``core_clk``; four or five cells each. A first version placed five or six cells at an estimated 0.12 ns each and
overshot by up to 0.163 ns.

Note that the flow's own session, with both corners loaded, read these hold slacks 2 to 3 ns worse than one-corner
STA did (for example -2.917 ns against about -1.0 ns on ``core_rst_n``), so each chain got one or two cells more than
one corner needs. The functional bounds kept their margin.

Clock arrival at the tree stage, one corner (slow, placement estimate, from the clock's source; each partition's pin
counted with the 2.325 ns of its views):

.. list-table::
   :header-rows: 1

   * - sinks
     - ``top-rebuild-3`` (ns)
     - ``top-balance-1`` (ns)
   * - top registers
     - 3.603 to 4.101
     - 5.184 to 5.383
   * - partitions' ``core_clk`` pins with their latency
     - 5.004 to 5.308
     - 5.342 to 5.488
   * - SRAMs
     - 2.212 and 2.308
     - 5.331 and 5.334
   * - lockup latches, from their launching edge
     - 3.644 to 4.621
     - 5.198 to 5.380

Routing and ECO rounds
----------------------

Global routing had no overflow, and detailed routing ended with no violation after the antenna repair. The flow's
own timing report after routing mixes the corners (-5.7 ns, as on every earlier top), so the rounds were judged by
sign-off's slack check on each round's database. The rounds are rewritten for this tree (``flow/top.mk``):

.. list-table::
   :header-rows: 1

   * - after
     - what the round did
     - setup, worst (ns)
     - hold, worst (ns)
   * - ``5_2_route``
     -
     - -2.106 (write data into the estimator SRAM, behind ``sg13g2_buf_1`` fanout buffers on 0.2 pF)
     - +0.008
   * - ``5_3_eco``
     - sizing, slow drivers split (131), partition inputs on ``sg13g2_buf_8`` (31), output window
     - -0.560 (bias writer ``est_request`` into the estimator's ``select_a[2]``)
     - -0.240 (estimator SRAM ``A_DIN``, slow: its hold time is 0.878 ns there)
   * - ``5_4_eco``
     - shift-mode hold (34 cells)
     - -0.568
     - +0.046
   * - ``5_5_eco``
     - as ``5_3_eco``, and the hold cell behind ``est_request`` shortened to ``sg13g2_dlygate4sd1_1``
     - -0.033 (intake subtraction)
     - +0.049
   * - ``5_6_eco``
     - sizing with 0.1 ns margin
     - -0.019
     - +0.045
   * - ``5_7_eco``
     - drivers over a 0.5 ns slew on failing paths split
     - -0.0007 (estimator SRAM into ``est_read_q[36]``)
     - +0.039
   * - ``5_8_eco``
     - sizing with 0.15 ns margin
     - 0 (met)
     - +0.029
   * - ``5_9_eco``
     - two clock repeaters to the ``ring_out`` register (its clock slew read 273 ps against 150 ps, typical)
     - 0 (met)
     - +0.052
   * - ``5_10_eco``
     - the top's register tree +0.405 ns, SRAMs and read-register gates +0.3 ns, ``l1_rxclk`` lockup latch delayed,
       buffers beside two partition ``result_valid`` outputs (see below)
     - 0 (met)
     - -0.124 (shift-mode removal at the reset synchronizers, slow)
   * - ``5_11_eco``
     - shift-mode hold
     - 0 (met)
     - +0.055
   * - ``5_12_eco``
     - partitions' ``ring_clk`` pins +0.3 ns, delay cells after seven ``l1_data`` pads, the ``result_valid`` buffer
       made ``sg13g2_buf_16``
     - 0 (met)
     - +0.053

The hold cell behind ``est_request`` came from the tree stage's hold repair, which put a ``sg13g2_dlygate4sd3_1``
(0.68 ns, slow) on the register's whole net for the estimator SRAM's ``A_MEN``, where hold then had 0.23 ns to spare
(fast). The new ECO setting ``ECO_DELAY_RESIZE`` gives the delay cells on a named driver's net a shorter cell.

Cells (the flow's count, pads and macros aside): 25,158 after the tree, 25,448 routed, 25,660 after ``5_8_eco``
(883,629 um2) and 884,995 um2 after ``5_12_eco``.

The flat checks
---------------

``make checks`` on ``5_9_eco`` (flat, the partition's hand-off netlist and parasitics on every instance) showed
that the balance had aimed short. The top's registers stood at 4.355 to 4.737 ns from the pad and the partitions'
at 4.888 to 5.288 ns (slow), 0.934 ns of skew. Two errors added up. The views carry the partitions' mean latency
without a driving cell on the clock port (2.325 ns), while sign-off, with the port driven, reads 2.757 ns on
``cluster-balance-1``. And the top's tree was balanced on placement estimates, which put the top's registers about
0.5 ns later than extraction does. Round ``5_10_eco`` therefore delays the root of the top's register tree and, by
less, the SRAMs and the read registers' gates. Flat figures per group, slow corner, from the pad:

.. list-table::
   :header-rows: 1

   * - sinks
     - ``5_9_eco`` (ns)
   * - top registers
     - 4.355 to 4.737
   * - lockup latches
     - 4.522 to 4.623
   * - SRAMs
     - 4.579 and 4.750
   * - ``u_cluster0``, ``u_cluster1``, ``u_cluster3`` registers
     - 4.888 to 5.161
   * - ``u_cluster2`` registers
     - 5.020 to 5.288

The same check found the ``l1_rxclk`` lockup latch clocked 0.74 ns before the lane's flops by its own inverter (the
recorded top had delayed it in round ``5_14_eco``), five ``l1_data`` pins rising at their flops more than 1.0 ns ahead
of the lane clock, flat setup from ``u_cluster3``'s ``result_valid`` output into the intake -0.661 ns (the partition's
output buffer drove 0.77 pF of the top's wire), and flat shift-mode hold inside the partitions, from the ring node's
``ring_clk`` registers into the slot table, the dump memory and the register map, -0.145 ns (fast). Rounds
``5_10_eco`` and ``5_12_eco`` answer them.

.. list-table::
   :header-rows: 1

   * - own check
     - ``5_9_eco``
     - ``5_11_eco``
     - ``5_12_eco``
   * - ``core_clk`` insertion and skew, slow (ns)
     - 5.288 and 0.934
     - 5.287 and 0.540
     - 5.302 and 0.555
   * - ``core_clk`` insertion and skew, fast (ns)
     - not read
     - 2.394 and 0.333
     - 2.399 and 0.337
   * - ``l1_rxclk`` skew, slow (ns)
     - 0.770
     - 0.155
     - 0.154
   * - flat setup, functional, slow (ns)
     - -0.661
     - -0.213
     - -0.080
   * - flat hold, shift mode, fast (ns)
     - not read (-0.044 ns slow)
     - -0.145
     - -0.031
   * - lane pad-to-flop match, slow
     - fails (``l1_data[1]`` rising -1.158 ns)
     - not read
     - passes (worst ``l2_data[5]`` rising -0.836 ns)

Sign-off
--------

The first full sign-off of ``5_12_eco`` passed 28 checks and failed two for bookkeeping alone. ``levels`` found the
partition's report older than the top's RTL (the partition's bench reads the top's files), and ``record`` found the
figures of ``runs/signoff.csv`` from the earlier top. Both levels were then started again with
``--record``, which refreshes the partition's report and the recorded figures. The partition's run ended SIGNOFF
OPEN on its size alone (27 checks pass), with the same figures as recorded for ``cluster-balance-1``. The top's run
had not ended when this record was written; it was still in DRC when the session stopped, and so gave no verdict.
The twelfth pass recorded the top's figures on its own round (``runs/twelfth_pass.rst``).
Figures of the first full run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-rebuild-3``
     - ``top-balance-1``
   * - setup, worst over modes and corners (ns)
     - +0.032 (registers), 0.000 (a lockup latch after borrowing)
     - 0.000
   * - hold, func and shift, fast (ns)
     - +0.053 and +0.067
     - +0.053 and +0.053
   * - IR drop, VDD and VSS
     - 1.337% and 0.885%
     - 1.393% and 1.091%
   * - power, workload (mW)
     - 416.77
     - 428.18 (partitions 4 x 96.82)
   * - DRC, LVS, equivalence, crossings, gate-level simulation
     - pass
     - pass
   * - bench, 11 runs (s)
     - 31.0
     - 31.9
   * - mutants and control mutants caught
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

.. code-block:: text

   PASS  slack        42 of 42 items passed, 79 s
   PASS  clocks       28 of 28 items passed, 106 s
   OPEN  routing      5 of 6 items passed, 295 s
   PASS  ir           2 of 2 items passed, 334 s
   PASS  lvs          25 of 25 items passed, 1005 s
   PASS  drc          3 of 3 items passed, 2516 s


Own checks
----------

On ``5_12_eco`` with ``cluster-balance-1`` (``make checks`` and the simulations, each with its failing twin):

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - ``make clock-tree``
     - pass: ``core_clk`` 5.302 ns and 0.555 ns (slow), 2.399 ns and 0.337 ns (fast); ``l1_rxclk`` 1.540 and
       0.154 ns, ``l2_rxclk`` 1.629 and 0.056 ns (slow)
   * - ``make flat-timing``
     - fails: functional setup -0.080 ns (slow) from ``u_cluster3``'s ``result_valid`` into the intake, and 0.07 ns
       of recovery from the core reset's test-mode gate (a ``sg13g2_a21o_2`` on 0.31 pF) into ``u_cluster2``;
       shift-mode hold -0.031 ns (fast) inside ``u_cluster0`` from the ring node into the register map. Functional
       hold +0.128 and +0.051 ns, shift-mode hold +0.128 ns (slow).
   * - ``make lane-skew``
     - pass at both corners, worst ``l2_data[5]`` rising -0.836 ns (slow)
   * - ``make utilization``
     - 53.0% in the partition passes, 29.2% at the top fails
   * - ``make channel-width``, ``signal-layers``, ``electromigration``
     - pass
   * - ``make ir-share``
     - pass: 1.462% on VDD and 1.155% on VSS in all
   * - ``make scan-sim-top``, ``scan-sim-cluster``
     - every chain flushes (8 and 2); the broken twins fail
   * - ``make xsim-top``, ``xsim-cluster``
     - no unknown control output after reset; the bad twins fail
   * - ``make checks-bad``
     - every check fails on its damaged input (``ir-share-bad`` run again once both sign-off reports were there)

The flat misses come from what the partition's views leave out: part of the clock latency, the partition's output
wire and the load of its input wires. A further round would buffer the ``result_valid`` wire on its way across the
top, size the reset's test-mode gate, and add 0.05 ns more at ``u_cluster0``'s ``ring_clk`` pin. It was not run in
this pass, for want of time for another full sign-off.

What was not done
-----------------

- The flat misses above stand (``signoff/pending``, own checks).
- The partition's views still carry the latency without the clock port's driving cell. Writing them with sign-off's
  mean arrival (2.757 ns) would let the top's tree aim right from the start.
- ``ECO_DELAY_RESIZE`` and ``ECO_BUFFER_RESIZE`` were merged into one loop after the rounds had run (commit
  ``0058ee4``); the rounds were not run again with that text.
- The top was built once. No second clone rebuilt it, so its repeatability rests on the earlier top's rebuild
  (``runs/ninth_pass.rst``) and the fixed thread count.
- The intake's lower 16-bit ripple and the estimator SRAM's read still end within 0.15 ns of the period at the slow
  corner. The read registers are not placed by the SRAM's outputs, and three repeaters drive the way there.
