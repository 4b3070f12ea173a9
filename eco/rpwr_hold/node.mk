# the node's synthesis on the patched copy, with the release's settings
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/node/config.mk
export VERILOG_FILES := $(patsubst $(DEQ_ROOT)/rtl/%,$(RPWR_HOLD_SOURCES)/rtl/%,$(VERILOG_FILES))
