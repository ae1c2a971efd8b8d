Fifteenth pass: six RTL mends and a new run of both levels
==========================================================

Six faults were found in the frozen RTL after both levels had been laid out: a result port that some legal receivers
could never drain, code phases subtracted modulo 512 chips where the code repeats every 511, a code loop without a
proportional term, a ring-side reset crossing without a synchronizer at the top, a satellite replica two chips off
GLONASS code time, and a memory assertion that a core reset could fire. This pass mends all six, adds a test for each
that fails on the frozen RTL, and lays out both levels again from synthesis.

Why a new run and not an ECO
----------------------------

The routed databases of ``cluster-shared-1`` and ``top-shared-2`` were not on this machine, so any ECO would first
have had to rebuild them from the frozen RTL, at the cost of the new run itself. The mends also add state and
arithmetic rather than rewiring: a second 34-bit entry in the result port, a loop-filter step for the proportional
term, modulo-511-chip selects in the estimator's three kind-0 sums and in the intake subtractor, and a register with a
two-stage synchronizer in the top's ring node. No tool here computes such a patch (``signoff help closing``, ECOs).

The top's rounds ``5_5_eco`` to ``5_7_eco`` named gates of ``top-shared-2``'s netlist (``_22295_``, ``_22296_``,
``_22304_`` and others) and serve only there. They moved to ``flow/retired/top_shared_2_rounds.mk``, outside the
build; at ``70103af`` they stand in ``flow/top.mk`` and ``make final-top`` runs them.

The mends and their tests
-------------------------

Each rule was first written into the interface note, and the reference model was changed from the note by one
engineer while another changed the RTL. Every new test was run on the frozen RTL, where it fails, and on the mended
RTL, where it passes.

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - test (``make unit-cluster``, ``make unit-top``)
     - on the frozen RTL
   * - result port: valid fell after every offer, so a receiver whose ready followed valid by a cycle, or alternated
       with it, never took a word
     - ``result_skid`` keeps the offered word and the next one, and the registered ready selects between them
     - partition bench: ready one cycle behind valid, toggling in both phases, long low stretches and held high, with
       an offer monitor and the n + 500 deadline
     - ``ready a cycle behind valid: 0 result words``; 9,814 offered words withdrawn
   * - code phases modulo 2**32 (512 chips) in the estimator and the frame correction
     - kind-0 sums and differences modulo ``C = 511 * 2**23``: one step of the chip field after each adder, and a
       borrow-selected chip in the intake subtractor
     - frame unit against the model, 64 epochs, three seeds, 22 channels crossing the code start, case A exactly
     - chip 312 for chip 311; worst estimate 0.884 chip from its phase against 0.05
   * - code loop without a proportional term
     - ``G = GB + DI + ((ec << 16) >>> kc)``, ``kc`` in gains bits 28:24, reset ``0x090E0E08``; one more loop-filter
       step, on the filter's own adder and shifter
     - code loop bench: the partition with its real channels pulls a replica 0.3 chip behind the signal within 0.25
       half chip by the eighth strobe and holds it to the 26th
     - all 19 checked strobes over the bound (the replica is two chips late); with the chip stage alone mended, 10 of
       19 (the loop swings from -0.52 to +0.41 half chip)
   * - core reset into the top's ring node as data
     - a core register through its own two-stage synchronizer on ``ring_clk``, a response without reset, and a done
       answer only after the synchronized acknowledge has stood at two ring edges
     - twin-node bench: core resets at 13 moments around each of eleven ring edges, for three kinds of access; the
       node may not act at the first ring edge after the reset, and every access gets one answer
     - 116 trials acted at the first edge; 142 errors a seed
   * - satellite chip from stage 9
     - the satellite's chip value is ``st[6]``, the tone's stays ``st[8]``
     - code tap bench: a channel's E, P and L taps at every sample against the ICD's register written in the test
     - 3,132 of 4,200 samples wrong
   * - port B of the slot table wrote word 0 through a core reset
     - port B is idle in the reset and in the cycle after it
     - partition bench: a 400 ns core reset in every cycle from n + 99 to n + 128, the table compared after each
     - the wrapper's assertion fires at n + 99

Flow changes
------------

