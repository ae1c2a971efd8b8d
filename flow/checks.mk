# OWN CHECKS
# Targets that signoff does not measure, on the final views of both levels.
# Each NAME-bad target fails unless its check fails on a damaged input.
CHECKS_DIR ?= $(BUILD)/checks
SIGNOFF_DIR ?= $(BUILD)/signoff
CHECK_MODES ?= func shift
CHECK_CORNERS ?= slow fast

# INPUTS
# A SPEF path holds $$corner, which each session replaces by slow or fast.
TOP_NETLIST ?= $(BUILD)/roseslug_trk/handoff/roseslug_trk.v
TOP_SPEF ?= $(BUILD)/roseslug_trk/handoff/roseslug_trk_$$corner.spef
CLUSTER_NETLIST ?= $(BUILD)/trk_cluster/handoff/trk_cluster.v
CLUSTER_SPEF ?= $(BUILD)/trk_cluster/handoff/trk_cluster_$$corner.spef
TOP_FINAL_ODB ?= $(BUILD)/roseslug_trk/6_final.odb
CLUSTER_FINAL_ODB ?= $(BUILD)/trk_cluster/6_final.odb
TOP_SIGNOFF ?= $(SIGNOFF_DIR)/roseslug_trk
CLUSTER_SIGNOFF ?= $(SIGNOFF_DIR)/trk_cluster
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

CHECK_NAMES := flat-timing clock-tree lane-skew utilization channel-width signal-layers electromigration ir-share
BAD_DIR := $(CHECKS_DIR)/bad

.PHONY: checks checks-bad $(CHECK_NAMES) $(addsuffix -bad,$(CHECK_NAMES))

# Every check runs, even after one has failed, so the list of misses is whole.
checks:
	@status=0; \
	for check in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

checks-bad:
	@status=0; \
	for check in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check-bad || status=1; \
	done; \
	exit $$status

# SESSIONS
# Each session writes one part, whose last line is its verdict. The parts are
# joined into the check's report, and a part that is missing or ends early,
# as after a crash, fails the check. Arguments: check, verdict words, output
# folder, then for the flat sessions the modes, corners, top SPEF and partition SPEF.
define join_parts
report=$(3)/$(subst -,_,$(1)).rpt; : > $$report; \
for part in $$parts; do \
  if [ -f $$part ] && tail -n 1 $$part | grep -Eq '^$(2) (PASS|FAIL)$$'; then \
    cat $$part >> $$report; \
  else \
    echo "$$part is missing or incomplete, see $(3)/logs" >> $$report; status=1; \
  fi; \
  echo >> $$report; \
done; \
if [ $$status -eq 0 ]; then echo "$(2) PASS" >> $$report; else echo "$(2) FAIL" >> $$report; fi; \
cat $$report; \
exit $$status
endef

define flat_sessions
@mkdir -p $(3)/parts $(3)/logs
@status=0; parts=; \
for mode in $(4); do \
  for corner in $(5); do \
    part=$(3)/parts/$(subst -,_,$(1))_$${mode}_$$corner.rpt; rm -f $$part; parts="$$parts $$part"; \
    FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) MODE=$$mode CORNER=$$corner \
    SDC=constraints/roseslug_trk_$$mode.sdc TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(6) \
    CLUSTER_NETLIST=$(CLUSTER_NETLIST) CLUSTER_SPEF=$(7) REPORT=$$part \
      sta -no_splash -exit scripts/$(subst -,_,$(1)).tcl \
      > $(3)/logs/$(subst -,_,$(1))_$${mode}_$$corner.log 2>&1 || status=1; \
  done; \
done; \
$(call join_parts,$(1),$(2),$(3))
endef

