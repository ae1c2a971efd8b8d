Design review
=============

The plan was reviewed twice before the RTL, by readers who had only the requirements and the plan, each finding shown by a
failing case. A third review covered the change to one shared datapath a channel, before its RTL was merged. The table keeps every finding, the fix that went into the plan and the specification, and what covers it.
"Bench" names a run of the top-level testbench (``tb/roseslug_trk_tb.sv``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - A ring write lands on a slot table word in the cycle the loop filter reads it on the other port; the macro's read is
       undefined and its model hides it.
     - serious
     - Ring access to the slot table waits for the whole loop pass and for a bias burst; bias writes use words the loop
       filter never touches; the memory wrapper asserts that no address is written on one port while the other uses it.
     - wrapper assertion in every bench run; bench ring run aimed at the loop pass and the first cycle of a bias burst
   * - The measurement port window cannot close with 3% of the ``meas_clk`` period as uncertainty.
     - serious
     - Clock and data leave on the same ``core_clk`` edge, so the uncertainty is 3% of ``core_clk``; one pad type, one leaf
       buffer and equal wires for all ten outputs.
     - signoff timing of the port at both corners (first full pass)
   * - The chip's ``ring_out`` launched on a falling edge leaves 7 ns for pad, tree, flop and 10 pF.
     - serious
     - Rising-edge entry and exit registers at the ring pads; falling-edge launch only between nodes.
     - signoff timing of ``ring_in`` and ``ring_out`` in both modes
   * - A core reset alone leaves the lane's write pointer at 5, and five stale samples reach the channels one cycle apart.
     - serious
     - Either reset clears all four pointer registers, each side seeing the other's reset through its own synchronizer;
       no read while either side is in reset; no read in the cycle after a read.
     - bench reset run, each reset alone at each FIFO occupancy, latency and equality checks running
   * - A ring reset in the two ring cycles before the acknowledge crosses makes the write's outcome undefined.
     - moderate
     - Outcome stated for each phase (a write taken stays, one not taken never happens, a core reset voids it); the minimum
       ring reset covers the handshake's return to idle.
     - bench reset run, ring and core reset in each ring cycle of a write and a read
   * - Seven channels at the planned register count fill the 17,000-cell outline before any adder.
     - serious
     - Area from registers at 63.5 um2 and gates at 11 um2; widths follow the signal; ``CHANNELS`` set at the first
       synthesis; outline derived from the measured area.
     - per-unit count of the first synthesis in runs/; utilization check of the floorplan script
   * - The floorplan's figures do not add up: die 1.36 to 1, top at 41%, slot table wider than its half edge, top SRAMs
       over the partitions' clock pins.
     - serious
     - One derivation from measured areas; top SRAMs staggered against pinless halves; partition pins in the west 600 um.
     - floorplan check in CI (utilization, aspect, channel widths, pin sides)
   * - The lane clock's slow pad arc and a normal two-level tree break the ±1.0 ns pad-to-flop match.
     - moderate
     - Shallow lane tree, matched data delays, both transitions checked at both corners; latency table corrected (half a
       lane period is 1.14 core cycles).
     - ``make lane-skew`` at both corners, passing on top-eco-6 after a delay cell behind the pads of two L1 pins;
       bench latency run over random phases
   * - Metal1 rails and TopMetal2 straps are both horizontal, so most top rows never reach the grid.
     - moderate
     - TopMetal1 vertical straps over the spine and the west column, and a core ring on TopMetal1 and TopMetal2.
     - signoff grid and ir at the top (first full pass)
   * - Four 32-bit result ports outrun the 64-bit frame memory, and a registered ready loses words.
     - moderate
     - Two ports a cycle packed into one write; a skid buffer on each result output; estimator write-back only after the
       applier has read every applied estimate.
     - bench workload, every record of every frame compared

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The loop filter reads a frequency word, a ring write of a new word lands 5 cycles later, and the write-back 25
       cycles after that restores the old word; the wrapper's assertion stays silent.
     - serious
     - Ring access to the slot table waits from the epoch until the loop filter's last write-back, and the wait is part of
       the stated ring response time.
     - bench ring run: a frequency word written during the loop pass and read back after it
   * - Only the accumulators have shadows, so the loop outputs read NCOs that move on, and a clock offset of a few ppm
       between ``core_clk`` and the lanes reads as inter-channel bias.
     - serious
     - Every channel captures its four NCO phases with the accumulators at the epoch; carrier phases are corrected for the
       three-sample run-ahead.
     - bench workload with 7.299 ns and 16.667 ns clocks, which are not in an exact 137:60 ratio, records compared with the model
   * - The loop filter and the top's applier can both subtract the bias, so a converged 10 ns estimate removes 20 ns.
     - serious
     - The loop filter sends uncorrected outputs, the estimator uses the uncorrected tone, and only the applier subtracts;
       the slot table copy of the bias is for reading back.
     - bench workload, frames compared with the model, which subtracts once
   * - A ring reset clears the request's address and data while the synchronized request is still seen, so address 0 is
       written with zero.
     - moderate
     - The ring reset clears only the request and the node's state; address, data and direction stay in registers without
       reset until the acknowledge is idle.
     - bench reset run, ring reset in each ring cycle of a write, every other word read back
   * - Nothing initializes the estimator memory, and slot table contents after a core reset are undefined.
     - serious
     - After every core reset the top writes all 56 estimator states and each partition all 256 slot table words; ring
       accesses return error until then.
     - bench reset run, ring access in the first cycle after a core reset ends, slot table read back at its reset values
   * - The top's IR-drop run sees no current from the partitions, which hold 68,000 of the 82,000 cells.
     - moderate
     - The top's IR-drop and electromigration runs load each partition's supply pins with the current of that partition's
       power report, and the top's pads and TopMetal2 straps are sized from the total.
     - not built yet: the top's IR-drop run comes with the first full pass

Review of the shared datapath
-----------------------------

The change gives each channel one mixer and one set of accumulator adders for both codes, reads both lane FIFOs only in
odd cycles, and replaces the dump writer's word select by a shift chain through the capture registers.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - With the tone a cycle behind, the latency budget's 10.14 cycles leave 6.27 ns, while the lane tree (3.5 ns), a
       write pointer path bounded only by a core period and 0.7 ns of core skew add up to 11.72 cycles.
     - moderate
     - The write pointer's path is held to 1.5 ns, and the budget counts the three delays, at most 10.92 cycles.
     - the constraint in the top's timing; the lane tree and flat ``core_clk`` skew checks
   * - The tone's product in ``m + 2`` has no defined sample, and after a lane change in that cycle it would take the new
       lane's sample.
     - moderate
     - The lane-selected sample and the tone's taps are held for the tone's cycle.
     - bench latency run, with a lane change written by the ring to take effect at an odd strobe and exact sample
       counts across it; the channel unit test
   * - The dump memory, with the writer, the loop filter and ring reads on one port, is not among the requests that meet,
       and a ring read of the two halves of a word can straddle an epoch.
     - moderate
     - The interface note states the order (writer, loop filter, then ring reads after the result stream), that the
       halves are separate reads, and that a core reset does not clear the memory.
     - bench ring run, dump words read back
   * - Read in the pipeline table's convention, the capture of the sums one cycle after the strobe misses the last sample
       of the epoch.
     - minor
     - The plan gives the load cycles in the interface note's convention: ``n + 1`` for phases and statistics, ``n + 2``
       for the satellite sums and ``n + 3`` for the tone sums.
     - bench workload, records compared with the model
   * - As written, the tone's CORDIC start reads the tone phase after the sample has stepped it, one sample late.
     - minor
     - The plan states that both phases are read in the sample's cycle and the tone's is held for a cycle.
     - bench workload with nonzero tone carrier words
   * - The floorplan still rests on the old cell count, so the smaller partition would sit near 47% in the old outline.
     - minor
     - The outline, the die and the spine are derived again from the new synthesis.
     - the floorplan script's derivation and the utilization check
