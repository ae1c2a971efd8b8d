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

$(TOP_DIR)/4_1_cts.odb: flow/common/cts.tcl flow/common/clock_gates.tcl flow/top/cts_finish.tcl flow/top/pad_inputs.tcl \
  $(TOP_DIR)/3_4_stitch.odb $(TOP_INPUTS)
	$(call top_stage,$<,4_1_cts)

$(TOP_DIR)/4_cts.odb: flow/top/shift_hold.tcl flow/top/pad_inputs.tcl flow/common/stage.tcl $(TOP_DIR)/4_1_cts.odb $(TOP_SHIFT_SDC)
	$(call orfs_level,top,$(TOP_DIR)) SDC_FILE=$(TOP_SHIFT_SDC) CLUSTER_VIEWS=$(CLUSTER_VIEWS) \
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

# The first round sizes for setup, buffers for hold, re-centres the
# measurement port's window, splits the slow drivers on failing paths and
# takes the weak buffers on the way into the partitions' inputs. The views
# give an input pin 0.016 pF where the partition's wire to its input buffer
# adds up to 0.17 pF, so flat timing once found the core reset into the
# partitions' clock gates 2.2 ns short behind two sg13g2_buf_1 (top-eco-9).
$(eval $(call top_window,5_3_eco,5_2_route,roseslug_trk_routed))
$(eval $(call top_eco_round,5_3_eco,5_2_route,roseslug_trk_routed,ECO_BUFFER_WEAK=1 ECO_SETUP_MARGIN=0.05 \
  ECO_SLOW_SLEW=1.0 ECO_PARTITION_INPUT_BUFFER=sg13g2_buf_8 ECO_PORT_WINDOW=$(TOP_DIR)/reports/5_3_eco_port_window.txt))

# The second round reads the shift-mode constraints and repairs hold alone.
$(eval $(call top_shift_round,5_4_eco,5_3_eco,roseslug_trk_eco))

# The third round repeats the first's repairs on the second's database. A
# hold delay cell behind the bias writer's est_request register took 0.68 ns
# of the worst setup path (-0.568 ns into the estimator's select_a[2]), and
# takes the shortest delay cell (eco.tcl tells why).
TOP_REQUEST := u_core.u_frame_unit.u_bias_writer.est_request$$$$_DFF_PN0_/Q
$(eval $(call top_window,5_5_eco,5_4_eco,roseslug_trk_eco2))
$(eval $(call top_eco_round,5_5_eco,5_4_eco,roseslug_trk_eco2,ECO_BUFFER_WEAK=1 ECO_SETUP_MARGIN=0.05 \
  ECO_SLOW_SLEW=1.0 ECO_PORT_WINDOW=$(TOP_DIR)/reports/5_5_eco_port_window.txt \
  ECO_DELAY_RESIZE='$(TOP_REQUEST) sg13g2_dlygate4sd1_1'))

# The fourth sizes the last four setup misses, up to 0.033 ns, in the
# intake's subtraction and ready logic and the estimator's divider load, with
# more margin.
$(eval $(call top_eco_round,5_6_eco,5_5_eco,roseslug_trk_eco3,ECO_SETUP_MARGIN=0.1 ECO_SLOW_SLEW=1.0))

# The fifth splits the drivers over a 0.5 ns slew on the two paths that the
# fourth left short: the read register est_read_q[0] drove 205 fF at 0.55 ns
# into the intake's subtraction (-0.019 ns), and the estimator's select_a[2]
# missed by 0.007 ns (slow, sign-off's slack check on 5_6_eco).
$(eval $(call top_eco_round,5_7_eco,5_6_eco,roseslug_trk_eco4,ECO_SETUP_MARGIN=0.1 ECO_SLOW_SLEW=0.5))

# The sixth sizes the estimator SRAM's read into est_read_q[36], 0.0007 ns
# short after the fifth's buffer at the SRAM's output (slow, sign-off's slack
# check on 5_7_eco), with more margin.
$(eval $(call top_eco_round,5_8_eco,5_7_eco,roseslug_trk_eco5,ECO_SETUP_MARGIN=0.15 ECO_SLOW_SLEW=0.5))

# The seventh gives the ring_out register's clock pin two repeaters. The
# register stands by its pad, 1.24 mm from its leaf buffer, and its clock
# slew read 273 ps against 150 ps (typical, sign-off's clocks check on
# 5_8_eco).
TOP_RING_OUT_CLOCK := u_core.u_ring_node.ring_out$$$$_DFF_PN0_/CLK
$(eval $(call top_eco_round,5_9_eco,5_8_eco,roseslug_trk_eco6,ECO_SETUP_MARGIN=0.15 \
  ECO_CLOCK_REPEATERS='$(TOP_RING_OUT_CLOCK) 2'))

# The eighth lines the top's sinks up with the partitions' registers. The
# views carry the partitions' mean latency without a driving cell on the
# clock port, and the top's tree was balanced on placement estimates, so in
# flat timing (make clock-tree on 5_9_eco, slow) the top's registers stood at
# 4.355 to 4.737 ns from the pad, its SRAMs at 4.579 and 4.750 ns and the
# partitions' registers at 4.888 to 5.288 ns: 0.934 ns of skew. The register
# tree's root is delayed by 0.45 ns, and the SRAMs and the read registers'
# clock gates, which hang on the partitions' branch, by 0.3 ns. The l1_rxclk
# lockup latch, which its own inverter clocks 0.74 ns before the lane's flops,
# gets a delay cell on its clock and its data alike. In flat timing u_cluster3's
# result_valid output drove 0.77 pF into the intake and missed setup by 0.661 ns
# at 17 endpoints, and u_cluster2's at one: each gets a sg13g2_buf_8 beside
# the partition's pin.
TOP_READ_GATES := $(foreach gate,est_read.u_cell est_read.u_cell_clone_1 frame_read.u_cell frame_read.u_cell_clone_1,\
  u_core.u_frame_unit.u_gate_$(gate)/CLK 0.3)