# Each level's final database, one openroad session each.
define level_sessions
@mkdir -p $(3)/parts $(3)/logs
@status=0; parts=; \
for level in roseslug_trk:$(4) trk_cluster:$(5); do \
  name=$${level%%:*}; part=$(3)/parts/$(subst -,_,$(1))_$$name.rpt; rm -f $$part; parts="$$parts $$part"; \
  ODB=$${level#*:} REPORT=$$part openroad -exit -no_splash scripts/$(subst -,_,$(1)).tcl \
    > $(3)/logs/$(subst -,_,$(1))_$$name.log 2>&1 || status=1; \
done; \
$(call join_parts,$(1),$(2),$(3))
endef

# The top's final database alone, one openroad session.
define top_session
@mkdir -p $(3)/parts $(3)/logs
@status=0; parts=$(3)/parts/$(subst -,_,$(1)).rpt; rm -f $$parts; \
ODB=$(TOP_FINAL_ODB) REPORT=$$parts openroad -exit -no_splash scripts/$(subst -,_,$(1)).tcl \
  > $(3)/logs/$(subst -,_,$(1)).log 2>&1 || status=1; \
$(call join_parts,$(1),$(2),$(3))
endef

# Fails unless the check failed and its log or report says why.
define expect_failure
@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
  echo "$(1) passed on a bad input"; exit 1; \
fi
@if grep -rEq -- '$(3)' $(BAD_DIR)/$(1).log $(BAD_DIR)/$(1)/logs 2>/dev/null; then \
  echo "$(1) fails on a bad input, as it must: $$(grep -rEh -- '$(3)' $(BAD_DIR)/$(1).log $(BAD_DIR)/$(1)/logs 2>/dev/null | head -n 1)"; \
else \
  echo "$(1) failed on a bad input, but not with '$(3)'; see $(BAD_DIR)/$(1).log"; exit 1; \
fi
endef

# Multiplies the resistances of one net in a SPEF, which names it directly or
# through its name map: net, factor, input, output.
scale_resistance = NET='$(1)' awk -v factor=$(2) ' \
  /^\*NAME_MAP/ { in_map = 1 } /^\*(PORTS|D_NET)/ { in_map = 0 } \
  in_map && $$2 == ENVIRON["NET"] { alias = $$1 } \
  /^\*D_NET/ { in_net = ($$2 == ENVIRON["NET"] || $$2 == alias) } \
  /^\*RES/ { in_res = 1; print; next } /^\*(CONN|CAP|END)/ { in_res = 0 } \
  in_net && in_res && NF == 4 { $$4 = $$4 * factor } \
  { print }' $(3) > $(4)

# FLAT TIMING
flat-timing:
	$(call flat_sessions,flat-timing,FLAT TIMING,$(CHECKS_DIR),$(CHECK_MODES),$(CHECK_CORNERS),$(TOP_SPEF),$(CLUSTER_SPEF))

# The top's SPEF read in place of the partition's leaves every partition net without parasitics.
flat-timing-bad:
	@mkdir -p $(BAD_DIR)
	$(call expect_failure,flat-timing,CHECKS_DIR=$(BAD_DIR)/flat-timing CHECK_MODES=func CHECK_CORNERS=slow \
	  CLUSTER_SPEF='$(subst $$,$$$$,$(TOP_SPEF))',drivers inside the partitions have no parasitics)

# CLOCK TREES
clock-tree:
	$(call flat_sessions,clock-tree,CLOCK TREE,$(CHECKS_DIR),func,$(CHECK_CORNERS),$(TOP_SPEF),$(CLUSTER_SPEF))

# A resistive wire from the l1_rxclk pad to its tree, as from a broken route.
clock-tree-bad:
	@mkdir -p $(BAD_DIR)
	corner=slow; $(call scale_resistance,l1_rxclk_core,10000,$(TOP_SPEF),$(BAD_DIR)/roseslug_trk_slow.spef)
	corner=slow; ! cmp -s $(TOP_SPEF) $(BAD_DIR)/roseslug_trk_slow.spef
	$(call expect_failure,clock-tree,CHECKS_DIR=$(BAD_DIR)/clock-tree CHECK_CORNERS=slow \
	  TOP_SPEF=$(BAD_DIR)/roseslug_trk_slow.spef,^l1_rxclk .* FAIL$$)

# LANE SKEW
lane-skew:
	$(call flat_sessions,lane-skew,LANE SKEW,$(CHECKS_DIR),func,$(CHECK_CORNERS),$(TOP_SPEF),$(CLUSTER_SPEF))

# A resistive wire behind the l1_data[3] pad delays that bit alone.
lane-skew-bad:
	@mkdir -p $(BAD_DIR)
	corner=fast; $(call scale_resistance,l1_data_core\[3\],10000,$(TOP_SPEF),$(BAD_DIR)/roseslug_trk_fast.spef)
	corner=fast; ! cmp -s $(TOP_SPEF) $(BAD_DIR)/roseslug_trk_fast.spef
	$(call expect_failure,lane-skew,CHECKS_DIR=$(BAD_DIR)/lane-skew CHECK_CORNERS=fast \
	  TOP_SPEF=$(BAD_DIR)/roseslug_trk_fast.spef,^l1_data\[3\] +fall .* FAIL$$)

# UTILIZATION
utilization:
	$(call level_sessions,utilization,UTILIZATION,$(CHECKS_DIR),$(TOP_FINAL_ODB),$(CLUSTER_FINAL_ODB))

# The partition with every other standard cell removed.
utilization-bad:
	@mkdir -p $(BAD_DIR)
	printf '%s\n' 'read_db $(CLUSTER_FINAL_ODB)' 'set count 0' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isCore] && [incr count] % 2} { odb::dbInst_destroy $$inst } }' \
	  'write_db $(BAD_DIR)/trk_cluster_thinned.odb' 'exit' | openroad -no_splash > $(BAD_DIR)/utilization_damage.log 2>&1
	test -f $(BAD_DIR)/trk_cluster_thinned.odb && ! grep -q 'ERROR' $(BAD_DIR)/utilization_damage.log
	$(call expect_failure,utilization,CHECKS_DIR=$(BAD_DIR)/utilization \
	  CLUSTER_FINAL_ODB=$(BAD_DIR)/trk_cluster_thinned.odb,^trk_cluster utilization .* FAIL$$)

