#!/usr/bin/env bash
# usage: sources.sh ROOT OUT
# OUT/src holds the RTL and bench with both patches, OUT/release_src the
# release RTL with the test patch alone
set -euo pipefail

root=$1
out=$2
patches=$root/eco/rpwr_hold

copy() {
  rm -rf "$1"
  mkdir -p "$1"
  cp -r "$root/rtl" "$root/tb" "$1/"
}

copy "$out/src"
patch -d "$out/src" -p1 --fuzz=0 --no-backup-if-mismatch -s -i "$patches/rtl.patch"
patch -d "$out/src" -p1 --fuzz=0 --no-backup-if-mismatch -s -i "$patches/test.patch"

copy "$out/release_src"
patch -d "$out/release_src" -p1 --fuzz=0 --no-backup-if-mismatch -s -i "$patches/test.patch"
