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

# synthesis of the patched top with the release's scripts, for equiv, with
# release 1.0's node views as in ECO rpwr_hold, whose pins both ECOs keep
BIST_END_SOURCES := $(BIST_END_BUILD)/bist_end
bist_end_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(BIST_END)/$(1).mk WORK_HOME=$(BIST_END_BUILD)/$(1) \
  BIST_END_SOURCES=$(BIST_END_SOURCES) DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(2)

bist-end-top-synth: NUM_CORES = $(TOP_CORES)
bist-end-top-synth: bist-end-sources node-views
	$(STAGE) $(BIST_END_STAMPS)/top_synth \
	  "$(call bist_end_orfs,top,FLOW_VARIANT=closure do-yosys-canonicalize do-yosys do-1_synth)" \
	  $(BIST_END_STAMPS)/sources $(CLOSURE_CONFIG) $(BIST_END)/top.mk $(BUILD)/node/stamps/views

.PHONY: bist-end-top-synth

# the top's ECO on release 1.1's top, with release 1.1's node. Every signal
# net is routed again and the release's flavor swaps follow, as in ECO
# rpwr_hold.
TOP_BIST_END_RESULTS := $(BUILD)/top/results/asap7/deq_top/bist_end
TOP_BIST_END_ORFS = $(call closure_orfs,bist_end,NODE_ABSTRACT=$(RPWR_HOLD_VIEWS) \
  NODE_GDS=$(NODE_RPWR_HOLD_RESULTS)/6_final.gds)

# 14 threads, since nothing else runs beside this stage in make signoff
BIST_END_CORES := 14
bist-end-top: NUM_CORES = $(BIST_END_CORES)
bist-end-top: rpwr-hold-top
	$(STAGE) $(BIST_END_STAMPS)/top_eco \
	  "mkdir -p $(TOP_BIST_END_RESULTS) && \
	   cp $(TOP_RPWR_HOLD_RESULTS)/6_final.odb $(TOP_RPWR_HOLD_RESULTS)/6_final.sdc $(TOP_RPWR_HOLD_RESULTS)/6_final.spef $(TOP_BIST_END_RESULTS)/ && \
	   cp $(TOP_RPWR_HOLD_RESULTS)/scan_chains.txt $(TOP_BIST_END_RESULTS)/release_scan_chains.txt && \
	   $(TOP_BIST_END_ORFS) run RUN_SCRIPT=$(BIST_END)/top_eco.tcl RUN_LOG_NAME_STEM=bist_end && \
	   $(TOP_BIST_END_ORFS) do-6_report do-gds && \
	   $(TOP_BIST_END_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top/closure_swap.tcl RUN_LOG_NAME_STEM=swap && \
	   $(TOP_BIST_END_ORFS) do-6_report do-gds" \
	  $(RPWR_HOLD_STAMPS)/top_eco $(BIST_END)/top_eco.tcl $(RPWR_HOLD)/eco_common.tcl \
	  $(ROOT)/flow/top/closure_swap.tcl

# a trial of the change at placement, on release 1.0's top, whose bridge
# the first ECO left as it was: the placed database and the new paths'
# timing, for the logic checks alone
bist-end-trial: NUM_CORES = $(TOP_CORES)
bist-end-trial: top-closure-eco
	mkdir -p $(BUILD)/top/results/asap7/deq_top/bist_end_trial
	cp $(CLOSURE_ECO_RESULTS)/6_final.odb $(CLOSURE_ECO_RESULTS)/6_final.sdc $(CLOSURE_ECO_RESULTS)/6_final.spef \
	  $(BUILD)/top/results/asap7/deq_top/bist_end_trial/
	BIST_END_PLACE_ONLY=1 $(call closure_orfs,bist_end_trial,) run RUN_SCRIPT=$(BIST_END)/top_eco.tcl \
	  RUN_LOG_NAME_STEM=bist_end_trial

.PHONY: bist-end-top bist-end-trial

