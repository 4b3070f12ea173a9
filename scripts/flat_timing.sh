#!/usr/bin/env bash
# usage: scripts/flat_timing.sh [--node] [--selftest] [--modes "func shift"] [--corners "slow fast"]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7

level=top
selftest=0
modes="func shift"
corners="slow fast"
# the self-test runs where setup has the most room, so that a tightened
# clock is seen to fail
test_corner=fast
while [[ $# -gt 0 ]]; do
  case $1 in
    --node) level=node ;;
    --selftest) selftest=1 ;;
    --modes) modes=$2; shift ;;
    --corners) corners=$2; test_corner=${2%% *}; shift ;;
    *) echo "flat_timing: FAIL unknown argument $1"; exit 1 ;;
  esac
  shift
done

node_results=${FLAT_NODE_RESULTS:-build/node/results/asap7/deq_node/eco}
top_results=${FLAT_TOP_RESULTS:-build/top/results/asap7/deq_top/closure_eco}
jobs=${FLAT_JOBS:-2}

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

# the final report writes the SPEF, and it is extracted here only when that
# step did not
node_spef() {
  local spef=$node_results/6_final.spef
  if [[ -f $spef ]]; then
    echo "$spef"
    return
  fi
  local odb=$node_results/6_final.odb
  local extracted=$root/build/flat_sta/extracted/deq_node.spef
  if [[ -f $odb && ( ! -f $extracted || $odb -nt $extracted ) ]]; then
    mkdir -p "$(dirname "$extracted")"
    cat > "$extracted.tcl" <<EOF
read_db $odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $extracted.part
EOF
    if timeout "${FLAT_TIMEOUT:-3600}" openroad -exit -no_splash -no_init -threads 2 "$extracted.tcl" \
      > "$extracted.log" 2>&1 && [[ -s $extracted.part ]]; then
      mv "$extracted.part" "$extracted"
    else
      echo "flat_timing: extraction failed, see $extracted.log" >&2
    fi
  fi
  echo "$extracted"
}

# one sta session for one mode and corner
run_one() {
  local out=$1 mode=$2 corner=$3
  local name=${mode}_$corner
  local limit=${FLAT_TIMEOUT:-3600}
  local start=$SECONDS
  local library_set=WC
  [[ $corner == fast ]] && library_set=BC
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT=$out/$name.rpt \
    FLAT_LIBERTY="$(libraries $library_set)" FLAT_PATHS=${FLAT_PATHS:-5} \
    timeout "$limit" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
    < /dev/null > "$out/$name.log" 2>&1
  local result=$?
  if [[ $result -eq 124 ]]; then
    echo "FAIL $mode $corner: time-out after $limit s" >> "$out/$name.rpt"
  elif ! grep -q -E "^(PASS|FAIL) " "$out/$name.rpt" 2>/dev/null; then
    echo "FAIL $mode $corner: sta stopped with status $result, see $name.log" >> "$out/$name.rpt"
  fi
  echo "seconds: $((SECONDS - start))" >> "$out/$name.rpt"
}

figure() {
  sed -n "s/.*\b$2=\([^ ]*\).*/\1/p" <<< "$1"
}

