# Roseslug-TRK

Roseslug-TRK is the GLONASS inter-channel bias calibration and tracking array of a survey receiver's baseband chip, in
IHP SG13G2 at 137 MHz. It captures two 4-bit I/Q sample lanes (L1 and L2), tracks a satellite and a coded calibration tone
in each of 28 channels, estimates each slot's group-delay and phase bias by recursive least squares, removes the biases
from the loop outputs and sends an 800-byte frame each epoch from a DDR measurement port. The chip is a pad ring, a top
level `roseslug_trk` and one hardened partition `trk_cluster` (seven channels and a loop filter) placed four times.

![Routed partition trk_cluster with its power grid (run cluster-route-2)](runs/pictures/trk_cluster_route.png)

The design is **not signed off**. In a first pass the partition has been taken through scan stitching, clock trees,
routing, an ECO and GDS, and `signoff` has been run on it; the top has been taken through scan stitching, clock trees and
global routing, and its detailed routing, GDS and sign-off run are open. The misses stand in `signoff/pending` and in the
table below. The RTL is frozen (see `doc/plan.rst`).

## Targets and measured results

| target | required | measured | run (commit) |
|---|---|---|---|
| sample latency, pads to accumulators | at most 11 core cycles, equal for all channels of a lane | 8 cycles worst, equal in every frame | bench workload and latency (d94c29e) |
| frame out after the epoch strobe | at most 4,000 core cycles | 2,850 cycles | bench workload (d94c29e) |
| bench runs on the RTL | all pass, under 40 s together | top 11 of 11 in 40 s, partition 9 of 9 in 42 s, both beside flow runs | signoff --only lock,design,bench,coverage (7e9a9bf) |
| mutants caught | 26 of 30, 14 of 20 in control | top 25 of 30 and 17 of 20 (ead9da3, before the multiplier change); partition passes | signoff mutants; cluster-route-2 sign-off (7e9a9bf) |
| coverage, lines and branches | 90% each | top 99.94% and 98.81%, partition 99.87% and 98.72% | signoff --only coverage (7e9a9bf) |
| partition size | about 17,000 cells (locked: at most 1.5 x 34,000) | 72,188 cells by sign-off's count, buffers and ties aside | cluster-route-2 sign-off (7e9a9bf) |
| partition setup, slow corner, extracted | not negative | -1.226 ns before the ECO, -2.030 ns after it (306 endpoints) | cluster-route-2 sign-off (7e9a9bf) |
| partition hold, fast corner | not negative | func met; shift -0.063 ns (3 endpoints at the dump SRAM's address) | cluster-route-2 sign-off (7e9a9bf) |
| partition LVS, IR drop, power grid, antennas, crossings, equivalence | pass | pass | cluster-route-2 sign-off (7e9a9bf) |
| partition DRC | no violation | pass, no violation (the kit's deck with its extra rules, 2 h 16 min) | cluster-route-2 sign-off (7e9a9bf) |
| partition static IR drop | 1.5% share of 3% | 0.08% (1 mV); sign-off fed the grid from every TopMetal1 strap, so the figure leaves out the top's share | cluster-route-2 sign-off (7e9a9bf) |
| partition core_clk tree | skew at most 0.7 ns chip-wide | 0.487 ns skew and 2.79 ns mean latency over the partition's own registers, slow corner | cluster-route-2 sign-off (7e9a9bf) |
| partition power, workload | | 94.1 mW (clock 49.2 mW) | cluster-route-2 sign-off (7e9a9bf) |
| partition utilization | 53% | 55.9% (cells 1,473,258 um2 and SRAMs 189,447 um2 over the 2,975,268 um2 core; outline 2,158.08 x 1,406.16 um) | cluster-route-2 (7e9a9bf) |
| partition clock tree | core_clk skew at most 0.7 ns chip-wide | register arrivals 2.84 to 3.43 ns (0.59 ns) inside the partition, slow corner | cluster-cts-3 (965e463) |
| scan shift, partition | every chain flushes | 2 chains of 4,818 pass on the routed netlist; the broken twin fails | make scan-sim-cluster (7e9a9bf) |
| four-state simulation, partition | no unknown control output after reset | pass on the routed netlist; the bad twin fails | make xsim-cluster (7e9a9bf) |
| top size | about 14,000 cells | 18,721 cells after buffer removal, 24,839 after the tree and repair | top-grt-3 (7e9a9bf) |
| die aspect | 1.4 to 1 | 5,250 x 3,761 um, 1.396 | top-grt-3 (7e9a9bf) |
| plain channels between partitions | at most 40 um | 39.84 um by the floorplan report | top-grt-3 (7e9a9bf) |
| top utilization | 53% | 25.0% at placement; the spine is sized for routing | top-grt-3 (7e9a9bf) |
| top global route | no overflow | no overflow on any layer | top-grt-3 (7e9a9bf) |
| top setup and hold, one corner at a time | not negative | -0.36 ns at meas_frame (slow), -0.27 ns on a scan data pin, -0.05 ns hold at a partition input (fast), with placement estimates | top-grt-3 (7e9a9bf) |
| top routing, GDS and sign-off | DRC and LVS clean, all checks | detailed routing down to 39 violations after five rounds, then stopped; no top GDS or sign-off run yet | top-route-1 (404d51a) |
| electromigration, partition | within the LEF's limits | pass: Metal1 rails at 12.7% of their limit at most | scripts/electromigration.py on cluster-route-2 (404d51a) |
| flat timing, core_clk and lane clock insertion and skew, lane pad-to-flop match, IR share, top electromigration | see the plan | not run on final views: they need the routed top | |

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

- Partition timing after routing: -1.226 ns setup at the dump SRAM's data inputs in sign-off's extraction. The scripted
  ECO (`flow/common/eco.tcl`) met timing inside its own session but came out at -2.030 ns after rerouting, with repair
  buffers (`fanout144*`) driving 0.19 to 0.23 pF wires on the epoch strobe's fanout; its repair must see the rerouted
  wires, or size only. Shift-mode hold misses by 0.063 ns at the dump SRAM's address pins; 16 slew and 22 capacitance
  misses remain, among them the SRAM outputs at 89 fF against their 64 fF limit.
- Gate-level simulation of the partition's synthesized netlist (the top in RTL) stops from two random starts on the frame
  unit's assertion that the estimator and the bias writer never share the estimator memory; from zero it passes. A
  register without reset that starts one of them is suspected and is not found yet. The routed netlist stops the same
  way from the same two starts.
- Partition size is 72,188 cells by sign-off's count against at most 51,000 locked and 17,000 planned; the locked
  planned sizes (34,000 and 28,000) are twice the requirements' figures. `CHANNELS` stays at 7.
- The top's utilization is 25% against 53%: the spine is sized for the 620 nets that cross it, not for the top's cells.
- The top is routed globally with no overflow but not in detail: its router reached 39 violations in five rounds and
  stalled in the sixth, so the top has no GDS and no sign-off run yet. At global route its measurement window missed by
  0.36 ns and a few scan and partition-input paths by up to 0.27 ns, one corner at a time.
- Mutants: 25 of 30 against 26 (`signoff/pending` gives the survivors and why). The bench's run time is at the 40 s
  limit when the machine is loaded.
- A P_INIT write caught by a core reset before its acknowledge returns may be performed although it returns the error
  status; the interface note states it.
- The code loop is integral only (`G = GB + DI`), so group-delay estimates settle too slowly for a short bench run.
- The own checks (flat timing, clock trees, lane skew, utilization, channel widths, electromigration, IR share) have run
  on placed databases only; they need the routed top and both levels' sign-off parasitics.
