#!/usr/bin/env bash
# usage: scripts/signoff_all.sh
# runs the sign-off command on the node and then the top, and the project's
# own checks on the final databases. Every step runs, and the exit status is
# non-zero when any step failed or could not run.
set -u -o pipefail

cd "$(dirname "$0")/.."
out=build/signoff_all
mkdir -p "$out"
jobs=${SIGNOFF_CORES:-14}
node_odb=build/node/results/asap7/deq_node/eco/6_final.odb
top_odb=build/top/results/asap7/deq_top/closure_eco/6_final.odb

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
step signoff-node signoff run signoff/deq_node.toml -j "$jobs" --record
step signoff-top signoff run signoff/deq_top.toml -j "$jobs" --record
step ir-sum make check-ir-sum
step ir-maps make ir-maps

# own checks
step floorplan-node make check-floorplan-node CHECK_NODE_ODB="$node_odb"
step floorplan-top make check-floorplan-top CHECK_TOP_ODB="$top_odb"
step slvt make check-slvt CHECK_NODE_ODB="$node_odb" CHECK_TOP_ODB="$top_odb"
step hops make check-hops CHECK_TOP_ODB="$top_odb"
step reset-x make check-reset-x
step scan-shift make check-scan-shift
step flat-timing make check-flat-timing

# hand-off views from the signed-off databases and parasitics
step handoff make handoff

printf '%s\n' "${results[@]}" | tee "$out/summary.txt"
[ "$failed" -eq 0 ]
