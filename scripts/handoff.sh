#!/usr/bin/env bash
# usage: scripts/handoff.sh, with the settings of flow/handoff.mk in the environment
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=$HANDOFF_DIR
work=$HANDOFF_WORK
node=$HANDOFF_NODE_RESULTS
top=$HANDOFF_TOP_RESULTS
views=$HANDOFF_NODE_VIEWS

declare -A signoff=([deq_node]=$HANDOFF_NODE_SIGNOFF [deq_top]=$HANDOFF_TOP_SIGNOFF)
declare -A config=([deq_node]=$HANDOFF_NODE_CONFIG [deq_top]=$HANDOFF_TOP_CONFIG)
declare -A results=([deq_node]=$node [deq_top]=$top)
declare -A level=([deq_node]=node [deq_top]=top)
declare -A corner_name=([slow]=SS [fast]=FF [typical]=TT)

# inputs
inputs=(doc/node_pins.csv "$views/deq_node.lef")
for corner in slow fast typical; do
  inputs+=("$views/deq_node_$corner.lib")
done
for design in deq_node deq_top; do
  inputs+=("${results[$design]}/6_final.odb" "${results[$design]}/6_final.gds" "${results[$design]}/6_final.v"
           "${signoff[$design]}/report.json" "${config[$design]}")
  for corner in slow fast typical; do
    inputs+=("${signoff[$design]}/parasitics/${corner_name[$corner]}.spef")
  done
done
missing=0
for input in "${inputs[@]}"; do
  if [[ ! -s $input ]]; then
    echo "handoff: missing or empty input $input" >&2
    missing=1
  fi
done
if (( missing )); then
  exit 1
fi

# parasitics only from a sign-off run on the same database, and the node's
# views and GDS only as the top's sign-off run read them
judged() {
  python3 - "$@" <<'EOF'
import hashlib, json, sys
report, files = sys.argv[1], sys.argv[2:]
read = set(json.load(open(report))["inputs"].values())
unread = [path for path in files if hashlib.sha256(open(path, "rb").read()).hexdigest() not in read]
for path in unread:
    print(f"handoff: the sign-off run of {report} did not read {path}", file=sys.stderr)
sys.exit(1 if unread else 0)
EOF
}
judged "${signoff[deq_node]}/report.json" "$node/6_final.odb"
judged "${signoff[deq_top]}/report.json" "$top/6_final.odb" "$node/6_final.gds" "$views/deq_node.lef" \
  "$views/deq_node_slow.lib" "$views/deq_node_fast.lib" "$views/deq_node_typical.lib"

rm -rf "$out" "$work"
mkdir -p "$out" "$work"

# layout, netlists, parasitics
for design in deq_node deq_top; do
  cp "${results[$design]}/6_final.gds" "$out/$design.gds"
  cp "${results[$design]}/6_final.v" "$out/$design.v"
  for corner in slow fast typical; do
    cp "${signoff[$design]}/parasitics/${corner_name[$corner]}.spef" "$out/${design}_$corner.spef"
  done
done
cp "$views/deq_node.lef" "$out/deq_node.lef"
for corner in slow fast typical; do
  cp "$views/deq_node_$corner.lib" "$out/deq_node_$corner.lib"
done
cp doc/node_pins.csv "$out/deq_node_pins.csv"

# time stamps cleared, so that a rebuild can be held to the manifest
python3 scripts/handoff_stamps.py "$out"/*.gds "$out"/*.spef

# constraints of each mode, as the sign-off configuration lists them
orfs() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$1/config.mk" WORK_HOME="$work/$1" \
    NUM_CORES="$HANDOFF_CORES" NODE_ABSTRACT="$views" run RUN_SCRIPT="$root/scripts/handoff_views.tcl" \
    RUN_LOG_NAME_STEM="$2"
}
export HANDOFF_OUT=$out HANDOFF_WORK=$work HANDOFF_SPEF_DIR=$out HANDOFF_NODE_VIEWS=$views
for design in deq_node deq_top; do
  for mode in func shift; do
    sdc=$(python3 -c 'import sys, tomllib
modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]}
print(" ".join(sys.argv[3] + "/" + path for path in modes[sys.argv[2]]))' "${config[$design]}" "$mode" "$root")
    log=$work/sdc_${design}_$mode.log
    HANDOFF_STEP=sdc HANDOFF_MODE=$mode HANDOFF_SDC=$sdc HANDOFF_ODB=${results[$design]}/6_final.odb \
      orfs "${level[$design]}" "sdc_$mode" > "$log" 2>&1 || { echo "handoff: failed, see $log" >&2; exit 1; }
  done
done

# the top's timing views and LEF, one corner a session
for corner in slow fast typical; do
  log=$work/model_$corner.log
  HANDOFF_STEP=model HANDOFF_CORNER=$corner HANDOFF_ODB=$top/6_final.odb \
    orfs top "model_$corner" > "$log" 2>&1 || { echo "handoff: failed, see $log" >&2; exit 1; }
done

# manifest
(
  cd "$out"
  printf 'file\tbytes\tsha256\n'
  for file in $(ls | grep -v '^MANIFEST'); do
    printf '%s\t%s\t%s\n' "$file" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
  done
) > "$out/MANIFEST.tsv"
cat "$out/MANIFEST.tsv"
