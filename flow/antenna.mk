# ANTENNA RATIOS
# Sign-off sees the partition in the top only through its abstract, which has
# no antenna values, and the kit's antenna deck takes a diode anywhere on a net
# as protection for every layer. Each level's final GDS is checked here with a
# copy of the kit's deck in which a diode protects only the layers through
# which it is joined.
KLAYOUT ?= klayout
ANTENNA_DIR ?= $(BUILD)/checks/antenna
ANTENNA_TOP_GDS ?= $(TOP_DIR)/final.gds
ANTENNA_CLUSTER_GDS ?= $(CLUSTER_DIR)/final.gds
ANTENNA_TIMEOUT ?= 4h
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
ANTENNA_CASE ?= bare
ANTENNA_CASE_DIR ?= $(BUILD)/checks/bad/antenna_cases

.PHONY: antenna-top antenna-cluster antenna-case antenna-bad

# STRICT DECK
# The edits are looked for in the result, since sed passes a changed kit deck
# through untouched and the check would then judge by the kit's own rule.
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc flow/antenna.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.tmp
	grep -qF "put('has_diode', 0)" $@.tmp
	grep -qF '{ "d" => diode, var =>' $@.tmp
	grep -qF 'area(d) > 0.16 ? 0 : area(#{var}) / area' $@.tmp
	grep -qx "script_dir = '$(ANTENNA_DECKS)'" $@.tmp
	mv $@.tmp $@

# RUNS
# The deck does not use threads outside tiling mode, which it never enters, so
# the levels are run as separate jobs (make -j2) to save time. Verbosity 10
# makes klayout log the report's saving, by which the script knows that the
# deck ran to its end. Arguments: GDS and top cell.
define antenna_run
@mkdir -p $(ANTENNA_DIR)/parts $(ANTENNA_DIR)/logs
@status=0; parts=$(ANTENNA_DIR)/parts/antenna_$(2).rpt; rm -f $$parts $(ANTENNA_DIR)/$(2).lyrdb; \
timeout $(ANTENNA_TIMEOUT) $(KLAYOUT) -b -d 10 -r $(ANTENNA_DIR)/strict.drc -rd input=$(1) -rd topcell=$(2) \
  -rd report=$(ANTENNA_DIR)/$(2).lyrdb > $(ANTENNA_DIR)/logs/antenna_$(2).log 2>&1 || status=1; \
$(PYTHON) scripts/antenna_report.py $(ANTENNA_DIR)/$(2).lyrdb $(ANTENNA_DIR)/logs/antenna_$(2).log --gds $(1) \
  > $$parts 2> $(ANTENNA_DIR)/logs/antenna_report_$(2).log || status=1; \
$(call join_parts,antenna-$(2),ANTENNA,$(ANTENNA_DIR))
endef

antenna-top: $(ANTENNA_DIR)/strict.drc
	$(call antenna_run,$(ANTENNA_TOP_GDS),roseslug_trk)

antenna-cluster: $(ANTENNA_DIR)/strict.drc
	$(call antenna_run,$(ANTENNA_CLUSTER_GDS),trk_cluster)

# SMALL CASES
# One inverter with a long input wire: bare, with a diode on Metal1, and with
# the diode joined through Metal3 only, which the kit's deck passes.
$(ANTENNA_CASE_DIR)/%.gds: scripts/antenna_case.py $(ANTENNA_CELLS)
	mkdir -p $(@D)
	$(KLAYOUT) -zz -r $< -rd cells=$(ANTENNA_CELLS) -rd variant=$* -rd output=$@

antenna-case: $(ANTENNA_DIR)/strict.drc $(ANTENNA_CASE_DIR)/$(ANTENNA_CASE).gds
	$(call antenna_run,$(ANTENNA_CASE_DIR)/$(ANTENNA_CASE).gds,inverter_case)

# The diode twin must pass, or the failures above prove nothing.
antenna-bad: $(foreach case,bare late diode,$(ANTENNA_CASE_DIR)/$(case).gds)
	@mkdir -p $(BAD_DIR)
	$(call expect_failure,antenna-case,ANTENNA_CASE=bare ANTENNA_DIR=$(BAD_DIR)/antenna-case/bare,^Ant\.b_Metal2 .* pin A .* FAIL$$)
	$(call expect_failure,antenna-case,ANTENNA_CASE=late ANTENNA_DIR=$(BAD_DIR)/antenna-case/late,^Ant\.b_Metal2 .* pin A .* FAIL$$)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) antenna-case ANTENNA_CASE=diode \
	  ANTENNA_DIR=$(BAD_DIR)/antenna-case/diode > $(BAD_DIR)/antenna-case-diode.log 2>&1; then \
	  echo "antenna-case passes on the diode twin"; \
	else \
	  echo "antenna-case fails on the diode twin; see $(BAD_DIR)/antenna-case-diode.log"; exit 1; \
	fi