* Top placement: on the mended top, ``repair_design`` put buffers on the north pads' nets outside the core by their
  pads and deep inside the partitions' keep-outs. ``wire4987`` on ``core_rst_n`` stood 8.5 um above the core and
  722 um from the nearest free row, and legalization stopped with DPL-0036 in two tries. Each such cell is now brought
  into the core and then to the nearest edge of its keep-out that borders free core before legalization (799 cells
  on the next try, which legalized).
* ECO rounds hand their source to sign-off as a copy of ``6_final.odb`` in place of the flow's final report, which
  took six minutes a round on the partition (``6_report`` 355 s); sign-off extracts the database itself.
* The top's stages through detailed routing read views written from the routed partition before its ECO rounds, so
  that the top is built while those run, at six threads beside the partition's eight. The first try wrote them from
  the partition's tree stage, whose placement estimates gave a clock latency of 3.017 ns against the routed
  partition's 2.073 ns; the top's tree, balanced to it, clocked the top's registers up to 1.3 ns after the
  partitions' in flat timing (6.137 ns insertion, 1.341 ns of skew, slow). The ECO rounds, the final report and
  sign-off read the final views.

Result port timing
------------------

The mended result port selects each output between its two entries by the registered ready. On the routed partition
that register drove all 34 output multiplexers and the entries' updates through four buffers, and
``ready_seen -> result_valid`` missed its output budget (5.0 ns of external delay) by 0.117 ns at the slow corner,
unchanged through four ECO rounds, since no cell on it had a stronger size. Commit ``7576403`` gives each byte of the
port its own copy of the registered ready (result_valid and result_last go with byte 0) and steers the entries from
registers of their own. Synthesis merges equal registers even with a keep attribute, so the four copies differ in
sense or reset value; both entries are empty during reset and in the cycle after it, so no reset value reaches an
output. OpenSTA on the synthesized netlist after the flow's buffer removal and port buffering (no wires) moved
result_valid from -0.514 ns to +0.981 ns. The unit benches and the chip bench pass on it, and a bounded proof over
40 cycles with a free reset matched it to the port it replaces. It came after both layouts below had started, so
neither contains it: they are of ``e52f9a9``.

Partition run cluster-mends-1
-----------------------------

``make finish-cluster`` at eight threads from synthesis, at ``e52f9a9``:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns, slow)
     - hold (ns)
     - note
   * - synthesis
     -
     -
     - 51,323 cells, 47,685 without buffers (51,070 and 47,462 on the frozen RTL)
   * - placement
     - -0.292
     - -0.270 (ideal clocks)
     - 57,223 cells, 46.0%; the worst paths are the correlators' accumulators
   * - routed, sign-off's slack check
     - -0.117
     - -0.015 (shift, fast)
     - no routing violation
   * - 5_3_eco
     - -0.333
     - -0.018
     - a hold buffer at ``sample_l1_data[1]`` drove 180 fF at the port
   * - 5_4_eco
     - -0.116
     - +0.024
     - ``result_valid``
   * - 5_5_eco, 5_6_eco
     - -0.117
     - +0.025
     - no slow driver or weak buffer left to take
   * - 5_7_eco (clock ports)
     - -0.140
     - +0.015
     - ``result_valid``; the correlators at -0.013

Top run top-mends-route-1
-------------------------

``make route-top`` at six threads, at ``e52f9a9``, on views written from the partition's routed database before its
ECO rounds (clock latency 2.073 ns). Synthesis gave 20,774 cells (20,288 on the frozen RTL with the same command),
placement moved 722 repair buffers out of the partitions' keep-outs and legalized, and the detailed route and the
antenna repair ended with no violation. Sign-off's slack check on the routed top, with views written from the
partition's ``5_7_eco``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - worst
   * - func, slow
     - -1.424
     - +0.068
     - ``u_estimator.copy`` and ``init_active`` into the estimator memory, the multiplier into ``q00_positive``
   * - func, fast
     - -0.024
     - -0.001
     - ``meas_frame``; ``est_read_q[28]`` into ``x00[28]``
   * - shift, slow
     - met
     - -0.883
     - ``core_rst_n`` into the core and P_INIT reset synchronizers

