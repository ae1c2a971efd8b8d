# Roseslug-TRK

Roseslug-TRK is the GLONASS inter-channel bias calibration and tracking array of a survey receiver's baseband chip, in
IHP SG13G2 at 137 MHz. It captures two 4-bit I/Q sample lanes (L1 and L2), tracks a satellite and a coded calibration tone
in each of 28 channels, estimates each slot's group-delay and phase bias by recursive least squares, removes the biases
from the loop outputs and sends an 800-byte frame each epoch from a DDR measurement port. The chip is a pad ring, a top
level `roseslug_trk` and one hardened partition `trk_cluster` (seven channels and a loop filter) placed four times.

![The top with its pad ring, 19 core supply pairs and the four partitions, routed (run top-route-3)](runs/pictures/roseslug_trk_route3.png)

The design is **not signed off**. Both levels have been routed to GDS and run through every `signoff` check, and the
runs are recorded in `runs/signoff.csv`. The partition (run `cluster-eco-4`, three ECO rounds) ends OPEN: 26 checks
pass, DRC, LVS, gate-level simulation, IR drop, power, slew and shift-mode hold among them, and it misses its size and
setup by 0.036 ns at two dump SRAM inputs, both listed in `signoff/pending`. The top's last complete sign-off run
(`top-route-2`) fails: setup misses by up to 2.16 ns, routing and LVS show shorts in one crowded spot, the metal density
is under the kit's rules, and the supply drop is twice its share. A third top run (`top-route-3`, see
`runs/third_pass.rst`) has more core supply pads, placement padding and the estimator RTL change. In a partial
sign-off run (all but DRC, bench, coverage, mutants and gate-level simulation) it passes IR drop, LVS, macros,
equivalence and the RTL comparison, routes without shorts, and misses setup by 1.31 ns (85 endpoints), the measurement window,
shift-mode hold on one scan link, crossings (a chain through a synchronizer's first stage) and a few slew and
capacitance limits. That run is not a sign-off result. The RTL is frozen; `doc/plan.rst` lists each change made after the freeze with its reason.

## Targets and measured results

| target | required | measured | run (commit) |
|---|---|---|---|
| sample latency, pads to accumulators | at most 11 core cycles, equal for all channels of a lane | 8 cycles worst, equal in every frame | bench workload and latency (9a09ac8) |
| frame out after the epoch strobe | at most 4,000 core cycles | 2,850 cycles | bench workload (9a09ac8) |
| bench runs on the RTL | all pass, under 40 s together | 5 runs pass at both levels; 45 to 53 s in sign-off runs beside flow jobs, over the 40 s target | signoff --only bench (9a09ac8) |
| mutants caught | 26 of 30, 14 of 20 in control | top 25 of 30 on the changed estimator RTL (26 of 30 and 17 of 20 before it); partition passes | signoff --only bench,mutants at ba935eb; top-route-2 sign-off |
| coverage, lines and branches | 90% each | top 99.9% and 98.8%, partition 99.9% and 98.7% | CI at 9a09ac8 |
| gate-level simulation | every run from four starts on both netlists | pass at both levels | cluster-eco-3 (2d7c83d) and top-route-2 (2407174) sign-off |
| partition size | about 17,000 cells (locked: at most 1.5 x 34,000) | 72,188 cells by sign-off's count, buffers and ties aside | cluster-eco-4 sign-off (1a29a64) |
| partition setup, slow corner, extracted | not negative | -0.036 ns at 2 endpoints (-1.226 ns before any ECO) | cluster-eco-4 sign-off (1a29a64) |
| partition hold, fast corner | not negative | met in both modes (shift +0.003 ns after delay cells at 4 endpoints) | cluster-eco-4 sign-off (1a29a64) |
| partition slew, capacitance | Liberty's limits | met (buffers after the 3 drivers that had no stronger size) | cluster-eco-4 sign-off (1a29a64) |
| partition DRC, LVS, IR drop, grid, antennas, crossings, equivalence | pass | pass (DRC on the kit's main deck; the extra rules passed on cluster-route-2 in 2 h 16 min) | cluster-eco-4 sign-off (1a29a64) |
| partition static IR drop | 1.5% share of 3% | pass; sign-off fed the grid from every TopMetal1 pin, so the figure leaves out the top's share | cluster-eco-4 sign-off (1a29a64) |
| partition power, workload | | 94.05 mW | cluster-eco-4 sign-off (1a29a64) |
| partition utilization | 53% | 55.9% by the own check (outline 2,158.08 x 1,406.16 um) | make utilization on cluster-eco-3 (69b4612) |
| top size | about 14,000 cells (locked: at most 1.5 x 28,000) | 24,860 cells after the tree and repair; sign-off's size check passes | top-route-2 (2407174) |
| die aspect | 1.4 to 1 | 5,250 x 3,761 um, 1.396 | top-route-2 (2407174) |
| plain channels between partitions | at most 40 um | pass by the own check | make channel-width on top-route-2 (69b4612) |
| top utilization | 53% | 29.1% by the own check; the spine is sized for routing | make utilization on top-route-2 (69b4612) |
| top setup, slow corner, extracted | not negative | -2.16 ns in the estimator's multiplier, 537 endpoints; recovery -0.155 ns; meas_frame -0.43 ns | top-route-2 sign-off (2407174) |
| top hold and DDR window | not negative | output hold -0.20 ns on 8 of 10 measurement pins | top-route-2 sign-off (2407174) |
| top IR drop | 1.5% | 3.11% VDD, 2.35% VSS, fed at 4 core supply pads each | top-route-2 sign-off (2407174) |
| top routing, LVS, DRC | clean | 27 router markers, 7 LVS shorts and 6 DRC spacing markers (M2.b, M3.b), all in one 80 x 50 um spot; Metal1 to Metal5 below the density rules (global 35%, 286 windows under 25%) | top-route-2 sign-off (2407174) |
| top equivalence, RTL to netlist | proved | synthesized to final netlist: passes once the partitions' scan inputs are held at 0 as synthesis ties them; RTL to netlist: 58 multiplier registers read as different, not diagnosed | top-route-2 sign-off (2407174), then signoff --only equiv |
| core_clk tree, flat over both levels | insertion at most 6.0 ns, skew at most 0.7 ns | 5.085 ns and 3.559 ns (slow), 2.361 ns and 1.689 ns (fast), 40,070 sinks | make clock-tree on top-route-2 and cluster-eco-3 (69b4612) |
| lane clock trees, flat | insertion at most 3.5 ns, skew at most 0.5 ns | l1_rxclk 1.538 ns and 0.756 ns (slow) | make clock-tree (69b4612) |
| lane pad-to-flop match (R8) | within 1.0 ns of the lane clock's, both transitions, both corners | fast passes; slow misses on 3 rising bits: l1_data[1] -1.151 ns, l1_data[2] -1.116 ns, l2_data[7] -1.073 ns | make lane-skew on top-route-2 (69b4612) |
| IR share, both levels | 1.5% each, 3% in all | VDD 3.113% + 0.083% = 3.196%, VSS 2.354% + 0.064% | make ir-share on a top run of the ir check alone (159b53c) |
| DC electromigration, both levels | the technology LEF's limits | pass; the top's Metal1 rails at 89.1% of their limit at worst | make electromigration (69b4612) |
| flat timing over both levels | not negative | func setup -10.21 ns and hold -0.81 ns (slow); the flat sessions leave the partitions' own crossing bounds out | make flat-timing (69b4612) |
| scan shift | every chain flushes | partition 2 chains, top 8 chains of 5,129 to 5,130 pass on the routed netlists; the broken twins fail | make scan-sim-cluster, scan-sim-top (69b4612) |
| four-state simulation | no unknown control output after reset | passes on the routed netlists of both levels (the top with four routed partitions, 507 s); the bad twins fail | make xsim-cluster, xsim-top (cluster-eco-3, top-route-2; 8d82b3d) |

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
| `make signoff` | rebuilds both levels to GDS, runs `signoff` on each, writes the hand-off views (`make handoff`) and runs the own checks below |
| `make checks` | flat timing, clock insertion and skew, lane pad-to-flop matching, utilization, channel widths, electromigration, IR share; `make checks-bad` shows each failing on a damaged input |
| `make scan-sim-cluster`, `scan-sim-top` | scan shift simulation through every chain; the `-broken` twins must fail |
| `make xsim-cluster`, `xsim-top` | Icarus four-state simulation of the netlist after reset; the `-bad` twins must fail |
| `python3 scripts/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` is meant to be a link to a folder outside the checkout; the flow creates it otherwise.

## Documents

- `doc/plan.rst`: the specification's plan, budgets, clocking, floorplan, power, scan and the RTL freeze.
- `doc/interface.rst`: ports, registers, ring protocol, frame format and timing, bit for bit.
- `doc/design_review.rst`: review findings, their fixes and what covers them.
- `constraints/budgets.rst`: the partition's port budgets.
- `runs/`: run table and records.

## Open items

- Top timing: sign-off's extraction puts setup at -2.16 ns in the estimator's multiplier, where single `sg13g2_buf_1`
  and `sg13g2_inv_1` cells drive 0.32 to 0.33 pF (slews of 1.7 to 2.0 ns), 537 endpoints in all; the core reset misses
  recovery by 0.155 ns at 8 estimator registers; the measurement port misses its window by 0.43 ns (setup, `meas_frame`)
  and 0.20 ns (hold, 8 pins). The partition's sizing ECO, tried on the top in a scratch folder and stopped before
  rerouting, took the violating endpoints from 514 to 21 in its own session; it is not in the top's layout yet.
- Top routing: 27 router markers and 7 LVS shorts south-west of the estimator memory (runs/second_pass.rst). A repair
  stage that spread the cells there made the router's counts worse and was dropped.
- Clock trees over the whole chip: `core_clk` skew is 3.56 ns at the slow corner against 0.7 ns, since the top's tree
  did not balance its own registers to the latency inside the partitions; `l1_rxclk` skew is 0.756 ns against 0.5 ns.
- The own flat timing check reads only the top's constraints, so crossings inside the partitions show as misses
  (-10.21 ns into a ring node); it needs the partitions' own bounds, by instance, before its figure means anything.
- Metal density: the whole die is under the kit's density rules on Metal1 to Metal5 (global 35%, 286 windows of
  800 um under 25%); the partitions' own fill is too sparse, and no density rule judges it at their level.
- Equivalence at the top: 58 registers of the estimator's multiplier read as different from the RTL, which is not
  diagnosed yet; the bench and the gate-level simulation from four starts pass.
- Top supply: 4 core VDD and 4 VSS pads give 3.11% and 2.35% drop against the 1.5% share; the pad plan needs more.
- The top was routed with the partition's LEF from before the ECO, and its obstructions differ from the final one.
- The partition's views carried no scan arcs, so the top's scan outputs were unconstrained and one false path matched
  nothing; the views now keep them and the top's first scan link is bounded as a crossing, not yet judged by a full run.
- Output pads drive the board's 10 pF against their Liberty limit of 2.6 pF; `[[timing.macro_pin]]` now lists them, not
  yet judged by a full run. The lane clocks' tree roots drive 16 loads against the kit's fanout limit of 8.
- Partition: setup -0.013 ns at one dump SRAM input, shift-mode hold -0.082 ns at four dump SRAM address pins, five slew
  misses on cells with no stronger size, and 72,188 cells against at most 51,000 locked and 17,000 planned; the locked
  planned sizes (34,000 and 28,000) are twice the requirements' figures. `CHANNELS` stays at 7.
- Utilization: the own check reads 55.9% in the partition and 29.1% at the top against 53% within 2 points.
- Mutants: the four survivors and three control survivors are explained in the bench's record; the bench's run time is
  over 40 s when the machine is loaded.
- A P_INIT write caught by a core reset before its acknowledge returns may be performed although it returns the error
  status; the interface note states it and the bench checks it.
- The code loop is integral only (`G = GB + DI`), so group-delay estimates settle too slowly for a short bench run.
- The flow's wire estimates read 10 to 40% less capacitance on long nets than sign-off's extraction, and the platform's
  settings give a via 2 ohms where the technology LEF gives 20; the ECO on sign-off's parasitics stands in for a fix.
