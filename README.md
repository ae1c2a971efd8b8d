# Roseslug-TRK

Roseslug-TRK is the GLONASS inter-channel bias calibration and tracking array of a survey receiver's baseband chip, in
IHP SG13G2 at 137 MHz. It captures two 4-bit I/Q sample lanes (L1 and L2), tracks a satellite and a coded calibration tone
in each of 28 channels, estimates each slot's group-delay and phase bias by recursive least squares, removes the biases
from the loop outputs and sends an 800-byte frame each epoch from a DDR measurement port. The chip is a pad ring, a top
level `roseslug_trk` and one hardened partition `trk_cluster` (seven channels and a loop filter) placed four times.

![The top with its pad ring, 19 core supply pairs and the four partitions, routed (run top-balance-2)](runs/pictures/roseslug_trk_balance2.png)

The design is **not signed off**. Both levels are built by `make signoff` from the committed files, routed to GDS and
run through every `signoff` check, and the runs are recorded in `runs/signoff.csv`. On `main` the partition (run
`cluster-balance-1`, `runs/tenth_pass.rst`) ends OPEN on its size alone, 72,188 cells against the locked 51,000; this
branch's partition passes (below). The top on `main` (run
`top-balance-2`: rebuilt from synthesis on the partition's final views with its tree balanced against the
partitions' registers, eleven ECO rounds, `runs/eleventh_pass.rst` and `runs/twelfth_pass.rst`) ends OPEN in its
full sign-off: 28 checks pass, among them setup and hold in both modes at every corner, DRC with the kit's density
rules, LVS, IR drop, slew and load limits, equivalence, crossings, gate-level simulation, bench, coverage and mutants.
What stays open there is the partition's level and sign-off's top-layer item, a `tool:` row (it counts the bond
pads' TopMetal2 as signal wiring; `make signal-layers` stands in). Flat timing over both levels now passes in both
modes at both corners, as do the whole-chip `core_clk` tree (5.302 ns of insertion and 0.555 ns of skew, slow), both
lane clock trees and the lane pad-to-flop match. The top's utilization (29.3%) stays open. The RTL is frozen;
`doc/plan.rst` lists each change made after the freeze with its reason.

Second clones rebuilt the partition from scratch and the top from synthesis through every ECO round, and each
matched the signed layout in every instance and location; KLayout found their GDS files equal to the signed ones
(`runs/twelfth_pass.rst`). The hand-off (`make handoff`, `doc/integration.rst`) carries sign-off's timing and IR
reports with the views.

## The shared datapath (this branch)

The RTL on this branch gives every channel one datapath for both codes, reads the lanes only in odd cycles and
replaces the dump writer's word select by a shift chain, so that the partition meets sign-off's size limit: it
synthesizes to 47,462 cells (buffers aside) against 63,251 for the old RTL with the same adders
(`runs/thirteenth_pass.rst`, with its own design review in `doc/design_review.rst`). Both levels' testbenches pass on
it, and the latency is 10 cycles to the tone's accumulators. Its partition, rebuilt from synthesis with nine ECO rounds (run
`cluster-shared-1`), gives **SIGNOFF PASS**: all 28 checks pass, the size check among them (47,414 cells against
51,000), and its figures are recorded in `runs/signoff.csv`. The top was rebuilt on it from synthesis with five ECO
rounds (`runs/fourteenth_pass.rst`). Its first full sign-off (`top-shared-1`, on round `5_6_eco`) failed on the global
Metal4 and Metal5 density (60.41% and 61.70% against 60%), two loads and a slew over their limits and the ring_out
register's clock slew; the top's fill now leaves Metal4 and Metal5 out, round `5_7_eco` answers the rest, and its
sign-off is being run. The design as a whole is therefore still not signed off. The table's partition rows and its
bench, mutant and latency rows are from `cluster-shared-1`; every other top row is from `top-balance-2`, the top of the
old RTL on `main` (commit `2e24672`).

## Targets and measured results

