# FILL RULES
# Sign-off runs scripts/fill_rules.drc as an own deck beside the kit's main
# deck: the extra deck's fill rules, which sign-off leaves out on a design of
# this size, and fill laid over drawn shapes, which no separation rule sees.
# fill-rules-bad shows the deck failing on a generated case and passing on
# its good twin.
KLAYOUT ?= klayout
FILL_CASE_DIR ?= $(BUILD)/checks/bad/fill_case

.PHONY: fill-rules-bad

# SMALL CASES
# Three Metal2 fill tiles by two wires: 0.3 um from a wire, 0.3 um from each
# other and over a wire in bad, and 0.45 um apart in good.
$(FILL_CASE_DIR)/%.gds: scripts/fill_case.py
	mkdir -p $(@D)
	$(KLAYOUT) -zz -r $< -rd variant=$* -rd output=$@

# Argument: case.
define fill_rules_run
$(KLAYOUT) -b -r scripts/fill_rules.drc -rd input=$(FILL_CASE_DIR)/$(1).gds -rd top_cell=fill_case \
  -rd report=$(FILL_CASE_DIR)/$(1).lyrdb > $(FILL_CASE_DIR)/$(1).log 2>&1 && \
$(PYTHON) scripts/fill_report.py --own $(FILL_CASE_DIR)/$(1).lyrdb --own-log $(FILL_CASE_DIR)/$(1).log \
  > $(FILL_CASE_DIR)/$(1).rpt
endef

fill-rules-bad: $(FILL_CASE_DIR)/bad.gds $(FILL_CASE_DIR)/good.gds
	@if $(call fill_rules_run,bad); then \
	  echo "fill rules passed on a bad input"; exit 1; \
	fi
	grep -Eq '^M2Fil\.b +[1-9].* FAIL$$' $(FILL_CASE_DIR)/bad.rpt
	grep -Eq '^M2Fil\.overlap +[1-9].* FAIL$$' $(FILL_CASE_DIR)/bad.rpt
	@echo "fill rules fail on a bad input, as they must: $$(grep -E 'FAIL$$' $(FILL_CASE_DIR)/bad.rpt | head -n 1)"
	@if $(call fill_rules_run,good); then \
	  echo "fill rules pass on the good twin"; \
	else \
	  echo "fill rules fail on the good twin; see $(FILL_CASE_DIR)/good.rpt"; exit 1; \
	fi