# every mode and corner, then the summary
check() {
  local out=$1
  mkdir -p "$out"
  rm -f "$out"/*.rpt "$out/summary.txt"
  local mode corner running=0
  for corner in $corners; do
    for mode in $modes; do
      run_one "$out" "$mode" "$corner" &
      running=$((running + 1))
      if [[ $running -ge $jobs ]]; then
        wait -n
        running=$((running - 1))
      fi
    done
  done
  wait

  local status=0 rpt verdict figures seconds
  {
    echo "flat timing of $FLAT_DESIGN"
    echo
    rpt=$out/${modes%% *}_${corners%% *}.rpt
    grep -h -E "^(input:|liberty:|linked )" "$rpt"
    echo
    printf "%-6s %-5s %9s %11s %6s %9s %11s %6s %6s  %s\n" mode corner \
      setup_wns setup_tns setup# hold_wns hold_tns hold# time verdict
    for corner in $corners; do
      for mode in $modes; do
        rpt=$out/${mode}_$corner.rpt
        verdict=$(grep -h -E "^(PASS|FAIL) " "$rpt" | tail -n 1)
        figures=$(sed -n 's/^figures: //p' "$rpt")
        seconds=$(sed -n 's/^seconds: //p' "$rpt")
        [[ $verdict == PASS* ]] || status=1
        printf "%-6s %-5s %9s %11s %6s %9s %11s %6s %6s  %s\n" "$mode" "$corner" \
          "$(figure "$figures" setup_wns)" "$(figure "$figures" setup_tns)" \
          "$(figure "$figures" setup_violators)" "$(figure "$figures" hold_wns)" \
          "$(figure "$figures" hold_tns)" "$(figure "$figures" hold_violators)" "$seconds" "${verdict%% *}"
      done
    done
    echo
    for corner in $corners; do
      for mode in $modes; do
        rpt=$out/${mode}_$corner.rpt
        echo "$mode $corner"
        grep -h -E "^(error|worst|parasitics|derate|port budgets|PASS|FAIL)" "$rpt" | sed 's/^/  /'
        echo
      done
    done
  } > "$out/summary.txt"
  cat "$out/summary.txt"
  return $status
}

configure() {
  export FLAT_BLOCK=deq_node FLAT_DERATE_SDC=$root/constraints/deq_node.sdc
  if [[ $level == node ]]; then
    export FLAT_DESIGN=deq_node FLAT_SDC=${FLAT_SDC:-$root/constraints/deq_node.sdc}
    export FLAT_NETLISTS=${FLAT_NETLISTS:-$node_results/6_final.v}
    export FLAT_SPEF=${FLAT_SPEF:-$(node_spef)} FLAT_BLOCK_SPEF=
  else
    export FLAT_DESIGN=deq_top FLAT_SDC=${FLAT_SDC:-$root/constraints/deq_top.sdc}
    export FLAT_NETLISTS=${FLAT_NETLISTS:-"$node_results/6_final.v $top_results/6_final.v"}
    export FLAT_SPEF=${FLAT_SPEF:-$top_results/6_final.spef}
    export FLAT_BLOCK_SPEF=${FLAT_BLOCK_SPEF:-$(node_spef)}
  fi
}

if [[ $selftest -eq 0 ]]; then
  configure
  out=$root/build/flat_sta
  [[ $level == node ]] && out=$out/node
  if check "$out"; then
    echo "flat_timing: PASS $FLAT_DESIGN, summary in $out/summary.txt"
    exit 0
  fi
  echo "flat_timing: FAIL $FLAT_DESIGN, summary in $out/summary.txt"
  exit 1
fi

# self-test: each broken input must fail the check with its own message
scratch=$root/build/flat_sta/selftest
mkdir -p "$scratch"
configure
status=0
broken() {
  local name=$1
  shift
  (
    for setting in "$@"; do export "$setting"; done
    modes=${modes%% *} corners=$test_corner
    check "$scratch/$name"
  ) > "$scratch/$name.log" 2>&1
}

# a message that the intact input gives already proves nothing
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if grep -q -E -- "$pattern" "$scratch/intact/summary.txt"; then
    echo "selftest $name: WRONG, the intact input fails with the same message"
    status=1
    return
  fi
  broken "$name" "$@"
  local result=$?
  if [[ $result -ne 0 ]] && grep -q -E -- "$pattern" "$scratch/$name/summary.txt"; then
    echo "selftest $name: fails as it should ($(grep -m1 -E -- "$pattern" "$scratch/$name/summary.txt" | sed 's/^ *//'))"
  else
    echo "selftest $name: WRONG (exit $result), see $scratch/$name.log"
    status=1
  fi
}

first_netlist=${FLAT_NETLISTS%% *}
sed -E '0,/^ *[A-Za-z0-9]+_ASAP7_75t_[LR] /s//  NOCELLx1_ASAP7_75t_R /' "$first_netlist" > "$scratch/unlinked.v"
sed -E 's/^set clk_period 904\.2$/set clk_period 300.0/' "$FLAT_SDC" > "$scratch/tight.sdc"
sed -E 's/^(set_load .*)$/\1\nset_input_delay 0.0 -clock clk [get_ports no_such_port]/' "$FLAT_SDC" > "$scratch/unknown_port.sdc"
# the parasitics without the first net that has a load: its driver must
# fail, as a driver without a load does not
awk '/^\*D_NET/ { held = 1; section = ""; loaded = 0 }
  held { section = section $0 "\n"; if ($1 == "*I" && $3 == "I") loaded = 1 }
  held && /^\*END/ { held = 0; if (loaded && !dropped) { dropped = 1 } else { printf "%s", section }; next }
  !held { print }' "$FLAT_SPEF" > "$scratch/dropped.spef"
if cmp -s "$FLAT_SDC" "$scratch/tight.sdc" || cmp -s "$FLAT_SDC" "$scratch/unknown_port.sdc" \
  || cmp -s "$first_netlist" "$scratch/unlinked.v" || cmp -s "$FLAT_SPEF" "$scratch/dropped.spef"; then
  echo "selftest: WRONG, an input could not be broken"
  exit 1
fi

broken intact
echo "selftest intact: $(grep -h -E "^ *(PASS|FAIL) " "$scratch/intact/summary.txt" | sed 's/^ *//')"
expect_failure missing_spef "error: cannot read .*missing\.spef" FLAT_SPEF=$scratch/missing.spef
expect_failure dropped_net "error: [0-9]+ drivers without parasitics" FLAT_SPEF=$scratch/dropped.spef
expect_failure unlinked "error: [0-9]+ unlinked cells" \
  FLAT_NETLISTS="$scratch/unlinked.v${FLAT_NETLISTS#"$first_netlist"}"
expect_failure tight_clock "error: negative setup slack" FLAT_SDC=$scratch/tight.sdc
expect_failure unknown_port "error: sdc: Warning.*no_such_port" FLAT_SDC=$scratch/unknown_port.sdc
expect_failure time_out "time-out after 20 s" FLAT_TIMEOUT=20
if [[ $status -eq 0 ]]; then
  echo "flat_timing selftest: PASS"
else
  echo "flat_timing selftest: FAIL"
fi
exit $status
