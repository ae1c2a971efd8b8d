export DESIGN_NAME = trk_cluster
export DESIGN_NICKNAME = trk_cluster
export PLATFORM = ihp-sg13g2

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/cluster/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/trk_cluster_func.sdc

# SRAM MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# CORNERS
# Mapping is done against the slow corner, where the 7.299 ns period has to close.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# Every module is kept, so that each cell carries its unit's instance path.
export SYNTH_HIERARCHICAL = 1

# Without the flow's Kogge-Stone map Yosys builds every adder as a Brent-Kung
# tree, at about 12% fewer cells for the partition. The flag also maps the
# mixer's four 4 by 8 bit products as Booth multipliers.
export SYNTH_OPERATIONS_ARGS = -booth
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7299

# CLOCK TREE
export CTS_BALANCE_CLOCKS = core_clk

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Crowded Metal2 slows detailed routing most, so global routing leaves more of
# it free than of the layers above.
export ROUTING_ADJUSTMENTS = Metal2-Metal5 0.15 Metal2 0.65 Metal3 0.50
export MACRO_EXTENSION = 2
export CONGESTION_ITERATIONS = 100
export CONGESTION_POLICY =

export DETAILED_ROUTE_ITERATIONS = 64
