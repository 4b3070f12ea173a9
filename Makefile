FLOW_HOME ?= /opt/orfs/flow

# threads for every tool, passed by the environment so that the stage hashes
# do not depend on it
NUM_CORES ?= 7
export NUM_CORES

# the flow repeats exactly only at the same thread count, so each layout
# stage runs at the count of the recorded runs (runs/layout.rst). NUM_CORES
# on make's command line overrides them all, and the results then differ.
NODE_CORES := 8
TOP_CORES := 10
node-synth node-floorplan node-global-place node-place node-cts node-grt node-route \
  node-final node-eco node-abstract: NUM_CORES = $(NODE_CORES)
node-views: NUM_CORES = 2
top-synth top-floorplan top-place: NUM_CORES = $(TOP_CORES)
ROOT := $(abspath .)
BUILD := $(ROOT)/build
STAGE := $(ROOT)/flow/stage.sh

# the platform's config.mk sets DONT_USE_CELLS outright, so the list goes on
# make's command line. DFFHQx4 is the one flop without a scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# synthesis maps in LVT and RVT, and the SLVT share (at most 28% of the
# cells) is spent by the repair steps on critical cells only
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# LANES=4 runs the node as a variant of its own beside the package default
ifeq ($(LANES),)
NODE_VARIANT := base
else
NODE_VARIANT := lanes$(LANES)
endif

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  DONT_USE_CELLS='$(if $(3),$(3),$(DONT_USE))' $(2)
NODE_ORFS = $(call orfs,node,FLOW_VARIANT=$(NODE_VARIANT) $(if $(LANES),LANES=$(LANES)))
NODE_SYNTH_ORFS = $(call orfs,node,FLOW_VARIANT=$(NODE_VARIANT) $(if $(LANES),LANES=$(LANES)),$(SYNTH_DONT_USE))
TOP_ORFS = $(call orfs,top,)
TOP_SYNTH_ORFS = $(call orfs,top,,$(SYNTH_DONT_USE))

NODE_STAMPS := $(BUILD)/node/stamps/$(NODE_VARIANT)
TOP_STAMPS := $(BUILD)/top/stamps/base
NODE_RESULTS := $(BUILD)/node/results/asap7/deq_node/$(NODE_VARIANT)
TOP_RESULTS := $(BUILD)/top/results/asap7/deq_top/base
ABSTRACT := $(BUILD)/node/abstract

