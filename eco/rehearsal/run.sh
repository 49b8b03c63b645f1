#!/usr/bin/env bash
# Rehearsal of a metal-only change on a copy of the routed tile; the design is not changed
set -euo pipefail
cd "$(dirname "$0")/../.."

base=build/flow_tile
out=build/rehearsal
for file in "$base/final.odb" "$base/final.def" "$base/final.gds" designs/mlsd_tile.json; do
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

# the change on metal: the change list's connections on a copy of the routed tile, the
# changed nets routed alone with every other net held, their wiring spliced into the
# changed DEF, and the changed tile's database, netlist and timing
METAL_BASE=$base/final.odb METAL_OUT=$out METAL_CHANGES=eco/rehearsal/changes.txt \
  openroad -no_init -no_splash -exit -log "$out/metal_change.log" eco/metal/connect.tcl > /dev/null
echo spare_g01_and20 > "$out/changed_cell.txt"
python3 eco/metal/held_shapes.py --changed "$out/unrouted.def" --base "$base/final.def" \
  --nets "$out/changed_nets.txt" --targets "$out/targets.txt" --held "$out/held.txt" \
  --targets-out "$out/targets_patched.txt" --m2-pins "$out/m2_pins.txt"
METAL_OUT=$out METAL_LAYERS=M2-M6 \
  openroad -no_init -no_splash -threads 8 -exit -log "$out/route_held.log" eco/metal/route_held.tcl > /dev/null
python3 eco/metal/splice_def.py --changed "$out/unrouted.def" --routed "$out/routed_scratch.def" \
  --nets "$out/changed_nets.txt" --targets "$out/targets_patched.txt" --out "$out/changed.def"
REHEARSAL_OUT=$out \
  openroad -no_init -no_splash -threads 8 -exit -log "$out/timing.log" eco/rehearsal/timing.tcl > /dev/null
METAL_OUT=$out QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit eco/rehearsal/change_image.tcl > "$out/change_image.log" 2>&1
[ -s "$out/change.png" ] || failures_image=1
grep -h -E '^(connect|route_held|rehearsal):' "$out/metal_change.log" "$out/route_held.log" "$out/timing.log"
failures=()
if [ -n "${failures_image:-}" ]; then
  failures+=("no picture of the change")
fi
if ! grep -q '^route_held: 0 router markers' "$out/route_held.log"; then
  failures+=("the router left markers")
fi
if ! python3 eco/metal/check_held.py --base "$base/final.def" --changed "$out/changed.def" \
    --nets "$out/changed_nets.txt" > "$out/held_check.txt"; then
  failures+=("a cell, pin, supply or unchanged net of the changed tile differs from the base")
fi
cat "$out/held_check.txt"

# base layers of the changed GDS against the base GDS
flow/common/gds.sh "$out/changed.def" "$out/changed.gds" mlsd_tile > "$out/gds.log"
if ! "$PYTHON_EXE" scripts/compare_base_layers.py --base "$base/final.gds" --changed "$out/changed.gds" \
    --top mlsd_tile > "$out/base_layers.txt"; then
  failures+=("a base layer of the changed tile differs from the base GDS")
fi
grep -v ' same ' "$out/base_layers.txt"

# both comparisons must find a single moved cell
METAL_DB=$out/changed.odb METAL_DEF=$out/moved/moved.def METAL_CELL=spare_g00_inv0 \
  openroad -no_init -no_splash -exit eco/metal/moved_cell.tcl > "$out/moved/moved_cell.log"
grep '^moved_cell:' "$out/moved/moved_cell.log"
if python3 eco/metal/check_held.py --base "$out/moved/unmoved.def" --changed "$out/moved/moved.def" \
    --nets "$out/changed_nets.txt" > "$out/moved/held_check.txt"; then
  failures+=("the held-layout comparison missed the moved cell")
fi
grep -E 'differ|FAIL' "$out/moved/held_check.txt"
flow/common/gds.sh "$out/moved/moved.def" "$out/moved/moved.gds" mlsd_tile > "$out/moved/gds.log"
if "$PYTHON_EXE" scripts/compare_base_layers.py --base "$out/changed.gds" --changed "$out/moved/moved.gds" \
    --top mlsd_tile > "$out/moved/base_layers.txt"; then
  failures+=("the base-layer comparison missed the moved cell")
fi
grep -v ' same ' "$out/moved/base_layers.txt"

# changed RTL against the changed netlist (must pass) and the base netlist (must fail), and the
# changed layout's routing, DRC, LVS, antennas and slack
signoff run eco/rehearsal/mlsd_tile.toml --only rtl,routing,drc,lvs,antenna,slack -j 4 \
  --out build/signoff/rehearsal_changed > "$out/rtl_changed.txt" || true
grep -v '^        note' "$out/rtl_changed.txt"
for check in rtl routing drc lvs antenna slack; do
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
