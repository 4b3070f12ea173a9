DEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR := $(DEQ_ROOT)/flow/top
COMMON_DIR := $(DEQ_ROOT)/flow/common
NODE_ABSTRACT ?= $(DEQ_ROOT)/build/node/abstract
NODE_GDS ?= $(DEQ_ROOT)/build/node/results/asap7/deq_node/eco/6_final.gds

export DESIGN_NAME = deq_top
export PLATFORM = asap7
export NUM_CORES ?= 7

# libraries and corners, with the node as its placed abstract
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(NODE_ABSTRACT)/deq_node.lef
export ADDITIONAL_LIBS = $(NODE_ABSTRACT)/deq_node_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(NODE_ABSTRACT)/deq_node_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(NODE_ABSTRACT)/deq_node_fast.lib

# synthesis
export VERILOG_FILES = $(DEQ_ROOT)/rtl/common/deq_pkg.sv \
                       $(DEQ_ROOT)/rtl/common/deq_sync.sv \
                       $(DEQ_ROOT)/rtl/common/deq_clock_gate.sv \
                       $(sort $(wildcard $(DEQ_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(DEQ_ROOT)/constraints/deq_top.sdc
export DEQ_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/stage_setup.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 904.2
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 1

# floorplan
# two node columns flush with the core edges and the spine between them,
# four node pitches and the north end high, with the bump grid's 50 um pitch
# a whole number of times across the die less a 12.5 um margin at each edge
export DIE_AREA = 0 0 275.0 775.0
export CORE_AREA = 1.08 1.08 273.92 773.92
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
# chains 0 to 7 continue from the last node's scan outputs through the
# top's clk flops, and chain 8 holds the ctl_clk flops. The reset
# synchronizers' flops have no scan twin and stay out.
export SCAN_CHAINS = {clk - scan_out[0]} {clk - scan_out[1]} {clk - scan_out[2]} \
                     {clk - scan_out[3]} {clk - scan_out[4]} {clk - scan_out[5]} \
                     {clk - scan_out[6]} {clk - scan_out[7]} {ctl_clk scan_in[8] scan_out[8]}
export SCAN_EXCLUDE = u_reset/core_sync* u_reset/ctl_sync*
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree, routing and finishing
include $(TOP_DIR)/late.mk
