# Roseslug-TRK

Roseslug-TRK is the GLONASS inter-channel bias calibration and tracking array of a survey receiver's baseband chip, in
IHP SG13G2 at 137 MHz. It captures two 4-bit I/Q sample lanes (L1 and L2), tracks a satellite and a coded calibration tone
in each of 28 channels, estimates each slot's group-delay and phase bias by recursive least squares, removes the biases
from the loop outputs and sends an 800-byte frame each epoch from a DDR measurement port. The chip is a pad ring, a top
level `roseslug_trk` and one hardened partition `trk_cluster` (seven channels and a loop filter) placed four times.

![The mended RTL's top with its pad ring, 19 core supply pairs and the four partitions, after its ten ECO rounds (run top-mends-4)](runs/pictures/roseslug_trk_mends_4.png)

The design is **not signed off**. Six faults were found in the frozen RTL after both levels had been laid out and
signed: a result port that some legal receivers could never drain, code phases subtracted modulo 512 chips where the
code repeats every 511, a code loop without a proportional term, a core reset reaching the top's ring node without a
synchronizer, a satellite replica two chips off GLONASS code time, and a memory assertion that a core reset could fire.
The RTL is mended (`doc/plan.rst` lists each change after the freeze), every mend has a unit test that fails on the
frozen RTL, and both levels were laid out again (`runs/fifteenth_pass.rst` to `runs/eighteenth_pass.rst`):

- **Mended RTL**: the bench's five runs, mutants and coverage, the reference model's checks and the unit benches of
  both levels pass in CI.
- **Partition** (run `cluster-mends-3`: RTL of `983913e`, last ECO round of `52216a1`, `cluster-mends-2`'s database
  with its metal fill kept off the edge strips that its abstract leaves open): **SIGNOFF PASS** with `--record`,
  28 checks, setup +0.124 ns and hold +0.054 ns. Its scan shift and four-state simulations pass on the final
  netlist (`cluster-mends-2`'s), and their broken twins fail.
- **Top** (run `top-mends-4`, RTL of `983913e`): `top-mends-2`'s database, routed on the routed partition's views,
  with ten ECO rounds on the final partition's views (`runs/sixteenth_pass.rst` to `runs/eighteenth_pass.rst`). The
  first two line the clock trees up, delay the lockup latch, four lane pins and the partitions' `ring_clk` pins, and
  repair hold in shift mode. The next five take the shift round's delay cells off `core_rst_n`'s functional path and
  put the delay that `l1_rst_n` and the bypassed registers need on their own branches, buffer the estimator memory's
  read registers, fourteen registers that drive partition inputs and one partition output, and mend the pins that
  sign-off's electrical check and flat timing found. The last three put an antenna diode beside every input of the
  partitions and SRAMs and beside every gate that a partition drives (981 diodes), and mend what those reroutes
  moved. **SIGNOFF OPEN** with `--record`: 29 checks pass, DRC and LVS among them, and routing is OPEN on the
  `tool:` row below alone. Setup +0.020 ns (slow), the reset pins' functional bound +0.358 ns, hold +0.039 ns and
  shift-mode removal +0.058 ns (fast). The own antenna check on the final GDS, flat timing over both levels, the
  clock trees, lane skew, scan shift, the four-state simulation, electromigration and the IR share pass on it; top
  utilization is 31.7% against 53%.
- **The frozen RTL's layouts** (`70103af`, where `make signoff` rebuilds them): the partition gave SIGNOFF PASS
  (`cluster-shared-1`) and the top SIGNOFF OPEN on one `tool:` row (`top-shared-2`). The table below gives their
  figures. Their ECO rounds, which name cells of those netlists, are kept in `flow/retired/`.

The hand-off (`make handoff`, `doc/integration.rst`) carries sign-off's timing and IR reports with the views.

## Targets and measured results

Figures of the frozen RTL's signed layouts (`70103af`), except where a row names a run of the mended RTL.

| target | required | measured | run (commit) |
|---|---|---|---|
| sample latency, pads to accumulators | at most 11 core cycles, equal for all channels of a lane | 10 cycles worst to the tone's accumulators (10.92 at most with the clock trees and pointer bound in time), equal in every frame | bench workload and latency (cluster-shared-1 sign-off) |
| frame out after the epoch strobe | at most 4,000 core cycles | 2,850 cycles | bench workload (9a09ac8) |
| bench runs on the RTL | all pass, under 40 s together | five runs pass at both levels: 35.4 s at the top in the top-shared-2 sign-off beside another sign-off and a build, 26.2 s at the partition (cluster-shared-1), 24.7 s on a quiet machine; mended RTL: pass, 45 s beside two layout runs (over the 40 s, a note in sign-off, not a miss) | signoff bench check (top-shared-2, cluster-shared-1; mends_bench at 6cad2cf) |
| mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20; partition 30 of 30 and 19 of 20; mended RTL: partition 30 of 30 and 19 of 20, top 28 of 30 and 18 of 20 | top-shared-2 and cluster-shared-1 sign-off; cluster-mends-2 and top-mends-3 sign-off |
| coverage, lines and branches | 90% each | top 99.9% and 98.7%, partition 99.9% and 98.8%; mended RTL: top 99.9% and 98.7%, partition 99.9% and 98.6% | top-shared-2 and cluster-shared-1 sign-off; top-mends-3 and cluster-mends-2 sign-off |
| gate-level simulation | every run from four starts on both netlists | pass at both levels; mended RTL: pass at both levels | top-shared-2, cluster-shared-1, cluster-mends-2 and top-mends-3 sign-off |
| partition size | about 17,000 cells (locked: at most 1.5 x 34,000) | mended RTL: 47,584 cells by sign-off's count, buffers and ties aside, pass against the lock; frozen RTL: 47,414; 72,188 with two datapaths a channel (cluster-balance-1) | cluster-mends-2 and cluster-shared-1 sign-off |
| partition setup, slow corner, extracted | not negative | mended RTL: +0.124 ns after six ECO rounds (-0.068 ns on the routed database); frozen RTL: +0.097 ns | cluster-mends-2 sign-off; cluster-shared-1 |
| partition hold, fast corner | not negative | mended RTL: met in both modes (+0.054 ns); frozen RTL: +0.051 ns | cluster-mends-2 sign-off; cluster-shared-1 |
| partition slew, capacitance | Liberty's limits | met | cluster-mends-2 and cluster-shared-1 sign-off |
| partition DRC, LVS, IR drop, grid, antennas, crossings, equivalence | pass | pass on both RTLs (DRC on the kit's main deck; the extra rules passed on cluster-route-2 in 2 h 16 min); cluster-mends-3: pass, with the own fill deck | cluster-mends-2 and cluster-shared-1 sign-off; cluster-mends-3 sign-off |
| partition static IR drop | 1.5% share of 3% | mended RTL: 0.072% (VSS), 0.057% (VDD); frozen RTL: 0.069%; sign-off fed the grid from every TopMetal1 pin, so the figure leaves out the top's share | cluster-mends-2 and cluster-shared-1 sign-off |
| partition power, workload | | mended RTL: 84.68 mW; frozen RTL: 84.43 mW | cluster-mends-2 and cluster-shared-1 sign-off |
| partition utilization | 53% | mended RTL: 52.66% by sign-off; frozen RTL: 52.7% by the own check and by sign-off (outline 2,070.24 x 1,341.90 um) | cluster-mends-2 sign-off; make utilization on cluster-shared-1 |
| top size | about 14,000 cells (locked: at most 1.5 x 28,000) | 20,236 synthesized cells; 18,497 by sign-off's count, buffers and ties aside; sign-off's size check passes; mended RTL: 20,722 synthesized, 18,916 by sign-off's count | top-shared-2 sign-off; top-mends-3 sign-off |
| die aspect | 1.4 to 1 | 5,070 x 3,633 um, 1.396 | top-shared-2 sign-off |
| plain channels between partitions | at most 40 um | 39.84 um, pass by the own check | make channel-width on top-shared-2 |
| top utilization | 53% | 31.5% by the own check; the spine is sized for routing; mended RTL: 31.4%; top-mends-4: 31.7% | make utilization on top-shared-2; make utilization on top-mends-3; make utilization on top-mends-4 |
| top setup, slow corner, extracted | not negative | met at every corner in both modes (worst 0.000 ns); timed against the partitions' Liberty views; -1.546 ns on the routed database before the five ECO rounds; mended RTL (top-mends-3): met at every corner in both modes, +0.026 ns (slow) besides the lockup latch's borrowed 0, the reset pins' functional bound +0.357 ns; top-mends-2 had failed by 1.417 ns on that bound and by 0.148 ns in the estimator; top-mends-4: met, +0.020 ns (slow, `est_read_q[0]` into `low_data[20]`), the bound +0.358 ns | top-shared-2 sign-off; top-mends-3 and top-mends-2 sign-off; top-mends-4 sign-off |
| top hold and DDR window | not negative; data within 1.0 ns of meas_clk at the pads | hold met in func and shift (+0.052 ns, fast), reset removal included; the measurement port's window met on both edges (output setup +0.035 ns, output hold +0.217 ns, slow); mended RTL (top-mends-3): hold and removal met, +0.009 ns (shift-mode removal, fast), the window met; top-mends-4: hold +0.039 ns and shift-mode removal +0.058 ns (fast), the window met | top-shared-2 sign-off; top-mends-3 sign-off; top-mends-4 sign-off |
| top power, workload | | 378.19 mW, the four partitions counted with 84.43 mW each; mended RTL: 379.85 mW with 84.68 mW a partition; top-mends-4: 379.88 mW | top-shared-2 sign-off; top-mends-3 sign-off; top-mends-4 sign-off |
| top IR drop | 1.5% | 1.151% VDD, 1.051% VSS, fed at 19 core supply pads each; mended RTL: 1.337% VDD, 0.862% VSS; top-mends-4: the same | top-shared-2 sign-off; top-mends-3 sign-off; top-mends-4 sign-off |
| top routing, LVS, DRC | clean | DRC passes with the kit's density rules (Metal4 49.26%, Metal5 51.94%, Activ 35.90%); LVS passes; routing passes but for the bond pads' TopMetal2, a `tool:` row (`make signal-layers` passes); mended RTL: DRC and LVS pass, routing the same `tool:` row; top-mends-4: DRC (with the own fill deck) and LVS pass, routing the same `tool:` row | top-shared-2 sign-off; top-mends-3 sign-off; top-mends-4 sign-off |
| top equivalence, RTL to netlist | proved | pass (synthesized and final netlists, RTL to netlist) | top-shared-2 sign-off |
| core_clk tree, flat over both levels | insertion at most 6.0 ns, skew at most 0.7 ns | pass: 5.146 ns and 0.617 ns (slow), 2.315 ns and 0.347 ns (fast), 39,459 sinks; 0.991 ns of skew on the routed database before round 5_3_eco lined the trees up; mended RTL (top-mends-3): pass, 4.972 ns and 0.565 ns (slow), 2.151 ns and 0.164 ns (fast), 39,640 sinks; 0.911 ns of skew before its first round; top-mends-4: pass, 4.977 ns and 0.567 ns (slow), 2.172 ns and 0.182 ns (fast) | make clock-tree on top-shared-2 and cluster-shared-1; on top-mends-3 and cluster-mends-2; on top-mends-4 |
| lane clock trees, flat | insertion at most 3.5 ns, skew at most 0.5 ns | pass: l1_rxclk 1.529 ns and 0.151 ns, l2_rxclk 1.579 ns and 0.069 ns (slow); mended RTL: l1_rxclk 1.532 ns and 0.148 ns, l2_rxclk 1.817 ns and 0.086 ns (slow); top-mends-4: 1.532 ns and 0.148 ns, 1.830 ns and 0.084 ns (slow) | make clock-tree on top-shared-2; on top-mends-3; on top-mends-4 |
| lane pad-to-flop match (R8) | within 1.0 ns of the lane clock's, both transitions, both corners | pass at both corners; worst l2_data[5] rising -0.868 ns (slow); seven l1_data pins have a delay cell after the pad; mended RTL: pass, worst l1_data[0] rising -0.931 ns (slow), four l1_data pins delayed; top-mends-4: pass, worst `l1_data[0]` rising -0.931 ns (slow) | make lane-skew on top-shared-2, top-mends-3, top-mends-4 |
| IR share, both levels | 1.5% each, 3% in all | VDD 1.151% + 0.066% = 1.217%, VSS 1.051% + 0.069% = 1.120%; mended RTL: VDD 1.337% + 0.057% = 1.394%, VSS 0.862% + 0.072% = 0.934%, pass; top-mends-4: VDD 1.337% + 0.057% = 1.395%, VSS 0.862% + 0.072% = 0.934%, pass | make ir-share on top-shared-2 and cluster-shared-1; make ir-share on top-mends-3 and cluster-mends-2; on top-mends-4 and cluster-mends-3 |
| DC electromigration, both levels | the technology LEF's limits | pass; mended RTL: pass; top-mends-4: pass | make electromigration on top-shared-2 and cluster-shared-1; on top-mends-3 and cluster-mends-2; on top-mends-4 and cluster-mends-3 |
| flat timing over both levels | not negative | pass in both modes at both corners: setup met; hold +0.113 ns (slow) and +0.051 ns (fast) in func, +0.113 ns and +0.040 ns in shift; -0.152 ns of setup on 5_6_eco before the last round; mended RTL (top-mends-3): pass in both modes at both corners, setup met, hold +0.085 ns (slow) and +0.052 ns (fast) in func, +0.085 ns and +0.009 ns in shift; on top-mends-2 it had failed by 1.417 ns on the reset pin's bound, and on two later rounds' databases by 0.414 and 0.445 ns (`runs/seventeenth_pass.rst`); top-mends-4: pass in both modes at both corners, setup +0.01 ns (`low_data[20]`, slow) besides the lockup latch, hold +0.089 ns (slow) and +0.053 ns (fast) in func, +0.154 ns and +0.053 ns in shift | make flat-timing on top-shared-2 and cluster-shared-1; on top-mends-3 and cluster-mends-2; on top-mends-4 and cluster-mends-3 |
| antenna ratios on the final GDS, the macros' metal counted | the technology's limit (200; up to 220 accepted) | top-mends-4: pass, the only markers at 202.75 on one partition net (`dump_chain[56]`); cluster-mends-3: pass, the same net; sign-off's own check cannot see the macros' metal | make antenna-top, antenna-cluster (eighteenth_pass.rst) |
| metal fill against drawn metal at the partitions' edges | the kit's MFil.c (0.42 um) | top-mends-4: no marker in the kit's main and maximal decks on the reported spot and all eight edge strips, none in the main deck's fill table on the whole GDS; closest fill 0.455 um | clips of top-mends-4's GDS (eighteenth_pass.rst) |
| scan shift | every chain flushes | top 8 chains pass on the routed netlists of top-shared-2 and top-mends-3, partition 2 chains on those of cluster-shared-1 and cluster-mends-2; the broken twins fail; top-mends-4: 8 chains pass, the broken twin fails | make scan-sim-top, scan-sim-cluster; on top-mends-4 |
| four-state simulation | no unknown control output after reset | passes on the routed netlists of both levels (the top with four routed partitions, 366 s); the bad twins fail; mended RTL: cluster-mends-2's final netlist passes (42,905 checks, no unknown), and so does top-mends-3's with four of them (5,000 core cycles, 268,025 checks, no unknown); the bad twins fail; cluster-mends-1's had failed (`result_data` unknown between words); top-mends-4 with four cluster-mends-3 partitions: pass, 268,025 checks, no unknown; the bad twin fails | make xsim-cluster (cluster-shared-1, cluster-mends-2), xsim-top (top-shared-2, top-mends-3); sixteenth_pass.rst, seventeenth_pass.rst; xsim-top on top-mends-4 |

Figures from the flow's own stage reports use placement estimates of the wires; sign-off's figures use its own
extraction.

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.11 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

The test command is `make ci` (run by `.ci/run`). It runs `signoff run --only lock,design,bench,mutants,coverage` on the
top and `lock,design,bench,coverage` on the partition, the reference model's own checks (`tests/model_check.py`), the
unit benches of both levels (`make unit-top unit-cluster`), the partition flow through scan stitching, `signoff run
--early` on the stitched partition and on the top's synthesized netlist, and `scripts/check_floorplan.tcl` on the placed
partition, which must also fail on flow settings that route above Metal5.

| command | does |
|---|---|
| `make place-cluster`, `stitch-cluster`, `cts-cluster`, `route-cluster`, `final-cluster` | partition stages, each saving a database under `build/trk_cluster/` |
| `make views-cluster` | partition LEF and Liberty, one corner a session, from `CLUSTER_VIEW_SOURCE` |
| `make place-top`, `stitch-top`, `cts-top`, `route-top`, `final-top` | top stages under `build/roseslug_trk/` |
| `make finish-cluster`, `finish-top`, `density-top` | fill, seal ring and the kit's density check |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` on each, writes the hand-off views with sign-off's timing and IR reports (`make handoff`) and runs the own checks below |
| `make checks` | flat timing, clock insertion and skew, lane pad-to-flop matching, utilization, channel widths, signal layers, electromigration, IR share; `make checks-bad` shows each failing on a damaged input |
| `make antenna-top`, `antenna-cluster` | antenna ratios on each level's final GDS with a run-time copy of the kit's deck in which a diode counts only from the layer that joins it, the macros' metal included; `make antenna-bad` shows it failing on a generated inverter |
| `make fill-rules-bad` | shows the own fill deck that sign-off runs (`scripts/fill_rules.drc`) failing on a generated case and passing on its good twin |
| `make scan-sim-cluster`, `scan-sim-top` | scan shift simulation through every chain; the `-broken` twins must fail |
| `make xsim-cluster`, `xsim-top` | Icarus four-state simulation of the netlist after reset; the `-bad` twins must fail |
| `python3 scripts/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `make unit-top`, `unit-cluster` | unit benches: the frame unit against the model with code phases across the code start, the top's ring node under core resets at every moment of a ring cycle, the partition's result port under every receiver pattern and a core reset in every cycle of a loop pass, its code loop pulling the replica in, and its code taps against the GLONASS ICD's register |

`build/` is meant to be a link to a folder outside the checkout; the flow creates it otherwise.

## Documents

- `doc/plan.rst`: the specification's plan, budgets, clocking, floorplan, power, scan and the RTL freeze.
- `doc/interface.rst`: ports, registers, ring protocol, frame format and timing, bit for bit.
- `doc/design_review.rst`: review findings, their fixes and what covers them.
- `doc/integration.rst`: what the hand-off holds and what the integrator must keep.
- `constraints/budgets.rst`: the partition's port budgets.
- `runs/`: run table and records.

## Open items

- The mended top (`top-mends-4`) is OPEN on sign-off's routing `tool:` row alone (below). Its ECO rounds name
  synthesized cells and nets of this netlist; `runs/seventeenth_pass.rst` and `runs/eighteenth_pass.rst` give each
  round's reason and the figures before and after it.
- Sign-off's antenna check reads the partitions' abstract and the SRAMs' LEF, which carry no antenna values, and
  notes that it leaves the partitions' inputs unchecked. A stricter form of the kit's deck reported nets up to 1279
  against 200 in `top-mends-3`'s GDS. `make antenna-top` and `antenna-cluster` stand in, on each level's final GDS
  (`tool:` rows in `signoff/pending`), and pass on `top-mends-4` and `cluster-mends-3`.
- Margins are thin: setup has 0.020 ns to spare (sign-off, slow) and 0.01 ns in flat timing, both on the estimator
  memory's read registers into the intake's `low_data`. Any reroute near the intake calls for sign-off and flat
  timing to be run again: the diode round's reroutes alone moved setup there by 0.04 ns and shift-mode removal on
  `core_rst_n` by 0.08 ns.
- A slew report in flat sessions on `top-mends-3` (both levels, sign-off's parasitics) listed three top nets whose
  far ends exceed the 2.51 ns slew limit by up to 0.26 ns at the slow corner, two of them at partition input
  buffers. Sign-off passes them, since the partitions' views give an input pin its cell's capacitance alone, and flat
  timing passes. It is a query, not a check of the project's, and was not run on `top-mends-4`
  (`signoff/pending`, `flat_slew`).
- The kit's main deck marks an off-grid Metal1 pin box inside the kit's SRAM `RM_IHPSG13_1P_256x64_c2_bm_bist`
  (cell `RM_IHPSG13_1P_BLDRV`, `metal1_pin_Offgrid`), which the kit's own GDS holds too. Sign-off treats the kit's
  SRAMs as black boxes, so only a clip of the final GDS showed it (`runs/eighteenth_pass.rst`).
- 201 of the final top GDS's 391 cells hold some of their shapes two or three times, as if the GDS merge read a
  layout more than once. Identical shapes merge in the decks; the cause was not looked into.
- The interface note's ring spacing (a packet may start 104 `ring_clk` cycles after the previous one) rests on a dump
  read finishing within 42 ring cycles. While the top holds `result_ready` low for partitions 2 and 3 a dump read
  there can take longer (46 ring cycles measured with ready low for 500 cycles on the frozen port); whether the
  spacing still holds was not proved.
- The top's ring node now answers done only after the synchronized acknowledge has stood at two ring edges, one ring
  cycle more on every hop-0 access (the node's own bench: 115 ring cycles worst, 114 before).

- The partition's views give the registers' mean `core_clk` latency without a driving cell on the clock port
  (2.207 ns, slow, `cluster-shared-1`). The top's tree was balanced against that figure, and in flat timing the
  partitions' registers then stood 0.1 to 0.65 ns after the top's; round `5_3_eco` lined them up (0.627 ns of
  skew against 0.7 after it, slow). The views also time a partition's outputs from that mean latency, which the
  result skid registers exceed, so three result_valid paths into the intake passed in sign-off and missed in flat
  timing until rounds `5_5_eco` to `5_7_eco` (`runs/fourteenth_pass.rst`).
- The top's ECO rounds name the pins they act on: registers, latches, synthesized cells, the tree's root buffer and
  the partitions' pins. A change anywhere before the ECO rounds calls for the named pins to be read again, so the
  frozen RTL's rounds went to `flow/retired/` with the mended RTL.
- The top delays each partition's `ring_clk` pin to its `core_clk` arrival at the tree stage, and by 0.3 to
  0.6 ns more in rounds `5_3_eco` and `5_6_eco`, for shift-mode hold inside the partitions that only flat timing
  showed (`runs/fourteenth_pass.rst`). The partition's own sign-off assumes both clocks at its ports at once and keeps little shift-mode
  hold from the ring node into the register map and port B of the slot table; a top that places it must keep
  `ring_clk` at or after `core_clk` there (`runs/seventh_pass.rst`).
- The partition's views give input pins their cell's capacitance only, while the partition's wire to its input
  buffer adds up to 0.17 pF; the top's drivers into the partitions were made `sg13g2_buf_8` for that reason
  (`runs/sixth_pass.rst`), and on the mended top fourteen registers that drive partition inputs got a buffer beside
  them after sign-off or flat sessions showed them over their slew or load limit (`runs/seventeenth_pass.rst`).
- Sign-off's top-layer item counts the 54 ports on the bond pads' TopMetal2 as signal wiring above TopMetal1. This is
  a `tool:` row in `signoff/pending`, tried again with signoff 1.6d on every top since `top-eco-6`, `top-balance-2`,
  `top-shared-1`, `top-shared-2`, `top-mends-2`, `top-mends-3` and `top-mends-4` included, with the same result; `make signal-layers` checks instead that no router wire lies above TopMetal1 and
  that every port shape lies inside a bond pad, and `make signal-layers-bad` shows it failing.
- Partition size: with one datapath a channel, 47,414 cells against at most 51,000 locked (pass) and
  17,000 planned; the locked planned sizes (34,000 and 28,000) are twice the requirements' figures. `CHANNELS` stays
  at 7 (`runs/thirteenth_pass.rst`).
- Detailed routing in the top's spine: antenna repair after the detailed route stalled the router in its
  guides-tiles pass (over 20 minutes at 41 to 66 shorts) until the repair's reroutes got the full schedule and the
  ECO rounds gave their nets diodes before routing and ripped up the nets that still needed one
  (`runs/fourteenth_pass.rst`). The spine stays the most crowded part of the top.
- Utilization: the own check reads 52.7% in `cluster-shared-1`'s and `cluster-mends-2`'s partition (pass) and 31.5%,
  31.4% and 31.7% at the top (`top-shared-2`, `top-mends-3`, `top-mends-4`) against 53% within 2 points. The spine is sized for the nets that cross it and the west column
  takes the die's 1.4 to 1 aspect.
- Global density: the top's fill leaves Metal4 and Metal5 out since `top-shared-1` read 60.41% and 61.70% against
  60% on the smaller die; `top-shared-2` reads 49.26% and 51.94%, and Activ 35.90% against its 35% floor.
- Mutants: two survivors at the top and three control survivors over both levels remain, each explained in
  `runs/thirteenth_pass.rst`. The bench's five runs take 24.7 s on a quiet machine and up to 37 s beside layout runs
  (35.4 s in `top-shared-2`), close to the 40 s target; they were cut from 106 s after the shared datapath's clock
  gates slowed the simulation.
- A P_INIT write caught by a core reset before its acknowledge returns may be performed although it returns the error
  status; the interface note states it and the bench checks it.
- The flow's own stage reports load the slow and fast corners in one session, where the forwarded clock's latency mixes
  them, so they read about -5 ns at the measurement port; sign-off's one-corner figures are the ones that count.