| target | required | measured | run (commit) |
|---|---|---|---|
| sample latency, pads to accumulators | at most 11 core cycles, equal for all channels of a lane | 10 cycles worst to the tone's accumulators (10.92 at most with the clock trees and pointer bound in time), equal in every frame | bench workload and latency (cluster-shared-1 sign-off) |
| frame out after the epoch strobe | at most 4,000 core cycles | 2,850 cycles | bench workload (9a09ac8) |
| bench runs on the RTL | all pass, under 40 s together | five runs pass at both levels in 26.2 s (cluster-shared-1 sign-off), 24.7 s on a quiet machine, 32 to 37 s beside layout runs | signoff bench check (cluster-shared-1) |
| mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20; partition 30 of 30 and 19 of 20 | signoff --only mutants on the branch (top), cluster-shared-1 sign-off |
| coverage, lines and branches | 90% each | top 99.9% and 98.7%, partition 99.9% and 98.8% | signoff --only coverage on the branch (top), cluster-shared-1 sign-off |
| gate-level simulation | every run from four starts on both netlists | pass at both levels | top-balance-2 sign-off (a774014, old RTL), cluster-shared-1 sign-off |
| partition size | about 17,000 cells (locked: at most 1.5 x 34,000) | 47,414 cells by sign-off's count, buffers and ties aside: pass against the lock; 72,188 with two datapaths a channel (cluster-balance-1) | cluster-shared-1 sign-off |
| partition setup, slow corner, extracted | not negative | +0.097 ns after nine ECO rounds (-0.005 ns before any ECO) | cluster-shared-1 sign-off |
| partition hold, fast corner | not negative | met in both modes (+0.051 ns) | cluster-shared-1 sign-off |
| partition slew, capacitance | Liberty's limits | met | cluster-shared-1 sign-off |
| partition DRC, LVS, IR drop, grid, antennas, crossings, equivalence | pass | pass (DRC on the kit's main deck; the extra rules passed on cluster-route-2 in 2 h 16 min) | cluster-shared-1 sign-off |
| partition static IR drop | 1.5% share of 3% | 0.069%; sign-off fed the grid from every TopMetal1 pin, so the figure leaves out the top's share | cluster-shared-1 sign-off |
| partition power, workload | | 84.43 mW | cluster-shared-1 sign-off |
| partition utilization | 53% | 52.7% by sign-off's figure (outline 2,070.24 x 1,341.90 um); the own check has not been run on cluster-shared-1 | cluster-shared-1 sign-off |
| top size | about 14,000 cells (locked: at most 1.5 x 28,000) | 20,278 synthesized cells (18,525 logic cells, buffers and ties aside); sign-off's size check passes | top-balance-2 sign-off (a774014) |
| die aspect | 1.4 to 1 | 5,377 x 3,844 um, 1.399 | top-balance-2 sign-off (a774014) |
| plain channels between partitions | at most 40 um | 39.84 um, pass by the own check | make channel-width on top-balance-2 (a774014) |
| top utilization | 53% | 29.3% by the own check; the spine is sized for routing | make utilization on top-balance-2 (a774014) |
| top setup, slow corner, extracted | not negative | met at every corner in both modes (worst 0.000 ns); timed against the partitions' Liberty views; -2.106 ns on the routed database before the eleven ECO rounds | top-balance-2 sign-off (a774014) |
| top hold and DDR window | not negative; data within 1.0 ns of meas_clk at the pads | hold met in func (+0.051 ns, fast) and shift (+0.051 ns, fast), reset removal included; the measurement port's window met on both edges (sign-off's slack check) | top-balance-2 sign-off (a774014) |
| top IR drop | 1.5% | 1.393% VDD, 1.090% VSS, fed at 19 core supply pads each | top-balance-2 sign-off (a774014) |
| top routing, LVS, DRC | clean | DRC passes with the kit's density rules; routing and LVS pass but for the bond pads' TopMetal2, a `tool:` row (`make signal-layers` passes) | top-balance-2 sign-off (a774014) |
| top equivalence, RTL to netlist | proved | pass (synthesized and final netlists, RTL to netlist) | top-balance-2 sign-off (a774014) |
| core_clk tree, flat over both levels | insertion at most 6.0 ns, skew at most 0.7 ns | pass: 5.302 ns and 0.555 ns (slow), 2.399 ns and 0.337 ns (fast), 40,070 sinks; 2.076 ns of skew on top-rebuild-3 before the tree was balanced | make clock-tree on top-balance-2 and cluster-balance-1 (a774014) |
| lane clock trees, flat | insertion at most 3.5 ns, skew at most 0.5 ns | pass: l1_rxclk 1.540 ns and 0.154 ns, l2_rxclk 1.629 ns and 0.056 ns (slow) | make clock-tree on top-balance-2 (a774014) |
| lane pad-to-flop match (R8) | within 1.0 ns of the lane clock's, both transitions, both corners | pass at both corners; worst l2_data[5] rising -0.836 ns (slow); seven l1_data pins have a delay cell after the pad | make lane-skew on top-balance-2 (a774014) |
| IR share, both levels | 1.5% each, 3% in all | VDD 1.393% + 0.069% = 1.462%, VSS 1.090% + 0.065% = 1.155% | make ir-share on top-balance-2 and cluster-balance-1 (a774014) |
| DC electromigration, both levels | the technology LEF's limits | pass | make electromigration on top-balance-2 and cluster-balance-1 (a774014) |
| flat timing over both levels | not negative | pass in both modes at both corners: setup met; hold +0.124 ns (slow) and +0.051 ns (fast) in func, +0.124 ns and +0.044 ns in shift; -0.080 ns of setup and -0.031 ns of shift hold on top-balance-1 before round 5_13_eco | make flat-timing on top-balance-2 and cluster-balance-1 (a774014) |
| scan shift | every chain flushes | top 8 chains pass on the routed netlist of top-balance-2 (a774014), partition 2 chains on that of cluster-balance-1 (0058ee4); both broken twins fail | make scan-sim-top, scan-sim-cluster |
| four-state simulation | no unknown control output after reset | passes on the routed netlists of both levels (the top with four routed partitions, 377 s); the bad twins fail | make xsim-cluster (cluster-balance-1, 0058ee4), xsim-top (top-balance-2, a774014) |