Flat clock arrivals from the ``core_clk`` pad (slow, the same views and sign-off's parasitics of both levels): the
top's 2,190 registers at 3.871 to 4.288 ns (median 4.147), the four partitions' 9,358 each at 4.561 to 4.825 ns, the
frame memory's clock pin at 4.159 ns and the estimator memory's at 4.345 ns: 0.955 ns of skew against 0.7, with the
top's registers early. ``l1_rxclk`` has 0.753 ns of skew against 0.5, from the lockup latch ``scan_lockup_1`` at
0.761 ns. The frozen RTL's first round met both with clock delays measured on its own layout; the mended top's
rounds are still to be derived from these figures and run.

Four-state simulation of the mended port
----------------------------------------

``make xsim-cluster`` on ``cluster-mends-1``'s final netlist failed: ``result_data[31:8]`` was unknown from
421 ns after reset on. The mended port loaded both entries with the stream's data in every cycle, valid or not, and
the stream's data are unknown in simulation between words, so the unknown reached the ports while ``result_valid``
was low. Commit ``983913e`` loads an entry's data only with a valid word. Its synthesized netlist passes the same
simulation (42,905 checks, no unknown), and the synthesized netlist of ``e52f9a9`` fails it as the routed one did. The
partition's bad twin (``make xsim-cluster-bad``) traced ``result_valid`` back to a register, which the mended port no
longer has, so it now breaks the ring node's output register behind ``ring_out``; on ``cluster-mends-1``'s netlist of
``5_7_eco`` it fails as it must (``ring_out is x``).

What was not done
-----------------

* The partition's run predates the result port's select copies and its data load with valid words, and is to be
  repeated with them; a run of both levels from ``983913e`` was started at the end of this pass and had not finished
  when it was recorded.
* The top has no ECO round, no final views of a finished partition and no sign-off run; no own check (flat timing,
  clock trees, lane skew, IR share, scan and four-state simulations) was run on a mended-RTL layout beyond the flat
  figures above.
* The frame unit bench's stand-in partitions follow the new offer rule but do not try every ready pattern, and it
  runs with the reset values of ``LAMBDA_INV``, ``RLS_R`` and ``P_INIT`` only. The chip bench's workload does not
  cross the code start, so the modulo-511 logic is exercised by the unit bench alone.
* The ring reset bench judges the first-edge rule from what leaves the node, not from its registers, and accepts
  either answer near the first ring edge after the reset.
* The result port's select copies were checked against the port they replace by a bounded proof (40 cycles) and two
  million random cycles; an unbounded proof did not close.

The last round and the fill followed, and the full sign-off (``signoff run signoff/trk_cluster.toml --record`` from a
checkout of ``e52f9a9`` on this build, 23 minutes) gave **SIGNOFF FAIL** on slack alone, 27 checks passing:

.. list-table::
   :header-rows: 1

   * - figure
     - cluster-mends-1
     - cluster-shared-1 (frozen RTL)
   * - setup, slow (ns)
     - -0.084 (``result_valid`` output), -0.014 (``g_channel[0]`` lane into ``mix_i[12]``)
     - +0.097
   * - hold (ns)
     - +0.015 (shift, fast)
     - +0.051
   * - cells by sign-off's count
     - 47,637
     - 47,414
   * - utilization
     - 52.87%
     - 52.7%
   * - power, workload (mW)
     - 84.88
     - 84.43
   * - IR drop
     - 0.062%
     - 0.069%
   * - mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.9%, 98.6%
     - 99.9%, 98.8%
   * - DRC, LVS, routing, antennas
     - pass
     - pass

The bench's runs took 57 s beside the sign-off's other tools, over the 40 s target, which sign-off notes and does not
fail.

Continuous integration
----------------------

``.ci/run`` passed in fresh clones with an empty ``HOME`` on ``aa7955f`` (24 min 37 s) and on ``8e94b9e`` (36 min
9 s), both at a lowered priority beside layout and sign-off runs, and on ``469e22a`` (23 min 9 s) beside the run of
both levels; on ``8e94b9e`` the mutants alone took 23 minutes against about ten on a quiet machine. The model check and the unit benches of both levels, new in CI, take about two
minutes together. No CI run was timed on a quiet machine this pass, so whether it stays within its 20 minutes there is
not measured.
