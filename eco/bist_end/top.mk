# the top's synthesis on the patched copy, with the release's settings
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/top/closure.mk
export VERILOG_FILES := $(patsubst $(DEQ_ROOT)/rtl/%,$(BIST_END_SOURCES)/rtl/%,$(VERILOG_FILES))
