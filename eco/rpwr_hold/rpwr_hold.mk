# ECO rpwr_hold: the atomic residual power read of release 1.1, made on
# release 1.0's final databases, which make still builds unchanged

RPWR_HOLD := $(ROOT)/eco/rpwr_hold
RPWR_HOLD_BUILD := $(BUILD)/eco/rpwr_hold
RPWR_HOLD_SOURCES := $(RPWR_HOLD_BUILD)/src
RPWR_HOLD_STAMPS := $(RPWR_HOLD_BUILD)/stamps

# patched copies of the RTL and bench
rpwr-hold-sources:
	$(STAGE) $(RPWR_HOLD_STAMPS)/sources \
	  "$(RPWR_HOLD)/sources.sh $(ROOT) $(RPWR_HOLD_BUILD)" \
	  $(sort $(NODE_RTL) $(TOP_RTL)) $(ROOT)/tb/deq_top_tb.sv $(ROOT)/tb/scan_shift_tb.sv \
	  $(RPWR_HOLD)/sources.sh $(RPWR_HOLD)/rtl.patch $(RPWR_HOLD)/test.patch

# synthesis of the patched RTL with the release's scripts, for equiv. The
# top's takes the release node's views, whose pins the ECO keeps.
rpwr_hold_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(RPWR_HOLD)/$(1).mk WORK_HOME=$(RPWR_HOLD_BUILD)/$(1) \
  RPWR_HOLD_SOURCES=$(RPWR_HOLD_SOURCES) DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(2)

rpwr-hold-node-synth: NUM_CORES = $(NODE_CORES)
rpwr-hold-node-synth: rpwr-hold-sources
	$(STAGE) $(RPWR_HOLD_STAMPS)/node_synth \
	  "$(call rpwr_hold_orfs,node,FLOW_VARIANT=base do-yosys-canonicalize do-yosys do-1_synth)" \
	  $(RPWR_HOLD_STAMPS)/sources $(NODE_CONFIG) $(RPWR_HOLD)/node.mk

rpwr-hold-top-synth: NUM_CORES = $(TOP_CORES)
rpwr-hold-top-synth: rpwr-hold-sources node-views
	$(STAGE) $(RPWR_HOLD_STAMPS)/top_synth \
	  "$(call rpwr_hold_orfs,top,FLOW_VARIANT=closure do-yosys-canonicalize do-yosys do-1_synth)" \
	  $(RPWR_HOLD_STAMPS)/sources $(CLOSURE_CONFIG) $(RPWR_HOLD)/top.mk $(BUILD)/node/stamps/views

.PHONY: rpwr-hold-sources rpwr-hold-node-synth rpwr-hold-top-synth

# the node's ECO on its release database, as the variant rpwr_hold
NODE_RPWR_HOLD_RESULTS := $(BUILD)/node/results/asap7/deq_node/rpwr_hold
NODE_RPWR_HOLD_ORFS = $(call orfs,node,FLOW_VARIANT=rpwr_hold)

rpwr-hold-node: NUM_CORES = $(NODE_CORES)
rpwr-hold-node: node-eco rpwr-hold-base-check
	$(STAGE) $(RPWR_HOLD_STAMPS)/node_eco \
	  "mkdir -p $(NODE_RPWR_HOLD_RESULTS) && \
	   cp $(NODE_ECO_RESULTS)/6_final.odb $(NODE_ECO_RESULTS)/6_final.sdc $(NODE_ECO_RESULTS)/6_final.spef $(NODE_RPWR_HOLD_RESULTS)/ && \
	   cp $(NODE_RESULTS)/scan_chains.txt $(NODE_RPWR_HOLD_RESULTS)/release_scan_chains.txt && \
	   $(NODE_RPWR_HOLD_ORFS) run RUN_SCRIPT=$(RPWR_HOLD)/node_eco.tcl RUN_LOG_NAME_STEM=rpwr_hold && \
	   $(NODE_RPWR_HOLD_ORFS) do-6_report do-gds" \
	  $(BUILD)/node/stamps/eco/final $(RPWR_HOLD_STAMPS)/base_check $(RPWR_HOLD)/node_eco.tcl $(RPWR_HOLD)/eco_common.tcl

# release 1.0's final databases against their committed digests
rpwr-hold-base-check: top-closure-eco node-eco
	$(STAGE) $(RPWR_HOLD_STAMPS)/base_check \
	  "cd $(BUILD) && sha256sum --check --strict $(ROOT)/runs/release_1.0.sha256" \
	  $(ROOT)/runs/release_1.0.sha256 $(NODE_ECO_RESULTS)/6_final.odb $(NODE_ECO_RESULTS)/6_final.v \
	  $(CLOSURE_ECO_RESULTS)/6_final.odb $(CLOSURE_ECO_RESULTS)/6_final.v $(CLOSURE_ECO_RESULTS)/swap.sha256

