Roseslug-TRK integration notes
==============================

The hand-off holds the chip top ``roseslug_trk`` with its pad ring, and the hardened partition ``trk_cluster``, which
the top places four times. This note describes the hand-off of the balanced-tree layouts, the partition as run
``cluster-balance-1`` and the top as run ``top-balance-2``, which was placed, balanced and closed on the partition's
views. The shared-datapath layouts (``cluster-shared-1``, ``top-shared-2``) were signed after it and are in the
README. The RTL has since been mended (``doc/plan.rst``, changes after the freeze). The mended partition is signed
(``cluster-mends-3``, SIGNOFF PASS, ``cluster-mends-2``'s database with the fill kept off its edge strips) and the
mended top (``top-mends-4``, with antenna diodes at the macros) gives SIGNOFF OPEN on sign-off's routing ``tool:`` row
alone; ``make handoff`` wrote their hand-off folders, whose files the section
Hand-off files lists, and the README gives their figures. The design is not signed off, and the README (Open items)
and sign-off's pending list keep these items open:

- The figures in this note are those of ``cluster-balance-1`` and ``top-balance-2``, the pair that was signed and
  checked together, unless a line names another run.
- The partition's size is 72,188 cells by sign-off's count against at most 51,000, and its sign-off is OPEN on that
  alone. The best synthesis mapping tried gives 63,251 cells by our own count (``cluster-synth-map-2``). The locked
  planned counts (34,000 and 28,000) are twice the requirements' 17,000 and 14,000.
- The top is OPEN on the partition's level and on sign-off's top-layer routing item, which counts the 54 ports on
  the bond pads' TopMetal2 as signal wiring above TopMetal1. This is a ``tool:`` row, unchanged with signoff 1.6d on
  every top since ``top-eco-6``, ``top-balance-2`` included, and ``make signal-layers`` checks the layers instead.
- Utilization is 53.0% in the partition and 29.3% at the top against 53%.
- The placed-stage timing of both levels stays on the pending list.
- The partition's abstract carries no antenna values, and it obstructs only the extent of its cells and wiring, which
  leaves 9.6 um strips along its west and east edges open to the top's routing. A top that places it must put an
  antenna diode beside each of its input pins and beside each gate that its outputs drive, and must check antennas
  on the merged GDS (``make antenna-top``), since ``check_antennas`` sees neither the partition's wire nor its gates.
  The partition's metal fill stays 1 um inside the obstructed extent, so the strips carry no fill of the partition.
- Four mutants and three control mutants survive.
- A ``P_INIT`` write caught by a core reset before its acknowledge returns may be performed although it returns the
  error status.

Hand-off files
--------------

``make handoff`` writes ``build/trk_cluster/handoff/`` and ``build/roseslug_trk/handoff/`` from each level's final
database and last sign-off run, now ``cluster-balance-1`` and ``top-balance-2``. Below, ``LEVEL`` is ``trk_cluster`` or
``roseslug_trk``, ``MODE`` is ``func`` or ``shift`` and ``CORNER`` is ``slow``, ``typ`` or ``fast``.

=======================================  =========  ====================================================================
file                                     levels     content
=======================================  =========  ====================================================================
``LEVEL.gds``                            both       final layout with our fill. The partition's holds its two SRAMs and
                                                    its own fill up to TopMetal1, the top's the four partitions, its
                                                    SRAMs, the pads, the bond pads and the kit's seal ring.
``LEVEL.v``, ``netlist.log``             both       netlist from the final database and its log. Antenna diodes stay,
                                                    since the parasitics name them. Fill, decap, pad corners, pad
                                                    fillers and bond pads are left out.
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``  both       constraints of each mode
``LEVEL_CORNER.spef``                    both       parasitics that sign-off extracted at each corner
``trk_cluster.lef``                      partition  abstract for the top
``trk_cluster_CORNER.lib``               partition  timing views for the top, one a corner
``timing/MODE_CORNER/``                  both       sign-off's ``setup.rpt``, ``hold.rpt``, ``max_slew.rpt``,
                                                    ``max_capacitance.rpt`` and ``max_fanout.rpt``
``ir/VDD.log``, ``ir/VSS.log``           both       sign-off's static IR drop and electromigration runs
``signoff_report.json``                  both       sign-off's verdict, checks, figures and input hashes
=======================================  =========  ====================================================================

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C), for the SPEF and the Liberty
files alike. The kit's SRAM models have no -40 C corner, so the fast Liberty view times the partition's SRAMs at their
1.32 V, -55 C corner. The top's netlist instantiates ``trk_cluster``, which the partition's netlist defines, and the
partition's SPEF is read once for each of ``u_core.u_cluster0`` to ``u_core.u_cluster3``.

