#!/usr/bin/env bash
# usage: scripts/view_agreement.sh [--top DIR] [--node DIR] [--views DIR] [--out DIR]
#   [--modes "func shift"] [--corners "slow fast"] [--tolerance PS] [--jobs N]
#   [--paths N] [--timeout SECONDS] [--flat-extra FILE]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7

top_results=build/top/results/asap7/deq_top/closure_eco
node_results=build/node/results/asap7/deq_node/eco
views=build/node/views
out=build/view_agreement
modes="func shift"
corners="slow fast"
tolerance=5.0
jobs=2
time_limit=3600
path_count=5000
flat_extra=
while [[ $# -gt 0 ]]; do
  case $1 in
    --top) top_results=$2; shift ;;
    --node) node_results=$2; shift ;;
    --views) views=$2; shift ;;
    --out) out=$2; shift ;;
    --modes) modes=$2; shift ;;
    --corners) corners=$2; shift ;;
    --tolerance) tolerance=$2; shift ;;
    --jobs) jobs=$2; shift ;;
    --timeout) time_limit=$2; shift ;;
    --paths) path_count=$2; shift ;;
    # a Tcl file that the flat runs source after the constraints, for what-if studies
    --flat-extra) flat_extra=$(realpath "$2"); shift ;;
    *) echo "view_agreement: unknown argument $1"; exit 2 ;;
  esac
  shift
done

die() {
  echo "view_agreement: $1" >&2
  exit 1
}

# libraries as the platform lists them, standard cells first since the first
# library sets the units
libraries() {
  make -s --no-print-directory -f - <<EOF
export PLATFORM_DIR := $platform
export ASAP7_USE_VT = LVT RVT SLVT
include \$(PLATFORM_DIR)/config.mk
all:
	@echo \$($1_NLDM_LIB_FILES) \$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
EOF
}

for file in "$top_results/6_final.v" "$top_results/6_final.spef" "$node_results/6_final.v" \
  "$node_results/6_final.spef" constraints/deq_top.sdc constraints/deq_top_nodes.sdc constraints/deq_node.sdc; do
  [[ -s $file ]] || die "missing $file"
done
for corner in $corners; do
  [[ $corner == slow || $corner == fast ]] || die "unknown corner $corner"
  [[ -s $views/deq_node_$corner.lib ]] || die "missing $views/deq_node_$corner.lib"
done
for mode in $modes; do
  [[ $mode == func || $mode == shift ]] || die "unknown mode $mode"
