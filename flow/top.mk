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

# The mended RTL's top has no ECO round yet: its rounds are derived from
# sign-off's slack check and the flat checks on its routed database against
# the final partition, as the frozen RTL's were (flow/retired). Until then the
# final report reads the routed database.
TOP_LAST_ROUND := 5_2_route

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/$(TOP_LAST_ROUND).odb $(CLUSTER_DIR)/final.gds
	$(TOP_FINAL_FLOW) do-6_report do-gds

$(TOP_DIR)/reports/6_final.png: flow/top/image.tcl $(TOP_DIR)/6_final.gds
	IMAGE_STAGE=6_final RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash $< > $(TOP_DIR)/logs/6_final_image.log 2>&1
