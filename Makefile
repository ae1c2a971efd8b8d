SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8
PYTHON ?= python3
BUILD := $(CURDIR)/build

# OpenROAD-flow-scripts with the project's own build folders. Stage scripts
# run through its 'run' target, so they see the same settings as synthesis.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
orfs_level = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(2) RESULTS_DIR=$(2) LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects

.PHONY: all
all: place-cluster

# PARTITION
CLUSTER_DIR := $(BUILD)/trk_cluster
CLUSTER_SDC ?= $(CURDIR)/constraints/trk_cluster_func.sdc
CLUSTER_RTL := $(sort $(wildcard rtl/cluster/*.sv)) $(sort $(wildcard rtl/common/*.sv))
CLUSTER_FLOW = $(call orfs_level,cluster,$(CLUSTER_DIR)) SDC_FILE=$(CLUSTER_SDC)
CLUSTER_INPUTS := flow/cluster/config.mk flow/common/stage.tcl $(CLUSTER_SDC)
cluster_stage = $(CLUSTER_FLOW) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)

.PHONY: synth-cluster floorplan-cluster scan-cluster pdn-cluster place-cluster clean-cluster
synth-cluster: $(CLUSTER_DIR)/1_synth.odb
floorplan-cluster: $(CLUSTER_DIR)/2_1_floorplan.odb
scan-cluster: $(CLUSTER_DIR)/2_2_scan.odb
pdn-cluster: $(CLUSTER_DIR)/2_3_pdn.odb
place-cluster: $(CLUSTER_DIR)/3_place.odb

$(CLUSTER_DIR)/1_synth.odb: $(CLUSTER_RTL) flow/cluster/config.mk scripts/count_cells.py
	$(CLUSTER_FLOW) synth
	$(PYTHON) scripts/count_cells.py $(CLUSTER_DIR)/reports/synth_stat.txt \
	  --top trk_cluster --modules --lef $(CELL_LEFS) | tee $(CLUSTER_DIR)/reports/cells_per_unit.txt

$(CLUSTER_DIR)/2_1_floorplan.odb: flow/cluster/floorplan.tcl $(CLUSTER_DIR)/1_synth.odb $(CLUSTER_INPUTS)
	$(call cluster_stage,$<,2_1_floorplan)

$(CLUSTER_DIR)/2_2_scan.odb: flow/common/scan.tcl $(CLUSTER_DIR)/2_1_floorplan.odb $(CLUSTER_INPUTS)
	$(call cluster_stage,$<,2_2_scan)

$(CLUSTER_DIR)/2_3_pdn.odb: flow/cluster/pdn.tcl $(CLUSTER_DIR)/2_2_scan.odb $(CLUSTER_INPUTS)
	$(call cluster_stage,$<,2_3_pdn)

$(CLUSTER_DIR)/3_place.odb: flow/cluster/place.tcl $(CLUSTER_DIR)/2_3_pdn.odb $(CLUSTER_INPUTS)
	$(call cluster_stage,$<,3_place)

# Clock tree, routing and the final views. Stages after placement are shared
# with the top and take the level's settings from its configuration.
STAGES := $(CURDIR)/flow/common
CLUSTER_SHIFT_SDC := $(CURDIR)/constraints/trk_cluster_shift.sdc
.PHONY: stitch-cluster cts-cluster route-cluster final-cluster
stitch-cluster: $(CLUSTER_DIR)/3_4_stitch.odb
cts-cluster: $(CLUSTER_DIR)/4_cts.odb
route-cluster: $(CLUSTER_DIR)/5_2_route.odb
final-cluster: $(CLUSTER_DIR)/6_final.gds

$(CLUSTER_DIR)/3_4_stitch.odb: flow/common/stitch.tcl flow/common/scan_stitch.tcl $(CLUSTER_DIR)/3_place.odb $(CLUSTER_INPUTS)
	$(call cluster_stage,$<,3_4_stitch)

$(CLUSTER_DIR)/4_1_cts.odb: flow/common/cts.tcl flow/common/clock_gates.tcl $(CLUSTER_DIR)/3_4_stitch.odb $(CLUSTER_INPUTS)
	$(call cluster_stage,$<,4_1_cts)

$(CLUSTER_DIR)/4_cts.odb: flow/common/shift_hold.tcl $(CLUSTER_DIR)/4_1_cts.odb $(CLUSTER_SHIFT_SDC)
	$(call orfs_level,cluster,$(CLUSTER_DIR)) SDC_FILE=$(CLUSTER_SHIFT_SDC) run RUN_SCRIPT=$(CURDIR)/$< RUN_LOG_NAME_STEM=4_2_shift

$(CLUSTER_DIR)/5_1_grt.odb: flow/common/route.tcl $(CLUSTER_DIR)/4_cts.odb $(CLUSTER_INPUTS)
	$(call cluster_stage,$<,5_1_grt)

$(CLUSTER_DIR)/5_2_route.odb: flow/common/detail.tcl $(CLUSTER_DIR)/5_1_grt.odb $(CLUSTER_INPUTS)
	$(call cluster_stage,$<,5_2_route)

# ECO ROUNDS
# Each round reads sign-off's parasitics of its source database, which
# make writes when they are missing. The slack check fails on the misses
# that the round is for, so only the parasitics it wrote are judged here.
# Sign-off reads the database as 6_final.odb and extracts it itself, so the
# source is copied there; the flow's final report took six minutes a round.
# Arguments: the round's stage, its source stage, sign-off's out folder, the
# round's own settings and any file it reads besides.
define eco_round
$(BUILD)/signoff/$(3)/parasitics/slow_1p08V_125C.spef: $(CLUSTER_DIR)/$(2).odb
	cp $(CLUSTER_DIR)/$(2).odb $(CLUSTER_DIR)/6_final.odb
	-signoff run signoff/trk_cluster.toml --only slack --out $(BUILD)/signoff/$(3)
	test -s $(BUILD)/signoff/$(3)/parasitics/slow_1p08V_125C.spef
	test -s $(BUILD)/signoff/$(3)/parasitics/fast_1p32V_m40C.spef

$(CLUSTER_DIR)/$(1).odb: flow/common/eco.tcl $(BUILD)/signoff/$(3)/parasitics/slow_1p08V_125C.spef $(5)
	ECO_SOURCE=$(2) ECO_STAGE=$(1) ECO_SPEF_DIR=$(BUILD)/signoff/$(3)/parasitics $(4) $$(call cluster_stage,$$<,$(1))
endef

# Every shift-mode hold miss of a round's source, where sign-off's report
# lists five a clock group. Arguments: the source stage and sign-off's out folder.
define shift_hold_misses
$(BUILD)/signoff/$(2)/shift_hold_misses.rpt: flow/common/shift_hold_report.tcl \
  $(BUILD)/signoff/$(2)/parasitics/slow_1p08V_125C.spef $(CLUSTER_SHIFT_SDC)
	ECO_SOURCE=$(1) ECO_SPEF_DIR=$(BUILD)/signoff/$(2)/parasitics SHIFT_HOLD_REPORT=$$@ \
	  $$(call orfs_level,cluster,$(CLUSTER_DIR)) SDC_FILE=$(CLUSTER_SHIFT_SDC) \
	  run RUN_SCRIPT=$(CURDIR)/$$< RUN_LOG_NAME_STEM=$(1)_shift_hold
endef

# The first round works on the routed database, the second on the first's.
# The rounds after them take the steps that the signed partition of the
# frozen RTL needed (cluster-shared-1, runs/thirteenth_pass.rst), in four
# rounds in place of seven: at about 20 minutes a round, the rounds set the
# partition's pace, and the top waits on its final views. On the mended
# partition the first round's hold buffer at sample_l1_data[1], a
# sg13g2_dlygate4sd3_1 driving 180 fF at the port, took setup to -0.333 ns
# (slow), and the second brought it back to -0.116 ns at result_valid, behind
# the skid's ready register, with hold met (cluster-mends-eco-2).
$(eval $(call eco_round,5_3_eco,5_2_route,trk_cluster_routed))
$(eval $(call eco_round,5_4_eco,5_3_eco,trk_cluster_eco))

# The third buffers drivers that have no stronger size, delays the endpoints
# of every shift-mode hold miss, since sign-off's report lists only some, and
# sizes to 0.05 ns of margin.
$(eval $(call shift_hold_misses,5_4_eco,trk_cluster_eco2))
$(eval $(call eco_round,5_5_eco,5_4_eco,trk_cluster_eco2,ECO_BUFFER_WEAK=1 ECO_SETUP_MARGIN=0.05 \
  ECO_SHIFT_HOLD=$(BUILD)/signoff/trk_cluster_eco2/shift_hold_misses.rpt ECO_SHIFT_HOLD_PATHS=100000, \
  $(BUILD)/signoff/trk_cluster_eco2/shift_hold_misses.rpt))

# The fourth takes the slow drivers on the failing paths and sizes to 0.1 ns
# of margin, since sizing judged by its own estimate lost its gain to the
# rerouted nets on the signed partition. It also refills the rows with the
# wider filler cells.
$(eval $(call eco_round,5_6_eco,5_5_eco,trk_cluster_eco3,ECO_BUFFER_WEAK=1 ECO_SETUP_MARGIN=0.1 ECO_SLOW_SLEW=0.6))

# The fifth puts a strong buffer at each clock port and strengthens the
# output port buffers, so that the views match what the top drives and is
# driven by (flat timing on top-eco-6, runs/sixth_pass.rst). It repairs no
# timing: the clock port's new net has no extracted wire in the round's
# session, which then saw 0.3 ns of false skew and put 155 hold buffers in.
$(eval $(call eco_round,5_7_eco,5_6_eco,trk_cluster_eco4,ECO_CLOCK_PORTS='core_clk ring_clk' \
  ECO_OUTPUT_BUFFER=sg13g2_buf_8 ECO_NO_REPAIR=1))

# The last round delays the endpoints of the fifth's shift-mode hold misses,
# buffers the SRAM outputs that sign-off's electrical check finds over their
# 64 fF, which the slack runs do not report, and sizes to 0.05 ns of margin,
# after the delay cells, since on the signed partition a delay cell at the
# slot table's B_WEN took a ring node crossing 0.013 ns past its 7.299 ns
# bound. On the partition of 983913e one mixer register, mix_q[10] of the
# first channel, missed setup by 0.059 to 0.089 ns (slow) in every round:
# its last gate, a sg13g2_xor2_1 with no stronger size, drove 45 fF at a
# 0.5999 ns slew, just under the fourth round's 0.6 ns, and the slow slew
# cost the register 0.5 ns of setup time. The gate gets a buffer beside it
# that drives the net.
CLUSTER_CAP_REPORTS := $(foreach mode,func shift,$(BUILD)/signoff/trk_cluster_eco5_drv/timing/$(mode)/slow_1p08V_125C/max_capacitance.rpt)
$(CLUSTER_CAP_REPORTS) &: $(BUILD)/signoff/trk_cluster_eco5/parasitics/slow_1p08V_125C.spef
	-signoff run signoff/trk_cluster.toml --only electrical --out $(BUILD)/signoff/trk_cluster_eco5_drv
	for report in $(CLUSTER_CAP_REPORTS); do test -s $$report || exit 1; done
$(eval $(call shift_hold_misses,5_7_eco,trk_cluster_eco5))
CLUSTER_MIXER_DRIVER := g_channel[0].u_channel/u_mixer/_1747_/X sg13g2_buf_4
$(eval $(call eco_round,5_8_eco,5_7_eco,trk_cluster_eco5,ECO_SETUP_MARGIN=0.05 ECO_DRV_REPORTS='$(CLUSTER_CAP_REPORTS)' \
  ECO_DRIVER_BUFFER='$(CLUSTER_MIXER_DRIVER)' \
  ECO_SHIFT_HOLD=$(BUILD)/signoff/trk_cluster_eco5/shift_hold_misses.rpt ECO_SHIFT_HOLD_PATHS=100000, \
  $(BUILD)/signoff/trk_cluster_eco5/shift_hold_misses.rpt $(CLUSTER_CAP_REPORTS)))
CLUSTER_LAST_ROUND := 5_8_eco

# The flow's own final report extracts the parasitics and writes the netlist,
# and its GDS step merges the SRAMs' layouts.
$(CLUSTER_DIR)/6_final.gds: $(CLUSTER_DIR)/$(CLUSTER_LAST_ROUND).odb
	$(CLUSTER_FLOW) do-6_report do-gds

clean-cluster:
	rm -rf $(CLUSTER_DIR)

# TOP LEVEL
-include flow/top.mk
-include flow/ci.mk
-include flow/unit_top.mk
-include flow/unit_cluster.mk
-include flow/scan.mk
-include flow/xsim.mk
-include flow/checks.mk
-include flow/antenna.mk
-include flow/drc.mk
-include flow/finish.mk
-include flow/signoff.mk