The partition as a macro
------------------------

The abstract (``cluster-balance-1``) is a ``CLASS BLOCK`` of 2,217.12 x 1,451.52 um. All 105 signal pins lie on Metal4
on its south edge, 0.2 x 1.0 um each, from x = 19.58 um to x = 564.38 um, so within the west 600 um. The partition's
floorplan places them by query at a 5 um pitch in groups 10 um apart, from west to east: scan, ring, bias, result,
sample, and then the clocks and resets (``core_clk`` at x = 549.5 um).

- Supply. ``VDD`` and ``VSS`` are vertical TopMetal1 straps over the whole height, 2.2 um wide at a 50.16 um pitch
  (44 of each). The Metal1 rails join them directly, and Metal5 stripes over the SRAMs join their
  Metal4 supply pins. The top crosses the straps with its horizontal TopMetal2 straps (10 um wide, 50 um pitch) and
  joins them by vias at the crossings.
- Obstructions. The abstract blocks Metal1 to TopMetal1 over the outline from x = 9.6 um to x = 2,207.52 um. The
  top adds a TopMetal1 obstruction over the whole outline, so no top signal or strap crosses a partition on TopMetal1.
  An abstract without its TopMetal1 obstruction would let the top's TopMetal1 straps short the two grids.
- Routing inside. Signals route on Metal2 to Metal5, and Metal1 carries the cells' pins and rails. Sign-off measured
  no signal wire on Metal1 or TopMetal1 (``cluster-balance-1``). TopMetal2 is left to the top. The partition carries its
  own fill, because the top fills none of Metal1 to Metal5 over a macro.
- Antennas. Each level repairs its own nets with ``sg13g2_antennanp`` diodes after global routing and again after
  detailed routing. The abstract gives its pins no antenna areas, so neither level's check sees the top's wire and the
  partition's input gate on one net. A check of the merged layout is the one that covers those nets.

The partitions stand in two rows of two, in ring order clockwise from the north-west. The north row is placed R0 and
the south row MX, so every pin edge faces the spine. The plain channel between the two partitions of a row is
39.84 um, and rows and placement keep 10 um off every partition.

=====================  ============================  ===========
instance               origin (um, top-balance-2)    orientation
=====================  ============================  ===========
``u_core.u_cluster0``  562.56, 2,052.54              R0
``u_core.u_cluster1``  2,819.52, 2,052.54            R0
``u_core.u_cluster2``  2,819.52, 340.20              MX
``u_core.u_cluster3``  562.56, 340.20                MX
=====================  ============================  ===========

Clocks and modes
----------------

=================================  =====  ===================================================  ================
clock                              level  ``func``: period, setup and hold uncertainty (ns)    ``shift`` (ns)
=================================  =====  ===================================================  ================
``core_clk``                       both   7.299, 0.219, 0.05                                   50, 1.5, 0.05
``l1_rxclk``, ``l2_rxclk``         top    16.667, 0.5, 0.05                                    50, 1.5, 0.05
``meas_clk_div``, ``meas_clk``     top    29.197 (``core_clk`` / 4), 0.219, 0.05               not a clock
``ring_clk``                       both   100, 3.0, 0.05                                       50, 1.5, 0.05
=================================  =====  ===================================================  ================

