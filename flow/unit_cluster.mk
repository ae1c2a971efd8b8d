# PARTITION UNIT TESTS
# Every test runs even after one has failed, and any failure fails the target.
BUILD ?= $(CURDIR)/build
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
UNIT_CLUSTER_DIR := $(BUILD)/unit_cluster
UNIT_CLUSTER_TESTS := partition loop-model code-loop code-chip

UNIT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_CLUSTER_SOURCES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/cluster/*.sv)) \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: unit-cluster $(addprefix unit-cluster-,$(UNIT_CLUSTER_TESTS))

unit-cluster:
	@status=0; \
	for test in $(UNIT_CLUSTER_TESTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-cluster-$$test || status=1; \
	done; \
	exit $$status

unit-cluster-partition:
	sh tests/unit/run_trk_cluster.sh $(UNIT_CLUSTER_DIR)/partition

unit-cluster-loop-model:
	mkdir -p $(UNIT_CLUSTER_DIR)
	$(PYTHON) tests/unit/code_loop_model.py > $(UNIT_CLUSTER_DIR)/code_loop_model.log; status=$$?; \
	  cat $(UNIT_CLUSTER_DIR)/code_loop_model.log; exit $$status

# Arguments: bench name, which is also the stem of its file in tests/unit.
define unit_bench
rm -rf $(UNIT_CLUSTER_DIR)/$(1)
mkdir -p $(UNIT_CLUSTER_DIR)/$(1)
printf '`verilator_config\nlint_off -file "%s/*"\n' "$(PDK_ROOT)" > $(UNIT_CLUSTER_DIR)/$(1)/kit_models.vlt
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert -Itests/unit --top-module $(1) \
  -Mdir $(UNIT_CLUSTER_DIR)/$(1)/obj -o $(1) $(UNIT_CLUSTER_DIR)/$(1)/kit_models.vlt $(UNIT_CLUSTER_SOURCES) \
  tests/unit/$(1).sv > $(UNIT_CLUSTER_DIR)/$(1)/verilator.log 2>&1 || \
  { tail -n 40 $(UNIT_CLUSTER_DIR)/$(1)/verilator.log; exit 1; }
$(UNIT_CLUSTER_DIR)/$(1)/obj/$(1) > $(UNIT_CLUSTER_DIR)/$(1)/sim.log 2>&1; cat $(UNIT_CLUSTER_DIR)/$(1)/sim.log
grep -q '^PASS' $(UNIT_CLUSTER_DIR)/$(1)/sim.log && ! grep -q -e '^FAIL' -e '%Error' $(UNIT_CLUSTER_DIR)/$(1)/sim.log
endef

unit-cluster-code-loop:
	$(call unit_bench,code_loop_tb)

unit-cluster-code-chip:
	$(call unit_bench,code_chip_tb)
