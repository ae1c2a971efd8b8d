# TOP LEVEL
# The partitions are hard macros here: synthesis reads their RTL for the ports
# only, and every stage reads the views that the partition flow wrote. The
# stages through detailed routing read views written from the routed
# partition before its ECO rounds, so that the top is built while those run.
# Views from the tree stage carry placement estimates, whose clock latency
# (3.017 ns) stood 0.94 ns over the routed partition's (2.073 ns), and the
# top's tree, balanced to it, put the top's registers 1.3 ns after the
# partitions'. The ECO rounds, the final report and sign-off read the views of
# the final partition. The top runs at six threads beside the partition's
# eight.
TOP_DIR := $(BUILD)/roseslug_trk
TOP_SDC ?= $(CURDIR)/constraints/roseslug_trk_func.sdc
TOP_CORES := 6
CLUSTER_VIEWS ?= $(CLUSTER_DIR)/views
CLUSTER_EARLY_SOURCE ?= $(CLUSTER_DIR)/5_2_route.odb
CLUSTER_EARLY_VIEWS := $(CLUSTER_DIR)/views_early
TOP_RTL := $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/cluster/*.sv))
view_files = $(1)/trk_cluster.lef $(1)/trk_cluster_latency.txt $(foreach corner,slow typ fast,$(1)/trk_cluster_$(corner).lib)
CLUSTER_VIEW_FILES := $(call view_files,$(CLUSTER_VIEWS))
CLUSTER_EARLY_FILES := $(call view_files,$(CLUSTER_EARLY_VIEWS))
top_level = $(call orfs_level,top,$(TOP_DIR)) NUM_CORES=$(TOP_CORES) CLUSTER_VIEWS=$(1)
TOP_FLOW = $(call top_level,$(CLUSTER_EARLY_VIEWS)) SDC_FILE=$(TOP_SDC)
TOP_FINAL_FLOW = $(call top_level,$(CLUSTER_VIEWS)) SDC_FILE=$(TOP_SDC)
TOP_INPUTS := flow/top/config.mk flow/common/stage.tcl $(TOP_SDC) $(CLUSTER_EARLY_FILES)
top_stage = $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)
top_final_stage = $(TOP_FINAL_FLOW) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: synth-top floorplan-top scan-top pdn-top place-top clean-top
synth-top: $(TOP_DIR)/1_synth.odb
floorplan-top: $(TOP_DIR)/2_1_floorplan.odb
scan-top: $(TOP_DIR)/2_2_scan.odb
pdn-top: $(TOP_DIR)/2_3_pdn.odb
place-top: $(TOP_DIR)/3_place.odb $(TOP_DIR)/reports/3_place.png

$(TOP_DIR)/1_synth.odb: $(TOP_RTL) flow/top/config.mk flow/top/synth_canonicalize.tcl $(CLUSTER_EARLY_FILES)
	rm -f $(TOP_DIR)/1_1_yosys_canonicalize.rtlil $(TOP_DIR)/1_2_yosys.v
	$(TOP_FLOW) synth
	cp $(TOP_DIR)/1_2_yosys.v $(TOP_DIR)/synth.v

$(TOP_DIR)/2_1_floorplan.odb: flow/top/floorplan.tcl $(TOP_DIR)/1_synth.odb $(TOP_INPUTS)
	$(call top_stage,$<,2_1_floorplan)

# Scan flops come in before the grid, as in the partition.
$(TOP_DIR)/2_2_scan.odb: flow/common/scan.tcl $(TOP_DIR)/2_1_floorplan.odb $(TOP_INPUTS)
	$(call top_stage,$<,2_2_scan)

$(TOP_DIR)/2_3_pdn.odb: flow/top/pdn.tcl $(TOP_DIR)/2_2_scan.odb $(TOP_INPUTS)
	$(call top_stage,$<,2_3_pdn)

$(TOP_DIR)/3_place.odb: flow/top/place.tcl $(TOP_DIR)/2_3_pdn.odb $(TOP_INPUTS)
	$(call top_stage,$<,3_place)

# The picture needs the GUI, which runs here without a display.
$(TOP_DIR)/reports/3_place.png: flow/top/image.tcl $(TOP_DIR)/3_place.odb
	IMAGE_STAGE=3_place RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash $< > $(TOP_DIR)/logs/3_place_image.log 2>&1

clean-top:
	rm -rf $(TOP_DIR)

# Stages after placement are shared with the partition. The top's scan chains
# run through the partitions, so stitching reads the partition's chain file.
TOP_SHIFT_SDC := $(CURDIR)/constraints/roseslug_trk_shift.sdc
CLUSTER_CHAIN_FILE ?= $(CLUSTER_DIR)/3_4_scan_chains.txt
.PHONY: stitch-top cts-top route-top final-top
stitch-top: $(TOP_DIR)/3_4_stitch.odb
cts-top: $(TOP_DIR)/4_cts.odb
route-top: $(TOP_DIR)/5_2_route.odb
final-top: $(TOP_DIR)/6_final.gds

$(TOP_DIR)/3_4_stitch.odb: flow/common/stitch.tcl flow/common/scan_stitch.tcl $(TOP_DIR)/3_place.odb $(CLUSTER_CHAIN_FILE) $(TOP_INPUTS)
	CLUSTER_CHAIN_FILE=$(CLUSTER_CHAIN_FILE) $(call top_stage,$<,3_4_stitch)

$(TOP_DIR)/4_1_cts.odb: flow/common/cts.tcl flow/common/clock_gates.tcl flow/top/cts_finish.tcl flow/top/pad_inputs.tcl \
  $(TOP_DIR)/3_4_stitch.odb $(TOP_INPUTS)
	$(call top_stage,$<,4_1_cts)

$(TOP_DIR)/4_cts.odb: flow/top/shift_hold.tcl flow/top/pad_inputs.tcl flow/common/stage.tcl $(TOP_DIR)/4_1_cts.odb $(TOP_SHIFT_SDC)
	$(call top_level,$(CLUSTER_EARLY_VIEWS)) SDC_FILE=$(TOP_SHIFT_SDC) \
	  run RUN_SCRIPT=$(CURDIR)/$< RUN_LOG_NAME_STEM=4_2_shift

$(TOP_DIR)/5_1_grt.odb: flow/common/route.tcl $(TOP_DIR)/4_cts.odb $(TOP_INPUTS)
	$(call top_stage,$<,5_1_grt)

# Detailed routing and the antenna repair after it are two stages, so that a
# repair that needs another try starts from the routed database.
$(TOP_DIR)/5_2_droute.odb: flow/common/detail.tcl $(TOP_DIR)/5_1_grt.odb $(TOP_INPUTS)
	DETAIL_STEP=route $(call top_stage,$<,5_2_droute)

$(TOP_DIR)/5_2_route.odb: flow/common/detail.tcl $(TOP_DIR)/5_2_droute.odb $(TOP_INPUTS)
	DETAIL_STEP=antennas $(call top_stage,$<,5_2_route)

# ECO ROUNDS
# As in the partition, each round reads sign-off's parasitics of its source
# database, copied to 6_final.odb for sign-off, sizes for setup, buffers for
# hold and reroutes the nets it touched.
# Arguments: the round's stage, its source stage, sign-off's out folder and
# the round's own settings. A shift round reads the shift-mode constraints
# and repairs hold alone.
define top_parasitics
$(BUILD)/signoff/$(2)/parasitics/slow_1p08V_125C.spef: $(TOP_DIR)/$(1).odb $(CLUSTER_VIEW_FILES)
	cp $(TOP_DIR)/$(1).odb $(TOP_DIR)/6_final.odb
	-signoff run signoff/roseslug_trk.toml --only slack --out $(BUILD)/signoff/$(2)
	test -s $(BUILD)/signoff/$(2)/parasitics/slow_1p08V_125C.spef
	test -s $(BUILD)/signoff/$(2)/parasitics/fast_1p32V_m40C.spef
endef

# The top's rounds give their rerouted nets diodes from the global routes
# (eco.tcl), and rip up a net that still needs one after the detailed route
# (stage.tcl), since mending such nets in the spine stalled the router.
TOP_ECO_ANTENNAS := ECO_ANTENNA_MARGIN=50 ANTENNA_RIPUP=1

define top_eco_round
$(call top_parasitics,$(2),$(3))

$(TOP_DIR)/$(1).odb: flow/common/eco.tcl $(BUILD)/signoff/$(3)/parasitics/slow_1p08V_125C.spef
	ECO_SOURCE=$(2) ECO_STAGE=$(1) ECO_SPEF_DIR=$(BUILD)/signoff/$(3)/parasitics $(TOP_ECO_ANTENNAS) $(4) \
	  $$(call top_final_stage,$$<,$(1))
endef

define top_shift_round
$(call top_parasitics,$(2),$(3))

$(TOP_DIR)/$(1).odb: flow/common/eco.tcl $(BUILD)/signoff/$(3)/parasitics/slow_1p08V_125C.spef $(TOP_SHIFT_SDC) $(5)
	ECO_SOURCE=$(2) ECO_STAGE=$(1) ECO_SPEF_DIR=$(BUILD)/signoff/$(3)/parasitics ECO_HOLD_ONLY=1 $(TOP_ECO_ANTENNAS) $(4) \
	  $$(call top_level,$(CLUSTER_VIEWS)) SDC_FILE=$(TOP_SHIFT_SDC) \
	  run RUN_SCRIPT=$(CURDIR)/$$< RUN_LOG_NAME_STEM=$(1)
endef

# Every shift-mode hold miss of a round's source, as for the partition.
# Arguments: the source stage and sign-off's out folder.
define top_shift_hold_misses
$(BUILD)/signoff/$(2)/shift_hold_misses.rpt: flow/common/shift_hold_report.tcl \
  $(BUILD)/signoff/$(2)/parasitics/slow_1p08V_125C.spef $(TOP_SHIFT_SDC)
	ECO_SOURCE=$(1) ECO_SPEF_DIR=$(BUILD)/signoff/$(2)/parasitics SHIFT_HOLD_REPORT=$$@ \
	  $$(call top_level,$(CLUSTER_VIEWS)) SDC_FILE=$(TOP_SHIFT_SDC) \
	  run RUN_SCRIPT=$(CURDIR)/$$< RUN_LOG_NAME_STEM=$(1)_shift_hold
endef

# Launch buffers of the measurement port are counted first, in a session with
# the slow corner alone. Arguments: the round's stage, its source stage,
# sign-off's out folder and the edits that the round makes before them.
define top_window
$(TOP_DIR)/reports/$(1)_port_window.txt: flow/common/port_window.tcl flow/common/stage.tcl $(BUILD)/signoff/$(3)/parasitics/slow_1p08V_125C.spef
	ECO_SOURCE=$(2) ECO_STAGE=$(1) ECO_SPEF_DIR=$(BUILD)/signoff/$(3)/parasitics \
	  ECO_CENTER_PORTS='meas_data[*] meas_frame' $(4) $(TOP_FINAL_FLOW) CORNERS=slow \
	  run RUN_SCRIPT=$(CURDIR)/$$< RUN_LOG_NAME_STEM=$(1)_window
	test -s $$@

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/reports/$(1)_port_window.txt
endef

# The rounds below are derived from sign-off's slack check and the flat checks
# (make flat-timing clock-tree lane-skew) on the mended RTL's routed top
# (top-mends-2) against the partition's fifth round (cluster-mends-2), whose
# clock ports differ from the final one's by their port buffers alone. The
# frozen RTL's rounds, which name gates of its netlist, are in flow/retired.
#
# The first round sizes for setup, buffers for hold, re-centres the
# measurement port's window, splits the slow drivers on failing paths and
# takes the weak buffers on the way into the partitions' inputs; in flat
# timing (slow) the core reset reached a partition's registers through
# sg13g2_buf_1 repeaters of 0.84 to 1.24 ns each and missed recovery by
# 1.60 ns.
#
# It also lines the clock trees up, as measured in flat timing (slow corner,
# from the core_clk pad):
# - the partitions' registers stood at 4.47 to 4.92 ns (medians 4.82, 4.62,
#   4.59 and 4.80 in u_cluster0 to u_cluster3), the top's at 4.01 to 4.39 ns
#   (median 4.19), the registers behind the estimator's and the frame's read
#   gates at 4.17 to 4.39 ns, the estimator memory's clock pin at 4.27 ns and
#   the frame memory's at 4.22 ns: 0.91 ns of skew against 0.7. The top's
#   register tree takes 0.6 ns at its root, the read gates 0.55 and 0.6 ns,
#   the estimator memory 0.45 ns, a little less than the registers that read
#   it, and the frame memory 0.55 ns.
# - in shift mode every partition missed hold from its ring node's ring_clk
#   registers into the slot table's port B, by 0.210, 0.105, 0.092 and
#   0.196 ns (fast): each ring_clk pin is delayed by what that needs with
#   0.05 ns to spare, at the slow corner's scale, where a buffer chain's
#   delay is about three times the fast one's (0.405 ns slow moved such a
#   miss by 0.12 to 0.14 ns fast on the frozen RTL's first mended top).
# - the l1_rxclk lockup latch, clocked by its own inverter 0.76 ns ahead of
#   the lane's flops (0.757 against 1.53 ns), gets a delay cell on its clock
#   and on its data alike.
# - in shift mode l2_rst_n missed removal at its reset synchronizer by
#   0.790 ns (slow), before the register tree's 0.6 ns: three delay cells go
#   in after its pad. core_rst_n (0.437 ns) and the other reset pins are left
#   to the shift round's hold repair, which puts its delay beside the
#   synchronizers' reset pins: with three cells after its pad as well,
#   core_rst_n's functional path, which already passes seven delay cells of
#   the tree stage, missed its 7.299 ns bound by 0.364 ns (slow) after the
#   shift round, where its removal had 0.143 ns to spare (first try of this
#   run's rounds).
# - the measurement port's meas_frame register also drives the next flop of a
#   scan chain across the core (303 fF on the first mended top) and missed
#   its window's setup by 0.654 ns (slow): that load goes behind a buffer
#   beside the register. The data ports stood within -0.028 to +0.029 ns of
#   setup and 0.17 to 0.24 ns of hold: the forwarded clock's divider
#   register is clocked 0.1 ns later.
# - l1_data[4] to l1_data[7] rising reached their flops 1.02 to 1.05 ns
#   ahead of the lane clock against 1.0 ns (slow), while falling they stood
#   0.27 to 0.36 ns ahead: each of the four gets a delay cell after its pad.
TOP_GATE_DELAYS := $(foreach gate,u_cell u_cell_clone_1,u_core.u_frame_unit.u_gate_est_read.$(gate)/CLK 0.55 \
  u_core.u_frame_unit.u_gate_frame_read.$(gate)/CLK 0.6)
TOP_SRAM_DELAYS := u_core.u_frame_unit.u_frame_memory.u_macro/A_CLK 0.55 \
  u_core.u_frame_unit.u_estimator_memory.u_macro/A_CLK 0.45
TOP_RING_DELAYS := u_core.u_cluster0/ring_clk 0.8 u_core.u_cluster1/ring_clk 0.45 \
  u_core.u_cluster2/ring_clk 0.45 u_core.u_cluster3/ring_clk 0.8
TOP_RESET_DELAYS := $(foreach cell,1 2 3,l2_rst_n sg13g2_dlygate4sd3_1)
TOP_SPLIT := ECO_SPLIT_PORTS=meas_frame
TOP_MEAS_CLOCK := u_core.u_meas_port.divided_clock$$$$_DFF_PN0_/CLK
$(eval $(call top_window,5_3_eco,5_2_route,roseslug_trk_routed,$(TOP_SPLIT)))
$(eval $(call top_eco_round,5_3_eco,5_2_route,roseslug_trk_routed,ECO_BUFFER_WEAK=1 ECO_SETUP_MARGIN=0.05 $(TOP_SPLIT) \
  ECO_SLOW_SLEW=1.0 ECO_PARTITION_INPUT_BUFFER=sg13g2_buf_8 ECO_PORT_WINDOW=$(TOP_DIR)/reports/5_3_eco_port_window.txt \
  ECO_CLOCK_DELAY='clkbuf_regs_0_core_clk/A 0.6 $(TOP_GATE_DELAYS) $(TOP_SRAM_DELAYS) $(TOP_RING_DELAYS) $(TOP_MEAS_CLOCK) 0.1' \
  ECO_PIN_DELAY='scan_lockup_1/GATE_N sg13g2_dlygate4sd3_1 scan_lockup_1/D sg13g2_dlygate4sd3_1' \
  ECO_PAD_DELAY='$(TOP_RESET_DELAYS)' ECO_LANE_DELAY='$(foreach bit,4 5 6 7,l1_data[$(bit)])'))

# The second round reads the shift-mode constraints and repairs hold alone.
# The reset pins' removal misses at their synchronizers come first: each
# failing pin gets its own delay cells, so that the hold repair does not put
# its delay on a reset pin's shared net. With the repair alone, core_rst_n's
# removal miss of 1.02 ns (slow) took three delay cells on that net, and its
# functional path into the L2 capture's reset, which shares it, then missed
# its 7.299 ns bound by 1.008 ns (first try of this run's rounds).
$(eval $(call top_shift_hold_misses,5_3_eco,roseslug_trk_eco))
$(eval $(call top_shift_round,5_4_eco,5_3_eco,roseslug_trk_eco, \
  ECO_SHIFT_HOLD=$(BUILD)/signoff/roseslug_trk_eco/shift_hold_misses.rpt ECO_SHIFT_HOLD_PATHS=100000, \
  $(BUILD)/signoff/roseslug_trk_eco/shift_hold_misses.rpt))

# After the shift round sign-off's slack check fails on the reset pins'
# functional bound: core_rst_n's paths into the L1 and L2 captures' reset
# synchronizers and the P_INIT reset miss their 7.299 ns by up to 1.417 ns
# (slow), behind the tree stage's five delay cells after the pad, two hold
# cells of this round on the same net and the delay cells at the
# synchronizers' reset pins that their shift-mode removal needs. The
# estimator memory's read registers miss setup into the estimator by up to
# 0.148 ns, which a setup round with more margin, started and stopped for
# time, was to size. No round here mends the reset yet: in shift mode
# the pin drives the top's register resets through the test-mode bypass,
# which need the delay cells on its shared net, and the synchronizers sit
# behind them; on the L1 capture's synchronizer the shift-mode removal and
# the functional bound left a window of 0.3 ns (runs/sixteenth_pass.rst).

# The third round (5_5_eco) reads the functional constraints again. On
# 5_4_eco, in sessions with one corner and sign-off's parasitics, core_rst_n
# passed two delay cells of the shift round's hold repair after its pad
# (1.27 ns, slow) and, into the L1 capture's read-reset synchronizer, two
# more at each of its flops' reset pins; those served l1_rst_n's shift-mode
# removal behind the nand2 that both pins share (+0.313 ns there, fast). Its
# removal had 0.792 ns to spare at its worst endpoint (fast) and 1.499 ns
# (slow), so the two cells after the pad (0.487 ns fast, 1.144 ns slow) come
# out, one cell at each of the synchronizer's flops comes out, and two go
# on the gate's l1_rst_n input instead, where they delay l1_rst_n alone. The
# remaining misses of the functional bound, at the P_INIT, core and L2
# synchronizers and at the bypass gates' inputs, were 1.27 ns or less. In
# the same sessions with these edits (new nets without parasitics) the
# functional bound had 0.340 ns to spare (slow) and shift-mode removal
# 0.310 ns on core_rst_n (fast); with one cell on the gate's input l1_rst_n
# missed removal by 0.018 ns (fast).
# est_read_q[33] and est_read_q[37], sg13g2_sdfrbpq_2 with no stronger size,
# each drove 307 fF at a 0.98 ns slew and took 0.97 ns of paths into the
# estimator that missed by up to 0.148 ns: each gets a sg13g2_buf_8 beside
# its output. The electrical misses come from sign-off's reports of
# 5_4_eco (fanout3874 drove 321.6 fF against 300).
# Sign-off's slew and load reports of a round's source, from the slack check
# that wrote its parasitics. Argument: sign-off's out folder.
top_drv_reports = $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C typ_1p20V_25C,\
  $(foreach report,max_slew max_capacitance,$(BUILD)/signoff/$(1)/timing/$(mode)/$(corner)/$(report).rpt)))
define top_drv_rule
$(call top_drv_reports,$(1)): $(BUILD)/signoff/$(1)/parasitics/slow_1p08V_125C.spef
	test -s $$@
endef
$(eval $(call top_drv_rule,roseslug_trk_eco2))
TOP_DRV_REPORTS := $(call top_drv_reports,roseslug_trk_eco2)
TOP_REMOVED := hold6186 hold6187 eco_5_4_hold_46152 eco_5_4_hold_66154
TOP_EST_READ := $(foreach bit,33 37,u_core.u_frame_unit.est_read_q[$(bit)]$$$$_DFF_P_/Q sg13g2_buf_8)
$(eval $(call top_eco_round,5_5_eco,5_4_eco,roseslug_trk_eco2,ECO_SETUP_MARGIN=0.05 ECO_SLOW_SLEW=1.0 ECO_BUFFER_WEAK=1 \
  ECO_DRV_REPORTS='$(TOP_DRV_REPORTS)' ECO_REMOVE_BUFFERS='$(TOP_REMOVED)' \
  ECO_PIN_DELAY='$(foreach cell,1 2,_22800_/B sg13g2_dlygate4sd3_1)' ECO_DRIVER_BUFFER='$(TOP_EST_READ)'))
$(TOP_DIR)/5_5_eco.odb: $(TOP_DRV_REPORTS)


# After the third round sign-off's slack check (both modes, one corner a
# session) left three misses. The nets that the round rerouted changed more
# than its sessions foresaw: core_rst_n's shared net, rerouted because a gate
# on it changed, now reaches the test-mode bypass mux of the synchronized core
# reset (_22647_) 0.50 ns sooner (fast), and the registers behind the mux
# missed shift-mode removal by up to 0.001 ns, with 40 more within 0.2 ns.
# l1_rst_n's two new delay cells before the shared nand2 took 1.16 and
# 0.63 ns (slow), the first with the 404 fF wire from the pad's drive
# buffer, and its functional bound missed by 0.028 ns at the L1 capture's
# read-reset synchronizer, where its shift-mode removal had 0.53 ns (fast).
# est_read_q[48] drove 302 fF against 300. The fourth round (5_6_eco) puts
# a delay cell at each of the three loads of the bypass mux's output, which
# leaves the mux and core_rst_n's net as they are (the functional bound
# through the mux's input had 2.27 ns to spare), and the second delay cell
# before the nand2 takes sg13g2_dlygate4sd1_1, 0.23 ns instead of 0.63 ns
# (slow); neither change reroutes a net of the nand2.
$(eval $(call top_drv_rule,roseslug_trk_eco3))
TOP_MUX_LOADS := load_slew3738/A fanout3669/A fanout3662/A
$(eval $(call top_eco_round,5_6_eco,5_5_eco,roseslug_trk_eco3,ECO_SETUP_MARGIN=0.05 ECO_SLOW_SLEW=1.0 ECO_BUFFER_WEAK=1 \
  ECO_DRV_REPORTS='$(call top_drv_reports,roseslug_trk_eco3)' \
  ECO_PIN_DELAY='$(foreach pin,$(TOP_MUX_LOADS),$(pin) sg13g2_dlygate4sd3_1)' \
  ECO_DELAY_RESIZE='eco_5_5_delay_06192/X sg13g2_dlygate4sd1_1'))
$(TOP_DIR)/5_6_eco.odb: $(call top_drv_reports,roseslug_trk_eco3)


# After the fourth round sign-off's slack check passed in both modes at every
# corner (setup +0.014 ns past the lockup latch's borrowed time, shift-mode
# removal +0.010 ns, hold +0.051 ns), and its electrical check failed on two
# register outputs whose nets the round had rerouted or loaded:
# partial_rows[1][6] (sg13g2_sdfrbpq_1, 397 fF against 300, a scan link into
# u_cluster2) and bias_data[14] (sg13g2_sdfrbpq_2, 646 fF against 600). Their
# paths had 2.42 and 3.59 ns of setup to spare. The fifth round (5_7_eco)
# reads those reports alone: the first takes the next size and the second a
# buffer beside it, and no repair runs, so that no other cell changes.
$(eval $(call top_drv_rule,roseslug_trk_eco4))
$(eval $(call top_eco_round,5_7_eco,5_6_eco,roseslug_trk_eco4,ECO_NO_REPAIR=1 ECO_BUFFER_WEAK=1 \
  ECO_DRV_REPORTS='$(call top_drv_reports,roseslug_trk_eco4)'))
$(TOP_DIR)/5_7_eco.odb: $(call top_drv_reports,roseslug_trk_eco4)


# Flat timing on 5_7_eco (both levels with sign-off's parasitics, slow) missed
# where sign-off, which times the partitions by their views, passed:
# - the synchronized core reset's recovery into u_cluster2's registers and a
#   clock gate's enable there, by up to 0.414 ns (271 endpoints within
#   0.1 ns): the fourth round's delay cell at load_slew3738/A (0.745 ns) lies
#   on that branch, whose shift-mode removal had needed none (+0.068 ns at
#   its worst, fast);
# - sample_l1_valid into the epoch timer's l1_count, by 0.133 ns: the register
#   drove 0.73 pF at a 2.3 ns slew, since the views give the partitions' input
#   pins their cell's capacitance alone. In the same session eleven more
#   registers that drive partition inputs were over their slew or load limit
#   (bias_data[1] 1.33 pF at a 4.16 ns slew), while their paths had 2.0 to
#   4.7 ns of setup to spare in sign-off.
# The sixth round (5_8_eco) takes that delay cell out and puts a buffer
# beside each of the twelve registers, which drives the register's net; no
# repair runs.
TOP_FLAT_DRIVERS := \
  u_core.u_frame_unit.u_bias_writer.bias_data[0]$$$$_DFFE_PN0P_/Q sg13g2_buf_16 \
  u_core.u_frame_unit.u_bias_writer.bias_data[1]$$$$_DFFE_PN0P_/Q sg13g2_buf_16 \
  u_core.u_frame_unit.u_bias_writer.bias_data[24]$$$$_DFFE_PN0P_/Q sg13g2_buf_8 \
  u_core.u_frame_unit.u_bias_writer.bias_data[29]$$$$_DFFE_PN0P_/Q sg13g2_buf_8 \
  $(foreach bit,0 1 2 3 4 7,u_core.sample_l2_data[$(bit)]$$$$_DFF_PN0_/Q sg13g2_buf_16) \
  u_core.sample_l1_valid$$$$_DFF_PN0_/Q sg13g2_buf_8 \
  u_core.u_frame_unit.u_intake.result_ready_1$$$$_DFF_PN0_/Q sg13g2_buf_8
$(eval $(call top_drv_rule,roseslug_trk_eco5))
$(eval $(call top_eco_round,5_8_eco,5_7_eco,roseslug_trk_eco5,ECO_NO_REPAIR=1 \
  ECO_DRV_REPORTS='$(call top_drv_reports,roseslug_trk_eco5)' \
  ECO_REMOVE_BUFFERS=eco_5_6_delay_06198 ECO_DRIVER_BUFFER='$(TOP_FLAT_DRIVERS)'))
$(TOP_DIR)/5_8_eco.odb: $(call top_drv_reports,roseslug_trk_eco5)


# Sign-off's slack and electrical checks passed on 5_8_eco. Flat timing
# (func, slow) missed by up to 0.445 ns from u_cluster3's result_valid into
# the result intake's high_data: the partition's output buffer drove 0.73 pF
# to the intake's first gate, an sg13g2_inv_1 that took 1.49 ns at the far
# end of the wire. A flat slew and load report listed five top drivers whose
# nets reach a partition input or a top gate over the 2.51 ns slew limit
# (worst 3.17 ns at u_cluster2's input buffer, behind max_cap4317) and
# bias_data[30] at its 0.60 pF limit. The seventh round (5_9_eco) puts a
# sg13g2_buf_16 beside u_cluster3's result_valid pin and a buffer beside
# bias_data[30], takes the five drivers to their next size, and runs no
# repair.
TOP_FLAT_DRIVERS_2 := u_core.u_cluster3/result_valid sg13g2_buf_16 \
  u_core.u_frame_unit.u_bias_writer.bias_data[30]$$$$_DFFE_PN0P_/Q sg13g2_buf_8
$(eval $(call top_drv_rule,roseslug_trk_eco6))
$(eval $(call top_eco_round,5_9_eco,5_8_eco,roseslug_trk_eco6,ECO_NO_REPAIR=1 \
  ECO_DRV_REPORTS='$(call top_drv_reports,roseslug_trk_eco6)' ECO_DRIVER_BUFFER='$(TOP_FLAT_DRIVERS_2)' \
  ECO_UPSIZE='_29914_ wire4248 eco_5_7_buffer_06203 wire4326 max_cap4317'))
$(TOP_DIR)/5_9_eco.odb: $(call top_drv_reports,roseslug_trk_eco6)

# A stricter form of the kit's antenna deck, which counts the metal inside the
# partitions and a diode only from the metal that joins it, reported 18 nets
# over the limit of 200 in top-mends-3's GDS, up to 1279 on Metal4 on the
# partitions' result outputs into the frame unit. check_antennas passed them,
# since the partitions' abstract has no antenna values. The eighth round
# (5_10_eco) puts a diode beside every input pin of the partitions and the
# SRAMs and beside every gate that a partition output drives, and runs no
# repair.
$(eval $(call top_drv_rule,roseslug_trk_eco7))
$(eval $(call top_eco_round,5_10_eco,5_9_eco,roseslug_trk_eco7,ECO_NO_REPAIR=1 \
  ECO_DRV_REPORTS='$(call top_drv_reports,roseslug_trk_eco7)' ECO_DIODES='trk_cluster RM_IHPSG13_*'))
$(TOP_DIR)/5_10_eco.odb: $(call top_drv_reports,roseslug_trk_eco7)

# Sign-off's checks on 5_10_eco missed where the rerouted nets changed:
# shift-mode removal from core_rst_n at the P_INIT and core reset
# synchronizers and the P_INIT registers, by up to 0.077 ns (fast), where the
# functional bound at those synchronizers had 1.30 ns or more (slow); setup
# from est_read_q[27] into the intake's low_data[23] by 0.017 ns behind
# fanout3333, a sg13g2_buf_2 driving 159 fF at a 0.51 ns slew; three gates
# over the 2.51 ns slew limit and two fanout buffers over 300 fF. The ninth
# round (5_11_eco) delays each shift-mode miss at its pin, takes fanout3333
# and the electrical misses' drivers to their next size, and runs no repair.
$(eval $(call top_drv_rule,roseslug_trk_eco8))
$(eval $(call top_shift_hold_misses,5_10_eco,roseslug_trk_eco8))
$(eval $(call top_eco_round,5_11_eco,5_10_eco,roseslug_trk_eco8,ECO_NO_REPAIR=1 ECO_BUFFER_WEAK=1 \
  ECO_DRV_REPORTS='$(call top_drv_reports,roseslug_trk_eco8)' ECO_UPSIZE=fanout3333 \
  ECO_SHIFT_HOLD=$(BUILD)/signoff/roseslug_trk_eco8/shift_hold_misses.rpt ECO_SHIFT_HOLD_PATHS=100000))
$(TOP_DIR)/5_11_eco.odb: $(call top_drv_reports,roseslug_trk_eco8) $(BUILD)/signoff/roseslug_trk_eco8/shift_hold_misses.rpt

# Sign-off's checks on 5_11_eco left one hold miss, 0.007 ns (fast) from
# scan_in[7] at block_sum_one[3][8]'s scan input, 0.028 ns worse than on
# 5_10_eco, and product[25] driving 301 fF against 300. The tenth round
# (5_12_eco) puts a sg13g2_dlygate4sd1_1 at that scan input, takes the
# register to its next size, and runs no repair.
TOP_SCAN_DELAY := u_core.u_frame_unit.u_estimator.u_multiplier.block_sum_one[3][8]$$$$_DFFE_PP_/SCD sg13g2_dlygate4sd1_1
$(eval $(call top_drv_rule,roseslug_trk_eco9))
$(eval $(call top_eco_round,5_12_eco,5_11_eco,roseslug_trk_eco9,ECO_NO_REPAIR=1 ECO_BUFFER_WEAK=1 \
  ECO_DRV_REPORTS='$(call top_drv_reports,roseslug_trk_eco9)' ECO_PIN_DELAY='$(TOP_SCAN_DELAY)'))
$(TOP_DIR)/5_12_eco.odb: $(call top_drv_reports,roseslug_trk_eco9)

TOP_LAST_ROUND := 5_12_eco

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/$(TOP_LAST_ROUND).odb $(CLUSTER_DIR)/final.gds
	$(TOP_FINAL_FLOW) do-6_report do-gds

$(TOP_DIR)/reports/6_final.png: flow/top/image.tcl $(TOP_DIR)/6_final.gds
	IMAGE_STAGE=6_final RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash $< > $(TOP_DIR)/logs/6_final_image.log 2>&1
