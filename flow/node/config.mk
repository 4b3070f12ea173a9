DEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
NODE_DIR := $(DEQ_ROOT)/flow/node
COMMON_DIR := $(DEQ_ROOT)/flow/common

export DESIGN_NAME = deq_node
export PLATFORM = asap7
export NUM_CORES ?= 7

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export FAKERAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export FAKERAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(FAKERAM_LEFS)
export ADDITIONAL_LIBS = $(FAKERAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIBS)

# synthesis
export VERILOG_FILES = $(DEQ_ROOT)/rtl/common/deq_pkg.sv \
                       $(DEQ_ROOT)/rtl/common/deq_sync.sv \
                       $(DEQ_ROOT)/rtl/common/deq_clock_gate.sv \
                       $(DEQ_ROOT)/rtl/common/deq_sram_256x128.sv \
                       $(DEQ_ROOT)/rtl/common/deq_sram_256x64.sv \
                       $(sort $(wildcard $(DEQ_ROOT)/rtl/node/*.sv))
export SDC_FILE = $(DEQ_ROOT)/constraints/deq_node.sdc
export DEQ_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/stage_setup.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 904.2
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
# the area script's mapping is the one that meets 904.2 ps here, because the
# other keeps ripple carries in the product and sum trees. It runs without
# SLVT (see the Makefile), which is left to the repair steps.
export ABC_AREA = 1
ifneq ($(LANES),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

# floorplan
# 1.70:1 at 53% utilization, with the core edges on the 0.054 um site and
# the 0.048 um M4 pitch, so the memories, flush with them, keep their pins
# on track
export DIE_AREA = 0 0 106.704 181.44
export CORE_AREA = 1.296 2.16 105.408 179.28
export NODE_PIN_ORDER = $(NODE_DIR)/pin_order.txt
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(NODE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(NODE_DIR)/pdn.tcl
export POST_PDN_TCL = $(NODE_DIR)/pins.tcl

# placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = {clk scan_in[0] scan_out[0]} {clk scan_in[1] scan_out[1]} \
                     {clk scan_in[2] scan_out[2]} {clk scan_in[3] scan_out[3]} \
                     {clk scan_in[4] scan_out[4]} {clk scan_in[5] scan_out[5]} \
                     {clk scan_in[6] scan_out[6]} {clk scan_in[7] scan_out[7]}
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SKIP_REPORT_METRICS = 1

# clock tree, routing and finishing
include $(NODE_DIR)/late.mk
