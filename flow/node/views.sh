#!/usr/bin/env bash
# usage: views.sh VIEW_DIR FLOW_HOME DESIGN_CONFIG WORK_HOME FLOW_VARIANT
# the three corners side by side, each a session of its own
set -uo pipefail

dir=$1
flow_home=$2
config=$3
work_home=$4
variant=$5
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$dir"
mkdir -p "$dir"

pids=()
for corner in slow fast typical; do
  (
    VIEW_CORNER=$corner VIEW_DIR=$dir make --no-print-directory -C "$flow_home" \
      DESIGN_CONFIG="$config" WORK_HOME="$work_home" FLOW_VARIANT="$variant" run \
      RUN_SCRIPT="$here/views.tcl" RUN_LOG_NAME_STEM="views_$corner" >"$dir/views_$corner.log" 2>&1 &&
      python3 "$here/merge_views.py" "$corner" "$dir/sweep" "$dir/deq_node_$corner.lib"
  ) &
  pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [[ $status -ne 0 ]]; then
  echo "views: FAIL, see $dir/views_*.log"
fi
exit $status
