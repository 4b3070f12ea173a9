#!/usr/bin/env bash
# usage: scripts/clock_figures.sh [TOP_RESULTS] [NODE_VIEWS]
# the clock arrivals of doc/integration.rst (scripts/clock_figures.tcl) at
# SS and FF on the top's final database and SPEF, with the nodes' views;
# fails unless both sessions end with their last line
set -u -o pipefail
cd "$(dirname "$0")/.."
top=${1:-build/top/results/asap7/deq_top/closure_eco}
views=${2:-build/node/views}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

libraries() {
  make -s --no-print-directory -f - <<MAKE
export PLATFORM_DIR := $platform
export ASAP7_USE_VT = LVT RVT SLVT
include \$(PLATFORM_DIR)/config.mk
all:
	@echo \$($1_NLDM_LIB_FILES) \$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
MAKE
}

status=0
for corner in SS FF; do
  set_name=WC
  view=slow
  if [[ $corner == FF ]]; then
    set_name=BC
    view=fast
  fi
  log=$(mktemp)
  CLOCK_LIBS="$(libraries $set_name) $views/deq_node_$view.lib" CLOCK_ODB=$top/6_final.odb \
    CLOCK_SPEF=$top/6_final.spef CLOCK_CORNER=$corner \
    timeout 1800 openroad -exit -no_init -no_splash -threads 4 scripts/clock_figures.tcl >"$log" 2>&1
  if [[ $? -ne 0 ]] || [[ $(tail -n 1 "$log") != "figures: done" ]]; then
    echo "clock_figures: FAIL at $corner, see $log"
    status=1
    continue
  fi
  grep '^figure' "$log"
  rm -f "$log"
done
exit $status
