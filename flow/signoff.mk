# SIGN-OFF
# Rebuilds both levels to GDS, the top on views written from the routed
# partition, runs the sign-off command on each level, writes the hand-off
# views, and then runs the project's own checks and simulations. Every step
# runs even after one has failed, so the list of misses is whole.
SIGNOFF_OUT := $(BUILD)/signoff
FINAL_VIEW_SOURCE := CLUSTER_VIEW_SOURCE=$(CLUSTER_DIR)/6_final.odb
OWN_CHECKS := checks antenna-cluster antenna-top scan-sim-cluster scan-sim-top xsim-cluster xsim-top
OWN_BAD_CHECKS := checks-bad antenna-bad fill-rules-bad scan-sim-cluster-broken scan-sim-top-broken xsim-cluster-bad xsim-top-bad

.PHONY: signoff layouts signoff-runs handoff own-checks
signoff:
	@status=0; \
	for step in layouts signoff-runs handoff own-checks; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

layouts:
	$(MAKE) --no-print-directory finish-cluster
	$(MAKE) --no-print-directory $(FINAL_VIEW_SOURCE) finish-top

signoff-runs:
	@status=0; \
	for level in trk_cluster roseslug_trk; do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	exit $$status

# The scan simulations read netlists written from the final databases, in
# their own folders. Pointing CLUSTER_SCAN_NETLIST at a hand-off netlist
# instead makes that file a target of the placed database's netlist rule,
# which rewrote the partition's hand-off netlist from 3_4_stitch.odb once;
# flat timing then failed on the unannotated drivers.
FINAL_SCAN := CLUSTER_SCAN_ODB=$(CLUSTER_DIR)/6_final.odb TOP_SCAN_ODB=$(TOP_DIR)/6_final.odb \
  CLUSTER_SCAN_DIR=$(CLUSTER_DIR)/scan_final TOP_SCAN_DIR=$(TOP_DIR)/scan_final

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS) $(OWN_BAD_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(FINAL_SCAN) || status=1; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# GDS, netlist, constraints of both modes, the partition's LEF and Liberty,
# and the parasitics that sign-off extracted at each corner, with sign-off's
# timing reports for each mode and corner, its IR reports and its verdict.
# The netlist is written from the final database with its antenna diodes,
# which the parasitics name and the flow's own netlist leaves out.
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_TIMING := setup hold max_slew max_capacitance max_fanout

define handoff_level
mkdir -p $(BUILD)/$(1)/handoff
cp $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/handoff/$(1).gds
NETLIST_ODB=$(BUILD)/$(1)/6_final.odb NETLIST_OUT=$(BUILD)/$(1)/handoff/$(1).v \
  openroad -exit -no_splash -threads 2 scripts/write_netlist.tcl > $(BUILD)/$(1)/handoff/netlist.log 2>&1
cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(BUILD)/$(1)/handoff/
for pair in $(HANDOFF_CORNERS); do \
  short=$${pair%%:*}; corner=$${pair#*:}; \
  cp $(SIGNOFF_OUT)/$(1)/parasitics/$$corner.spef $(BUILD)/$(1)/handoff/$(1)_$$short.spef || exit 1; \
  for mode in func shift; do \
    mkdir -p $(BUILD)/$(1)/handoff/timing/$${mode}_$$short; \
    for report in $(HANDOFF_TIMING); do \
      cp $(SIGNOFF_OUT)/$(1)/timing/$$mode/$$corner/$$report.rpt $(BUILD)/$(1)/handoff/timing/$${mode}_$$short/ || exit 1; \
    done; \
  done; \
done
mkdir -p $(BUILD)/$(1)/handoff/ir
cp $(SIGNOFF_OUT)/$(1)/ir/VDD.log $(SIGNOFF_OUT)/$(1)/ir/VSS.log $(BUILD)/$(1)/handoff/ir/
cp $(SIGNOFF_OUT)/$(1)/report.json $(BUILD)/$(1)/handoff/signoff_report.json
endef

handoff:
	$(call handoff_level,trk_cluster)
	cp $(CLUSTER_DIR)/views/trk_cluster.lef $(CLUSTER_DIR)/views/trk_cluster_*.lib $(CLUSTER_DIR)/handoff/
	$(call handoff_level,roseslug_trk)