Figures from the flow's own stage reports use placement estimates of the wires; sign-off's figures use its own
extraction.

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.11 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

The test command is `make ci` (run by `.ci/run`). It runs `signoff run --only lock,design,bench,mutants,coverage` on the
top and `lock,design,bench,coverage` on the partition, the partition flow through scan stitching, `signoff run --early` on the
stitched partition and on the top's synthesized netlist, and `scripts/check_floorplan.tcl` on the placed partition, which
must also fail on flow settings that route above Metal5.

| command | does |
|---|---|
| `make place-cluster`, `stitch-cluster`, `cts-cluster`, `route-cluster`, `final-cluster` | partition stages, each saving a database under `build/trk_cluster/` |
| `make views-cluster` | partition LEF and Liberty, one corner a session, from `CLUSTER_VIEW_SOURCE` |
| `make place-top`, `stitch-top`, `cts-top`, `route-top`, `final-top` | top stages under `build/roseslug_trk/` |
| `make finish-cluster`, `finish-top`, `density-top` | fill, seal ring and the kit's density check |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` on each, writes the hand-off views with sign-off's timing and IR reports (`make handoff`) and runs the own checks below |
| `make checks` | flat timing, clock insertion and skew, lane pad-to-flop matching, utilization, channel widths, signal layers, electromigration, IR share; `make checks-bad` shows each failing on a damaged input |
| `make scan-sim-cluster`, `scan-sim-top` | scan shift simulation through every chain; the `-broken` twins must fail |
| `make xsim-cluster`, `xsim-top` | Icarus four-state simulation of the netlist after reset; the `-bad` twins must fail |
| `python3 scripts/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` is meant to be a link to a folder outside the checkout; the flow creates it otherwise.

