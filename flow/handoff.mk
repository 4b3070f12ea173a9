# hand-off to chip integration, from each level's final database
HANDOFF_NODE_RESULTS ?= $(BUILD)/node/results/asap7/deq_node/eco
HANDOFF_TOP_RESULTS ?= $(BUILD)/top/results/asap7/deq_top/closure_eco
HANDOFF_NODE_VIEWS ?= $(BUILD)/node/views
HANDOFF_NODE_SIGNOFF ?= $(BUILD)/signoff/deq_node
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/deq_top
HANDOFF_NODE_CONFIG ?= signoff/deq_node.toml
HANDOFF_TOP_CONFIG ?= signoff/deq_top.toml
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_CORES ?= 2

.PHONY: handoff check-handoff check-handoff-selftest pin-table check-pin-order check-pin-order-selftest

handoff: check-pin-order
	HANDOFF_NODE_RESULTS=$(HANDOFF_NODE_RESULTS) HANDOFF_TOP_RESULTS=$(HANDOFF_TOP_RESULTS) \
	  HANDOFF_NODE_VIEWS=$(HANDOFF_NODE_VIEWS) HANDOFF_NODE_SIGNOFF=$(HANDOFF_NODE_SIGNOFF) \
	  HANDOFF_TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) HANDOFF_NODE_CONFIG=$(HANDOFF_NODE_CONFIG) \
	  HANDOFF_TOP_CONFIG=$(HANDOFF_TOP_CONFIG) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_CORES=$(HANDOFF_CORES) FLOW_HOME=$(FLOW_HOME) scripts/handoff.sh
	$(HANDOFF_CHECK) $(HANDOFF_DIR) $(BUILD)/checks/handoff

HANDOFF_CHECK = FLOW_HOME=$(FLOW_HOME) HANDOFF_CORES=$(HANDOFF_CORES) scripts/handoff_check.sh

check-handoff:
	$(HANDOFF_CHECK) $(HANDOFF_DIR) $(BUILD)/checks/handoff

# a copy of the hand-off with faults put in, each of which must be found
check-handoff-selftest:
	$(HANDOFF_CHECK) --selftest $(HANDOFF_DIR) $(BUILD)/checks/handoff_selftest

# the node's pin table, published for the integration
PIN_NODE_ODB ?= $(HANDOFF_NODE_RESULTS)/6_final.odb
PIN_TOP_ODB ?= $(HANDOFF_TOP_RESULTS)/6_final.odb

pin-table:
	mkdir -p $(BUILD)/checks/pin_order
	PIN_ODB=$(PIN_NODE_ODB) PIN_ORDER=flow/node/pin_order.txt PIN_TABLE=$(BUILD)/checks/pin_order/node_pins.csv \
	  openroad -exit -no_init -no_splash -threads 1 flow/node/pin_table.tcl
	cp $(BUILD)/checks/pin_order/node_pins.csv doc/node_pins.csv

check-pin-order:
	scripts/check_pin_order.sh $(PIN_NODE_ODB) $(PIN_TOP_ODB)

check-pin-order-selftest:
	scripts/check_pin_order.sh --selftest $(PIN_NODE_ODB) $(PIN_TOP_ODB)
