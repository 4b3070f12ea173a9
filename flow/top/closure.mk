# the top on the node's transition-indexed views, whose pin limits hold the
# nets into the nodes from placement on, with one ECO round after routing
NODE_ABSTRACT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)/build/node/views
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# placement and clock tree of the port registers
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/closure_place.tcl
export PRE_CTS_TCL = $(TOP_DIR)/closure_pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/closure_post_cts.tcl
