CHECK_NODE_ODB ?= build/node/results/asap7/deq_node/base/3_place.odb
CHECK_TOP_ODB ?= build/top/results/asap7/deq_top/base/3_place.odb
RESET_X_MODE ?= rtl
CHECK_OPENROAD := timeout 900 openroad -exit -no_splash -no_init

# a setting as the flow's config.mk exports it
flow_setting = $(shell sed -n 's/^export $(2) *= *//p' flow/$(1)/config.mk)

.PHONY: check-floorplan-node check-floorplan-top check-slvt check-reset-x check-hops checks-selftest

check-floorplan-node:
	CHECK_ODB=$(CHECK_NODE_ODB) CHECK_LEVEL=node \
	  MAX_ROUTING_LAYER=$(call flow_setting,node,MAX_ROUTING_LAYER) \
	  MACRO_ROWS_HALO_X=$(call flow_setting,node,MACRO_ROWS_HALO_X) \
	  MACRO_ROWS_HALO_Y=$(call flow_setting,node,MACRO_ROWS_HALO_Y) \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top:
	CHECK_ODB=$(CHECK_TOP_ODB) CHECK_LEVEL=top \
	  MAX_ROUTING_LAYER=$(call flow_setting,top,MAX_ROUTING_LAYER) \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-slvt:
	status=0; \
	for odb in $(CHECK_NODE_ODB) $(CHECK_TOP_ODB); do \
	  CHECK_ODB=$$odb $(CHECK_OPENROAD) scripts/slvt_share.tcl || status=1; \
	done; \
	exit $$status

RESET_X_DESIGN ?= design.json

check-reset-x:
	RESET_X_DESIGN=$(RESET_X_DESIGN) scripts/reset_x.sh $(RESET_X_MODE)

check-hops:
	CHECK_ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) scripts/hop_length.tcl

checks-selftest:
	scripts/selftest.sh $(CHECK_NODE_ODB) $(CHECK_TOP_ODB)

# FLAT_TIMING_ARGS=--node times the node alone, --selftest breaks the inputs
FLAT_TIMING_ARGS ?=

.PHONY: check-flat-timing

check-flat-timing:
	scripts/flat_timing.sh $(FLAT_TIMING_ARGS)

SCAN_NODE_NETLIST ?= build/node/results/asap7/deq_node/eco/6_final.v
SCAN_NODE_CHAINS ?= build/node/results/asap7/deq_node/base/scan_chains.txt
SCAN_TOP_NETLIST ?= build/top/results/asap7/deq_top/closure_eco/6_final.v
SCAN_TOP_CHAINS ?= build/top/results/asap7/deq_top/closure/scan_chains.txt
SCAN_SHIFT_LEVELS ?= node top

.PHONY: check-scan-shift

check-scan-shift:
	status=0; \
	for level in $(SCAN_SHIFT_LEVELS); do \
	  case $$level in \
	    node) scripts/scan_shift.sh node $(SCAN_NODE_NETLIST) $(SCAN_NODE_CHAINS) || status=1 ;; \
	    top) scripts/scan_shift.sh top $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) \
	           $(SCAN_NODE_NETLIST) $(SCAN_NODE_CHAINS) || status=1 ;; \
	    selftest) scripts/scan_shift.sh --selftest $(SCAN_NODE_NETLIST) $(SCAN_NODE_CHAINS) || status=1 ;; \
	    *) echo "scan_shift: FAIL unknown level $$level"; status=1 ;; \
	  esac; \
	done; \
	exit $$status

IR_TOP_TABLES ?= build/signoff/deq_top/ir
IR_NODE_TABLES ?= build/signoff/deq_node/ir
IR_TOP_DEF ?= build/top/results/asap7/deq_top/closure_eco/6_final.def
IR_NODE_DEF ?= build/node/results/asap7/deq_node/eco/6_final.def
# IR_SUM_ARGS=--selftest feeds the check bad tables, --verbose lists every node
IR_SUM_ARGS ?=

.PHONY: check-ir-sum ir-maps

check-ir-sum:
	python3 scripts/ir_sum.py --top $(IR_TOP_TABLES) --node $(IR_NODE_TABLES) $(IR_SUM_ARGS)

ir-maps:
	python3 scripts/ir_maps.py --top $(IR_TOP_TABLES) --node $(IR_NODE_TABLES) \
	  --top-def $(IR_TOP_DEF) --node-def $(IR_NODE_DEF) \
	  --lef build/node/views/deq_node.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  --bumps signoff/deq_top.toml --out runs/ir

# clock arrivals of doc/integration.rst at SS and FF on the final top
# (scripts/clock_figures.sh), into build/checks/clock_figures.txt
.PHONY: clock-figures

clock-figures:
	mkdir -p build/checks
	scripts/clock_figures.sh > build/checks/clock_figures.txt
	cat build/checks/clock_figures.txt
