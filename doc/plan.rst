Roseslug-TRK plan
=================

Roseslug-TRK is the GLONASS inter-channel bias calibration and tracking array of a survey receiver, in IHP SG13G2 at
137 MHz. An RF front end sends 4-bit I and Q samples of the L1 and L2 FDMA bands and injects a coded calibration tone at
each of the 14 frequency slots. The chip tracks the satellite and the tone of every slot and band in 28 channels,
estimates each slot's group-delay and phase bias by recursive least squares, removes them from the loop outputs, and sends
one frame each 1 ms epoch.

The chip is a pad ring, a top level ``roseslug_trk`` and one hardened partition ``trk_cluster`` placed four times. Each
partition holds seven channels and a shared loop filter. What is seen at the pads, the partition ports and the registers,
bit for bit, is in the interface note (``doc/interface.rst``). This note is the specification's other half: the units,
budgets, clocking, floorplan, power and scan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - uncertainty setup / hold (ns)
   * - ``core_clk``
     - south pad
     - 7.299
     - 0.219 / 0.05
   * - ``l1_rxclk``, ``l2_rxclk``
     - west pads, from the front end
     - 16.667
     - 0.500 / 0.05
   * - ``meas_clk_div``, ``meas_clk``
     - ``core_clk`` / 4, forwarded on an east pad
     - 29.197
     - 0.219 / 0.05
   * - ``ring_clk``
     - south pad
     - 100
     - 3.0 / 0.05
   * - every clock pin in ``shift``
     - its own pad
     - 50
     - 1.5 / 0.05

The four pad clocks are asynchronous to each other. The measurement clock's setup uncertainty is 3% of ``core_clk``, not
of its own period, because the same ``core_clk`` edge launches the forwarded clock and its data.

We have two modes. ``func`` holds ``test_mode = 0`` and ``scan_en = 0``. ``shift`` holds both at 1, and every clock pin is
driven at 20 MHz and timed as one phase. ``meas_clk`` is not a shift clock, since its divider register is on a chain.
Resets are held inactive in ``shift`` through the ``test_mode`` bypass of the reset synchronizers.

Units
-----

Top level:

* Pad ring. Signal pads by edge as required (lanes west, measurement port east, clocks and ring south, resets and scan
  north), one ``sg13g2_IOPadOut30mA`` type for every output, and an I/O supply pair and four core supply pairs on
  the east, south and north edges, three on the west (19 ``sg13g2_IOPadVdd`` and 19 ``sg13g2_IOPadVss``).
* Lane capture, one per lane. An 8-entry FIFO written on the falling edge of the lane clock, in the middle of the data's
  valid window. Gray pointers cross into ``core_clk``. The core reads only in read slots, every other cycle with one
  parity for both lanes, so samples of either lane reach a channel in the same cycle or at least two cycles apart, and
  the latency carries no state from before a reset.
* Sample distribution. One register stage drives both lanes, their valid strobes and the epoch strobe to all four
  partitions on the same nets. The cycle counter and the epoch timer sit beside it.
* Estimator. 56 estimates, each a bias and a drift with a 2 by 2 covariance and a forgetting factor, kept in one
  256 x 64 SRAM. One datapath with an 18 x 34 multiply-add of five register stages and an iterative divider updates an
  estimate every 41 cycles, with the write-back of one estimate overlapping the start of the next.
* Bias applier and frame builder. Result words of the four partitions are packed two a write into the frame SRAM
  (256 x 64). Records are corrected by the estimates applied during the epoch and sent with the new estimates.
* SRAM read registers. Each top SRAM's output goes straight into a 64-bit register that a clock gate opens in the
  cycle after a read. The slow corner's read takes 5.47 ns of the 7.299 ns period, which leaves no room for an enable
  multiplexer and a long output wire. The result intake subtracts an estimate in one cycle with a carry-select adder
  (two 16-bit halves), because a 32-bit ripple after that register missed setup by up to 0.06 ns.
* Measurement port. A 2-bit divider and the data registers on ``core_clk``, all ten outputs from one leaf clock buffer
  in one placement group at the east pads.
* Ring. Entry and exit registers on the rising edge at the ring pads, the top node with the top registers, and a
  store-and-forward node in each partition, launching on the falling edge between nodes.
* Reset synchronizers, one per domain, and the SRAMs, clock gates and synchronizers behind wrappers.

Partition:

