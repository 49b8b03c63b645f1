#!/usr/bin/env bash
# Sources of the narrow-read change: a copy of the RTL and the benches with the change's patches
# applied, which eco/narrow_reads/mlsd_top.json names
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/eco_top/src
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb "$out/"
for patch in eco/narrow_reads/rtl.patch eco/narrow_reads/bench.patch; do
  if ! patch -s -d "$out" -p1 --no-backup-if-mismatch < "$patch"; then
    echo "sources: FAIL $patch does not apply"
    exit 1
  fi
done
echo "sources: $out holds the changed RTL and benches"
