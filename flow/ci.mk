# CONTINUOUS INTEGRATION
# The README's test command. Each signoff run gets its own folder, since a run empties it.
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-function ci-unit ci-flow ci-early ci-floorplan
ci: ci-function ci-unit ci-flow ci-early ci-floorplan

ci-function:
	signoff run signoff/roseslug_trk.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/roseslug_trk_function
	signoff run signoff/trk_cluster.toml --only lock,design,bench,coverage --out $(CI_DIR)/trk_cluster_function

# The reference model against its own checks and the committed cases, then the unit benches.
ci-unit:
	$(PYTHON) tests/model_check.py
	$(MAKE) --no-print-directory unit-top
	$(MAKE) --no-print-directory unit-cluster

ci-flow: stitch-cluster

ci-early: stitch-cluster
	$(MAKE) --no-print-directory synth-top CLUSTER_EARLY_SOURCE=$(CLUSTER_DIR)/3_place.odb
	@# The stitched database, since the chains' clock crossings are bounded in the SDC.
	signoff run signoff/trk_cluster.toml --early $(CLUSTER_DIR)/3_4_stitch.odb --out $(CI_DIR)/trk_cluster_early
	signoff run signoff/roseslug_trk.toml --early $(TOP_DIR)/synth.v --out $(CI_DIR)/roseslug_trk_early

ci-floorplan: place-cluster
	ODB=$(CLUSTER_DIR)/3_place.odb LEVEL=trk_cluster FLOW_CONFIG=flow/cluster/config.mk \
	  openroad -exit -no_splash scripts/check_floorplan.tcl
	@# The same check must fail on settings that route signals above Metal5.
	mkdir -p $(CI_DIR)
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal1/' flow/cluster/config.mk > $(CI_DIR)/bad_config.mk
	! ODB=$(CLUSTER_DIR)/3_place.odb LEVEL=trk_cluster FLOW_CONFIG=$(CI_DIR)/bad_config.mk \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(CI_DIR)/bad_floorplan.log 2>&1
	grep -q "MAX_ROUTING_LAYER is TopMetal1" $(CI_DIR)/bad_floorplan.log

# PARTITION VIEWS
# The final views come from the final partition, the early ones that the top's
# stages through routing read from its routed database before the ECO rounds
# (CI takes the placed one).
# Arguments: the views' folder and their source database.
CLUSTER_VIEW_SOURCE ?= $(CLUSTER_DIR)/6_final.odb

define cluster_views
$(1)/trk_cluster.lef: flow/cluster/views.tcl $(2)
	mkdir -p $(1) $(CLUSTER_DIR)/logs
	for corner in fast typ slow; do \
	  VIEW_CORNER=$$$$corner VIEW_SOURCE=$(2) VIEW_DIR=$(1) \
	    SDC_FILE=$(CLUSTER_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    openroad -exit -no_splash flow/cluster/views.tcl > $(CLUSTER_DIR)/logs/$(notdir $(1))_$$$$corner.log 2>&1 || exit 1; \
	done

$(1)/trk_cluster_slow.lib $(1)/trk_cluster_typ.lib $(1)/trk_cluster_fast.lib $(1)/trk_cluster_latency.txt: $(1)/trk_cluster.lef
endef

.PHONY: views-cluster
views-cluster: $(CLUSTER_DIR)/views/trk_cluster.lef
$(eval $(call cluster_views,$(CLUSTER_DIR)/views,$(CLUSTER_VIEW_SOURCE)))

# The rounds' slack checks copy each round's source to 6_final.odb, and views
# written before the final report read such a copy (5_7_eco's, in the
# eighteenth pass). The final report writes it from the last round.
$(CLUSTER_DIR)/views/trk_cluster.lef: $(CLUSTER_DIR)/6_final.gds
$(eval $(call cluster_views,$(CLUSTER_EARLY_VIEWS),$(CLUSTER_EARLY_SOURCE)))