* Port registers on every input and output.
* ``CHANNELS`` channels (7). Each has a satellite and a tone carrier NCO, a satellite and a tone code NCO with their code
  generators and early, prompt and late taps, and one datapath shared by the two codes on alternate cycles: the CORDIC,
  one mixer and six accumulator adders, which write a satellite and a tone bank of twelve 24-bit accumulators in all.
  The NCOs run three samples ahead of the mixer, which covers the CORDIC's latency, so the CORDIC adds nothing to the
  sample latency.
* Capture registers. The five dump words of every channel form one 64-bit shift chain through the channels, and the dump
  writer writes the head word and shifts the chain once a word.
* Shared loop filter. At each epoch it writes the captured values to the dump SRAM (256 x 64), runs the carrier and code
  loops of every channel from the dump and the slot table, loads the new NCO words at fixed cycles, and sends the loop
  outputs to the top.
* Slot table (256 x 32, two ports). Port A belongs to the loop filter. Port B serves bias writes first and then ring
  accesses, which wait for the whole loop pass.
* Ring node, addressed by hop count, so the four copies are identical.
* Result port with a skid buffer behind the registered ``result_ready``.

Channel pipeline
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - bus
     - m
     - sample on the partition's input pins, from the top's distribution register
   * - P
     - m + 1
     - port register; NCO phase updates; carrier of this sample taken from the run-ahead queue
   * - M
     - m + 2
     - satellite mixer product registered; the lane-selected sample and the tone's taps held for the tone
   * - A
     - m + 3
     - satellite code wipe-off with the early, prompt and late chips, sums in the satellite bank; tone mixer product
       registered
   * - A'
     - m + 4
     - tone code wipe-off, sums in the tone bank

The mixer and the adders serve the tone in the cycle after the satellite, from the held sample, so a lane change in that
cycle cannot reach the tone's product. This needs samples at least two cycles apart at every channel, also when a channel
changes lanes, which the read slots give. With the strobe on the partition's pins in cycle ``n``, the capture registers
are loaded in cycle ``n + 1`` (statistics), ``n + 1`` or ``n + 2`` (NCO phases, ``n + 2`` after a sample in ``n``, when
the phases are the same), ``n + 2`` (satellite sums) and ``n + 3`` (tone sums). Each bank restarts from its capture cycle
on, at the first cycle in which the adders are free or serve it, so it is zero before the first term of the new epoch
is added. The restarts and the adders' bank selects are registered a cycle ahead.

The NCO arithmetic and the code generators take two cycles. Samples are at a channel only in even cycles, the loop filter
loads a channel's words only in an even cycle (cycle ``M`` or ``M - 1`` of the interface note's load rule, whichever is
even, which no sample can tell apart), and the phases are captured only in a cycle that follows neither a sample nor,
within three cycles, a load. A partition register that toggles from the core reset knows the parity, and assertions
check every premise. The code generators are clocked by the sample clock, and three times the carrier word is formed
from the channel's own word every cycle. The loop filter's 32-bit sum is a Kogge-Stone adder written out with kept
nets, because the flow maps every other adder as a ripple chain.

The shared CORDIC starts the satellite phase in the cycle after a sample and the tone phase one cycle later. Both phases
are read in the first of these cycles, before the sample steps the NCOs, and the tone's is held for a cycle. Its result
is needed three samples later, at least six cycles on, which fixes its depth at no more than four stages.

Cell budget
-----------

Registers decide the area: a scan flop is 63.5 um2 against about 11 um2 for a gate. The bottom-up count of registers
from the interface note:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - note
   * - carrier NCOs
     - 128
     - two phases and two frequency words of 32 bits
   * - code NCOs and generators
     - 172
     - two phases and words of 32 bits, LFSR, chip index, half chip, three taps each
   * - CORDIC and run-ahead queue
     - 250
     - four stages of about 38 bits, three queue entries of 2 x 8 bits for each carrier
   * - mixer, accumulators
     - 330
     - two 13-bit products with their code tag, twelve 24-bit sums
   * - capture
     - 355
     - five 64-bit dump words and the first-sample counters
   * - channel
     - about 1,250
     -

Seven channels carry about 8,700 registers, over half the partition's area. The measured counts of the first synthesis,
by unit and at both levels, are in ``runs/``, and the floorplan below is derived from them.

Latency budget
--------------

