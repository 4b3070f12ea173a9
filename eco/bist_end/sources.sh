#!/usr/bin/env bash
# usage: sources.sh ROOT OUT
# Patched copies of the RTL and bench, one folder for each value of the
# sign-off's rtl variable, each on top of release 1.1's patches:
#   OUT/bist_end   the RTL and bench with the BIST end patch
#   OUT/release    release 1.1's RTL with this patch's bench
#   OUT/nocompare  the patched RTL with BIST's compare disabled
#                  (tests/faults/bist_no_compare.patch), for the bench's
#                  failure cases
set -euo pipefail

root=$1
out=$2
release=$root/eco/rpwr_hold
patches=$root/eco/bist_end

copy() {
  rm -rf "$1"
  mkdir -p "$1"
  cp -r "$root/rtl" "$root/tb" "$1/"
  apply "$1" "$release/rtl.patch"
  apply "$1" "$release/test.patch"
  apply "$1" "$patches/test.patch"
}

apply() {
  patch -d "$1" -p1 --fuzz=0 --no-backup-if-mismatch -s -i "$2"
}

copy "$out/bist_end"
apply "$out/bist_end" "$patches/rtl.patch"

copy "$out/release"

copy "$out/nocompare"
apply "$out/nocompare" "$patches/rtl.patch"
apply "$out/nocompare" "$root/tests/faults/bist_no_compare.patch"