TOP_SRAM_CLOCKS := $(foreach memory,frame estimator,u_core.u_frame_unit.u_$(memory)_memory.u_macro/A_CLK 0.3)
$(eval $(call top_eco_round,5_10_eco,5_9_eco,roseslug_trk_eco7,ECO_SETUP_MARGIN=0.1 \
  ECO_CLOCK_DELAY='clkbuf_regs_0_core_clk/A 0.45 $(TOP_SRAM_CLOCKS) $(TOP_READ_GATES)' \
  ECO_PIN_DELAY='scan_lockup_1/GATE_N sg13g2_dlygate4sd3_1 scan_lockup_1/D sg13g2_dlygate4sd3_1' \
  ECO_DRIVER_BUFFER='u_core.u_cluster3/result_valid sg13g2_buf_8 u_core.u_cluster2/result_valid sg13g2_buf_8'))

# The ninth repairs hold under the shift-mode constraints: the later register
# tree left the reset synchronizers short of removal by up to 0.124 ns at
# seven endpoints (slow, sign-off's slack check on 5_10_eco).
$(eval $(call top_shift_round,5_11_eco,5_10_eco,roseslug_trk_eco8))

# The tenth answers make checks on 5_11_eco. Flat shift-mode hold inside the
# partitions, from the ring node's ring_clk registers into the slot table,
# the dump memory and the register map, missed by up to 0.145 ns (fast) at
# about 100 endpoints, since core_clk reaches the partitions' pins later than
# the tree stage's estimate: each partition's ring_clk pin is delayed by
# 0.3 ns more (slow). Seven l1 lane pins rose at their flops 0.95 to 1.16 ns
# ahead of the lane clock against 1.0 ns (slow), and get a delay cell after
# the pad. The buffer beside u_cluster3's result_valid, which drove 0.56 pF
# while flat setup still missed by 0.213 ns, takes sg13g2_buf_16.
TOP_RING_CLOCKS := $(foreach index,0 1 2 3,u_core.u_cluster$(index)/ring_clk 0.3)
$(eval $(call top_eco_round,5_12_eco,5_11_eco,roseslug_trk_eco9,ECO_SETUP_MARGIN=0.15 \
  ECO_CLOCK_DELAY='$(TOP_RING_CLOCKS)' \
  ECO_LANE_DELAY='$(foreach bit,0 1 2 3 4 5 6,l1_data[$(bit)])' \
  ECO_BUFFER_RESIZE='u_core.u_cluster3/result_valid sg13g2_buf_16'))

# The eleventh answers flat timing on 5_12_eco (make checks, top-balance-1).
# Functional setup missed by up to 0.080 ns (slow) at eight of the intake's
# high_data registers, all behind _28651_, a sg13g2_nor2_2 that drove 0.118 pF
# at a 0.924 ns slew (0.849 ns), and by 0.054 ns at low_data[2] behind
# _28848_, a sg13g2_a21oi_2 at 0.656 ns into 0.098 pF: each gets a
# sg13g2_buf_8 beside its output. Recovery missed by up to 0.068 ns (slow)
# at six of u_cluster2's registers behind _22183_, the core reset's test-mode
# gate (sg13g2_a21o_2), which drove 0.307 pF at 0.980 ns: it gets a
# sg13g2_buf_16, and the removal paths on that net had 0.31 ns or more (fast).
# Shift-mode hold from the ring node's ring_clk registers into the register
# map and the dump memory missed by up to 0.031 ns (fast) in u_cluster0 and
# u_cluster3 and stood within 0.01 ns at a dozen more endpoints: each
# partition's ring_clk pin is delayed by about 0.2 ns more (slow). The
# core_clk-to-ring_clk hold paths inside the partitions, which that delay
# shortens, had 0.68 ns or more (shift, fast).
TOP_RING_CLOCKS_2 := $(foreach index,0 1 2 3,u_core.u_cluster$(index)/ring_clk 0.2)
$(eval $(call top_eco_round,5_13_eco,5_12_eco,roseslug_trk_eco10,ECO_SETUP_MARGIN=0.15 \
  ECO_CLOCK_DELAY='$(TOP_RING_CLOCKS_2)' \
  ECO_DRIVER_BUFFER='_28651_/Y sg13g2_buf_8 _28848_/Y sg13g2_buf_8 _22183_/X sg13g2_buf_16'))

TOP_LAST_ROUND := 5_13_eco

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/$(TOP_LAST_ROUND).odb $(CLUSTER_DIR)/final.gds
	$(TOP_FLOW) do-6_report do-gds

$(TOP_DIR)/reports/6_final.png: flow/top/image.tcl $(TOP_DIR)/6_final.gds
	IMAGE_STAGE=6_final RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash $< > $(TOP_DIR)/logs/6_final_image.log 2>&1