done
[[ -z $flat_extra || -s $flat_extra ]] || die "missing $flat_extra"
command -v sta > /dev/null || die "no sta on the path"
[[ -x /usr/bin/time ]] || die "no /usr/bin/time"
mkdir -p "$out" || die "cannot write $out"
rm -f "$out"/*.tsv "$out"/*.pins "$out"/*.log "$out"/*.paths "$out"/table.* "$out/clocks.txt"

# one sta session for one kind of run, mode and corner
run_one() {
  local kind=$1 mode=$2 corner=$3
  local name=${kind}_${mode}_$corner
  local library_set=WC
  [[ $corner == fast ]] && library_set=BC
  local liberty netlists extra=
  liberty=$(libraries $library_set)
  netlists="$top_results/6_final.v"
  if [[ $kind == view ]]; then
    liberty="$liberty $views/deq_node_$corner.lib"
  else
    netlists="$node_results/6_final.v $netlists"
    extra=$flat_extra
  fi
  local start=$SECONDS
  AGREE_KIND=$kind AGREE_MODE=$mode AGREE_CORNER=$corner AGREE_LIBERTY=$liberty \
    AGREE_NETLISTS=$netlists AGREE_TOP_SPEF=$top_results/6_final.spef \
    AGREE_NODE_SPEF=$node_results/6_final.spef AGREE_NODE_SDC=constraints/deq_node.sdc \
    AGREE_SDC="constraints/deq_top.sdc constraints/deq_top_nodes.sdc" \
    AGREE_TABLE=$out/$name.tsv AGREE_PINS=$out/$name.pins AGREE_PATHS=$out/$name.paths AGREE_EXTRA=$extra \
    AGREE_PATH_COUNT=$path_count \
    /usr/bin/time -f "peak_kb: %M" timeout "$time_limit" \
    sta -no_init -no_splash -threads 1 -exit scripts/view_agreement.tcl \
    < /dev/null > "$out/$name.log" 2>&1
  local result=$?
  echo "seconds: $((SECONDS - start))" >> "$out/$name.log"
  if [[ $result -eq 124 ]]; then
    rm -f "$out/$name.tsv" "$out/$name.pins"
    echo "view_agreement: $name timed out after $time_limit s, see $out/$name.log" >&2
  elif [[ $result -ne 0 ]]; then
    rm -f "$out/$name.tsv" "$out/$name.pins"
    echo "view_agreement: $name stopped with status $result, see $out/$name.log" >&2
  fi
}

running=0
for corner in $corners; do
  for mode in $modes; do
    for kind in flat view; do
      run_one $kind "$mode" "$corner" &
      running=$((running + 1))
      if [[ $running -ge $jobs ]]; then
        wait -n
        running=$((running - 1))
      fi
    done
  done
done
wait

status=0
for corner in $corners; do
  for mode in $modes; do
    for kind in flat view; do
      [[ -s $out/${kind}_${mode}_$corner.tsv && -s $out/${kind}_${mode}_$corner.pins ]] || status=1
    done
  done
done
[[ $status -eq 0 ]] || die "a timing run gave no result"

# rows joined on class, direction, mode, corner and check, with the views'
# slack less the flat one, so a positive difference is optimism in the
# views. The class's worst slacks may sit on different pins in the two runs,
# so the largest difference on one pin is given as well.
cat "$out"/view_*.pins "$out"/flat_*.pins "$out"/view_*.tsv "$out"/flat_*.tsv | awk -F'\t' \
  -v tolerance="$tolerance" -v csv="$out/table.csv" -v clocks="$out/clocks.txt" '
  function known(value) {
    return value != "" && value != "none"
  }
  NF == 8 {
    for (column = 7; column <= 8; column++) {
      check = column == 7 ? "setup" : "hold"
      key = $5 SUBSEP $6 SUBSEP $2 SUBSEP $3 SUBSEP check
      own[$1, $4, key] = $column
      if ($1 == "flat" && known(own["view", $4, key]) && known($column) || \
          $1 == "view" && known(own["flat", $4, key]) && known($column)) {
        difference = own["view", $4, key] - own["flat", $4, key]
        if (!((key) in widest) || difference > widest[key]) {
          widest[key] = difference
          widest_pin[key] = $4
        }
      }
    }
    next
  }
  $4 == "clock" {
    printf "%-5s %-6s %-5s %-9s %-40s max %8s min %8s slew %6s\n", $1, $2, $3, $5, $6, $7, $8, $9 > clocks
    next
  }
  {
    key = $4 SUBSEP $5 SUBSEP $2 SUBSEP $3 SUBSEP $6
    if (!(key in seen)) {
      order[++count] = key
      seen[key] = 1
    }
    slack[$1, key] = $7
    pin[$1, key] = $8
    slew[$1, key] = $10
    role[$1, key] = $11
    finish[$1, key] = $13
  }
  END {
    print "class,direction,mode,corner,check,view_slack_ps,flat_slack_ps,difference_ps,pin_difference_ps,flag,view_pin,view_pin_slew_ps,flat_pin,flat_slew_ps,flat_end,flat_end_check,pin_difference_at" > csv
    printf "%-10s %-6s %-5s %-4s %-5s %8s %8s %7s %7s  %-6s %s\n", "class", "dir", "mode", "corn", "check", \
      "view", "flat", "diff", "pindiff", "flag", "flat worst pin -> end"
    for (i = 1; i <= count; i++) {
      key = order[i]
      split(key, part, SUBSEP)
      view = slack["view", key]
      flat = slack["flat", key]
      difference = "n/a"
      by_pin = "n/a"
      flag = ""
      largest = ""
      if (known(view) && known(flat)) {
        difference = sprintf("%.1f", view - flat)
        largest = view - flat
      } else if (!known(view) && known(flat)) {
        flag = "NOVIEW"
      } else if (known(view) && !known(flat)) {
        flag = "NOFLAT"
      }
      if (key in widest) {
        by_pin = sprintf("%.1f", widest[key])
        if (largest == "" || widest[key] > largest) {
          largest = widest[key]
        }
      }
      if (largest != "" && largest > tolerance) {
        flag = "OPT"
        if (worst == "" || largest > worst) {
          worst = largest
          worst_text = sprintf("%s %s %s %s %s: view %s ps, flat %s ps at %s, largest difference on one pin %s ps at %s", \
            part[1], part[2], part[3], part[4], part[5], view, flat, pin["flat", key], by_pin, widest_pin[key])
        }
      }
      printf "%-10s %-6s %-5s %-4s %-5s %8s %8s %7s %7s  %-6s %s -> %s\n", part[1], part[2], part[3], \
        substr(part[4], 1, 4), part[5], view, flat, difference, by_pin, flag, pin["flat", key], finish["flat", key]
      printf "%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s\n", part[1], part[2], part[3], part[4], part[5], \
        view, flat, difference, by_pin, flag, pin["view", key], slew["view", key], pin["flat", key], \
        slew["flat", key], finish["flat", key], role["flat", key], widest_pin[key] > csv
    }
    print ""
    print "diff: worst view slack less worst flat slack of the class; pindiff: the largest difference on one pin"
    print "OPT: the views are optimistic by more than " tolerance " ps"
    print "NOVIEW: flat paths cross pins that have no check in the views; NOFLAT: the reverse"
    if (worst != "") {
      print "worst optimism " sprintf("%.1f", worst) " ps, " worst_text
    } else {
      print "no row is optimistic by more than " tolerance " ps"
    }
  }' | tee "$out/table.txt"
[[ ${PIPESTATUS[1]} -eq 0 ]] || die "the table could not be made"

echo
echo "clock at the node pins (view: the node pin, flat: the first load inside)"
sort -k4,4 -k3,3 -k2,2 -k1,1 "$out/clocks.txt"
echo
for log in "$out"/*.log; do
  echo "$(basename "$log" .log): $(grep -h -E '^(seconds|peak_kb):' "$log" | tr '\n' ' ')"
done
echo "view_agreement: table in $out/table.txt and $out/table.csv, paths in $out/*.paths"