# CHANNELS
channel-width:
	$(call top_session,channel-width,CHANNEL WIDTH,$(CHECKS_DIR))

# The top with its east partitions moved 20 um further east.
channel-width-bad:
	@mkdir -p $(BAD_DIR)
	printf '%s\n' 'read_db $(TOP_FINAL_ODB)' 'set block [ord::get_db_block]' \
	  'set middle [expr {([[$$block getDieArea] xMin] + [[$$block getDieArea] xMax]) / 2}]' \
	  'foreach inst [$$block getInsts] { if {[[$$inst getMaster] getName] eq "trk_cluster" && [[$$inst getBBox] xMin] > $$middle} { lassign [$$inst getLocation] x y; $$inst setPlacementStatus PLACED; $$inst setLocation [expr {$$x + 20000}] $$y } }' \
	  'write_db $(BAD_DIR)/roseslug_trk_moved.odb' 'exit' | openroad -no_splash > $(BAD_DIR)/channel_width_damage.log 2>&1
	test -f $(BAD_DIR)/roseslug_trk_moved.odb && ! grep -q 'ERROR' $(BAD_DIR)/channel_width_damage.log
	$(call expect_failure,channel-width,CHECKS_DIR=$(BAD_DIR)/channel-width \
	  TOP_FINAL_ODB=$(BAD_DIR)/roseslug_trk_moved.odb,channel +FAIL$$)

# SIGNAL LAYERS
# Stands in for sign-off's top_layer item, which also counts the ports on the
# bond pads' TopMetal2.
signal-layers:
	$(call top_session,signal-layers,SIGNAL LAYERS,$(CHECKS_DIR))