.PHONY: rpwr-hold-node rpwr-hold-base-check

# the ECO's final databases and the hand-off's manifest against those of
# the build that gave runs/rpwr_hold.rst's figures: a rebuild that differs
# is reported, and is not a sign-off failure (RPWR_HOLD_DIGESTS and
# RPWR_HOLD_MANIFEST name other lists)
RPWR_HOLD_DIGESTS ?= $(ROOT)/runs/rpwr_hold.sha256
RPWR_HOLD_MANIFEST ?= $(ROOT)/runs/rpwr_hold_handoff.tsv

rpwr-hold-compare:
	cd $(BUILD) && sha256sum --check --strict $(RPWR_HOLD_DIGESTS)
	diff $(RPWR_HOLD_MANIFEST) $(HANDOFF_DIR)/MANIFEST.tsv && echo "rpwr-hold-compare: hand-off manifest equal"

.PHONY: rpwr-hold-compare

# the node's views again, from its ECO, as in node-views
RPWR_HOLD_VIEWS := $(BUILD)/node/rpwr_hold_views

rpwr-hold-node-views: rpwr-hold-node
	$(STAGE) $(RPWR_HOLD_STAMPS)/node_views \
	  "VIEW_CLOCK_SLEWS='$(VIEW_CLOCK_SLEWS)' VIEW_DATA_SLEWS='$(VIEW_DATA_SLEWS)' \
	   VIEW_MEASURE_SLEWS='$(VIEW_MEASURE_SLEWS)' $(ROOT)/flow/node/views.sh $(RPWR_HOLD_VIEWS) \
	   $(FLOW_HOME) $(ROOT)/flow/node/config.mk $(BUILD)/node rpwr_hold" \
	  $(RPWR_HOLD_STAMPS)/node_eco $(ROOT)/flow/node/views.sh $(ROOT)/flow/node/views.tcl \
	  $(ROOT)/flow/node/merge_views.py

# the top's ECO on its release database, with the node after its ECO
TOP_RPWR_HOLD_RESULTS := $(BUILD)/top/results/asap7/deq_top/rpwr_hold
TOP_RPWR_HOLD_ORFS = $(call closure_orfs,rpwr_hold,NODE_ABSTRACT=$(RPWR_HOLD_VIEWS) \
  NODE_GDS=$(NODE_RPWR_HOLD_RESULTS)/6_final.gds)

