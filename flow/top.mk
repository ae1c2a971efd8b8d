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

$(TOP_DIR)/$(1).odb: flow/common/eco.tcl $(BUILD)/signoff/$(3)/parasitics/slow_1p08V_125C.spef $(TOP_SHIFT_SDC)
	ECO_SOURCE=$(2) ECO_STAGE=$(1) ECO_SPEF_DIR=$(BUILD)/signoff/$(3)/parasitics ECO_HOLD_ONLY=1 $(TOP_ECO_ANTENNAS) \
	  $$(call top_level,$(CLUSTER_VIEWS)) SDC_FILE=$(TOP_SHIFT_SDC) \
	  run RUN_SCRIPT=$(CURDIR)/$$< RUN_LOG_NAME_STEM=$(1)
endef

# Launch buffers of the measurement port are counted first, in a session with
# the slow corner alone. Arguments: the round's stage, its source stage and
# sign-off's out folder.
define top_window
$(TOP_DIR)/reports/$(1)_port_window.txt: flow/common/port_window.tcl flow/common/stage.tcl $(BUILD)/signoff/$(3)/parasitics/slow_1p08V_125C.spef
	ECO_SOURCE=$(2) ECO_STAGE=$(1) ECO_SPEF_DIR=$(BUILD)/signoff/$(3)/parasitics \
	  ECO_CENTER_PORTS='meas_data[*] meas_frame' $(TOP_FINAL_FLOW) CORNERS=slow \
	  run RUN_SCRIPT=$(CURDIR)/$$< RUN_LOG_NAME_STEM=$(1)_window
	test -s $$@

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/reports/$(1)_port_window.txt
endef

# The rounds below were derived on the top rebuilt on the shared-datapath
# partition (cluster-shared-1), from sign-off's slack check and the flat
# checks (make flat-timing clock-tree lane-skew) on each round's source. The
# rounds of the old RTL's top, which named instances of its netlist, are told
# in runs/eleventh_pass.rst and runs/twelfth_pass.rst.
#
# The first round sizes for setup, buffers for hold, re-centres the
# measurement port's window, splits the slow drivers on failing paths and
# takes the weak buffers on the way into the partitions' inputs. The views
# give an input pin 0.016 pF where the partition's wire to its input buffer
# adds up to 0.17 pF, which flat timing once found 2.2 ns short behind two
# sg13g2_buf_1 (top-eco-9).
#
# It also lines the clock trees up, as measured in flat timing on 5_2_route
# (slow corner, from the core_clk pad):
# - the partitions' registers stood at 4.58 to 4.85 ns in u_cluster0 and
#   u_cluster3 and at 4.78 to 5.11 ns in u_cluster1 and u_cluster2, whose
#   clock pins the top's tree reaches 0.27 and 0.33 ns later; the top's
#   registers stood at 4.23 to 4.46 ns, the estimator's read registers at
#   4.46 ns, the frame memory's read registers at 4.12 ns (behind the gate's
#   clone) and 4.48 ns, and the SRAMs at 4.38 (frame) and 4.46 ns: 0.99 ns of
#   skew against 0.7. u_cluster0 and u_cluster3 take 0.2 ns on their clock
#   pins, the top's register tree 0.35 ns at its root, the SRAMs and read
#   gates what brings them to about 4.75 ns.
# - in shift mode every partition missed hold from its ring node's ring_clk
#   registers into the slot table and the dump memory, by 0.080 to 0.129 ns
#   (fast), at about 40 endpoints each: each ring_clk pin is delayed by what
#   that needs with 0.05 ns to spare, over the core_clk delay above.
# - the l1_rxclk lockup latch, clocked by its own inverter 0.74 ns ahead of
#   the lane's flops (0.767 against 1.50 ns), gets a delay cell on its clock
#   and on its data alike.
# - l1_data[1] to l1_data[6] rising reached their flops 1.04 to 1.14 ns ahead
#   of the lane clock against 1.0 ns, and l1_data[0] 0.944 ns (slow): each of
#   the seven gets a delay cell after its pad. Their falling edges stood at
#   -0.17 to -0.45 ns.
TOP_GATE_DELAYS := $(foreach gate,u_cell u_cell_clone_1 u_cell_clone_2 u_cell_clone_3,\
  u_core.u_frame_unit.u_gate_est_read.$(gate)/CLK 0.3) \
  u_core.u_frame_unit.u_gate_frame_read.u_cell/CLK 0.3 u_core.u_frame_unit.u_gate_frame_read.u_cell_clone_1/CLK 0.65
TOP_SRAM_DELAYS := u_core.u_frame_unit.u_frame_memory.u_macro/A_CLK 0.35 \
  u_core.u_frame_unit.u_estimator_memory.u_macro/A_CLK 0.3
TOP_PARTITION_DELAYS := u_core.u_cluster0/core_clk 0.2 u_core.u_cluster3/core_clk 0.2 \
  u_core.u_cluster0/ring_clk 0.55 u_core.u_cluster1/ring_clk 0.4 u_core.u_cluster2/ring_clk 0.3 \
  u_core.u_cluster3/ring_clk 0.55
$(eval $(call top_window,5_3_eco,5_2_route,roseslug_trk_routed))
$(eval $(call top_eco_round,5_3_eco,5_2_route,roseslug_trk_routed,ECO_BUFFER_WEAK=1 ECO_SETUP_MARGIN=0.05 \
  ECO_SLOW_SLEW=1.0 ECO_PARTITION_INPUT_BUFFER=sg13g2_buf_8 ECO_PORT_WINDOW=$(TOP_DIR)/reports/5_3_eco_port_window.txt \
  ECO_CLOCK_DELAY='clkbuf_regs_0_core_clk/A 0.35 $(TOP_SRAM_DELAYS) $(TOP_GATE_DELAYS) $(TOP_PARTITION_DELAYS)' \
  ECO_PIN_DELAY='scan_lockup_1/GATE_N sg13g2_dlygate4sd3_1 scan_lockup_1/D sg13g2_dlygate4sd3_1' \
  ECO_LANE_DELAY='$(foreach bit,0 1 2 3 4 5 6,l1_data[$(bit)])'))

# The second round reads the shift-mode constraints and repairs hold alone.
$(eval $(call top_shift_round,5_4_eco,5_3_eco,roseslug_trk_eco))

TOP_LAST_ROUND := 5_4_eco

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/$(TOP_LAST_ROUND).odb $(CLUSTER_DIR)/final.gds
	$(TOP_FINAL_FLOW) do-6_report do-gds

$(TOP_DIR)/reports/6_final.png: flow/top/image.tcl $(TOP_DIR)/6_final.gds
	IMAGE_STAGE=6_final RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash $< > $(TOP_DIR)/logs/6_final_image.log 2>&1
