#!/usr/bin/env bash
# usage: scripts/check_pin_order.sh [--selftest] NODE.odb TOP.odb
set -uo pipefail

selftest=0
if [[ ${1:-} == --selftest ]]; then
  selftest=1
  shift
fi
if [[ $# -ne 2 ]]; then
  echo "usage: $0 [--selftest] NODE.odb TOP.odb" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
node_odb=$(realpath -m "$1")
top_odb=$(realpath -m "$2")
scratch=$root/build/checks/pin_order
mkdir -p "$scratch"
cd "$root"
openroad=(timeout 300 openroad -exit -no_init -no_splash -threads 1)

for input in "$node_odb" "$top_odb" flow/node/pin_order.txt doc/node_pins.csv; do
  if [[ ! -s $input ]]; then
    echo "check_pin_order: FAIL missing input $input"
    exit 1
  fi
done

# pin order, table and nodes in the top, from ORDER and TABLE
check() {
  local name=$1 order=$2 table=$3 status=0
  PIN_ODB=$node_odb PIN_ORDER=$order PIN_TABLE=$scratch/$name.regenerated.csv "${openroad[@]}" flow/node/pin_table.tcl \
    > "$scratch/$name.log" 2>&1 || status=1
  if ! diff -q "$scratch/$name.regenerated.csv" "$table" > /dev/null 2>&1; then
    echo "check_pin_order: FAIL the routed node's table differs from $table" >> "$scratch/$name.log"
    status=1
  fi
  PIN_TOP_ODB=$top_odb PIN_TABLE=$table "${openroad[@]}" flow/node/placed_pins.tcl >> "$scratch/$name.log" 2>&1 || status=1
  grep -E "^(pin_table|placed_pins|check_pin_order):|Error" "$scratch/$name.log"
  return $status
}

if (( !selftest )); then
  if check routed flow/node/pin_order.txt doc/node_pins.csv; then
    echo "check_pin_order: PASS"
    exit 0
  fi
  echo "check_pin_order: FAIL, see $scratch/routed.log"
  exit 1
fi

# selftest: a pair of neighbours swapped in the pin order, and two rows'
# pins swapped in the table
awk 'NR == 10 { held = $0; next } { print } NR == 11 { print held }' flow/node/pin_order.txt > "$scratch/swapped_order.txt"
python3 - doc/node_pins.csv "$scratch/swapped_table.csv" <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines()
first, second = lines[11].split(","), lines[12].split(",")
first[1], second[1] = second[1], first[1]
lines[11], lines[12] = ",".join(first), ",".join(second)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF
status=0
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if check "$name" "$@" > "$scratch/$name.out"; then
    echo "selftest $name: WRONG, passed"
    status=1
  elif grep -q -E -- "$pattern" "$scratch/$name.out"; then
    echo "selftest $name: fails as it should ($(grep -m1 -E -- "$pattern" "$scratch/$name.out"))"
  else
    echo "selftest $name: WRONG, failed without '$pattern', see $scratch/$name.log"
    status=1
  fi
}
expect_failure swapped_order "pin_table: FAIL slot" "$scratch/swapped_order.txt" doc/node_pins.csv
expect_failure swapped_table "placed_pins: FAIL u_node" flow/node/pin_order.txt "$scratch/swapped_table.csv"
if grep -q "differs from $scratch/swapped_table.csv" "$scratch/swapped_table.out"; then
  echo "selftest swapped_table: regenerated table differs as it should"
else
  echo "selftest swapped_table: WRONG, regenerated table equal"
  status=1
fi
exit $status
