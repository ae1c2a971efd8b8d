# TOP LEVEL
# The partitions are hard macros here: synthesis reads their RTL for the ports
# only, and every stage reads the views that the partition flow wrote.
TOP_DIR := $(BUILD)/roseslug_trk
TOP_SDC ?= $(CURDIR)/constraints/roseslug_trk_func.sdc
CLUSTER_VIEWS ?= $(CLUSTER_DIR)/views
TOP_RTL := $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/cluster/*.sv))
CLUSTER_VIEW_FILES := $(CLUSTER_VIEWS)/trk_cluster.lef $(CLUSTER_VIEWS)/trk_cluster_latency.txt \
  $(foreach corner,slow typ fast,$(CLUSTER_VIEWS)/trk_cluster_$(corner).lib)
TOP_FLOW = $(call orfs_level,top,$(TOP_DIR)) SDC_FILE=$(TOP_SDC) CLUSTER_VIEWS=$(CLUSTER_VIEWS)
TOP_INPUTS := flow/top/config.mk flow/common/stage.tcl $(TOP_SDC) $(CLUSTER_VIEW_FILES)
top_stage = $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: synth-top floorplan-top scan-top pdn-top place-top clean-top
synth-top: $(TOP_DIR)/1_synth.odb
floorplan-top: $(TOP_DIR)/2_1_floorplan.odb
scan-top: $(TOP_DIR)/2_2_scan.odb
pdn-top: $(TOP_DIR)/2_3_pdn.odb
place-top: $(TOP_DIR)/3_place.odb $(TOP_DIR)/reports/3_place.png

$(TOP_DIR)/1_synth.odb: $(TOP_RTL) flow/top/config.mk flow/top/synth_canonicalize.tcl $(CLUSTER_VIEW_FILES)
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

$(TOP_DIR)/4_1_cts.odb: flow/common/cts.tcl flow/common/clock_gates.tcl $(TOP_DIR)/3_4_stitch.odb $(TOP_INPUTS)
	$(call top_stage,$<,4_1_cts)

$(TOP_DIR)/4_cts.odb: flow/common/shift_hold.tcl $(TOP_DIR)/4_1_cts.odb $(TOP_SHIFT_SDC)
	$(call orfs_level,top,$(TOP_DIR)) SDC_FILE=$(TOP_SHIFT_SDC) CLUSTER_VIEWS=$(CLUSTER_VIEWS) \
	  run RUN_SCRIPT=$(CURDIR)/$< RUN_LOG_NAME_STEM=4_2_shift

$(TOP_DIR)/5_1_grt.odb: flow/common/route.tcl $(TOP_DIR)/4_cts.odb $(TOP_INPUTS)
	$(call top_stage,$<,5_1_grt)

$(TOP_DIR)/5_2_route.odb: flow/common/detail.tcl $(TOP_DIR)/5_1_grt.odb $(TOP_INPUTS)
	$(call top_stage,$<,5_2_route)

# ECO ROUNDS
# As in the partition, each round reads sign-off's parasitics of its source
# database, sizes for setup, buffers for hold and reroutes the nets it touched.
# Arguments: the round's stage, its source stage, sign-off's out folder and
# the round's own settings. A shift round reads the shift-mode constraints
# and repairs hold alone.
define top_parasitics
$(BUILD)/signoff/$(2)/parasitics/slow_1p08V_125C.spef: $(TOP_DIR)/$(1).odb
	$(TOP_FLOW) do-6_report
	-signoff run signoff/roseslug_trk.toml --only slack --out $(BUILD)/signoff/$(2)
	test -s $(BUILD)/signoff/$(2)/parasitics/slow_1p08V_125C.spef
	test -s $(BUILD)/signoff/$(2)/parasitics/fast_1p32V_m40C.spef
endef

define top_eco_round
$(call top_parasitics,$(2),$(3))

$(TOP_DIR)/$(1).odb: flow/common/eco.tcl $(BUILD)/signoff/$(3)/parasitics/slow_1p08V_125C.spef
	ECO_SOURCE=$(2) ECO_STAGE=$(1) ECO_SPEF_DIR=$(BUILD)/signoff/$(3)/parasitics $(4) $$(call top_stage,$$<,$(1))
endef

define top_shift_round
$(call top_parasitics,$(2),$(3))

$(TOP_DIR)/$(1).odb: flow/common/eco.tcl $(BUILD)/signoff/$(3)/parasitics/slow_1p08V_125C.spef $(TOP_SHIFT_SDC)
	ECO_SOURCE=$(2) ECO_STAGE=$(1) ECO_SPEF_DIR=$(BUILD)/signoff/$(3)/parasitics ECO_HOLD_ONLY=1 \
	  $$(call orfs_level,top,$(TOP_DIR)) SDC_FILE=$(TOP_SHIFT_SDC) CLUSTER_VIEWS=$(CLUSTER_VIEWS) \
	  run RUN_SCRIPT=$(CURDIR)/$$< RUN_LOG_NAME_STEM=$(1)
endef

# Launch buffers of the measurement port are counted first, in a session with
# the slow corner alone. Arguments: the round's stage, its source stage and
# sign-off's out folder.
define top_window
$(TOP_DIR)/reports/$(1)_port_window.txt: flow/common/port_window.tcl flow/common/stage.tcl $(BUILD)/signoff/$(3)/parasitics/slow_1p08V_125C.spef
	ECO_SOURCE=$(2) ECO_STAGE=$(1) ECO_SPEF_DIR=$(BUILD)/signoff/$(3)/parasitics \
	  ECO_CENTER_PORTS='meas_data[*] meas_frame' $(TOP_FLOW) CORNERS=slow \
	  run RUN_SCRIPT=$(CURDIR)/$$< RUN_LOG_NAME_STEM=$(1)_window
	test -s $$@

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/reports/$(1)_port_window.txt
endef

# The first round also skews the SRAMs' clocks and the measurement port's
# launch, and splits the slow drivers on failing paths (eco.tcl tells why).
$(eval $(call top_window,5_3_eco,5_2_route,roseslug_trk_routed))
$(eval $(call top_eco_round,5_3_eco,5_2_route,roseslug_trk_routed,ECO_BUFFER_WEAK=1 ECO_SETUP_MARGIN=0.05 \
  ECO_SLOW_SLEW=1.0 ECO_MACRO_SKEW=1 ECO_PORT_WINDOW=$(TOP_DIR)/reports/5_3_eco_port_window.txt))

# The second round reads the shift-mode constraints and repairs hold alone:
# chains that start in the ring node missed hold by up to 0.70 ns there.
$(eval $(call top_shift_round,5_4_eco,5_3_eco,roseslug_trk_eco))

# The third round repeats the first's repairs on the second's database: a
# 32-bit subtraction in the result intake missed by 0.64 ns and the window's
# launch had moved by up to 0.06 ns (top-eco-1 in runs/fourth_pass.rst).
$(eval $(call top_window,5_5_eco,5_4_eco,roseslug_trk_eco2))
$(eval $(call top_eco_round,5_5_eco,5_4_eco,roseslug_trk_eco2,ECO_BUFFER_WEAK=1 ECO_SETUP_MARGIN=0.05 \
  ECO_SLOW_SLEW=1.0 ECO_PORT_WINDOW=$(TOP_DIR)/reports/5_5_eco_port_window.txt))

# The fourth round moves the launch of the intake's subtraction registers and
# re-centres the window, which a reroute of the kept divider net had moved by
# 0.2 ns (top-eco-3 in runs/fourth_pass.rst). Kept nets now stay in place.
$(eval $(call top_window,5_6_eco,5_5_eco,roseslug_trk_eco3))
TOP_ECO3_TIMING := $(BUILD)/signoff/roseslug_trk_eco3/timing/func/slow_1p08V_125C
$(eval $(call top_eco_round,5_6_eco,5_5_eco,roseslug_trk_eco3,ECO_BUFFER_WEAK=1 ECO_SETUP_MARGIN=0.05 ECO_ENDPOINT_SKEW=1 \
  ECO_PORT_WINDOW=$(TOP_DIR)/reports/5_6_eco_port_window.txt \
  ECO_DRV_REPORTS='$(TOP_ECO3_TIMING)/max_slew.rpt $(TOP_ECO3_TIMING)/max_capacitance.rpt'))

# The fifth round repairs no timing. It delays the two lane pins that missed
# the pad-to-flop match and refills the rows with the wider filler cells,
# which lifts the global Activ density (stage.tcl tells why).
$(eval $(call top_eco_round,5_7_eco,5_6_eco,roseslug_trk_eco5,ECO_NO_REPAIR=1 ECO_LANE_DELAY='l1_data[0] l1_data[1]'))

# The sixth round delays the top's core_clk register tree and its two SRAMs'
# clocks by 1.48 ns, the gap between the partitions' flops (mean 4.82 ns from
# the pad) and the top's (3.34 ns) in flat timing at the slow corner, with
# the partitions of round 5_8_eco (runs/sixth_pass.rst). It then repairs setup
# and hold against the moved port budgets.
TOP_SRAM_CLOCKS := u_core.u_frame_unit.u_frame_memory.u_macro/A_CLK u_core.u_frame_unit.u_estimator_memory.u_macro/A_CLK
$(eval $(call top_eco_round,5_8_eco,5_7_eco,roseslug_trk_eco6,ECO_SETUP_MARGIN=0.05 \
  ECO_CLOCK_DELAY='clkbuf_regs_0_core_clk/A 1.48 $(foreach pin,$(TOP_SRAM_CLOCKS),$(pin) 1.48)'))

# The later register tree left the pins whose delays count from the pads'
# clock edge short of hold: in shift mode the resets missed removal by up to
# 0.49 ns at 74 endpoints and scan_in[4] missed hold by 0.21 ns (fast corner,
# top-eco-7, slack only). The seventh round repairs hold under the shift-mode
# constraints, as the second did.
$(eval $(call top_shift_round,5_9_eco,5_8_eco,roseslug_trk_eco7))

# The eighth sizes the SRAM read path that the sixth left 0.056 ns short
# (estimator SRAM into est_read_q, top-eco-7) and repairs functional hold.
$(eval $(call top_eco_round,5_10_eco,5_9_eco,roseslug_trk_eco8,ECO_SETUP_MARGIN=0.05 ECO_ENDPOINT_SKEW=1))

# The ninth takes the weak buffers on the way into the partitions' inputs.
# The views give an input pin 0.016 pF where the partition's wire to its
# input buffer adds up to 0.17 pF, so flat timing found the core reset into
# the partitions' clock gates 2.2 ns short behind two sg13g2_buf_1 (top-eco-9).
$(eval $(call top_eco_round,5_11_eco,5_10_eco,roseslug_trk_eco9,ECO_PARTITION_INPUT_BUFFER=sg13g2_buf_8 ECO_SETUP_MARGIN=0.05))

# The tenth takes the slew misses that sign-off's check found after the
# ninth (a gate at 2.635 ns against 2.507 ns, an SRAM address pin 0.013 ns
# over) and sizes the last setup miss, 0.004 ns (top-eco-10).
TOP_ECO10_TIMING := $(BUILD)/signoff/roseslug_trk_eco10/timing/func/slow_1p08V_125C
$(eval $(call top_eco_round,5_12_eco,5_11_eco,roseslug_trk_eco10,ECO_BUFFER_WEAK=1 ECO_SETUP_MARGIN=0.05 \
  ECO_DRV_REPORTS='$(TOP_ECO10_TIMING)/max_slew.rpt $(TOP_ECO10_TIMING)/max_capacitance.rpt'))

# The eleventh takes out the eighth round's clock buffers at the reset
# synchronizers (84 cells), which sign-off's latency-free bound on the reset
# pins never needed and which made the pins miss shift-mode removal by up to
# 0.213 ns (fast, top-eco-11), and delays l1_rst_n on its test-mode bypass
# alone. It sizes the last setup miss (0.016 ns, top-eco-11) with more margin.
$(eval $(call top_eco_round,5_13_eco,5_12_eco,roseslug_trk_eco11,ECO_SETUP_MARGIN=0.1 \
  ECO_UNSKEW='u_core.*_reset.stage* u_core.u_ring_node.u_core_ready.stage*' \
  ECO_PIN_DELAY='_22722_/B sg13g2_dlygate4sd3_1'))

# The twelfth clocks the intake register at the end of the last setup path
# one sg13g2_buf_4 later (-0.003 ns, est_read_q[2] into high_data[27] through
# the subtraction's ripple of sg13g2_nand3_1, which has no stronger size;
# top-eco-12), and delays the clock and the data input of the l1_rxclk
# lockup latch alike: its own inverter drove it alone and clocked it 0.73 ns
# (slow) before the lane's flops, the whole of that lane's clock skew (make
# clock-tree). The latch is named by its own clock pin. The recorded round
# named the input of that inverter, a copy that the tree builder had named
# _25478__5085; in a top rebuilt from the committed files that name belongs
# to the inverter of u_read_ptr_sync.stage1[3], whose clock the round then
# delayed by 0.64 ns, so that l1_rxclk's flat skew read 1.370 ns and the
# scan link into that flop missed hold by 0.122 ns (top-rebuild-2).
TOP_INTAKE_CLOCK := u_core.u_frame_unit.u_intake.high_data[27]$$$$_DFFE_PP_/CLK
$(eval $(call top_eco_round,5_14_eco,5_13_eco,roseslug_trk_eco12,ECO_NO_REPAIR=1 \
  ECO_PIN_DELAY='$(TOP_INTAKE_CLOCK) sg13g2_buf_4 scan_lockup_1/GATE_N sg13g2_dlygate4sd3_1 scan_lockup_1/D sg13g2_dlygate4sd3_1'))

# The thirteenth balances ring_clk against core_clk at the partitions. Each
# partition's sign-off has both clocks reach its ports at once, and its
# shift-mode hold from the ring node into the register map and the SRAMs'
# port B had 0.014 ns to spare. At the top, core_clk reached the partitions'
# trees up to 0.17 ns after ring_clk (fast), and flat timing missed that hold
# by up to 0.160 ns at 56 endpoints (top-eco-13). Each partition's ring_clk
# pin gets sg13g2_buf_8 cells until it has moved by 0.45 ns at the slow
# corner, and its scan_in[0], the chain that starts on ring_clk, a delay cell,
# so that the scan link into it keeps its hold.
TOP_RING_CLOCKS := $(foreach index,0 1 2 3,u_core.u_cluster$(index)/ring_clk 0.45)
TOP_RING_SCAN := $(foreach index,0 1 2 3,u_core.u_cluster$(index)/scan_in[0] sg13g2_dlygate4sd3_1)
$(eval $(call top_eco_round,5_15_eco,5_14_eco,roseslug_trk_eco13,ECO_NO_REPAIR=1 \
  ECO_CLOCK_DELAY='$(TOP_RING_CLOCKS)' ECO_PIN_DELAY='$(TOP_RING_SCAN)'))

# The fourteenth repairs what the rebuilt top left after the thirteenth
# (sign-off's slack check on 5_15_eco and flat timing, paths read with one
# corner loaded; runs/ninth_pass.rst). The intake's 32-bit subtraction ends
# in a ripple of sg13g2_nand3_1, which has no stronger size, and with the read
# of the estimator SRAM it missed setup by up to 0.060 ns (slow) at three
# endpoints, with 0.13 to 0.27 ns of hold at their inputs (fast): six of its
# registers are each clocked one sg13g2_buf_4 later (0.11 ns slow, 0.055 ns
# fast). The scan link from scan_in[4] into the estimator's divisor[2] missed
# hold by 0.072 ns (fast) with 2.2 ns of setup: a delay cell goes in at the
# scan input. The lane 1 capture's reset synchronizers missed shift-mode
# removal by 0.012 ns (fast) with 0.72 ns left on their functional max delay
# (slow): their reset gate's input gets sg13g2_dlygate4sd1_1. In flat timing
# u_cluster0's result_ready input hangs 0.30 pF of the partition's own wire
# on the top's buffer, which the view gives as 0.016 pF, and the intake's
# low_data[4] missed setup there by 0.116 ns (slow): a sg13g2_buf_8 beside the
# pin takes that load.
TOP_LATE_CLOCKS := $(foreach flop,u_intake.high_data[26] u_intake.high_data[29] u_intake.high_data[31] \
  u_intake.low_data[29] u_intake.low_data[31] est_read_q[24],u_core.u_frame_unit.$(flop)$$$$_DFFE_PP_/CLK sg13g2_buf_4)
$(eval $(call top_eco_round,5_16_eco,5_15_eco,roseslug_trk_eco14,ECO_NO_REPAIR=1 \
  ECO_PIN_DELAY='$(TOP_LATE_CLOCKS) u_core.u_frame_unit.u_estimator.divisor[2]$$$$_DFFE_PP_/SCD sg13g2_dlygate4sd3_1 \
  _22707_/A sg13g2_dlygate4sd1_1 u_core.u_cluster0/result_ready sg13g2_buf_8'))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/5_16_eco.odb $(CLUSTER_DIR)/final.gds
	$(TOP_FLOW) do-6_report do-gds

$(TOP_DIR)/reports/6_final.png: flow/top/image.tcl $(TOP_DIR)/6_final.gds
	IMAGE_STAGE=6_final RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash $< > $(TOP_DIR)/logs/6_final_image.log 2>&1
