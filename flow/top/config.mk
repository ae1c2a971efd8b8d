export DESIGN_NAME = roseslug_trk
export DESIGN_NICKNAME = roseslug_trk
export PLATFORM = ihp-sg13g2

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# SOURCES
# The partition's RTL is read only for its ports: it is a hard macro here.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/cluster/*.sv))
export SYNTH_BLACKBOXES = trk_cluster
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/roseslug_trk_func.sdc

# MACROS AND PADS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist
IO_LIB_DIR = $(PLATFORM_DIR)/lib

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds) \
                        $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
                              $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) \
                             $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
                              $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# CORNERS
# Mapping is done against the slow corner, where the 7.299 ns period has to close.
# The partition's own views are left out of synthesis, which takes its ports
# from the RTL. Its two-port SRAM is still declared there, because the
# partition's RTL is elaborated around it.
export CORNERS = slow fast
export LIB_FILES = $(filter-out $(CLUSTER_VIEWS)/%,$(SLOW_LIB_FILES)) \
                   $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS
# Pad cells are kept out of mapping, or ABC takes input pads for buffers.
export DONT_USE_CELLS += sg13g2_IOPad*
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7299

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# The spine is the top's only horizontal path between the partitions, so
# global routing keeps more of each layer than in the partition: after three
# iterations, 801 congested tiles were left against 6,264 with the partition's
# settings (runs/clock_tree_and_routing.rst).
export ROUTING_ADJUSTMENTS = Metal2-TopMetal1 0.05 Metal2 0.30 Metal3 0.20

# Blocking two more routing tiles round every macro took a sixth of the
# spine's height and most of the channels, so the top blocks none.
export MACRO_EXTENSION = 0

# In this first pass, a global route that keeps some overflow goes on to
# detailed routing, so that the layout reaches GDS and sign-off. The overflow
# is recorded as an open item.
export CONGESTION_ITERATIONS = 30
export CONGESTION_POLICY = -allow_congestion

# PARTITION VIEWS
# The partition flow writes its abstract and timing views here.
CLUSTER_VIEWS ?= $(PROJECT_ROOT)/build/trk_cluster/views
export ADDITIONAL_LEFS += $(CLUSTER_VIEWS)/trk_cluster.lef
export ADDITIONAL_GDS += $(PROJECT_ROOT)/build/trk_cluster/final.gds
export ADDITIONAL_SLOW_LIBS += $(CLUSTER_VIEWS)/trk_cluster_slow.lib
export ADDITIONAL_TYP_LIBS += $(CLUSTER_VIEWS)/trk_cluster_typ.lib
export ADDITIONAL_FAST_LIBS += $(CLUSTER_VIEWS)/trk_cluster_fast.lib

# CLOCK TREE
# The top's own registers are balanced against the partitions' registers,
# whose latency behind the clock pin comes with the views.
export CTS_BALANCE_CLOCKS = core_clk
export CTS_BLOCK_LATENCY_FILE = $(CLUSTER_VIEWS)/trk_cluster_latency.txt
# The partitions' ring_clk pins and the scan inputs are set before repair.
export CTS_FINISH_TCL = $(PROJECT_ROOT)/flow/top/cts_finish.tcl

# SYNTHESIS HOOKS
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/top/synth_canonicalize.tcl

# The first pass stops detailed routing after 5 rounds: a sixth stalled for 40 minutes at 39 violations.
export DETAILED_ROUTE_ITERATIONS = 5
# Antenna repair's routes get the full schedule. With 5, the reroute after the
# first 18 diodes, all in the spine, reached its guides-tiles pass at iteration
# 3 with 66 shorts and stalled there for over 20 minutes, twice; with 64 that
# round ended with no violation (shared datapath, first top route).
export ANTENNA_ROUTE_ITERATIONS = 64