``func`` holds ``test_mode`` and ``scan_en`` at 0 by case analysis, and ``shift`` holds both at 1. In ``shift`` one
20 MHz tester waveform drives every clock pin, timed as one phase. ``meas_clk`` is no shift clock, because its divider
register is on a chain. Each level has one SDC a mode (``roseslug_trk_func.sdc``, ``roseslug_trk_shift.sdc``,
``trk_cluster_func.sdc``, ``trk_cluster_shift.sdc``), all with 5% early and late derates on cells and nets. Every
crossing is bounded by ``set_max_delay 7.299 -ignore_clock_latency`` with no hold check, and no clock groups are used.
The partition's SDCs source the sign-off command's SDC library (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, so
they load only where ``signoff`` is installed, and their port delays count from the mean clock arrival at the
partition's registers.

The port budgets are derived in "Partition port budgets". Every minimum delay is 0.0 ns, and in ``shift`` every port
has 20 ns (40%) outside the partition. The ``func`` delays outside the partition are these:

- ``sample_*``, ``bias_*`` and ``result_ready``: 4.5 ns in, which leaves 2.58 ns to the port register.
- ``result_data``, ``result_valid`` and ``result_last``: 5.0 ns out, which leaves 2.08 ns after the output register.
- ``core_rst_n``: 2.5 ns in, so the top must reach all four partitions' reset pins within 2.5 ns of its synchronizer.
- ``ring_in`` and ``ring_out``: 30 ns in on the falling edge and 30 ns out. A hop has 17 ns in each partition and
  13 ns between them. ``ring_rst_n`` has 40 ns in.
- ``scan_in`` and ``scan_out``: 2.92 ns (40%).

What the integrator must keep
-----------------------------

- ``ring_clk`` must reach each partition's ``ring_clk`` pin at or after its ``core_clk`` pin. The partition is
  signed with both clocks at its ports at once and keeps little shift-mode hold from the ring node into the register
  map and port B of the slot table. The top's balanced ``core_clk`` reached the partitions' pins 0.59 to 0.74 ns after
  ``ring_clk`` (slow), so before timing repair the top's flow delays each partition's ``ring_clk`` pin with
  ``sg13g2_buf_4`` cells until the two are within 0.06 ns (``flow/top/pad_inputs.tcl``). Rounds ``5_12_eco`` and
  ``5_13_eco`` add 0.3 ns and 0.2 ns more (slow), since flat timing over both levels found shift-mode hold from the
  ring node into the register map short by up to 0.145 ns and then 0.031 ns (fast) with less.
- The partitions' registers sit on average 2.325 ns behind the ``core_clk`` pin (slow), the figure that the views are
  written with (``trk_cluster_latency.txt``). The top's tree is balanced against that figure, and the whole-chip skew
  target of 0.7 ns holds only if the top's own registers are clocked within about 0.4 ns of it.
- Each partition data input must be driven strongly, as the top does with ``sg13g2_buf_8`` up to four stages back
  (round ``5_3_eco``). The views give an input pin its cell's capacitance only (16 fF on ``core_rst_n``), while the
  partition's wire to its input buffer adds up to 0.17 pF. Behind ``sg13g2_buf_1`` drivers that looked adequate to
  sign-off, flat timing once found the core reset into the partitions' clock gates about 2.2 ns short (``top-eco-9``,
  see "Sixth pass", Partition inputs).
- Each Liberty view holds for its own corner only. It was written in a session with that corner alone, from the
  routed partition with its clock tree propagated and the functional SDC, whose driving cell on the clock ports is
  set to zero so that it counts into no arc. The scan arcs stay, since the top's own case analysis holds ``scan_en``
  and ``test_mode``. Clock-to-output times and the clock tree latency therefore differ per corner.
  The views of ``cluster-balance-1`` put the registers' mean ``core_clk`` latency at 2.325 ns behind the pin (slow,
  ``trk_cluster_latency.txt``). With the clock port driven as the functional SDC drives it, the median is 2.891 ns
  and the registers spread over 0.268 ns (slow) and 0.107 ns (fast), so the top's tree must allow for about 0.57 ns
  more than the views give (see "Eleventh pass").
- Static IR drop is 3% a rail in all, shared as 1.5% at the top and 1.5% in the partition. The top drops 1.393% on
  ``VDD`` and 1.090% on ``VSS``, fed at 19 core supply pad pairs. The partition drops 0.069% and 0.065% with its grid
  fed from every TopMetal1 pin, which makes 1.462% and 1.155% in all. The top's runs load each partition's supply
  pins with the current of the partition's power report (96.82 mW on the workload).