A sample launched at the west pads must be in every channel's accumulators of its lane within 11 core cycles, and in the
same cycle for all of them.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - pad launch to the FIFO write on the falling lane edge
     - 1.14
   * - two synchronizer stages and the wait for the next edge, to the read register
     - 2 to 3
   * - wait for a read slot
     - 0 to 1
   * - distribution register
     - 1
   * - partition port register (P)
     - 1
   * - mixer register (M)
     - 1
   * - satellite bank (A)
     - 1
   * - tone bank, a cycle after the satellite (A')
     - 1
   * - worst case
     - 10.14

The table counts core edges from the pad's lane edge. Three delays come on top in time: the lane clock's insertion to the
FIFO (at most 3.5 ns), the write pointer's path to its first synchronizer stage (held to 1.5 ns by the constraints), and
the core skew between that stage and the accumulators (at most 0.7 ns). Together they add at most 5.7 ns, so the worst
latency is 10.92 cycles.

All partitions take a sample from one register stage in the same cycle, and the epoch strobe rides with the samples, so the
partitions' reset release never sets when a channel starts to accumulate. The tone's cycle behind the satellite leaves
0.86 cycles of margin, so no further stage may be added to this path. The lane bus
from the distribution register to the farthest partition port is about 2.2 mm and must close in one cycle.

Epoch budget
------------

The frame must leave the east pads within 4,000 core cycles of the epoch strobe ``n``.

.. list-table::
   :header-rows: 1

   * - step
     - cycles after ``n``
   * - capture, dump writes (35 words)
     - 4 to 40
   * - loop pass, 40 cycles a channel, NCO loads at ``n + 128 + 40 c``
     - 88 to 400
   * - results to the top, two partitions at a time, 35 words each
     - 130 to 500
   * - header and records out, 576 bytes at two cycles a byte
     - 500 to 1,700
   * - estimator, 56 updates of 41 cycles, after the applier has read each applied estimate
     - 500 to 2,800
   * - estimates out, 224 bytes
     - 2,800 to 3,300

The frame starts once the records are complete and the first 10 of the 28 estimate pairs are in the frame SRAM. The
serializer reaches the first pair 1,152 cycles after the start and then takes 16 cycles a pair, and the estimator writes a
pair every 82 cycles. The last of the remaining 18 pairs is therefore written about 1,476 cycles after the start, about
108 cycles before the serializer reads it.

The multiply-add is split so that no stage needs more than about 4 ns of logic at the slow corner, because the estimator's
cells are spread along the core spine and long wires add about 1 ns to a path:

* operands, selected from the datapath registers
* partial products and three carry-save levels, 20 rows to 7
* four carry-save levels, 7 rows to 2
* six 9-bit block sums, each for both carries in
* block carry select into the product register

A product is ready five cycles after its issue, and the upper half of each ``LAMBDA_INV`` product takes the lower half
straight from the product register as its addend.

Resets
------

Each domain has its own reset pin, asserted asynchronously and released by a two-stage synchronizer in its domain.
Each side of a crossing sees the other side's reset through a synchronizer of its own. The minimum lengths in the
interface note are four cycles of the slowest clock whose state the reset must clear:

* ``core_rst_n``, 400 ns. It clears the core side of the ring handshakes, and the ring side must see it for a whole ring
  cycle after the two synchronizer stages so that no node waits on an acknowledge that the reset removed.
* ``lN_rst_n``, 70 ns. It clears the write side of the lane FIFO and must reach the core side's synchronizer, which is
  four lane cycles at 16.7 ns.
* ``ring_rst_n``, 400 ns. The request falls at once; the core side then drops the acknowledge within three core cycles,
  and the ring side's acknowledge synchronizer must see it low before the reset ends.

Memory initialization follows every core reset (estimator states, slot tables), and ring accesses return the error
status until it is done.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - lane clock (falling edge)
     - ``core_clk``
     - FIFO write pointer, Gray
     - two-stage synchronizer
   * - ``core_clk``
     - lane clock
     - FIFO read pointer, Gray
     - two-stage synchronizer
   * - lane clock
     - ``core_clk``
     - FIFO entries
     - held data, read only behind the synchronized write pointer
   * - ``ring_clk``
     - ``core_clk``
     - ring request (level)
     - two-stage synchronizer; address, data and direction held
   * - ``core_clk``
     - ``ring_clk``
     - acknowledge (level)
     - two-stage synchronizer; read data and status held
   * - ``core_clk``
     - ``ring_clk``
     - core side running (level, cleared by the core reset)
     - two-stage synchronizer in each ring node
   * - any reset pin
     - its own and the other domains
     - reset
     - reset synchronizer in each domain that uses it

Every crossing is constrained by ``set_max_delay -ignore_clock_latency`` of at most one ``core_clk`` period with
``set_false_path -hold``. No clock groups are used.

Floorplan
---------

The partition's area follows from 53% utilization, the die from the 1.4 to 1 ratio, and the top's area from 53% again.
The partition's width and the spine's height are the two free dimensions, solved from the first synthesis. The pad ring
is 0.34 mm deep (seal ring offset 70 um, bond pad 70 um, pad 180 um, 20 um gap).

* The partitions stand in two rows of two with 40 um plain channels between them. The top's logic is a horizontal spine
  between the rows and a narrow column along the west pads for lane capture. The north row is placed R0 and the south
  row MX, so every partition's pin edge faces the spine.
* In the partition both SRAMs lie side by side along the outer edge, pins facing inward; the channels fill the band next
  to the pin edge and the loop filter sits under the SRAMs' pin rows. All partition pins, the clock included, lie in the
  west 600 um of the spine edge.
* The top's two SRAMs are staggered along the spine so that they never overlap in x, each against a partition's pinless
  half: the frame SRAM at the east end by the measurement pads, the estimator SRAM further west.
* ``core_clk`` comes from the middle of the south edge up the south channel to the spine.

The derivation with the measured areas of runs ``cluster-synth-2`` and ``top-synth-1`` (the floorplan scripts print it):

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
   * - cells after buffer removal
     - 73,601
     - 16,947
   * - cell area, with scan flops
     - 1,150,858 um2
     - 259,967 um2
   * - with 15% for the tree and repair
     - 1,323,486 um2
     - 298,962 um2
   * - SRAMs
     - 189,447 um2
     - 186,361 um2
   * - area at 53%
     - 2,854,591 um2
     - 915,705 um2
   * - outline
     - 2,116.32 x 1,379.70 um
     - core 4,389.6 x 2,948.4 um, die 5,070 x 3,629 um (1.397 to 1)

The routed partition grew by 22% rather than 15% and ended at 55.9% (``cluster-rebuild-1``), so the partition is now
sized for 23% growth, the extra point for the clock tree's balance chains. That gives an outline of
2,217.12 x 1,451.52 um (``cluster-balance-1``).

At 53% the top's own logic would need a spine of 147 um, less than an SRAM (118.78 um) with its keep-outs, so the spine
is 189 um and the top reaches only about 37% once the tree is in. The west column is 119.5 um. Because the partition is
more than four times the planned cell count, the die is larger than the plan's 3.98 x 2.84 mm estimate.

Power
-----

* Partition: Metal1 rails, TopMetal1 vertical straps as its grid and its supply pins, Metal5 stripes over the SRAMs
  crossing their Metal4 supply pins. Signals stay on Metal1 to Metal5.
* Top: TopMetal2 horizontal straps, TopMetal1 vertical straps over the spine and the west column, a core ring on both,
  Metal5 over the top's SRAMs, and the partitions joined from TopMetal2 by a macro grid. Signals route up to TopMetal1.
* Static IR drop: 3% a rail in all, shared as 1.5% at the top and 1.5% in the partition, since the drops add. The top's
  drop and electromigration runs load each partition's supply pins with the current of that partition's power report.
* Core supply pads. With one core pair on each edge, the top dropped 3.11% on VDD (run ``top-route-2``), about half of
  it between the bond pads and the core ring, where each pad carried near 90 mA. The pad plan now has 19 pairs. On the east, south
  and north edges two extra pairs stand on each side of the signal pad group, at a third and two thirds of the stretch, so a pad carries under 20 mA and the core ring is fed
  at most about 1 mm from a pad.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - clock
     - target
     - budget
   * - ``core_clk``
     - insertion at most 6.0 ns from the pad, skew at most 0.7 ns over every register of the chip
     - pad and top trunk 3.0 ns, partition tree 2.0 ns, margin 1.0 ns; the top balances its branches to the partitions'
       view latency
   * - ``l1_rxclk``, ``l2_rxclk``
     - insertion at most 3.5 ns, skew at most 0.5 ns
     - trees only in the west column, shallow, each data pin given a matched delay within ±1.0 ns of its clock's
       pad-to-flop delay, both transitions at both corners
   * - ``meas_clk``
     - data within ±1.0 ns of the clock at the pads
     - clock and data from one leaf buffer and equal wires; a fixed delay in the clock path centres the window
   * - ``ring_clk``
     - budgets of 45 ns in and 40 ns out
     - rising-edge registers at the ring pads

The IHP fanout limit of 8 binds the trees too, so leaf clusters hold at most 8 sinks and trunk buffers stand at most
100 um apart.

Each channel has fourteen clock gates: for the loop words, the sample, the two accumulator banks, the six carrier queue
entries and the four capture groups. The larger ones drive up to a few hundred registers. Built as they are, a gate sits
near the root, about 1.7 ns ahead of its registers, and the enable's gating check loses that time. The
enables come from the sample and reset ports, so we split every gate by location into copies of at most 32 registers
before the tree is built. The copies share the enable, test enable and clock nets, and the tree reaches them about
0.8 ns before the registers' mean. In the partition's first clock tree run this took the gating misses from -2.7 ns to
-1.5 ns, and a core reset budget of 2.5 ns outside the partition closed the rest (``constraints/budgets.rst``).

The tree builder balances each gated branch on its own, so the registers behind the gate copies arrived up to 0.6 ns
after the rest of the partition (slow corner). Once the tree is built, the flow walks it from the root and puts a chain
of ``sg13g2_buf_4`` cells at the root of every branch that arrives early as a whole, one cell for each 0.12 ns it
lacks, and a second pass takes up what the first misjudged. In the partition this took the spread of its registers
from 0.556 to 0.261 ns at global route (slow) and added 0.3 ns of insertion. The partition's views carry the mean
latency behind its clock pin (2.325 ns, slow), and the top's flow balances its own tree against the partitions'
registers with it. That figure leaves out the clock port's driving cell (sign-off reads 2.757 ns with it), and the
top's tree is balanced on placement estimates, so in flat timing the top's registers stood 0.5 ns ahead of the
partitions'. An ECO round delays the root of the top's register tree by 0.405 ns and the top's SRAMs and read
registers by 0.3 ns, and the flat ``core_clk`` tree then has 5.302 ns of insertion and 0.555 ns of skew (slow,
``runs/eleventh_pass.rst``).

The SDC is read again once the tree is built, so that port budgets count from its mean arrival, and timing is repaired
after that. Shift-mode hold is repaired in a session of its own with the shift constraints. The partition drives each
clock port's 1.3 mm wire from a ``sg13g2_buf_16`` at the pin, so that its views give the pin the load that the top
actually drives (``runs/sixth_pass.rst``).

In shift mode one tester clock drives both the ``core_clk`` and the ``ring_clk`` pad, and the partition is signed with
both clocks at its ports at once. Its hold from the ring node into the register map and the slot table's port B has
little to spare, so ``ring_clk`` must not reach a partition before ``core_clk``. The balanced ``core_clk`` reaches the
partitions' pins about 0.6 ns after ``ring_clk`` (slow), and before timing repair the top's flow delays each
partition's ``ring_clk`` pin with ``sg13g2_buf_4`` cells until the two are within 0.06 ns. Flat timing after routing
still found ``core_clk`` later, and an ECO round adds 0.3 ns more at each ``ring_clk`` pin.

The scan inputs, and in shift mode the reset pins, may change at the clock's edge at the pins, while the registers
they reach are clocked about 2.5 ns later (fast corner). Each of these inputs therefore gets ``sg13g2_dlygate4sd3_1``
cells beside its pad, behind a ``sg13g2_buf_8`` that drives the long net, added one at a time until hold has 0.05 ns.
Left to the flow's hold repair, the delay cells landed on the long nets and the functional reset then took 9.24 ns
against its 7.299 ns bound.

Scan
----

Eight chains at the top, ``scan_in[k]`` to ``scan_out[k]``. Chains ``2p`` and ``2p + 1`` pass through partition ``p``,
which has two chains of its own, and the top's registers are shared out over all eight. A chain changes clock domain only
through a lockup latch and never ends on a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` with the test
enable on ``test_mode``. Scan flops are swapped in before the power grid and the chains are stitched by location after
placement, ordered by clock domain (falling-edge domains first) and then in a serpentine over the rows. A lockup latch
(``sg13g2_dllrq_1``, or a ``dllrq``/``dlhrq`` pair where a rising-edge flop feeds a falling-edge one) is placed wherever
a chain changes clock. The register that makes the forwarded measurement clock drives a kept net and stays out of the
chains. In functional mode no flop selects its scan data, so those pins are false paths there, and the shift mode times
them.

RTL freeze
----------

The RTL is frozen from the commit that pipelined the estimator's multiplier, the last change that the first routing
pass called for (the top's placement missed by 3.7 to 6.1 ns from the multiplier's operands into its array). After the
freeze, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - the simulation checks of the frame unit, the frame serializer, the angle buffer, the carrier queue and the
       slot-table wrapper arm at the first clock edge that finds their reset low (the wrapper from its third edge)
     - signoff's gate-level simulation of the partition stopped from the seed-3 and all-ones starts on the frame unit's
       memory-sharing check, which judged the first clock edge before any reset had acted; no synthesized logic changes
   * - the estimator selects its low-part, bias, drift and q11 addends with the ``select_a`` bits that always come with
       them, the multiplier registers 48 addend bits and sign-extends them, and its constant partial row is rebuilt
       from one register (``partial_sign``)
     - signoff's ``rtl`` check on ``top-route-2`` found 58 registers of the multiplier unmatched or different, all of them
       reading registers that synthesis had merged (four addend selects, four equal sign bits) or found constant (two
       bits of the constant row); the function is unchanged (the bench passes, and an own induction proof matches all
       1,451 estimator points)
   * - 15 more core supply pairs in the pad ring (``u_pad_vdd_EDGE_extra``, ``u_pad_vss_EDGE_extra``)
     - the top dropped 3.11% on VDD in ``top-route-2`` against its 1.5% share
   * - the estimator and frame SRAMs' read registers are opened by clock gates (``u_gate_est_read``,
       ``u_gate_frame_read``) in place of an enable multiplexer, and the intake subtracts with a carry-select
       subtractor (``carry_select_subtractor``)
     - with the top's tree balanced (``top-balance-trial-1``) the estimator SRAM is no longer clocked early, and its
       read (5.47 ns at the slow corner) and the intake's 32-bit ripple had closed before only by clocking registers
       early or late; the function is unchanged (the bench passes, and a SAT miter proves the subtractor equal to a
       32-bit subtraction)
   * - each channel has one mixer and one set of accumulator adders for both codes, the capture registers form a shift
       chain in place of the dump writer's word select, the carrier queues write their entries through clock gates, both
       lanes read only in odd cycles, and the partition's adders are Brent-Kung
     - signoff's size check on ``cluster-balance-1``: 72,188 cells against at most 51,000; the change went through its own
       review (design review, shared datapath)

   * - the partition's result port keeps each offered word until it passes (a second entry behind the registered
       ``result_ready``), the code loop gets a proportional term ``kc``, the satellite chip is taken from the seventh
       stage, the slot table's port B stays idle in a core reset and the cycle after it, the top takes code phases
       modulo the 511-chip code in the estimator and the frame correction, and the top's ring node sees the core reset
       only through a synchronizer on ``ring_clk``
     - six faults in the frozen RTL: receivers that the result port could never serve, corrections one chip high where
       a code phase crossed the code start, a code loop without damping, a replica two chips off GLONASS code time, a
       memory assertion at a core reset, and an unsynchronized reset crossing in the top's ring node; each has a unit
       test that fails on the frozen RTL

Verification plan
-----------------

The reference model (``model/``) is written from the interface note and produces the stimulus and the expected frames of
the testbench's cases in ``tests/cases/``. The top-level testbench is self-checking and is written from the specification.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - workload
     - both lanes at 60 MS/s from reset, every channel tracking, frames compared byte for byte with the model, worst
       frame and latency figures, the measurement port's DDR bytes, frame strobe and forwarded clock; the activity for
       power
   * - latency
     - random clock phases; every channel of a lane takes the same first sample at the same offset; latency at most 11
       cycles; word and lane changes written by the ring at an odd strobe, with exact sample counts and phases across
       them; after its case, ring resets during loop passes, ring accesses aimed at the loop pass and at the first cycle
       of a bias burst, the applied biases read back, lane resets, an empty epoch and a core reset during a frame
   * - resets
     - each reset alone in mid-traffic at each FIFO occupancy, an access in the first cycle after each reset, minimum
       lengths alone and together from a random start, ring and core resets in every ring cycle of a write and a read
   * - core_sweep
     - core resets in every ring cycle of ring writes and reads
   * - slot_table
     - register, unmapped-address and no-taker ring accesses

Runs that need no samples hold the lanes in reset with their clocks stopped, so that the five runs stay within their
40 s.