# the supply tables of the ECO's configurations, from the same floorplans
bist-end-supplies: top-closure-floorplan node-floorplan
	BUMPS_ODB=$(CLOSURE_RESULTS)/2_floorplan.odb BUMPS_TOML=$(ROOT)/signoff/deq_top_bist_end.toml \
	  openroad -exit -no_init -no_splash $(ROOT)/flow/top/bumps.tcl
	FEED_TOP_ODB=$(CLOSURE_RESULTS)/2_floorplan.odb FEED_NODE_ODB=$(NODE_RESULTS)/2_floorplan.odb \
	  FEED_TOML=$(ROOT)/signoff/deq_node_bist_end.toml \
	  openroad -exit -no_init -no_splash $(ROOT)/flow/node/feed_points.tcl

# the bench of release 1.2 on release 1.1's RTL, where the BIST end cases
# must fail, and on the RTL with BIST's compare disabled, where the BIST
# fault cases must fail. Each target passes when the bist run of both
# levels fails with its cases' message.
bist_end_bench = status=0; \
	for level in node top; do \
	  out=$(BIST_END_BUILD)/bench_$(1)_$$level; \
	  signoff run signoff/deq_$${level}_bist_end.toml -D rtl=$(1) --only design,bench -j 4 \
	    --out $$out > $$out.log 2>&1; \
	  if grep -q "$(2)" $$out/bench/run.test=bist.log; then \
	    grep -h "$(2)\|BENCH FAIL" $$out/bench/run.test=*.log; \
	  else \
	    echo "bist_end: the bist run on the $(1) RTL of $$level did not fail with '$(2)'"; status=1; \
	  fi; \
	done; \
	exit $$status

bist-end-bench-release: bist-end-sources
	$(call bist_end_bench,release,BIST end case)

bist-end-bench-nocompare: bist-end-sources
	$(call bist_end_bench,nocompare,BIST fault case)

.PHONY: bist-end-supplies bist-end-bench-release bist-end-bench-nocompare

# release 1.2: release 1.1's build, this ECO, the supply tables, then the
# sign-off command on both configurations and the project's own checks
bist-end-signoff: bist-end-top rpwr-hold-node-views rpwr-hold-node-synth bist-end-top-synth bist-end-supplies
	git diff --exit-code signoff/deq_node_bist_end.toml signoff/deq_top_bist_end.toml
	scripts/signoff_bist_end.sh

.PHONY: bist-end-signoff

# the ECO's final databases and the hand-off's manifest against those of
# the build that gave runs/bist_end.rst's figures; a rebuild that differs
# is reported, and is not a sign-off failure
BIST_END_DIGESTS ?= $(ROOT)/runs/bist_end.sha256
BIST_END_MANIFEST ?= $(ROOT)/runs/bist_end_handoff.tsv

bist-end-compare:
	cd $(BUILD) && sha256sum --check --strict $(BIST_END_DIGESTS)
	diff $(BIST_END_MANIFEST) $(HANDOFF_DIR)/MANIFEST.tsv && echo "bist-end-compare: hand-off manifest equal"

# layout picture of the top after the ECO, its cells marked
BIST_END_MARK := u_bridge/eco_bist_active* eco_bist_end_hold_*

bist-end-image: bist-end-top
	IMAGE_STAGE=6_final IMAGE_BOXES=$(TOP_BIST_END_RESULTS)/6_final.boxes IMAGE_MARK='$(BIST_END_MARK)' \
	  IMAGE_MARK_UM=8 $(TOP_BIST_END_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/layout_boxes.tcl \
	  RUN_LOG_NAME_STEM=layout_boxes
	klayout -zz -r $(IMAGE) -rd boxes=$(TOP_BIST_END_RESULTS)/6_final.boxes \
	  -rd png=$(ROOT)/runs/bist_end_top.png -rd width=300 -rd show="die macro logic flop buffer mark"

.PHONY: bist-end-compare bist-end-image