# stage inputs, hashed by content
NODE_RTL := $(ROOT)/rtl/common/deq_pkg.sv $(ROOT)/rtl/common/deq_sync.sv \
  $(ROOT)/rtl/common/deq_clock_gate.sv $(ROOT)/rtl/common/deq_sram_256x128.sv \
  $(ROOT)/rtl/common/deq_sram_256x64.sv $(sort $(wildcard $(ROOT)/rtl/node/*.sv))
TOP_RTL := $(ROOT)/rtl/common/deq_pkg.sv $(ROOT)/rtl/common/deq_sync.sv \
  $(ROOT)/rtl/common/deq_clock_gate.sv $(sort $(wildcard $(ROOT)/rtl/top/*.sv))
COMMON := $(ROOT)/flow/common/stage_setup.tcl $(ROOT)/flow/common/connect_supplies.tcl
NODE_CONFIG := $(ROOT)/flow/node/config.mk $(ROOT)/constraints/deq_node.sdc $(COMMON)
NODE_FLOORPLAN := $(ROOT)/flow/common/scan_swap.tcl $(ROOT)/flow/node/pins.tcl \
  $(ROOT)/flow/node/pin_order.txt $(ROOT)/flow/node/macros.tcl $(ROOT)/flow/node/pdn.tcl
TOP_CONFIG := $(ROOT)/flow/top/config.mk $(ROOT)/constraints/deq_top.sdc $(COMMON)
TOP_FLOORPLAN := $(ROOT)/flow/common/scan_swap.tcl $(ROOT)/flow/top/pins.tcl \
  $(ROOT)/flow/top/macros.tcl $(ROOT)/flow/top/pdn.tcl
TOP_LATE := $(ROOT)/flow/top/late.mk $(ROOT)/flow/top/post_cts.tcl $(ROOT)/flow/top/final_rc.tcl \
  $(ROOT)/flow/top/repair_limits.tcl $(ROOT)/flow/top/clock_leaves.tcl

PLACE_HOOKS := $(ROOT)/flow/common/post_global_place.tcl $(ROOT)/flow/common/scan_stitch.tcl
CTS_HOOKS := $(ROOT)/flow/common/pre_cts.tcl $(ROOT)/flow/common/post_cts.tcl
NODE_LATE := $(ROOT)/flow/node/late.mk

CHECK := $(ROOT)/flow/common/check_flow.tcl
REPORT := $(ROOT)/flow/common/report_place.tcl
IMAGE := $(ROOT)/flow/common/layout_image.py

.PHONY: node-synth node-floorplan node-global-place node-place node-cts node-grt node-route node-final node-report node-abstract \
  node-image top-synth top-floorplan top-place top-report top-image ci-flow check-selftest \
  lanes-trial pin-order

# node
node-synth:
	$(STAGE) $(NODE_STAMPS)/synth \
	  "$(NODE_SYNTH_ORFS) do-yosys-canonicalize do-yosys do-1_synth" \
	  $(NODE_RTL) $(NODE_CONFIG)

node-floorplan: node-synth
	$(STAGE) $(NODE_STAMPS)/floorplan "$(NODE_ORFS) do-floorplan" \
	  $(NODE_STAMPS)/synth $(NODE_CONFIG) $(NODE_FLOORPLAN)

node-global-place: node-floorplan
	$(STAGE) $(NODE_STAMPS)/global_place \
	  "$(NODE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp" \
	  $(NODE_STAMPS)/floorplan $(NODE_CONFIG) $(PLACE_HOOKS)

node-place: node-global-place
	$(STAGE) $(NODE_STAMPS)/place \
	  "$(NODE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc" \
	  $(NODE_STAMPS)/global_place $(NODE_CONFIG)

node-cts: node-place
	$(STAGE) $(NODE_STAMPS)/cts "$(NODE_ORFS) do-4_1_cts do-4_cts" \
	  $(NODE_STAMPS)/place $(NODE_LATE) $(CTS_HOOKS)

node-grt: node-cts
	$(STAGE) $(NODE_STAMPS)/grt "$(NODE_ORFS) do-5_1_grt" \
	  $(NODE_STAMPS)/cts $(NODE_LATE)

node-route: node-grt
	$(STAGE) $(NODE_STAMPS)/route \
	  "$(NODE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	  $(NODE_STAMPS)/grt $(NODE_LATE)

node-final: node-route
	$(STAGE) $(NODE_STAMPS)/final "$(NODE_ORFS) do-finish do-gds" \
	  $(NODE_STAMPS)/route $(NODE_LATE)

node-report: node-place
	$(STAGE) $(NODE_STAMPS)/report \
	  "REPORT_STAGE=3_place REPORT_MODE=func $(NODE_ORFS) run RUN_SCRIPT=$(REPORT) RUN_LOG_NAME_STEM=report_place" \
	  $(NODE_STAMPS)/place $(REPORT)

# ECO on the routed node, as a variant of its own, whose results the views,
# the top's GDS and the sign-off take
NODE_ECO_RESULTS := $(BUILD)/node/results/asap7/deq_node/eco
NODE_ECO_ORFS = $(call orfs,node,FLOW_VARIANT=eco)

node-eco: node-final
	$(STAGE) $(BUILD)/node/stamps/eco/final \
	  "mkdir -p $(NODE_ECO_RESULTS) && cp $(NODE_RESULTS)/6_final.odb $(NODE_RESULTS)/6_final.sdc $(NODE_ECO_RESULTS)/ && \
	   $(NODE_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/node/eco.tcl RUN_LOG_NAME_STEM=eco && \
	   $(NODE_ECO_ORFS) do-6_report do-gds" \
	  $(NODE_STAMPS)/final $(ROOT)/flow/node/eco.tcl

# views of the node for the top, one corner a session, from the routed node
# after its ECO. NODE_VIEWS=early takes them from the placed node, which
# serves the top's synthesis in CI.
NODE_VIEWS ?= final
ifeq ($(NODE_VIEWS),early)
VIEW_STAGE := 3_place
VIEW_TARGET := node-place
VIEW_STAMP := $(NODE_STAMPS)/place
VIEW_ORFS = $(call orfs,node,)
else
VIEW_STAGE := 6_final
VIEW_TARGET := node-eco
VIEW_STAMP := $(BUILD)/node/stamps/eco/final
VIEW_ORFS = $(NODE_ECO_ORFS)
endif

node-abstract: $(VIEW_TARGET)
	$(STAGE) $(BUILD)/node/stamps/abstract \
	  "mkdir -p $(ABSTRACT) && for corner in slow fast typical; do \
	     ABSTRACT_STAGE=$(VIEW_STAGE) ABSTRACT_CORNER=\$$corner ABSTRACT_DIR=$(ABSTRACT) $(VIEW_ORFS) run \
	       RUN_SCRIPT=$(ROOT)/flow/node/abstract.tcl RUN_LOG_NAME_STEM=abstract_\$$corner || exit 1; done" \
	  $(VIEW_STAMP) $(ROOT)/flow/node/abstract.tcl

.PHONY: node-eco

# views of the node whose checks are indexed by the data and clock pins'
# transitions and whose pins carry their first cells' limits, written at
# each corner over a sweep of transitions and joined by merge_views.py, the
# corners side by side at two threads each
VIEWS := $(BUILD)/node/views
VIEW_CLOCK_SLEWS := 0 30 60 120
VIEW_DATA_SLEWS := 0 40 80 160 320
VIEW_MEASURE_SLEWS := 30 80

node-views: node-eco
	$(STAGE) $(BUILD)/node/stamps/views \
	  "VIEW_CLOCK_SLEWS='$(VIEW_CLOCK_SLEWS)' VIEW_DATA_SLEWS='$(VIEW_DATA_SLEWS)' \
	   VIEW_MEASURE_SLEWS='$(VIEW_MEASURE_SLEWS)' $(ROOT)/flow/node/views.sh $(VIEWS) \
	   $(FLOW_HOME) $(ROOT)/flow/node/config.mk $(BUILD)/node eco" \
	  $(BUILD)/node/stamps/eco/final $(ROOT)/flow/node/views.sh $(ROOT)/flow/node/views.tcl \
	  $(ROOT)/flow/node/merge_views.py

.PHONY: node-views

node-image: node-eco
	IMAGE_STAGE=6_final IMAGE_BOXES=$(NODE_ECO_RESULTS)/6_final.boxes $(NODE_ECO_ORFS) run \
	  RUN_SCRIPT=$(ROOT)/flow/common/layout_boxes.tcl RUN_LOG_NAME_STEM=layout_boxes
	klayout -zz -r $(IMAGE) -rd boxes=$(NODE_ECO_RESULTS)/6_final.boxes -rd png=$(ROOT)/runs/node_final.png -rd width=360

# node through global placement, then the flow's own checks
ci-flow: node-global-place
	for mode in flow func; do \
	  CHECK_ODB=$(NODE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(ROOT)/constraints/deq_node.sdc CHECK_MODE=$$mode \
	    $(NODE_ORFS) run RUN_SCRIPT=$(CHECK) RUN_LOG_NAME_STEM=check_flow_$$mode || exit 1; \
	done

check-selftest: node-floorplan
	$(ROOT)/flow/common/check_selftest.sh "$(NODE_ORFS)" $(NODE_RESULTS)/2_floorplan.odb \
	  $(ROOT)/constraints/deq_node.sdc $(BUILD)/flow_scratch/selftest $(CHECK)

# LANES=4 may not fit the node, and its synthesized count is kept either way
lanes-trial:
	$(MAKE) node-report
	$(MAKE) node-synth LANES=4
	tail -n 3 $(BUILD)/node/reports/asap7/deq_node/*/synth_stat.txt
	-$(MAKE) node-report LANES=4

pin-order:
	python3 flow/node/pin_order.py rtl/node/deq_node.sv flow/node/pin_order.txt

# top
top-synth: node-abstract
	$(STAGE) $(TOP_STAMPS)/synth \
	  "$(TOP_SYNTH_ORFS) do-yosys-canonicalize do-yosys do-1_synth" \
	  $(TOP_RTL) $(TOP_CONFIG) $(BUILD)/node/stamps/abstract

top-floorplan: top-synth
	$(STAGE) $(TOP_STAMPS)/floorplan "$(TOP_ORFS) do-floorplan" \
	  $(TOP_STAMPS)/synth $(TOP_CONFIG) $(TOP_FLOORPLAN)

top-place: top-floorplan
	$(STAGE) $(TOP_STAMPS)/place \
	  "$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc" \
	  $(TOP_STAMPS)/floorplan $(TOP_CONFIG) $(PLACE_HOOKS) $(ROOT)/flow/top/post_global_place.tcl

# feed points of the bumps, written into the sign-off configuration
top-bumps: top-closure-floorplan
	BUMPS_ODB=$(CLOSURE_RESULTS)/2_floorplan.odb BUMPS_TOML=$(ROOT)/signoff/deq_top.toml \
	  openroad -exit -no_init -no_splash $(ROOT)/flow/top/bumps.tcl

.PHONY: top-bumps

# the top on the node's new views (flow/top/closure.mk), as the variant
# closure, from its own synthesis; the stages above (the variant base, on
# the placed node's views) serve CI's early run and the placement pictures
CLOSURE_CONFIG := $(ROOT)/flow/top/closure.mk $(TOP_CONFIG)
CLOSURE_STAMPS := $(BUILD)/top/stamps/closure
CLOSURE_PORT_HOOKS := $(ROOT)/flow/top/port_registers.tcl $(ROOT)/flow/top/closure_place.tcl
CLOSURE_RESULTS := $(BUILD)/top/results/asap7/deq_top/closure
closure_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/top/closure.mk WORK_HOME=$(BUILD)/top FLOW_VARIANT=$(1) \
  DONT_USE_CELLS='$(if $(3),$(3),$(DONT_USE))' $(2)
CLOSURE_ORFS = $(call closure_orfs,closure,)
CLOSURE_SYNTH_ORFS = $(call closure_orfs,closure,,$(SYNTH_DONT_USE))

top-closure-synth top-closure-floorplan top-closure-place top-closure-cts top-closure-grt \
  top-closure-route top-closure-final: NUM_CORES = $(TOP_CORES)

top-closure-synth: node-views
	$(STAGE) $(CLOSURE_STAMPS)/synth \
	  "$(CLOSURE_SYNTH_ORFS) do-yosys-canonicalize do-yosys do-1_synth" \
	  $(TOP_RTL) $(CLOSURE_CONFIG) $(BUILD)/node/stamps/views

top-closure-floorplan: top-closure-synth
	$(STAGE) $(CLOSURE_STAMPS)/floorplan "$(CLOSURE_ORFS) do-floorplan" \
	  $(CLOSURE_STAMPS)/synth $(CLOSURE_CONFIG) $(TOP_FLOORPLAN)

top-closure-place: top-closure-floorplan
	$(STAGE) $(CLOSURE_STAMPS)/place \
	  "$(CLOSURE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc" \
	  $(CLOSURE_STAMPS)/floorplan $(CLOSURE_CONFIG) $(PLACE_HOOKS) $(ROOT)/flow/top/post_global_place.tcl \
	  $(CLOSURE_PORT_HOOKS)

top-closure-cts: top-closure-place
	$(STAGE) $(CLOSURE_STAMPS)/cts "$(CLOSURE_ORFS) do-4_1_cts do-4_cts" \
	  $(CLOSURE_STAMPS)/place $(TOP_LATE) $(CTS_HOOKS) $(CLOSURE_PORT_HOOKS) \
	  $(ROOT)/flow/top/closure_pre_cts.tcl $(ROOT)/flow/top/closure_post_cts.tcl $(ROOT)/flow/top/port_clock.tcl

top-closure-grt: top-closure-cts
	$(STAGE) $(CLOSURE_STAMPS)/grt "$(CLOSURE_ORFS) do-5_1_grt" \
	  $(CLOSURE_STAMPS)/cts $(TOP_LATE)

top-closure-route: top-closure-grt
	$(STAGE) $(CLOSURE_STAMPS)/route \
	  "$(CLOSURE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	  $(CLOSURE_STAMPS)/grt $(TOP_LATE)

top-closure-final: top-closure-route
	$(STAGE) $(CLOSURE_STAMPS)/final "$(CLOSURE_ORFS) do-finish do-gds" \
	  $(CLOSURE_STAMPS)/route $(TOP_LATE) $(NODE_ECO_RESULTS)/6_final.gds

# the one ECO round on the routed closure variant, as closure_eco, whose
# results its sign-off takes, and then the flavor swaps on the paths that
# its reroute left under the setup margin (flow/top/closure_swap.tcl)
CLOSURE_ECO_RESULTS := $(BUILD)/top/results/asap7/deq_top/closure_eco
CLOSURE_ECO_ORFS = $(call closure_orfs,closure_eco,)

top-closure-eco: NUM_CORES = $(TOP_CORES)
top-closure-eco: top-closure-final
	$(STAGE) $(BUILD)/top/stamps/closure_eco/final \
	  "mkdir -p $(CLOSURE_ECO_RESULTS) && \
	   cp $(CLOSURE_RESULTS)/6_final.odb $(CLOSURE_RESULTS)/6_final.sdc $(CLOSURE_RESULTS)/6_final.spef $(CLOSURE_ECO_RESULTS)/ && \
	   $(CLOSURE_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top/closure_eco.tcl RUN_LOG_NAME_STEM=eco && \
	   $(CLOSURE_ECO_ORFS) do-6_report do-gds" \
	  $(CLOSURE_STAMPS)/final $(ROOT)/flow/top/closure_eco.tcl
	$(STAGE) $(BUILD)/top/stamps/closure_eco/swap \
	  "$(CLOSURE_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top/closure_swap.tcl RUN_LOG_NAME_STEM=swap && \
	   $(CLOSURE_ECO_ORFS) do-6_report do-gds" \
	  $(BUILD)/top/stamps/closure_eco/final $(ROOT)/flow/top/closure_swap.tcl

# the closure top's timing at the tree, global route and the routed
# database, in mode func (flow/top/report_late.tcl)
top-closure-late-report: top-closure-final
	$(STAGE) $(CLOSURE_STAMPS)/late_report \
	  "for stage in 4_cts 5_1_grt 6_final; do \
	     REPORT_STAGE=\$$stage $(CLOSURE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top/report_late.tcl \
	       RUN_LOG_NAME_STEM=report_\$$stage || exit 1; done" \
	  $(CLOSURE_STAMPS)/final $(ROOT)/flow/top/report_late.tcl

# the routed closure top without its fill and straps: nodes, spine cells
# and ports
top-closure-image: top-closure-eco
	IMAGE_STAGE=6_final IMAGE_BOXES=$(CLOSURE_ECO_RESULTS)/6_final.boxes $(CLOSURE_ECO_ORFS) run \
	  RUN_SCRIPT=$(ROOT)/flow/common/layout_boxes.tcl RUN_LOG_NAME_STEM=layout_boxes_final
	klayout -zz -r $(IMAGE) -rd boxes=$(CLOSURE_ECO_RESULTS)/6_final.boxes -rd png=$(ROOT)/runs/top_closure.png \
	  -rd width=300 -rd show="die macro logic flop buffer pin"

.PHONY: top-closure-synth top-closure-floorplan top-closure-place top-closure-cts \
  top-closure-grt top-closure-route top-closure-final top-closure-eco top-closure-late-report \
  top-closure-image

top-report: top-place
	$(STAGE) $(TOP_STAMPS)/report \
	  "REPORT_STAGE=3_place REPORT_MODE=func $(TOP_ORFS) run RUN_SCRIPT=$(REPORT) RUN_LOG_NAME_STEM=report_place" \
	  $(TOP_STAMPS)/place $(REPORT)

top-image: top-place
	IMAGE_STAGE=3_place IMAGE_BOXES=$(TOP_RESULTS)/3_place.boxes $(TOP_ORFS) run \
	  RUN_SCRIPT=$(ROOT)/flow/common/layout_boxes.tcl RUN_LOG_NAME_STEM=layout_boxes
	klayout -zz -r $(IMAGE) -rd boxes=$(TOP_RESULTS)/3_place.boxes -rd png=$(ROOT)/runs/top_place.png -rd width=300 \
	  -rd show="die macro logic flop buffer M9"

# the node's feed points, where the top's M7 straps cross its M6 straps
node-feed-points: top-closure-floorplan node-floorplan
	FEED_TOP_ODB=$(CLOSURE_RESULTS)/2_floorplan.odb FEED_NODE_ODB=$(NODE_RESULTS)/2_floorplan.odb \
	  FEED_TOML=$(ROOT)/signoff/deq_node.toml \
	  openroad -exit -no_init -no_splash $(ROOT)/flow/node/feed_points.tcl

# release 1.0: both levels to GDS, the generated supply tables, then the
# sign-off command on the node and the top and the project's own checks
signoff-1.0: top-closure-eco node-views top-bumps node-feed-points
	git diff --exit-code signoff/deq_node.toml signoff/deq_top.toml
	scripts/signoff_all.sh

# the current release, 1.2, is release 1.0 with ECO rpwr_hold
# (eco/rpwr_hold/rpwr_hold.mk), which was release 1.1, and ECO bist_end
# (eco/bist_end/bist_end.mk)
signoff: bist-end-signoff

.PHONY: node-feed-points signoff signoff-1.0

# a quick estimate of the top's static drop for the grid of flow/top/pdn.tcl,
# on the nodes alone (scripts/ir_grid_trial.tcl); NODE_MW from the node's
# sign-off
NODE_MW ?= 40.8
ir-trial: node-abstract
	FLOW_HOME=$(FLOW_HOME) NODE_LEF=$(ABSTRACT)/deq_node.lef TRIAL_PDN=$(ROOT)/flow/top/pdn.tcl \
	  NODE_MW=$(NODE_MW) TRIAL_OUT=$(BUILD)/ir_trial \
	  openroad -exit -no_init -no_splash $(ROOT)/scripts/ir_grid_trial.tcl

.PHONY: ir-trial

# project checks
include scripts/checks.mk

# hand-off views, pin table and their checks
include flow/handoff.mk

# ECOs after release 1.0
include eco/rpwr_hold/rpwr_hold.mk

# ECO bist_end: release 1.2
include eco/bist_end/bist_end.mk
