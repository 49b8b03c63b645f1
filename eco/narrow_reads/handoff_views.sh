#!/usr/bin/env bash
# The hand-off views of the changed top against release 1.3's (eco/narrow_reads/base_views.txt): every view of
# the tile and the top's LEF must be release 1.3's, and the top's netlist and GDS must differ from it. Then the
# same comparison must fail on bad inputs: the hand-off with its top LEF changed in one line.
# usage: bash eco/narrow_reads/handoff_views.sh HANDOFF_DIR
set -euo pipefail

handoff=${1:?usage: handoff_views.sh HANDOFF_DIR}
record=eco/narrow_reads/base_views.txt
python=${PYTHON_EXE:?needs the Python with the klayout module}
tile_views=$(awk '!/^#/ && $2 ~ /^mlsd_tile\// {print $2}' "$record")
if [ -z "$tile_views" ]; then
  echo "handoff_views: FAIL $record lists no view of the tile"; exit 1
fi

# shellcheck disable=SC2086
"$python" scripts/compare_views.py --handoff "$handoff" --record "$record" \
  --same $tile_views mlsd_top/mlsd_top.lef --differ mlsd_top/mlsd_top.v mlsd_top/mlsd_top.gds

# bad inputs: a copy of the hand-off (links, the top's LEF a file of its own) with one line of that LEF changed,
# first the macro's size, then the first rectangle of a pin (the comparison takes the pins in name order)
bad=$(mktemp -d)
trap 'rm -rf "$bad"' EXIT
for level in mlsd_tile mlsd_top; do
  mkdir -p "$bad/$level"
  for file in "$handoff/$level"/*; do
    ln -s "$(readlink -f "$file")" "$bad/$level/$(basename "$file")"
  done
done
rm "$bad/mlsd_top/mlsd_top.lef"
for change in size pin; do
  awk -v change=$change '
    change == "size" && !done && /^ *SIZE / {sub(/SIZE [0-9.]+/, "SIZE 1.000"); done = 1}
    change == "pin" && /^ *PIN / {in_pin = 1}
    change == "pin" && in_pin && !done && /^ *RECT / {sub(/RECT +[0-9.]+/, "RECT 0.001"); done = 1}
    {print}' "$handoff/mlsd_top/mlsd_top.lef" > "$bad/mlsd_top/mlsd_top.lef"
  if cmp -s "$handoff/mlsd_top/mlsd_top.lef" "$bad/mlsd_top/mlsd_top.lef"; then
    echo "handoff_views: FAIL the bad input's LEF ($change) is not changed"; exit 1
  fi
  if "$python" scripts/compare_views.py --handoff "$bad" --record "$record" --view mlsd_top/mlsd_top.lef \
       --same mlsd_top/mlsd_top.lef; then
    echo "handoff_views: FAIL the comparison passed with the top's LEF changed ($change)"; exit 1
  fi
done
echo "handoff_views: PASS, and the comparison fails with the top's LEF's size or a pin rectangle changed, as it must"
