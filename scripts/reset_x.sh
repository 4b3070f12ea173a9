#!/usr/bin/env bash
# usage: scripts/reset_x.sh [rtl|lowered] [+clk_reset_cycles=N] [+ctl_reset_cycles=N] [+check_cycles=N]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-rtl}
shift $(($# > 0 ? 1 : 0))
out=${RESET_X_OUT:-$root/build/checks/reset_x}/$mode
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=${RESET_X_CELLS:-$(ls "$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v 2>/dev/null)}
icg_lib=$flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

fail() {
  echo "reset_x: FAIL $*"
  exit 1
}

for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "tool: $tool is not on PATH"
done
[[ -n $cells ]] || fail "no cell models in $flow_home/platforms/asap7/verilog/stdcell"
mkdir -p "$out"
cd "$root"

design_json=${RESET_X_DESIGN:-design.json}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") ||
  fail "cannot read the file list of $design_json"
for file in $files tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v scripts/reset_x_tb.v $cells; do
  [[ -r $file ]] || fail "cannot read $file"
done

# the lowered mode simulates the RTL as Yosys reads it, with processes turned
# into multiplexers and flops, for a simulator that cannot read the RTL itself
case $mode in
  rtl)
    design=$files
    ;;
  lowered)
    command -v yosys > /dev/null || fail "tool: yosys is not on PATH"
    [[ -r $icg_lib ]] || fail "cannot read $icg_lib"
    cat > "$out/lower.ys" <<EOF
read_verilog -lib tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
read_liberty -lib $icg_lib
read_slang --top deq_top --keep-hierarchy --ignore-assertions $files
hierarchy -top deq_top
proc
opt_clean
write_verilog -noattr $out/deq_top_lowered.v
EOF
    timeout 600 yosys -q -l "$out/lower.log" "$out/lower.ys" > /dev/null 2>&1 ||
      fail "yosys did not lower the RTL (exit $?), see $out/lower.log"
    design=$out/deq_top_lowered.v
    ;;
  *)
    fail "unknown mode $mode"
    ;;
esac

timeout 600 iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb scripts/reset_x_tb.v $design \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $cells > "$out/compile.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
  grep -v "sorry: ifnone\|sorry: constant selects" "$out/compile.log" | head -n 5 | sed 's/^/reset_x: /'
  fail "tool: iverilog cannot compile the $mode design (exit $status), see $out/compile.log"
fi

timeout 600 vvp -n "$out/reset_x.vvp" "$@" > "$out/sim.log" 2>&1
status=$?
grep "^reset_x:" "$out/sim.log"
[[ $status -eq 0 ]] || fail "simulation ended with exit $status, see $out/sim.log"
if ! grep -q "^reset_x: PASS" "$out/sim.log"; then
  grep -q "^reset_x: FAIL" "$out/sim.log" || echo "reset_x: FAIL no verdict in $out/sim.log"
  exit 1
fi
