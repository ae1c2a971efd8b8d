# CHIP FINISHING
# Each level's routed GDS gets the project's own fill, and the top also gets
# the kit's seal ring. The kit's density rules then judge the top.
KLAYOUT ?= klayout
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SETUP := PDK_ROOT=$(PDK_ROOT) PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
DENSITY_THREADS ?= 2

.PHONY: finish-cluster finish-top density-top
finish-cluster: $(CLUSTER_DIR)/final.gds
finish-top: $(TOP_DIR)/final.gds
density-top: $(TOP_DIR)/reports/density.rpt

# PARTITION
# The top fills no Metal1 to Metal5 over a macro, so the partition carries its
# own. TopMetal2 is left to the top, whose grid crosses the partitions there.
$(CLUSTER_DIR)/final.gds: $(CLUSTER_DIR)/6_final.gds flow/common/fill.py
	mkdir -p $(CLUSTER_DIR)/logs $(CLUSTER_DIR)/reports
	$(KLAYOUT) -zz -r flow/common/fill.py -rd input=$< -rd output=$@ -rd report=$(CLUSTER_DIR)/reports/fill.rpt \
	  -rd layers=activ,metal1,metal2,metal3,metal4,metal5,topmetal1 | tee $(CLUSTER_DIR)/logs/7_fill.log

# SEAL RING
# The ring's outer edge is the die's edge. Note that sealring.py hands its
# width to the PCell's Y axis, so the die's height goes in as width.
$(TOP_DIR)/objects/seal_ring.gds: $(TOP_DIR)/6_final.gds flow/common/die_size.py
	mkdir -p $(@D) $(TOP_DIR)/logs
	die=$$($(KLAYOUT) -zz -r flow/common/die_size.py -rd input=$<) && set -- $$die && \
	  $(KIT_SETUP) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$2 -rd height=$$1 -rd output=$@ > $(TOP_DIR)/logs/7_1_seal_ring.log 2>&1

# TOP FILL
# No Metal4 or Metal5 fill at the top: with it, the partitions' own fill
# and the top's grid took the global densities to 60.41% and 61.70% against
# the kit's 60% (M4.k, M5.k; top-shared-1, on the smaller die of the shared
# datapath), where the top's 241,156 and 208,088 tiles on those layers come
# to several points of the die.
TOP_FILL_LAYERS := activ,metal1,metal2,metal3,topmetal1,topmetal2
$(TOP_DIR)/final.gds: $(TOP_DIR)/6_final.gds $(TOP_DIR)/objects/seal_ring.gds flow/common/fill.py flow/finish.mk
	mkdir -p $(TOP_DIR)/reports
	$(KLAYOUT) -zz -r flow/common/fill.py -rd input=$< -rd seal=$(TOP_DIR)/objects/seal_ring.gds \
	  -rd output=$@ -rd report=$(TOP_DIR)/reports/fill.rpt -rd layers=$(TOP_FILL_LAYERS) | tee $(TOP_DIR)/logs/7_2_fill.log

# DENSITY
# run_drc.py exits non-zero on any marker. Its layer table is kept as the
# report, and a log without all ten rows means that the deck did not finish.
$(TOP_DIR)/reports/density.rpt: $(TOP_DIR)/final.gds
	rm -rf $(TOP_DIR)/density $@
	$(PYTHON) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$< --topcell=roseslug_trk --density_only \
	  --density_thr=$(DENSITY_THREADS) --run_dir=$(TOP_DIR)/density > $(TOP_DIR)/logs/7_3_density.log 2>&1 || \
	  { grep -E "Density %|Violated rules" $(TOP_DIR)/logs/7_3_density.log; exit 1; }
	grep -q "density table completed" $(TOP_DIR)/logs/7_3_density.log
	grep -E "Total Area|Density %" $(TOP_DIR)/logs/7_3_density.log | sed 's/^.*: //' > $@.tmp
	test $$(grep -c "Density %" $@.tmp) -eq 10
	mv $@.tmp $@
	cat $@