# every signal net routed again, with the release's flavor swaps after it,
# as in the release's own round. RPWR_HOLD_REROUTE=changed routes the new
# and changed nets alone, which stopped with DRT-1231 on this top
# (runs/rpwr_hold.rst).
RPWR_HOLD_REROUTE ?= all
ifeq ($(RPWR_HOLD_REROUTE),all)
RPWR_HOLD_SWAPS = && $(TOP_RPWR_HOLD_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top/closure_swap.tcl \
  RUN_LOG_NAME_STEM=swap && $(TOP_RPWR_HOLD_ORFS) do-6_report do-gds
endif

rpwr-hold-top: NUM_CORES = $(TOP_CORES)
rpwr-hold-top: top-closure-eco rpwr-hold-base-check rpwr-hold-node-views
	$(STAGE) $(RPWR_HOLD_STAMPS)/top_eco \
	  "mkdir -p $(TOP_RPWR_HOLD_RESULTS) && \
	   cp $(CLOSURE_ECO_RESULTS)/6_final.odb $(CLOSURE_ECO_RESULTS)/6_final.sdc $(CLOSURE_ECO_RESULTS)/6_final.spef $(TOP_RPWR_HOLD_RESULTS)/ && \
	   cp $(CLOSURE_RESULTS)/scan_chains.txt $(TOP_RPWR_HOLD_RESULTS)/release_scan_chains.txt && \
	   RPWR_HOLD_REROUTE=$(RPWR_HOLD_REROUTE) $(TOP_RPWR_HOLD_ORFS) run RUN_SCRIPT=$(RPWR_HOLD)/top_eco.tcl \
	     RUN_LOG_NAME_STEM=rpwr_hold && \
	   $(TOP_RPWR_HOLD_ORFS) do-6_report do-gds $(RPWR_HOLD_SWAPS)" \
	  $(BUILD)/top/stamps/closure_eco/swap $(RPWR_HOLD_STAMPS)/base_check $(RPWR_HOLD_STAMPS)/node_views \
	  $(RPWR_HOLD_STAMPS)/node_eco $(RPWR_HOLD)/top_eco.tcl $(RPWR_HOLD)/eco_common.tcl \
	  $(ROOT)/flow/top/closure_swap.tcl

.PHONY: rpwr-hold-node-views rpwr-hold-top

# the supply tables of the ECO's configurations, from the same floorplans
rpwr-hold-supplies: top-closure-floorplan node-floorplan
	BUMPS_ODB=$(CLOSURE_RESULTS)/2_floorplan.odb BUMPS_TOML=$(ROOT)/signoff/deq_top_rpwr_hold.toml \
	  openroad -exit -no_init -no_splash $(ROOT)/flow/top/bumps.tcl
	FEED_TOP_ODB=$(CLOSURE_RESULTS)/2_floorplan.odb FEED_NODE_ODB=$(NODE_RESULTS)/2_floorplan.odb \
	  FEED_TOML=$(ROOT)/signoff/deq_node_rpwr_hold.toml \
	  openroad -exit -no_init -no_splash $(ROOT)/flow/node/feed_points.tcl

# release 1.1: the base and its check, both ECOs, the supply tables, then
# the sign-off command on both ECO configurations and the project's own
# checks on the ECO's databases
rpwr-hold-signoff: rpwr-hold-top rpwr-hold-node-synth rpwr-hold-top-synth rpwr-hold-supplies
	git diff --exit-code signoff/deq_node_rpwr_hold.toml signoff/deq_top_rpwr_hold.toml
	scripts/signoff_rpwr_hold.sh

.PHONY: rpwr-hold-supplies rpwr-hold-signoff

# layout pictures of both levels after the ECO, its cells marked
# the release's own ECO round named its buffers eco_long_buf*
RPWR_HOLD_MARK := u_regs/eco_* u_regs/rpwr_hold* u_regs/rpwr_held* u_bridge/eco_* \
  u_bridge/rpwr_hold* u_bridge/rpwr_held* eco_hold_delay_*
RPWR_HOLD_MARK_SKIP := *eco_long_buf*

rpwr-hold-images: rpwr-hold-top
	IMAGE_STAGE=6_final IMAGE_BOXES=$(NODE_RPWR_HOLD_RESULTS)/6_final.boxes IMAGE_MARK='$(RPWR_HOLD_MARK)' IMAGE_MARK_SKIP='$(RPWR_HOLD_MARK_SKIP)' \
	  IMAGE_MARK_UM=3 $(NODE_RPWR_HOLD_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/layout_boxes.tcl \
	  RUN_LOG_NAME_STEM=layout_boxes
	klayout -zz -r $(IMAGE) -rd boxes=$(NODE_RPWR_HOLD_RESULTS)/6_final.boxes \
	  -rd png=$(ROOT)/runs/rpwr_hold_node.png -rd width=360 -rd show="die macro logic flop buffer mark"
	IMAGE_STAGE=6_final IMAGE_BOXES=$(TOP_RPWR_HOLD_RESULTS)/6_final.boxes IMAGE_MARK='$(RPWR_HOLD_MARK)' IMAGE_MARK_SKIP='$(RPWR_HOLD_MARK_SKIP)' \
	  IMAGE_MARK_UM=8 $(TOP_RPWR_HOLD_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/layout_boxes.tcl \
	  RUN_LOG_NAME_STEM=layout_boxes
	klayout -zz -r $(IMAGE) -rd boxes=$(TOP_RPWR_HOLD_RESULTS)/6_final.boxes \
	  -rd png=$(ROOT)/runs/rpwr_hold_top.png -rd width=300 -rd show="die macro logic flop buffer mark"

.PHONY: rpwr-hold-images

# the patched bench on the release 1.0 RTL, where the read pairs across a
# block's end must fail. The target passes when the regs run of both
# levels fails on them.
rpwr-hold-bench-release: rpwr-hold-sources
	status=0; \
	for level in node top; do \
	  out=$(RPWR_HOLD_BUILD)/bench_release_$$level; \
	  signoff run signoff/deq_$${level}_rpwr_hold.toml -D rtl=release --only design,bench -j 4 \
	    --out $$out > $$out.log 2>&1; \
	  if grep -q "RPWR pairs read across the end of block" $$out/bench/run.test=regs.log; then \
	    grep -h "RPWR pair\|BENCH FAIL" $$out/bench/run.test=*.log; \
	  else \
	    echo "rpwr_hold: the regs run on the release RTL of $$level did not fail on the read pairs"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: rpwr-hold-bench-release
