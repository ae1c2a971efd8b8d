# Roseslug-TRK

Roseslug-TRK is the GLONASS inter-channel bias calibration and tracking array of a survey receiver's baseband chip, in
IHP SG13G2 at 137 MHz. It captures two 4-bit I/Q sample lanes (L1 and L2), tracks a satellite and a coded calibration tone
in each of 28 channels, estimates each slot's group-delay and phase bias by recursive least squares, removes the biases
from the loop outputs and sends an 800-byte frame each epoch from a DDR measurement port. The chip is a pad ring, a top
level `roseslug_trk` and one hardened partition `trk_cluster` (seven channels and a loop filter) placed four times.

![The top with its pad ring, 19 core supply pairs and the four partitions, routed (run top-rebuild-3)](runs/pictures/roseslug_trk_rebuild3.png)

The design is **not signed off**. Both levels are built by `make signoff` from the committed files, routed to GDS and
run through every `signoff` check, and the runs are recorded in `runs/signoff.csv`. The partition (run
`cluster-rebuild-1`, seven ECO rounds, `runs/eighth_pass.rst`) ends OPEN on its size alone: 27 checks pass, setup and
hold among them, and it has 72,188 cells against the locked 51,000. Three attempts at the size, the last a study of
the synthesis mapping (63,251 cells at best), have not reached the limit. The top (run `top-rebuild-3`: routed on the
partition's final views, fourteen ECO rounds, `runs/ninth_pass.rst`) ends OPEN with 28 checks passing, among them
setup and hold in both modes at every corner, DRC with the kit's density rules, LVS, IR drop, slew and load limits,
equivalence, crossings, gate-level simulation, bench, coverage and mutants. It stays open on two items only: the
partition's level (its size), and sign-off's top-layer item, which counts the bond pads' TopMetal2 as signal wiring
(a `tool:` row, tried again with signoff 1.6d on `top-rebuild-3`; the own check `make signal-layers` stands in). The
project's own flat timing over both levels passes in both modes at both corners, as do both lane clock trees and the
lane pad-to-flop match; the whole-chip `core_clk` skew (2.076 ns against 0.7 ns) and utilization still fail. The RTL
is frozen; `doc/plan.rst` lists each change made after the freeze with its reason.

A second clone, built by `make` from a clean checkout, gave a top ECO database (`5_16_eco`) equal to the signed one in
every instance, master and location. The recorded top before this (`top-eco-14`) could not be rebuilt, since its
placement and tree had been made against earlier partition views; `runs/ninth_pass.rst` tells how the top was closed
again. The hand-off (`make handoff`, `doc/integration.rst`) carries sign-off's timing and IR reports with the views.

## Targets and measured results

| target | required | measured | run (commit) |
|---|---|---|---|
| sample latency, pads to accumulators | at most 11 core cycles, equal for all channels of a lane | 8 cycles worst, equal in every frame | bench workload and latency (9a09ac8) |
| frame out after the epoch strobe | at most 4,000 core cycles | 2,850 cycles | bench workload (9a09ac8) |
| bench runs on the RTL | all pass, under 40 s together | 5 runs pass at both levels; the top's took 31.0 s in the top-rebuild-3 sign-off (41.3 s in top-eco-14's, which ran beside a CI run); the partition's 36.2 s (cluster-eco-8) | signoff bench check (e7f1c24; partition 4279a5f) |
| mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30 and 17 of 20; partition 29 of 30 and 20 of 20 | top-rebuild-3 sign-off (e7f1c24), cluster-rebuild-1 sign-off (d792064) |
| coverage, lines and branches | 90% each | top 99.9% and 98.8%, partition 99.9% and 98.7% | CI at 9a09ac8 |
| gate-level simulation | every run from four starts on both netlists | pass at both levels | cluster-eco-3 (2d7c83d) and top-route-2 (2407174) sign-off |
| partition size | about 17,000 cells (locked: at most 1.5 x 34,000) | 72,188 cells by sign-off's count, buffers and ties aside; 63,251 at best with Brent-Kung adders (own count, not adopted) | cluster-rebuild-1 sign-off (d792064); cluster-synth-map-2 |
| partition setup, slow corner, extracted | not negative | +0.091 ns after seven ECO rounds (-1.226 ns before any ECO); +0.104 ns on cluster-eco-8 | cluster-rebuild-1 sign-off (d792064) |
| partition hold, fast corner | not negative | met in both modes (shift +0.003 ns, func +0.050 ns) | cluster-rebuild-1 sign-off (d792064) |
| partition slew, capacitance | Liberty's limits | met | cluster-rebuild-1 sign-off (d792064) |
| partition DRC, LVS, IR drop, grid, antennas, crossings, equivalence | pass | pass (DRC on the kit's main deck; the extra rules passed on cluster-route-2 in 2 h 16 min) | cluster-rebuild-1 sign-off (d792064) |
| partition static IR drop | 1.5% share of 3% | 0.083%; sign-off fed the grid from every TopMetal1 pin, so the figure leaves out the top's share | cluster-rebuild-1 sign-off (d792064) |
| partition power, workload | | 94.12 mW | cluster-rebuild-1 sign-off (d792064) |
| partition utilization | 53% | 55.9% by the own check (outline 2,158.08 x 1,406.16 um) | make utilization on cluster-rebuild-1 (e7f1c24) |
| top size | about 14,000 cells (locked: at most 1.5 x 28,000) | 20,590 synthesized cells, buffers and ties aside; sign-off's size check passes | top-eco-6 sign-off (76115b2) |
| die aspect | 1.4 to 1 | 5,250 x 3,761 um, 1.396 | top-eco-3 sign-off (c66e68c) |
| plain channels between partitions | at most 40 um | 39.84 um, pass by the own check | make channel-width on top-rebuild-3 (e7f1c24) |
| top utilization | 53% | 29.7% by the own check; the spine is sized for routing | make utilization on top-rebuild-3 (e7f1c24) |
| top setup, slow corner, extracted | not negative | met at every corner in both modes: worst register path +0.032 ns (result intake), a lockup latch at 0.000 ns after time borrowing; timed against the partitions' Liberty views (-0.049 ns on top-rebuild-1) | top-rebuild-3 sign-off (e7f1c24) |
| top hold and DDR window | not negative; data within 1.0 ns of meas_clk at the pads | hold met in func (+0.053 ns, fast) and shift (+0.067 ns, fast), reset removal included (+0.050 ns, shift, fast; -0.122 ns of hold on top-rebuild-1); window setup +0.012 ns, hold +0.078 ns (slow) | top-rebuild-3 sign-off (e7f1c24) |
| top IR drop | 1.5% | 1.337% VDD, 0.885% VSS, fed at 19 core supply pads each | top-rebuild-3 sign-off (e7f1c24) |
| top routing, LVS, DRC | clean | DRC passes with the kit's density rules; routing and LVS pass but for the bond pads' TopMetal2, a `tool:` row (`make signal-layers` passes) | top-rebuild-3 sign-off (e7f1c24) |
| top equivalence, RTL to netlist | proved | pass (synthesized and final netlists, RTL to netlist) | top-rebuild-3 sign-off (e7f1c24) |
| core_clk tree, flat over both levels | insertion at most 6.0 ns, skew at most 0.7 ns | 5.576 ns and 2.076 ns (slow), 2.433 ns and 0.928 ns (fast), 40,070 sinks; the top's estimator SRAM is clocked earliest (3.500 ns) for its read path and the top's lockup latches into the partitions last; the flops inside the four partitions alone spread over 0.836 ns (slow, measured on top-eco-14 with cluster-eco-8, whose rebuild matched it through routing; not measured again) | make clock-tree on top-rebuild-3 and cluster-rebuild-1 (e7f1c24) |
| lane clock trees, flat | insertion at most 3.5 ns, skew at most 0.5 ns | pass: l1_rxclk 1.555 ns and 0.149 ns, l2_rxclk 1.707 ns and 0.068 ns (slow); l1_rxclk 1.370 ns of skew on top-rebuild-2 | make clock-tree on top-rebuild-3 (e7f1c24) |
| lane pad-to-flop match (R8) | within 1.0 ns of the lane clock's, both transitions, both corners | pass at both corners; worst l1_data[7] rising -0.874 ns (slow); l1_data[1] -0.718 ns after a delay cell | make lane-skew on top-rebuild-3 (e7f1c24) |
| IR share, both levels | 1.5% each, 3% in all | VDD 1.337% + 0.083% = 1.420%, VSS 0.885% + 0.064% = 0.949% | make ir-share on top-rebuild-3 and cluster-rebuild-1 (e7f1c24) |
| DC electromigration, both levels | the technology LEF's limits | pass | make electromigration on top-rebuild-3 and cluster-rebuild-1 (e7f1c24) |
| flat timing over both levels | not negative | pass in both modes at both corners: func setup met, func hold +0.078 and +0.050 ns, shift hold +0.193 and +0.020 ns (slow, fast); -0.109 ns of func setup on top-rebuild-2 | make flat-timing on top-rebuild-3 and cluster-rebuild-1 (e7f1c24) |
| scan shift | every chain flushes | partition 2 chains pass on the routed netlist of cluster-rebuild-1; top 8 chains pass on the routed netlist of top-rebuild-3; both broken twins fail | make scan-sim-cluster, scan-sim-top (e7f1c24) |
| four-state simulation | no unknown control output after reset | passes on the routed netlists of both levels (the top with four routed partitions, 328 s); the bad twins fail | make xsim-cluster, xsim-top (cluster-rebuild-1, top-rebuild-3; e7f1c24) |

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

- The whole-chip `core_clk` skew is 2.076 ns against 0.7 ns (slow, `top-rebuild-3`). The flops inside the four
  partitions alone spread over 0.836 ns in flat timing (4.148 to 4.984 ns from the pad, measured on `top-eco-14`
  with `cluster-eco-8`, whose rebuild matched it through routing; not measured again), and the top adds its estimator SRAM, clocked early for its read path (3.500 ns),
  and the lockup latches in front of the partitions' chains (up to 5.576 ns). On the branch `clock-balance` the tree
  builder's gated branches are balanced by delay chains and the partition is sized for its measured growth: its own
  registers spread over 0.268 ns instead of 0.565 ns (slow) and it reaches 53.0% (run `cluster-balance-1`, signed OPEN on
  its size alone after eight ECO rounds), and a trial of the top's tree put every top sink within 0.33 ns of the
  partitions' registers. The branch is merged once a top closes on it (`runs/tenth_pass.rst`).
- The top's ECO rounds name the pins they act on. A name that the tree builder or the repairs give (such as an
  inverter's copy) can belong to another cell in another build, as happened to round `5_14_eco`
  (`runs/ninth_pass.rst`); the rounds now name register, latch and synthesized cells' pins, which a rebuild from the
  committed files keeps, and a clean rebuild reproduced the final round's database exactly. A change anywhere before
  the ECO rounds calls for the named pins to be read again.
- Flat shift-mode hold passes because the top delays each partition's `ring_clk` pin by 0.42 ns (slow) against its
  `core_clk` pin (round `5_15_eco`). The partition's own sign-off assumes both clocks at its ports at once and keeps
  only 0.014 ns of shift-mode hold from the ring node into the register map and port B of the slot table; a top that
  places it must keep `ring_clk` at or after `core_clk` there (`runs/seventh_pass.rst`).
- The partition's views give input pins their cell's capacitance only, while the partition's wire to its input
  buffer adds up to 0.17 pF; the top's drivers into the partitions were made `sg13g2_buf_8` for that reason
  (`runs/sixth_pass.rst`).
- Sign-off's top-layer item counts the 54 ports on the bond pads' TopMetal2 as signal wiring above TopMetal1. This is
  a `tool:` row in `signoff/pending`, tried again with signoff 1.6d on `top-eco-6`, `top-eco-13`, `top-eco-14` and `top-rebuild-3` (twice) with the same result; `make signal-layers` checks
  instead that no router wire lies above TopMetal1 and that every port shape lies inside a bond pad, and
  `make signal-layers-bad` shows it failing.
- Partition size: 72,188 cells against at most 51,000 locked and 17,000 planned; the locked planned sizes (34,000 and
  28,000) are twice the requirements' figures. `CHANNELS` stays at 7. After three attempts the best mapping gives
  63,251 cells; every channel has a full datapath for the satellite and another for the tone, and sharing them is an
  architecture change that has not been made (`runs/eighth_pass.rst`).
- Utilization: the own check reads 55.9% in the partition and 29.7% at the top against 53% within 2 points; the
  partition on the branch `clock-balance` reads 53.0%.
- Metal4 and Metal5 global density stand at 56% and 58% against a 60% ceiling since the fill was made denser (the
  kit's density deck on the top built just before `top-eco-6`).
- Mutants: four survivors and three control survivors remain, explained in `runs/fourth_pass.rst` and the earlier
  records; the bench's five runs took 31.8 to 41.3 s in this pass's sign-off runs, over the 40 s target when the machine was loaded.
- A P_INIT write caught by a core reset before its acknowledge returns may be performed although it returns the error
  status; the interface note states it and the bench checks it.
- The code loop is integral only (`G = GB + DI`), so group-delay estimates settle too slowly for a short bench run.
- The flow's own stage reports load the slow and fast corners in one session, where the forwarded clock's latency mixes
  them, so they read about -5 ns at the measurement port; sign-off's one-corner figures are the ones that count.