- Scan has eight chains at the top, ``scan_in[k]`` to ``scan_out[k]``. Chains ``2p`` and ``2p + 1`` pass through
  partition ``p``, which has two chains of its own, the first starting on ``ring_clk`` in the ring node. A chain
  changes clock only through a lockup latch, and every link into a partition passes one. The top's stitching reads
  the partition's chain file (``CLUSTER_CHAIN_FILE``), which the hand-off does not carry. In ``func``, ``scan_en``
  and ``test_mode`` must be held at 0, as sign-off's equivalence check holds them, and ``scan_out`` is then low.
- Each domain's reset is asserted asynchronously and released through the top's two-stage synchronizer in its domain.
  The partitions' ``core_rst_n`` and ``ring_rst_n`` arrive already synchronized, and in ``test_mode`` the
  synchronizers pass the pin straight through. The minimum low times in "Roseslug-TRK interface" (Resets) are 400 ns
  for ``core_rst_n``, 70 ns for ``l1_rst_n`` and ``l2_rst_n`` and 400 ns for ``ring_rst_n``. After a core reset, ring
  accesses return the error status until the memories are initialized (about 170 cycles at the top, 256 in each
  partition).
- Flat timing over both levels must apply the partition SDC's path exceptions (ring node crossings and scan links)
  to every instance, as ``make flat-timing`` does. On ``top-balance-2`` with ``cluster-balance-1`` it passes in both
  modes at both corners, with 0.044 ns of hold left (shift, fast). The top's own sign-off on the views does not see
  the partitions' output and input wires or the whole of their clock latency: round ``5_13_eco`` answered paths that
  only flat timing showed (see "Twelfth pass").

Rebuilding and checking
-----------------------

``make signoff`` rebuilds both levels from a clean checkout to GDS, the ECO rounds included, and builds the top on
views written from the routed partition. It then runs the sign-off, writes the hand-off (``make handoff``) and runs
our own checks with their failing twins, every step even after one has failed. The sign-off itself is
``signoff run signoff/trk_cluster.toml`` and ``signoff run signoff/roseslug_trk.toml``. The design is signed off
when one such run gives SIGNOFF PASS at both levels and our own checks pass. Note that ``make views-cluster`` writes
the views from the placed database unless ``CLUSTER_VIEW_SOURCE`` names the final one, and such views are estimates.

===========================================  ======================================  ==================================
own check                                    result                                  run
===========================================  ======================================  ==================================
``make flat-timing``                         pass in all four sessions; hold         ``top-balance-2``,
                                             +0.051 ns (func, fast) and +0.044 ns    ``cluster-balance-1``
                                             (shift, fast)
``make clock-tree``                          pass: ``core_clk`` 5.302 ns insertion,  ``top-balance-2``,
                                             0.555 ns skew (slow), 2.399 and         ``cluster-balance-1``
                                             0.337 ns (fast); ``l1_rxclk`` (1.540
                                             and 0.154 ns) and ``l2_rxclk`` (1.629
                                             and 0.056 ns)
``make lane-skew``                           pass, worst ``l2_data[5]`` rising       ``top-balance-2``
                                             -0.836 ns (slow)
``make utilization``                         53.0% passes, 29.3% at the top fails    ``cluster-balance-1``,
                                                                                     ``top-balance-2``
``make channel-width``                       pass, 39.84 um                          ``top-balance-2``
``make signal-layers``                       pass                                    ``top-balance-2``
``make electromigration``                    pass                                    ``top-balance-2``,
                                                                                     ``cluster-balance-1``
``make ir-share``                            pass, 1.462% on ``VDD``, 1.155% on      ``top-balance-2``,
                                             ``VSS``                                 ``cluster-balance-1``
``make scan-sim-cluster``, ``scan-sim-top``  every chain flushes (2 and 8)           ``cluster-balance-1``,
                                                                                     ``top-balance-2``
``make xsim-cluster``, ``xsim-top``          no unknown control output after reset   ``cluster-balance-1``,
                                                                                     ``top-balance-2``
===========================================  ======================================  ==================================

``make checks-bad`` and the ``-broken`` and ``-bad`` twins show each check failing on a damaged input. The flow's own
stage reports load the slow and fast corners in one session, where the forwarded clock's latency mixes them, so they
read about -5 ns at the measurement port. Sign-off's one-corner figures are the ones that count.
