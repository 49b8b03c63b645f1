#!/usr/bin/env bash
# Bad inputs for the checks of a metal-only change, each of which must fail: the held-layout check and the
# base-layer comparison on the changed top with one cell moved, the spare check on the changed top with no
# spare listed as used, and the clock-network check on the changed top with one register on another clock net
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${CHANGE_BUILD:-build/eco_top}
tile=${TOP_TILE_BUILD:-build/flow_tile}
top=${TOP_BUILD:-build/flow_top}
out=$build/moved
rm -rf "$out"
mkdir -p "$out"
failures=()

METAL_DB=$build/final.odb METAL_DEF=$out/moved.def METAL_CELL=spare_south0_inv0 \
  openroad -no_init -no_splash -exit eco/metal/moved_cell.tcl > "$out/moved_cell.log"
grep '^moved_cell:' "$out/moved_cell.log"
if python3 eco/metal/check_held.py --base "$out/unmoved.def" --changed "$out/moved.def" \
    --nets "$build/changed_nets.txt" > "$out/held_check.txt"; then
  failures+=("the held-layout check passed the moved cell")
fi
grep -E 'differ|FAIL' "$out/held_check.txt"

flow/common/gds.sh "$out/moved.def" "$out/moved.gds" mlsd_top "$tile/views/mlsd_tile.lef" "$tile/final.gds" > "$out/gds.log"
if "$PYTHON_EXE" scripts/compare_base_layers.py --base "$build/final.gds" --changed "$out/moved.gds" \
    --top mlsd_top > "$out/base_layers.txt"; then
  failures+=("the base-layer comparison passed the moved cell")
fi
grep -v ' same ' "$out/base_layers.txt"

: > "$out/no_spares_used.txt"
if CHECK_DB=$build/final.odb CHECK_PLACED=$top/place.odb CHECK_USED=$out/no_spares_used.txt \
    openroad -no_init -no_splash -threads 4 -exit scripts/check_spares.tcl > "$out/spares.txt" 2>&1; then
  failures+=("the spare check passed connected spares that no list names")
fi
grep -m 3 'FAIL' "$out/spares.txt" || true

METAL_DB=$build/final.odb METAL_OUT_DB=$out/reclocked.odb METAL_CELL='u_ahb_slave.hrdata\[0\]$_SDFF_PN0_' \
  METAL_CLOCK_FROM='u_enable_fabric.enable$_SDFF_PN0_' \
  openroad -no_init -no_splash -exit eco/metal/reclock_cell.tcl > "$out/reclock.log" 2>&1
grep '^reclock_cell:' "$out/reclock.log"
if CHECK_BEFORE=$top/route.odb CHECK_AFTER=$out/reclocked.odb CHECK_CLOCKS="clk hclk" \
    openroad -no_init -no_splash -threads 4 -exit scripts/check_clock_network.tcl > "$out/clock_network.txt" 2>&1; then
  failures+=("the clock-network check passed a register moved to another clock net")
fi
grep -m 3 'FAIL' "$out/clock_network.txt" || true

for failure in "${failures[@]}"; do
  echo "moved_cell: FAIL $failure"
done
[ ${#failures[@]} -eq 0 ] || exit 1
echo "moved_cell: PASS every comparison fails on its bad input"
