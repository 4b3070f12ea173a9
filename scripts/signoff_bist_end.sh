#!/usr/bin/env bash
# usage: scripts/signoff_bist_end.sh
# release 1.2: the sign-off command on release 1.1's node and the top after
# ECO bist_end, and the project's own checks on their databases. Every step
# runs, and the exit status is non-zero when any step failed or could not
# run.
set -u -o pipefail

cd "$(dirname "$0")/.."
out=build/signoff_bist_end
mkdir -p "$out"
jobs=${SIGNOFF_CORES:-14}
node=build/node/results/asap7/deq_node/rpwr_hold
top=build/top/results/asap7/deq_top/bist_end
views=build/node/rpwr_hold_views
node_signoff=build/signoff/deq_node_bist_end
top_signoff=build/signoff/deq_top_bist_end

results=()
failed=0

step() {
  local name="$1"
  shift
  echo "=== $name"
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  tail -n 3 "$out/$name.log"
  if [ "$status" -eq 0 ]; then
    results+=("$name passed")
  else
    results+=("$name FAILED ($status)")
    failed=$((failed + 1))
  fi
}

# sign-off, node first, because the top's power, IR and levels checks take
# the node's figures and verdict from the node's own run
step signoff-node signoff run signoff/deq_node_bist_end.toml -j "$jobs" --record
step signoff-top signoff run signoff/deq_top_bist_end.toml -j "$jobs" --record
step ir-sum make check-ir-sum IR_TOP_TABLES="$top_signoff/ir" IR_NODE_TABLES="$node_signoff/ir"
step ir-maps python3 scripts/ir_maps.py --top "$top_signoff/ir" --node "$node_signoff/ir" \
  --top-def "$top/6_final.def" --node-def "$node/6_final.def" \
  --lef "$views/deq_node.lef" /opt/orfs/flow/platforms/asap7/lef/fakeram_256x128.lef \
  /opt/orfs/flow/platforms/asap7/lef/fakeram_256x64.lef \
  --bumps signoff/deq_top_bist_end.toml --out runs/bist_end/ir

# own checks
step bench-release make bist-end-bench-release
step bench-nocompare make bist-end-bench-nocompare
step floorplan-node make check-floorplan-node CHECK_NODE_ODB="$node/6_final.odb"
step floorplan-top make check-floorplan-top CHECK_TOP_ODB="$top/6_final.odb"
step slvt make check-slvt CHECK_NODE_ODB="$node/6_final.odb" CHECK_TOP_ODB="$top/6_final.odb"
step hops make check-hops CHECK_TOP_ODB="$top/6_final.odb"
step reset-x make check-reset-x RESET_X_DESIGN=eco/bist_end/deq_top_bist_end.json
step scan-shift make check-scan-shift SCAN_NODE_NETLIST="$node/6_final.v" SCAN_NODE_CHAINS="$node/scan_chains.txt" \
  SCAN_TOP_NETLIST="$top/6_final.v" SCAN_TOP_CHAINS="$top/scan_chains.txt"
step flat-timing env FLAT_NODE_RESULTS="$node" FLAT_TOP_RESULTS="$top" make check-flat-timing

# hand-off views from the signed-off databases and parasitics, with the pin
# order checked on them first
step handoff make handoff HANDOFF_NODE_RESULTS="$PWD/$node" HANDOFF_TOP_RESULTS="$PWD/$top" \
  HANDOFF_NODE_VIEWS="$PWD/$views" HANDOFF_NODE_SIGNOFF="$PWD/$node_signoff" \
  HANDOFF_TOP_SIGNOFF="$PWD/$top_signoff" HANDOFF_NODE_CONFIG=signoff/deq_node_bist_end.toml \
  HANDOFF_TOP_CONFIG=signoff/deq_top_bist_end.toml

printf '%s\n' "${results[@]}" | tee "$out/summary.txt"
[ "$failed" -eq 0 ]