# The top with one signal net rerouted on TopMetal2 and one port moved off
# its bond pad onto TopMetal2.
signal-layers-bad:
	@mkdir -p $(BAD_DIR)
	printf '%s\n' 'read_db $(TOP_FINAL_ODB)' 'set block [ord::get_db_block]' \
	  'set layer [[[ord::get_db] getTech] findLayer TopMetal2]' \
	  'foreach net [$$block getNets] { if {![$$net isSpecial] && [$$net getWire] ne "NULL" && [llength [$$net getBTerms]] == 0} break }' \
	  'set encoder [odb::dbWireEncoder]' '$$encoder begin [$$net getWire]' '$$encoder newPath $$layer ROUTED' \
	  '$$encoder addPoint 500000 500000' '$$encoder addPoint 520000 500000' '$$encoder end' \
	  'set bterm [lindex [$$block getBTerms] 0]' 'set pin [odb::dbBPin_create $$bterm]' \
	  'odb::dbBox_create $$pin $$layer 600000 600000 604000 604000' '$$pin setPlacementStatus PLACED' \
	  'write_db $(BAD_DIR)/roseslug_trk_high_wire.odb' 'exit' | openroad -no_splash > $(BAD_DIR)/signal_layers_damage.log 2>&1
	test -f $(BAD_DIR)/roseslug_trk_high_wire.odb && ! grep -q 'ERROR' $(BAD_DIR)/signal_layers_damage.log
	$(call expect_failure,signal-layers,CHECKS_DIR=$(BAD_DIR)/signal-layers \
	  TOP_FINAL_ODB=$(BAD_DIR)/roseslug_trk_high_wire.odb,wires above TopMetal1: [1-9])
	grep -Eq 'outside a bond pad: [1-9]' $(BAD_DIR)/signal-layers/signal_layers.rpt

# ELECTROMIGRATION
# The currents are signoff's, from each level's power-grid analysis.
electromigration:
	@mkdir -p $(CHECKS_DIR)/parts $(CHECKS_DIR)/logs
	@status=0; parts=; \
	for level in roseslug_trk:$(TOP_FINAL_ODB):$(TOP_SIGNOFF)/ir trk_cluster:$(CLUSTER_FINAL_ODB):$(CLUSTER_SIGNOFF)/ir; do \
	  IFS=: read name database currents <<< "$$level"; \
	  part=$(CHECKS_DIR)/parts/electromigration_$$name.rpt; rm -f $$part; parts="$$parts $$part"; \
	  openroad -python -exit scripts/electromigration.py $$database $(TECH_LEF) $$currents $$part \
	    > $(CHECKS_DIR)/logs/electromigration_$$name.log 2>&1 || status=1; \
	done; \
	$(call join_parts,electromigration,ELECTROMIGRATION,$(CHECKS_DIR))

# The partition's currents ten times over.
electromigration-bad:
	@mkdir -p $(BAD_DIR)/trk_cluster_currents/ir
	for file in $(CLUSTER_SIGNOFF)/ir/*.current.csv; do \
	  awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * 10 } { print }' $$file > $(BAD_DIR)/trk_cluster_currents/ir/$$(basename $$file); \
	done
	$(call expect_failure,electromigration,CHECKS_DIR=$(BAD_DIR)/electromigration \
	  CLUSTER_SIGNOFF=$(BAD_DIR)/trk_cluster_currents,Metal1 .* FAIL$$)

# IR DROP SHARES
ir-share:
	@mkdir -p $(CHECKS_DIR)/parts $(CHECKS_DIR)/logs
	@status=0; parts=$(CHECKS_DIR)/parts/ir_share.rpt; rm -f $$parts; \
	$(PYTHON) scripts/ir_share.py $(TOP_SIGNOFF)/report.json $(CLUSTER_SIGNOFF)/report.json $$parts \
	  > $(CHECKS_DIR)/logs/ir_share.log 2>&1 || status=1; \
	$(call join_parts,ir-share,IR SHARE,$(CHECKS_DIR))

# The partition's drops raised to 3.5% on every rail.
ir-share-bad:
	@mkdir -p $(BAD_DIR)/trk_cluster_signoff
	sed -E 's/"text": "[0-9.eE+-]+ %/"text": "3.5 %/' $(CLUSTER_SIGNOFF)/report.json > $(BAD_DIR)/trk_cluster_signoff/report.json
	$(call expect_failure,ir-share,CHECKS_DIR=$(BAD_DIR)/ir-share \
	  CLUSTER_SIGNOFF=$(BAD_DIR)/trk_cluster_signoff,^(VDD|VSS) .* FAIL$$)
