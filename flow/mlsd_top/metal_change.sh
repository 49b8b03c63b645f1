#!/usr/bin/env bash
# mlsd_top metal-only change on the routed base (Salakot-MLSD Specification, Routing a change)
# usage: flow/mlsd_top/metal_change.sh CHANGE_LIST
set -euo pipefail
cd "$(dirname "$0")/../.."

changes=$1
base=${TOP_BUILD:-build/flow_top}
tile=${TOP_TILE_BUILD:-build/flow_tile}
out=${CHANGE_BUILD:-build/eco_top}
tile_lef=$tile/views/mlsd_tile.lef
tech_lef=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
for file in "$changes" "$base/final.odb" "$base/final.def" "$base/final.gds" "$tile_lef" "$tile/final.gds"; do
  [ -s "$file" ] || { echo "metal_change: FAIL $file is missing"; exit 1; }
done
rm -rf "$out/final.odb" "$out/work"
mkdir -p "$out/work"
work=$out/work
export METAL_BASE=$base/final.odb METAL_OUT=$work METAL_CHANGES=$changes METAL_LAYERS=M2-M7 METAL_LEFS=$tile_lef

# connections, the held shapes, the changed nets routed alone, and the splice
openroad -no_init -no_splash -exit -log "$work/connect.log" eco/metal/connect.tcl > /dev/null
python3 eco/metal/held_shapes.py --changed "$work/unrouted.def" --base "$base/final.def" \
  --nets "$work/changed_nets.txt" --targets "$work/targets.txt" --held "$work/held.txt" \
  --targets-out "$work/targets_patched.txt" --m2-pins "$work/m2_pins.txt"
grep -h -E '^connect:' "$work/connect.log"

# The router keeps the corner spacing to held shapes only where an obstruction guards the
# corner, and corners beside the via targets stay free. A round that leaves a corner
# marker beside the change is routed again with that corner guarded.
: > "$work/guarded_corners.txt"
for round in 1 2 3; do
  openroad -no_init -no_splash -threads 8 -exit -log "$work/route_held.log" eco/metal/route_held.tcl > /dev/null
  grep -h -E '^route_held:' "$work/route_held.log"
  if ! grep -q '^route_held: 0 router markers' "$work/route_held.log"; then
    echo "metal_change: FAIL the router left markers ($work/route_drc.rpt)"
    exit 1
  fi
  python3 eco/metal/splice_def.py --changed "$work/unrouted.def" --routed "$work/routed_scratch.def" \
    --nets "$work/changed_nets.txt" --targets "$work/targets_patched.txt" --out "$work/final.def"
  if "$PYTHON_EXE" eco/metal/check_corners.py --def "$work/final.def" --nets "$work/changed_nets.txt" \
      --lef "$tech_lef" --corners-out "$work/guarded_corners.txt" | tee "$work/corners_$round.txt"; then
    break
  fi
  if [ "$round" -eq 3 ]; then
    echo "metal_change: FAIL corner markers beside the change after three rounds"
    exit 1
  fi
  echo "metal_change: round $round left corner markers; routing again with those corners guarded"
done

# held layout and clock spacing, before anything is written beside the base
python3 eco/metal/check_held.py --base "$base/final.def" --changed "$work/final.def" \
  --nets "$work/changed_nets.txt" | tee "$work/held_check.txt"
python3 eco/metal/check_clock_spacing.py --def "$work/final.def" --nets "$work/changed_nets.txt" \
  --lef "$tech_lef" | tee "$work/clock_spacing.txt"

# changed database, netlist, parasitics, timing, picture and GDS with the tile merged
cp "$work/final.def" "$out/final.def"
cp "$work/spares_used.txt" "$work/changed_nets.txt" "$out/"
METAL_OUT=$out QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads 8 -exit -log "$work/change_finish.log" flow/mlsd_top/change_finish.tcl > /dev/null
grep -h '^change:' "$work/change_finish.log"
[ -s "$out/change.png" ] || { echo "metal_change: FAIL no picture of the change"; exit 1; }
flow/common/gds.sh "$out/final.def" "$out/final.gds" mlsd_top "$tile_lef" "$tile/final.gds" > "$work/gds.log"
echo "metal_change: $out/final.odb, final.def, final.v, final.spef and final.gds written"