## Documents

- `doc/plan.rst`: the specification's plan, budgets, clocking, floorplan, power, scan and the RTL freeze.
- `doc/interface.rst`: ports, registers, ring protocol, frame format and timing, bit for bit.
- `doc/design_review.rst`: review findings, their fixes and what covers them.
- `doc/integration.rst`: what the hand-off holds and what the integrator must keep.
- `constraints/budgets.rst`: the partition's port budgets.
- `runs/`: run table and records.

## Open items

- The partition's views give the registers' mean `core_clk` latency without a driving cell on the clock port
  (2.325 ns, slow), while sign-off reads 2.757 ns with the port driven. The top's tree was balanced against the
  smaller figure and its registers were lined up with the partitions' afterwards by round `5_10_eco`.
- The top's ECO rounds name the pins they act on: registers, latches, synthesized cells, the tree's root buffer and
  the partitions' pins. A change anywhere before the ECO rounds calls for the named pins to be read again.
- The top delays each partition's `ring_clk` pin to its `core_clk` arrival at the tree stage, by 0.3 ns more in
  round `5_12_eco` and by 0.2 ns more in round `5_13_eco`, the last for shift-mode hold inside the partitions that
  only flat timing showed (`runs/twelfth_pass.rst`). The partition's own sign-off assumes both clocks at its ports at once and keeps little shift-mode
  hold from the ring node into the register map and port B of the slot table; a top that places it must keep
  `ring_clk` at or after `core_clk` there (`runs/seventh_pass.rst`).
- The partition's views give input pins their cell's capacitance only, while the partition's wire to its input
  buffer adds up to 0.17 pF; the top's drivers into the partitions were made `sg13g2_buf_8` for that reason
  (`runs/sixth_pass.rst`).
- Sign-off's top-layer item counts the 54 ports on the bond pads' TopMetal2 as signal wiring above TopMetal1. This is
  a `tool:` row in `signoff/pending`, tried again with signoff 1.6d on every top since `top-eco-6`, `top-balance-1`
  and `top-balance-2` included, with the same result; `make signal-layers` checks instead that no router wire lies above TopMetal1 and
  that every port shape lies inside a bond pad, and `make signal-layers-bad` shows it failing.
- Partition size: on this branch, with one datapath a channel, 47,414 cells against at most 51,000 locked (pass) and
  17,000 planned; the locked planned sizes (34,000 and 28,000) are twice the requirements' figures. `CHANNELS` stays
  at 7 (`runs/thirteenth_pass.rst`).
- The top on the branch's partition: its first full sign-off (`top-shared-1`) failed on global density, electrical
  and clock slew; the sign-off of round `5_7_eco` with the new fill is still to be read (`runs/fourteenth_pass.rst`).
- Utilization: the own check read 53.0% in `cluster-balance-1`'s partition (pass) and 29.3% at the top against 53%
  within 2 points; sign-off reads 52.7% in `cluster-shared-1`, where the own check has not been run.
- Metal4 and Metal5 global density stand at 56% and 58% against a 60% ceiling since the fill was made denser (the
  kit's density deck on the top built just before `top-eco-6`).
- Mutants: two survivors at the top and three control survivors over both levels remain, each explained in
  `runs/thirteenth_pass.rst`. The bench's five runs take 24.7 s on a quiet machine and up to 37 s beside layout runs,
  close to the 40 s target; they were cut from 106 s after the shared datapath's clock gates slowed the simulation.
- A P_INIT write caught by a core reset before its acknowledge returns may be performed although it returns the error
  status; the interface note states it and the bench checks it.
- The code loop is integral only (`G = GB + DI`), so group-delay estimates settle too slowly for a short bench run.
- The flow's own stage reports load the slow and fast corners in one session, where the forwarded clock's latency mixes
  them, so they read about -5 ns at the measurement port; sign-off's one-corner figures are the ones that count.
