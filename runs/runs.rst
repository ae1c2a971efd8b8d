Runs
====

Placement-stage figures are at the slow corner (1.08 V, 125 C) with 5% derates and the locked uncertainty, with ideal
clocks and estimated wires. Overflow and DRC columns stay empty until global and detailed routing are run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - cluster-synth-1
     - partition
     - synthesis
     -
     -
     -
     -
     -
     - 1,138,251
     - first_synthesis.rst
   * - cluster-place-1
     - partition
     - detailed placement
     - -1.261
     - -61.37
     - -0.171
     -
     -
     - 1,196,473
     - placement.rst
   * - cluster-synth-rc
     - partition
     - synthesis, ripple adders
     -
     -
     -
     -
     -
     - about 1,170,000 (65,447 cells)
     - first_synthesis.rst
   * - cluster-place-2
     - partition
     - detailed placement
     - -0.715
     - -21.33
     - -0.175
     -
     -
     - 1,199,485
     - placement.rst
   * - top-place-1
     - top
     - detailed placement, interim partition views
     - -13.74 (estimate)
     - -3,281 (estimate)
     - -8.21 (before repair)
     -
     -
     - 231,169 (own cells, synthesis)
     - placement.rst
   * - cluster-place-3
     - partition
     - detailed placement, 3F register in the carrier NCO
     - -0.351
     - -6.15
     - -0.178
     -
     -
     - 1,086,724 (synthesis, 76,637 cells)
     - placement.rst
   * - top-place-2
     - top
     - detailed placement with sizing repair, views of cluster-place-3
     - -7.43 (estimate); top's own registers -1.63
     - -1,286 (estimate)
     - -8.04 (before repair)
     -
     -
     - 17,745 cells after buffer removal
     - placement.rst
   * - top-place-3
     - top
     - as top-place-2, plain channels rounded down to 39.84 um
     - -8.66 (estimate); top's own registers -1.76
     - -1,309 (estimate)
     - -8.04 (before repair)
     -
     -
     - 17,745 cells after buffer removal
     - placement.rst
   * - cluster-cts-1
     - partition
     - clock tree, sizing repair
     - -2.628
     - -59.08
     - 0.045
     -
     -
     -
     - clock_tree_and_routing.rst
   * - cluster-cts-2
     - partition
     - clock tree, gates split
     - -1.500
     - -225.5
     - 0.033
     -
     -
     -
     - clock_tree_and_routing.rst
   * - cluster-cts-3
     - partition
     - clock tree, reset budget 2.5 ns
     - -0.150
     - -0.259
     - 0.034
     -
     -
     -
     - clock_tree_and_routing.rst
   * - cluster-grt-1
     - partition
     - global route
     - -0.095
     - -0.578
     - 0.051
     - 0
     -
     -
     - clock_tree_and_routing.rst
   * - cluster-route-1
     - partition
     - detailed route; sign-off extraction
     - -1.238 (sign-off)
     - -19.18 (sign-off)
     - -0.036 (sign-off, slow)
     - 0
     - 0
     - 1,468,303 (90,388 cells)
     - clock_tree_and_routing.rst
   * - cluster-route-2
     - partition
     - as cluster-route-1 with gated scan outputs
     - -1.226 (sign-off)
     - -13.46 (sign-off)
     - 0.040
     - 0
     - 0
     - 1,469,693
     - clock_tree_and_routing.rst
   * - top-place-4
     - top
     - placement, scan flops, buffering repair
     - -4.95
     -
     - -1.87 (before repair)
     -
     -
     -
     - clock_tree_and_routing.rst
   * - top-cts-1
     - top
     - clock tree; stopped in legalization
     -
     -
     -
     -
     -
     -
     - clock_tree_and_routing.rst
   * - top-place-5
     - top
     - placement, frozen RTL, spine 260.8 um
     - -2.802
     - -26.00
     - -1.85 (before repair)
     -
     -
     -
     - clock_tree_and_routing.rst
   * - top-grt-1
     - top
     - global route, spine 193 um; not converged
     -
     -
     -
     - over 20,000 congested tiles
     -
     -
     - clock_tree_and_routing.rst
   * - top-grt-3
     - top
     - global route, north pads over the channel
     - -5.385 (two corners in one session)
     - -43.93
     - -5.063 (same)
     - 0
     -
     - 720,138 (24,839 cells)
     - clock_tree_and_routing.rst
   * - top-route-1
     - top
     - detailed routing, stopped in its sixth round
     -
     -
     -
     - 0
     - 39 after five rounds
     -
     - clock_tree_and_routing.rst
   * - cluster-eco-2
     - partition
     - ECO on cluster-route-2 by sizing, hold buffers
     - -0.102 (sign-off)
     - -0.290 (sign-off)
     - 0.042 func; -0.074 shift
     - 
     - 0
     - 1,472,591
     - second_pass.rst
   * - cluster-eco-3
     - partition
     - second ECO round, SRAM output buffers
     - -0.013 (sign-off)
     - -0.013 (sign-off)
     - -0.082 shift
     - 
     - 0
     - 1,473,048
     - second_pass.rst
   * - top-route-2
     - top
     - detailed routing and antenna repair, GDS with seal ring and fill
     - -2.160 (sign-off)
     - 
     - -0.205 (sign-off, output hold)
     - 0
     - 135 at the router's end, 27 at sign-off
     - 720,252 (24,860 cells)
     - second_pass.rst
   * - cluster-eco-4
     - partition
     - third ECO round: buffers after weak drivers, shift-mode delay cells
     - -0.036 (sign-off)
     - -0.050 (sign-off)
     - 0.003 shift
     -
     - 0
     - 1,473,293
     - third_pass.rst
   * - top-route-3
     - top
     - rerun from synthesis: supply pads, padding, estimator RTL; detailed routing
     - -0.74 at global route (core_clk)
     -
     -
     - 0
     - 0 at the router's end
     - 871,472 (25,063 cells, global route)
     - third_pass.rst
   * - top-route-4
     - top
     - rerun from the floorplan with the stitch fix; detailed routing
     - -1.958 (sign-off)
     -
     - -0.370 (sign-off, output hold)
     - 0
     - 1 at the router's end, 0 after the first ECO
     - 871,695 (25,114 cells)
     - fourth_pass.rst
   * - top-eco-1
     - top
     - ECO: SRAM clock skew, slow drivers, window launch buffers
     - -0.637 (sign-off)
     -
     - -0.085 shift (sign-off)
     -
     - 0
     - 875,776 (25,262 cells)
     - fourth_pass.rst
   * - top-eco-3
     - top
     - ECO rounds 2 and 3, GDS; full sign-off (recorded)
     - -0.671 (sign-off)
     -
     - 0.051 (sign-off)
     -
     - 0 spacing; Activ and Metal2 global density
     - 386,099 (sign-off's cell area)
     - fourth_pass.rst
   * - top-eco-4
     - top
     - fourth ECO round, GDS; full sign-off (recorded), OPEN
     - 0.000 (sign-off)
     -
     - 0.051 (sign-off)
     -
     - 0 spacing; Activ and Metal2 global density
     - 386,531 (sign-off's cell area)
     - fourth_pass.rst
   * - top-eco-5
     - top
     - fourth ECO round as committed, GDS; full sign-off (recorded), OPEN
     - 0.000 (sign-off)
     -
     - 0.051 (sign-off)
     -
     - 0 spacing; Activ and Metal2 global density
     - 386,565 (sign-off's cell area)
     - fourth_pass.rst
   * - cluster-eco-5
     - partition
     - fourth ECO round: slow drivers on failing paths, wider fillers (slack only)
     - -0.010 (sign-off)
     - -0.010 (sign-off)
     - 0.003 shift
     -
     -
     -
     - fifth_pass.rst
   * - cluster-eco-6
     - partition
     - fifth ECO round, denser fill; full sign-off (recorded), OPEN on size
     - 0.022 (sign-off)
     - 0.000 (sign-off)
     - 0.003 shift
     -
     - 0
     - 1,473,511 (sign-off's cell area)
     - fifth_pass.rst
   * - top-eco-6
     - top
     - fifth ECO round (lane delay cells, wider fillers), new partition GDS, denser fill; full sign-off (recorded), OPEN
     - 0.000 (sign-off)
     -
     - 0.051 (sign-off)
     -
     - 0
     - 386,594 (sign-off's cell area)
     - fifth_pass.rst
   * - cluster-eco-7
     - partition
     - sixth ECO round: buffers at the clock ports, sg13g2_buf_8 output port buffers (slack only)
     - 0.091 (sign-off)
     -
     - -0.004 shift
     -
     -
     -
     - sixth_pass.rst
   * - cluster-eco-8
     - partition
     - seventh ECO round: two shift-hold delay cells; full sign-off (recorded), OPEN on size
     - 0.104 (sign-off)
     - 0.000 (sign-off)
     - 0.014 shift
     -
     - 0
     - 1,474,037 (sign-off's cell area)
     - sixth_pass.rst
   * - top-eco-7
     - top
     - sixth ECO round: core_clk register tree and SRAM clocks 1.48 ns later (slack only)
     - -0.056 (sign-off)
     -
     - -0.629 shift removal
     -
     -
     -
     - sixth_pass.rst
   * - top-eco-8
     - top
     - seventh ECO round: shift-mode hold repair (slack only)
     - -1.340 recovery (sign-off)
     -
     - -0.052 (sign-off)
     -
     -
     -
     - sixth_pass.rst
   * - top-eco-9
     - top
     - eighth ECO round: sizing, endpoint clock skew (slack only)
     - -0.060 (sign-off)
     -
     - -0.213 shift removal
     -
     -
     -
     - sixth_pass.rst
   * - top-eco-10
     - top
     - ninth ECO round: sg13g2_buf_8 on the way into the partitions' inputs (slack only)
     - -0.004 (sign-off)
     -
     - -0.213 shift removal
     -
     -
     -
     - sixth_pass.rst
   * - top-eco-11
     - top
     - tenth ECO round: slew drivers buffered, sizing; full sign-off (recorded), OPEN on routing (tool:), levels, slack
     - -0.016 (sign-off)
     -
     - -0.213 shift removal
     -
     - 0
     - 391,417 (sign-off's cell area)
     - sixth_pass.rst
   * - top-eco-12
     - top
     - eleventh ECO round: the reset synchronizers' 84 clock buffers taken out, l1_rst_n bypass delayed (slack only)
     - -0.003 (sign-off)
     -
     - +0.050
     -
     -
     -
     - seventh_pass.rst
   * - top-eco-13
     - top
     - twelfth ECO round: intake register clocked later, l1_rxclk lockup latch clock and data delayed; full sign-off (recorded), OPEN on routing (tool:), levels
     - +0.011 (sign-off, worst register)
     -
     - +0.050
     -
     - 0
     - 390,272 (sign-off's cell area)
     - seventh_pass.rst
   * - top-eco-14
     - top
     - thirteenth ECO round: each partition's ring_clk pin 0.42 ns later, scan_in[0] delayed; full sign-off (recorded), OPEN on routing (tool:), levels
     - +0.008 (sign-off, worst register)
     -
     - +0.050
     -
     - 0
     - 390,726 (sign-off's cell area)
     - seventh_pass.rst
   * - cluster-synth-map-1
     - partition
     - synthesis at ff39ae0, Kogge-Stone adders, ABC area script (the recorded netlist)
     -
     -
     -
     -
     -
     - 1,086,724 (72,250 cells)
     - eighth_pass.rst
   * - cluster-synth-map-2
     - partition
     - synthesis, Brent-Kung adders, ABC area script
     -
     -
     -
     -
     -
     - 1,014,565 (63,251 cells)
     - eighth_pass.rst
   * - cluster-synth-map-3
     - partition
     - synthesis, Kogge-Stone adders, ABC speed script
     -
     -
     -
     -
     -
     - 1,362,727 (85,200 cells)
     - eighth_pass.rst
   * - cluster-synth-map-4
     - partition
     - synthesis, Brent-Kung adders, ABC speed script
     -
     -
     -
     -
     -
     - 1,251,005 (76,322 cells)
     - eighth_pass.rst
   * - cluster-rebuild-1
     - partition
     - make signoff from a clean checkout (d792064): seven ECO rounds, full sign-off (recorded), OPEN on size
     - +0.091 (sign-off)
     -
     - +0.003 (shift, fast)
     -
     - 0
     - 1,474,090 (sign-off's cell area)
     - eighth_pass.rst
   * - top-rebuild-1
     - top
     - rebuilt from a clean checkout on cluster-eco-8's views, thirteen ECO rounds, slack check only
     - -0.049 (sign-off)
     -
     - -0.122
     -
     - 0 (router)
     -
     - eighth_pass.rst
   * - top-rebuild-2
     - top
     - top-rebuild-1 and a first fourteenth ECO round (2e8c642, five delay and skew edits, a delay cell on the scan link that round 5_14_eco had broken); full sign-off (recorded), OPEN on routing (tool:), levels; failed make clock-tree (l1_rxclk skew 1.370 ns) and make flat-timing (-0.109 ns); replaced
     - +0.036 (sign-off, worst register)
     -
     - +0.047 (shift removal, fast)
     -
     - 0
     - 389,940 (sign-off's cell area)
     - ninth_pass.rst
   * - top-rebuild-3
     - top
     - round 5_14_eco names the lockup latch by its own pin, rounds 5_14_eco to 5_16_eco run again (e7f1c24); full sign-off (recorded), OPEN on routing (tool:), levels
     - +0.032 (sign-off, worst register)
     -
     - +0.050 (shift removal, fast)
     -
     - 0
     - 389,953 (sign-off's cell area)
     - ninth_pass.rst
   * - cluster-balance-trials
     - partition
     - the clock tree of cluster-rebuild-1's placement with balance chains added, no repair (placement estimates)
     -
     -
     -
     -
     -
     -
     - tenth_pass.rst
   * - cluster-balance-1
     - partition
     - rebuilt from synthesis with the balanced tree and the outline for 53% (branch clock-balance), routed, eight ECO rounds; full sign-off: OPEN on size alone (on 5_9_eco: FAIL on one 0.013 ns setup miss)
     - +0.077 (sign-off; -0.357 flow's estimate after routing)
     -
     - +0.016 (sign-off)
     - 0
     - 0
     - 1,483,301 (53.0%)
     - tenth_pass.rst
   * - top-balance-trial-1
     - top
     - top-rebuild-3's stitched placement, tree built with balance chains against a 2.80 ns partition latency, through the tree's repair; not routed
     - -6.452 (flow's report, both corners in one session; -5.274 for top-rebuild-3's tree)
     - -64.79
     - -6.057
     -
     -
     - 878,116 (flow's report)
     - tenth_pass.rst
   * - top-balance-1
     - top
     - rebuilt from synthesis on cluster-balance-1's views (branch clock-balance): clock-gated SRAM read registers, carry-select intake subtraction, tree balanced against the partitions' registers; routed
     - -2.106 (sign-off's slack check; -5.7 flow's report, corners mixed)
     -
     - +0.008 (sign-off)
     - 0
     - 0
     - 877,616 (flow's report)
     - eleventh_pass.rst
   * - top-balance-1 final
     - top
     - ten ECO rounds to 5_12_eco; full sign-off: 28 checks pass, routing open (tool:), FAIL on levels and record (the partition's report and the recorded figures older than the top's change)
     - 0 (met, sign-off)
     -
     - +0.053 (sign-off)
     - 0
     - 0
     - 884,995 (flow's report)
     - eleventh_pass.rst
   * - top-balance-2
     - top
     - top-balance-1 and round 5_13_eco (a774014): buffers beside three slow gates and 0.2 ns more on each partition's ring_clk pin, from flat timing; full sign-off (recorded): OPEN on routing (tool:) and levels (the partition's size); flat timing passes
     - 0 (met, sign-off)
     -
     - +0.051 (sign-off)
     - 0
     - 0
     - 395,300 (sign-off's cell area)
     - twelfth_pass.rst
   * - cluster-shared-synth-1
     - partition
     - synthesis of one datapath a channel (branch shared-datapath), Brent-Kung adders: 47,301 cells, buffers aside
     -
     -
     -
     -
     -
     - 879,529
     - thirteenth_pass.rst
   * - cluster-shared-place-1
     - partition
     - placement of cluster-shared-synth-1; paths through ripple-mapped NCO and loop filter adders
     - -1.693
     - 
     - -0.271 (before the tree)
     -
     -
     - 2,711,621 (core)
     - thirteenth_pass.rst
   * - cluster-shared-synth-2
     - partition
     - with the timing changes: two-cycle NCO paths, registered correlator selects, written-out loop filter adder: 47,462 cells, buffers aside
     -
     -
     -
     -
     -
     - 887,958
     - thirteenth_pass.rst
   * - cluster-shared-place-3
     - partition
     - placement of cluster-shared-synth-2 with the pins at a 3.36 um pitch, outline 2,070.24 x 1,341.90 um
     - -0.225
     -
     - -0.273 (before the tree)
     -
     -
     - 887,958 (synthesis)
     - thirteenth_pass.rst
   * - cluster-shared-1
     - partition
     - cluster-shared-place-3 through the tree, routing and nine ECO rounds (5_3_eco to 5_11_eco, the last for an SRAM output 0.08 fF over); full sign-off (recorded): SIGNOFF PASS, 28 checks, 47,414 cells against 51,000
     - +0.097 (sign-off)
     -
     - +0.051 (sign-off)
     - 0
     - 0
     - 1,435,347 (flow's final report, 53% utilization)
     - thirteenth_pass.rst
   * - top-shared-trial-1
     - top
     - floorplan and placement on views written from cluster-shared-place-3: die 5,070 x 3,633 um, spine 260.82 um, west column 209.28 um; timing not meaningful on pre-tree views
     -
     -
     -
     -
     -
     -
     - thirteenth_pass.rst
   * - top-shared-route-1
     - top
     - the top from synthesis on cluster-shared-1's views through detailed routing (5_2_droute) and antenna repair with 64-iteration reroutes (5_2_route); sign-off's slack check
     - -1.546 (sign-off; 460 endpoints)
     - -201.5 (sign-off)
     - -0.016 (sign-off, shift removal)
     - 0
     - 0
     -
     - fourteenth_pass.rst
   * - top-shared-eco-1
     - top
     - round 5_3_eco: sizing, slow drivers, partition input buffers, clock trees lined up from flat timing, lane delay cells; sign-off's slack check
     - -0.077 (sign-off; 8 endpoints)
     -
     - -0.239 (sign-off, shift removal)
     -
     - 0
     -
     - fourteenth_pass.rst
   * - top-shared-eco-2
     - top
     - round 5_4_eco: hold under the shift-mode constraints; sign-off's slack check
     - -0.076 (sign-off; 10 endpoints)
     -
     - +0.028 (sign-off)
     -
     - 0
     -
     - fourteenth_pass.rst
   * - top-shared-eco-3
     - top
     - round 5_5_eco: setup margin, buffers at two partitions' result_valid pins; sign-off's slack check
     - -0.0015 (sign-off; 1 endpoint)
     -
     - +0.032 (sign-off)
     -
     - 0
     -
     - fourteenth_pass.rst
   * - top-shared-eco-4
     - top
     - round 5_6_eco: setup margin, six weak stages on a partition output's path up a size, three ring_clk pins +0.1 ns; sign-off's slack check
     - 0 (met, sign-off)
     -
     - +0.046 (sign-off)
     -
     - 0
     -
     - fourteenth_pass.rst
   * - top-shared-1
     - top
     - top-shared-eco-4's database with fill; full sign-off (recorded): FAIL on drc (global Metal4 60.41% and Metal5 61.70% against 60%), electrical (two loads, one slew), clocks (ring_out's clock slew); routing OPEN (tool:)
     - 0 (met, sign-off)
     -
     - +0.046 (sign-off)
     - 0
     - 2 (global density)
     - 395,476 (sign-off's cell area)
     - fourteenth_pass.rst
   * - top-shared-eco-5
     - top
     - round 5_7_eco: sign-off's electrical reports, ring_out clock repeaters, a buffer on a partition output's path; sign-off's slack check
     - 0 (met, sign-off)
     -
     - +0.052 (sign-off)
     -
     - 0
     -
     - fourteenth_pass.rst
   * - top-shared-2
     - top
     - top-shared-eco-5's database (5_7_eco) with the top's fill leaving Metal4 and Metal5 out; full sign-off (recorded): SIGNOFF OPEN, 29 checks pass, routing open on its tool: row alone; flat timing passes in both modes at both corners
     - 0 (met, sign-off)
     -
     - +0.052 (sign-off)
     - 0
     - 0
     - 395,670 (sign-off's cell area)
     - fourteenth_pass.rst
   * - cluster-mends-place-1
     - partition
     - mended RTL (e52f9a9), placement, eight threads
     - -0.292
     - -10.440
     - -0.270 (ideal clocks)
     -
     -
     - 1,066,851
     - fifteenth_pass.rst
   * - cluster-mends-routed-1
     - partition
     - cluster-mends-place-1 routed; sign-off's slack check
     - -0.117 (sign-off)
     -
     - -0.015 (sign-off, shift, fast)
     - 0
     - 0
     -
     - fifteenth_pass.rst
   * - top-mends-place-1
     - top
     - mended RTL, placement on views of the partition's tree stage: DPL-0036 on wire4987 above the core, then legalized once repair buffers were moved out of the keep-outs; its tree, balanced to those views' 3.017 ns of latency, clocked the top's registers up to 1.3 ns after the partitions'
     - -0.04 (core_clk)
     -
     - -1.850 (ideal clocks)
     -
     -
     -
     - fifteenth_pass.rst
   * - top-mends-route-1
     - top
     - mended RTL (e52f9a9), synthesis to detailed route on views of the routed partition, six threads; sign-off's slack check with the partition's 5_7_eco views
     - -1.424 (sign-off)
     -
     - -0.883 (sign-off, shift, slow)
     - 0
     - 0
     - 883,064 (flow's standard cell area)
     - fifteenth_pass.rst
   * - cluster-mends-1
     - partition
     - cluster-mends-routed-1 through six ECO rounds (5_3_eco to 5_8_eco) and the fill; full sign-off (recorded): SIGNOFF FAIL on slack alone, 27 checks pass
     - -0.084 (sign-off)
     -
     - +0.015 (sign-off)
     - 0
     - 0
     - 1,254,774 (sign-off's cell area)
     - fifteenth_pass.rst
   * - cluster-mends-2
     - partition
     - mended RTL (983913e), synthesis to detailed route at eight threads, rounds 5_3_eco to 5_7_eco as at 983913e and 5_8_eco with the mixer gate's buffer (52216a1), fill; full sign-off (recorded): SIGNOFF PASS, 28 checks
     - +0.124 (sign-off)
     -
     - +0.054 (sign-off)
     - 0
     - 0
     - 1,251,010 (sign-off's cell area)
     - sixteenth_pass.rst
   * - top-mends-2
     - top
     - mended RTL (983913e), synthesis to detailed route at six threads on views of cluster-mends-2's routed database; rounds 5_3_eco and 5_4_eco (824d25b) on its final views, fill; full sign-off (recorded): SIGNOFF FAIL on slack (core_rst_n's functional bound, ten estimator and timer endpoints of up to -0.148 ns) and electrical (one pin at 321.6 fF), routing OPEN on its tool: row
     - -1.417 (sign-off, recovery; -0.952 setup)
     -
     - +0.048 (sign-off)
     - 0
     - 0
     -
     - sixteenth_pass.rst
   * - top-mends-3
     - top
     - top-mends-2's routed database with rounds 5_3_eco and 5_4_eco, then 5_5_eco to 5_9_eco (reset paths' delay cells, estimator read registers, drivers into partition inputs, flat timing's misses), fill; full sign-off (recorded): SIGNOFF OPEN, 29 checks pass and routing is OPEN on its tool: row alone
     - +0.026 (sign-off, slow; the lockup latch's borrowed time reads 0)
     -
     - +0.009 (sign-off, shift-mode removal, fast)
     - 0
     - 0
     - 396,619 (sign-off's cell area)
     - seventeenth_pass.rst
   * - cluster-mends-3
     - partition
     - cluster-mends-2's final database with its metal fill kept 1 um inside the abstract's obstruction; full sign-off (recorded): SIGNOFF PASS, 28 checks, the own fill deck among DRC's items; make antenna-cluster passes
     - +0.124 (sign-off, slow)
     -
     - +0.054 (sign-off, fast)
     - 0
     - 0
     - 1,251,010 (sign-off's cell area)
     - eighteenth_pass.rst
   * - top-mends-4
     - top
     - the rebuilt top-mends-3 rounds, then 5_10_eco (981 antenna diodes at the partitions' and SRAMs' inputs and at the gates that partitions drive), 5_11_eco and 5_12_eco (what the reroutes moved), fill with the new guard; full sign-off (recorded): SIGNOFF OPEN, 29 checks pass and routing is OPEN on its tool: row alone; make antenna-top passes
     - +0.020 (sign-off, slow; the lockup latch's borrowed time reads 0)
     -
     - +0.039 (sign-off, fast)
     - 0
     - 0
     - 402,153 (sign-off's cell area)
     - eighteenth_pass.rst
