#!/usr/bin/env bash
# Rehearsal of a metal-only change on a copy of the routed tile; the design is not changed
set -euo pipefail
cd "$(dirname "$0")/../.."

base=build/flow_tile
out=build/rehearsal
for file in "$base/final.odb" "$base/final.gds" designs/mlsd_tile.json; do
  [ -s "$file" ] || { echo "rehearsal: FAIL $file is missing"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/rtl" "$out/moved"

# changed RTL and its design file
cp rtl/mlsd_tile_output_buffer.sv "$out/rtl/"
patch -d "$out" -p1 < eco/rehearsal/output_buffer.patch
python3 - "$out" << 'PYTHON'
import json
import sys

out = sys.argv[1]
design = json.load(open("designs/mlsd_tile.json"))
design["files"] = [out + "/rtl/mlsd_tile_output_buffer.sv" if name == "rtl/mlsd_tile_output_buffer.sv" else name
                   for name in design["files"]]
json.dump(design, open(out + "/mlsd_tile.json", "w"), indent=2)
PYTHON

# the change on metal, its GDS, and its base layers against the base GDS
REHEARSAL_BASE=$base/final.odb REHEARSAL_OUT=$out \
  openroad -no_init -no_splash -threads 8 -exit -log "$out/metal_change.log" eco/rehearsal/metal_change.tcl > /dev/null
grep '^rehearsal:' "$out/metal_change.log"
flow/common/gds.sh "$out/changed.def" "$out/changed.gds" mlsd_tile > "$out/gds.log"
failures=()
if ! "$PYTHON_EXE" scripts/compare_base_layers.py --base "$base/final.gds" --changed "$out/changed.gds" \
    --top mlsd_tile > "$out/base_layers.txt"; then
  failures+=("a base layer of the changed tile differs from the base GDS")
fi
grep -v ' same ' "$out/base_layers.txt"

# the comparison must find a single moved cell
REHEARSAL_DB=$out/changed.odb REHEARSAL_DEF=$out/moved/moved.def \
  openroad -no_init -no_splash -exit eco/rehearsal/moved_cell.tcl > "$out/moved/moved_cell.log"
grep '^moved_cell:' "$out/moved/moved_cell.log"
flow/common/gds.sh "$out/moved/moved.def" "$out/moved/moved.gds" mlsd_tile > "$out/moved/gds.log"
if "$PYTHON_EXE" scripts/compare_base_layers.py --base "$out/changed.gds" --changed "$out/moved/moved.gds" \
    --top mlsd_tile > "$out/moved/base_layers.txt"; then
  failures+=("the base-layer comparison missed the moved cell")
fi
grep -v ' same ' "$out/moved/base_layers.txt"

# changed RTL against the changed netlist (must pass) and the base netlist (must fail), and the
# changed layout's routing, antennas and slack
signoff run eco/rehearsal/mlsd_tile.toml --only rtl,routing,antenna,slack -j 4 --out build/signoff/rehearsal_changed \
  > "$out/rtl_changed.txt" || true
grep -v '^        note' "$out/rtl_changed.txt"
for check in rtl routing antenna slack; do
  grep -qE "^(PASS|N/A) +$check " "$out/rtl_changed.txt" || failures+=("$check of the changed tile")
done
if signoff run eco/rehearsal/mlsd_tile.toml --only rtl -D odb=$base/final.odb -j 4 \
    --out build/signoff/rehearsal_base > "$out/rtl_base.txt"; then
  failures+=("the changed RTL matched the base netlist")
fi
grep -v '^        note' "$out/rtl_base.txt"

for failure in "${failures[@]}"; do
  echo "rehearsal: FAIL $failure"
done
[ ${#failures[@]} -eq 0 ] || exit 1
echo "rehearsal: PASS"
