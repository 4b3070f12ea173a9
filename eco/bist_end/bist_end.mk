# ECO bist_end: bist_active falls in the cycle after bist_end (release 1.2),
# made on release 1.1's final top, which make still builds unchanged. The
# node is release 1.1's.

BIST_END := $(ROOT)/eco/bist_end
BIST_END_BUILD := $(BUILD)/eco/bist_end
BIST_END_STAMPS := $(BIST_END_BUILD)/stamps

# patched copies of the RTL and bench, one for each value of the sign-off's
# rtl variable
bist-end-sources:
	$(STAGE) $(BIST_END_STAMPS)/sources \
	  "$(BIST_END)/sources.sh $(ROOT) $(BIST_END_BUILD)" \
	  $(sort $(NODE_RTL) $(TOP_RTL)) $(sort $(wildcard $(ROOT)/tb/*.sv $(ROOT)/tb/models/*.v)) \
	  $(RPWR_HOLD)/rtl.patch $(RPWR_HOLD)/test.patch \
	  $(BIST_END)/sources.sh $(BIST_END)/rtl.patch $(BIST_END)/test.patch \
	  $(ROOT)/tests/faults/bist_no_compare.patch

.PHONY: bist-end-sources
