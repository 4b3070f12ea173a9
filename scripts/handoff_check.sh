#!/usr/bin/env bash
# usage: scripts/handoff_check.sh [--selftest] HANDOFF_DIR SCRATCH
set -uo pipefail

selftest=0
if [[ ${1:-} == --selftest ]]; then
  selftest=1
  shift
fi
if [[ $# -ne 2 ]]; then
  echo "usage: $0 [--selftest] HANDOFF_DIR SCRATCH" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
handoff=$(realpath -m "$1")
scratch=$(realpath -m "$2")
cd "$root"

files=(deq_node_pins.csv)
for design in deq_node deq_top; do
  files+=("$design.gds" "$design.lef" "$design.v" "${design}_func.sdc" "${design}_shift.sdc")
  for corner in slow fast typical; do
    files+=("${design}_$corner.lib" "${design}_$corner.spef")
  done
done

check() {
  local folder=$1 work=$2 status=0
  rm -rf "$work"
  mkdir -p "$work"

  # manifest
  python3 - "$folder" "${files[@]}" <<'EOF' || status=1
import hashlib, os, sys
folder, expected = sys.argv[1], set(sys.argv[2:])
faults = 0
def fail(text):
    global faults
    print(f"handoff_check: FAIL manifest: {text}")
    faults += 1
try:
    lines = open(f"{folder}/MANIFEST.tsv").read().splitlines()
except OSError as error:
    fail(f"unreadable: {error}")
    sys.exit(1)
if not lines or lines[0].split("\t") != ["file", "bytes", "sha256"]:
    fail("no header line")
listed = {}
for line in lines[1:]:
    fields = line.split("\t")
    if len(fields) != 3 or not fields[1].isdigit():
        fail(f"line not understood: {line!r}")
        continue
    listed[fields[0]] = (int(fields[1]), fields[2])
present = {name for name in os.listdir(folder) if name != "MANIFEST.tsv"}
for name in sorted(expected - set(listed)):
    fail(f"{name} is not listed")
for name in sorted(set(listed) - expected):
    fail(f"{name} is listed but not part of the hand-off")
for name in sorted(present - set(listed)):
    fail(f"{name} is in the folder but not listed")
for name, (size, digest) in sorted(listed.items()):
    path = f"{folder}/{name}"
    if not os.path.isfile(path):
        fail(f"{name} is missing")
        continue
    actual = os.path.getsize(path)
    if actual == 0 or actual != size:
        fail(f"{name} has {actual} bytes, listed {size}")
        continue
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    if sha.hexdigest() != digest:
        fail(f"{name} differs from its listed SHA-256")
print(f"handoff_check: manifest of {len(listed)} files read, {faults} faults")
sys.exit(1 if faults else 0)
EOF

  # GDS
  "$PYTHON_EXE" scripts/handoff_gds.py "$folder" > "$work/gds.log" 2>&1 || status=1
  grep -E "^handoff_gds:|Error" "$work/gds.log"

  # LEF and Liberty, netlist with each mode's constraints and the parasitics
  local design level step log
  for design in deq_node deq_top; do
    level=${design#deq_}
    for step in views func shift; do
      log=$work/${design}_$step.log
      CHECK_DIR=$folder CHECK_DESIGN=$design CHECK_STEP=$step \
        timeout 1800 make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" \
        WORK_HOME="$work/flow" NUM_CORES="$HANDOFF_CORES" run RUN_SCRIPT="$root/scripts/handoff_check.tcl" \
        RUN_LOG_NAME_STEM="${design}_$step" > "$log" 2>&1
      if [[ $? -ne 0 ]] || ! grep -q "^handoff_check: PASS" "$log"; then
        echo "handoff_check: FAIL $design $step, see $log"
        status=1
      fi
      if grep -E "^\[(WARNING|ERROR)|^Error" "$log" > "$work/${design}_$step.warnings"; then
        echo "handoff_check: FAIL $design $step: $(wc -l < "$work/${design}_$step.warnings") warnings or errors, the first: $(head -1 "$work/${design}_$step.warnings")"
        status=1
      fi
      grep -E "^handoff_check:" "$log"
    done
  done
  return $status
}

if (( !selftest )); then
  if check "$handoff" "$scratch"; then
    echo "handoff_check: PASS"
    exit 0
  fi
  echo "handoff_check: FAIL"
  exit 1
fi

# selftest: a copy of the hand-off with faults put in
faulty=$scratch/faulty
rm -rf "$faulty"
mkdir -p "$faulty"
for file in "${files[@]}"; do
  ln -s "$handoff/$file" "$faulty/$file"
done
rm "$faulty/deq_node.gds" "$faulty/deq_top_typical.lib" "$faulty/deq_node.lef" "$faulty/deq_node_shift.sdc" \
  "$faulty/deq_node_fast.spef"
: > "$faulty/deq_node.gds"
head -c $(( $(stat -c %s "$handoff/deq_top_typical.lib") / 2 )) "$handoff/deq_top_typical.lib" > "$faulty/deq_top_typical.lib"
awk '/^  PIN VDD$/ { skip = 1 } !skip { print } /^  END VDD$/ { skip = 0 }' "$handoff/deq_node.lef" > "$faulty/deq_node.lef"
sed 's/get_ports {scan_en}/get_ports {scan_enable}/' "$handoff/deq_node_shift.sdc" > "$faulty/deq_node_shift.sdc"
awk '/^\*D_NET/ { nets++ } nets != 2' "$handoff/deq_node_fast.spef" > "$faulty/deq_node_fast.spef"
(
  cd "$faulty"
  printf 'file\tbytes\tsha256\n'
  for file in "${files[@]}"; do
    digest=$(sha256sum "$file" | cut -d' ' -f1)
    if [[ $file == deq_node_pins.csv ]]; then
      digest=$(echo "$digest" | tr 0-9a-f 1-9a-f0)
    fi
    printf '%s\t%s\t%s\n' "$file" "$(stat -L -c %s "$file")" "$digest"
  done
) > "$faulty/MANIFEST.tsv"

check "$faulty" "$scratch/work" > "$scratch/faulty.out"
result=$?
cat "$scratch/faulty.out"
status=0
if [[ $result -eq 0 ]]; then
  echo "selftest: WRONG, the faulty hand-off passed"
  status=1
fi
for pattern in "manifest: deq_node.gds has 0 bytes" "manifest: deq_node_pins.csv differs" \
    "handoff_gds: FAIL deq_node.gds does not open" "FAIL deq_top views" "deq_node.lef has no supply pin VDD" \
    "FAIL deq_node shift: .*warnings" "deq_node_fast.spef leaves 1 nets without parasitics"; do
  if grep -q -E -- "$pattern" "$scratch/faulty.out"; then
    echo "selftest: found as it should: $(grep -m1 -E -- "$pattern" "$scratch/faulty.out")"
  else
    echo "selftest: WRONG, nothing matches '$pattern'"
    status=1
  fi
done
exit $status
