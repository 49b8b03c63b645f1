#!/usr/bin/env bash
# Manifest of the hand-off views: size and sha256 of every file, and the commit they come from
# usage: handoff_manifest.sh HANDOFF_DIR TILE_VIEWS
set -euo pipefail

dir=$1
views=$2
commit=$(git rev-parse HEAD)
tree="clean working tree"
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  tree="working tree with uncommitted changes"
fi
stages=$(cat "$views"/mlsd_tile_ss.stage "$views"/mlsd_tile_tt.stage "$views"/mlsd_tile_ff.stage | sort -u | tr '\n' ' ')

(
  echo "Salakot-MLSD hand-off views"
  echo
  echo "Commit: $commit ($tree)"
  echo "Tile timing models written from the tile's ${stages% } database; the top's from its final database"
  echo "Read back by make handoff in OpenROAD (LEF), OpenSTA (netlist, Liberty, SPEF, SDC) and KLayout (GDS),"
  echo "with the logs in logs/"
  echo
  printf '%12s  %-64s  %s\n' bytes sha256 file
  cd "$dir" && find mlsd_top mlsd_tile -type f | sort | while read -r file; do
    printf '%12d  %s  %s\n' "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)" "$file"
  done
) > "$dir/MANIFEST.txt.tmp"
mv "$dir/MANIFEST.txt.tmp" "$dir/MANIFEST.txt"
echo "handoff: wrote $dir/MANIFEST.txt"
