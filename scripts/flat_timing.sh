#!/usr/bin/env bash
# Flat timing of mlsd_top with its sixteen tiles, against each level timed alone
set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL: $1"
  echo "flat_timing: FAIL ($1)"
  exit 1
}

top_netlist=${TOP_NETLIST:-build/flow_top/final.v}
top_spef=${TOP_SPEF:-build/flow_top/final.spef}
tile_netlist=${TILE_NETLIST:-build/flow_tile/final.v}
tile_spef=${TILE_SPEF:-build/flow_tile/final.spef}
tile_views=${TILE_VIEWS:-build/flow_tile/views}
top_func_sdc=${TOP_FUNC_SDC:-constraints/mlsd_top.func.sdc}
top_shift_sdc=${TOP_SHIFT_SDC:-constraints/mlsd_top.shift.sdc}
tile_func_sdc=${TILE_FUNC_SDC:-constraints/mlsd_tile.func.sdc}
tile_shift_sdc=${TILE_SHIFT_SDC:-constraints/mlsd_tile.shift.sdc}
out=${FLAT_TIMING_OUT:-build/flat_timing}
jobs=${FLAT_TIMING_JOBS:-2}
session_timeout=${FLAT_TIMING_TIMEOUT:-5400}

# A flat session in functional mode peaks near 11 GB, so two run side by side
# unless FLAT_TIMING_JOBS asks for three.
[[ $jobs =~ ^[123]$ ]] || fail "FLAT_TIMING_JOBS must be 1, 2 or 3, not $jobs"
[[ $session_timeout =~ ^[0-9]+$ ]] || fail "FLAT_TIMING_TIMEOUT must be a number of seconds"

# tools and inputs
for tool in sta timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[[ -n ${FLOW_HOME:-} && -d $FLOW_HOME/platforms/asap7/lib/NLDM ]] || fail "FLOW_HOME does not hold the ASAP7 Liberty"
for file in "$top_netlist" "$top_spef" "$tile_netlist" "$tile_spef" \
  "$tile_views/mlsd_tile_ss.lib" "$tile_views/mlsd_tile_tt.lib" "$tile_views/mlsd_tile_ff.lib" \
  "$top_func_sdc" "$top_shift_sdc" "$tile_func_sdc" "$tile_shift_sdc"; do
  [[ -s $file ]] || fail "$file is missing or empty"
done

mkdir -p "$out" || fail "cannot create $out"

# FLAT_TIMING_REUSE=1 judges the results already in the folder again, without new sessions.
reuse=${FLAT_TIMING_REUSE:-0}
[[ $reuse == 0 ]] && rm -f "$out"/*.result "$out"/*.log "$out"/*.paths "$out"/*.status "$out"/*.pid "$out/summary.txt"

# One session per view, mode and corner. Flat sessions go first because they
# take longest.
run_session() {
  local view=$1 mode=$2 corner=$3
  local name=${view}_${mode}_${corner}
  local lower
  lower=$(tr A-Z a-z <<< "$corner")
  local top_sdc=$top_func_sdc tile_sdc=$tile_func_sdc
  if [[ $mode == shift ]]; then
    top_sdc=$top_shift_sdc
    tile_sdc=$tile_shift_sdc
  fi
  local sdc=$top_sdc
  [[ $view == tile ]] && sdc=$tile_sdc
  env FLAT_VIEW="$view" FLAT_MODE="$mode" FLAT_CORNER="$corner" \
    FLAT_RESULT="$out/$name.result" FLAT_PATHS="$out/$name.paths" \
    FLAT_PATH_COUNT="${FLAT_PATH_COUNT:-5}" FLAT_UNANNOTATED_LIMIT="${FLAT_UNANNOTATED_LIMIT:-0.001}" \
    TOP_NETLIST="$top_netlist" TOP_SPEF="$top_spef" TILE_NETLIST="$tile_netlist" TILE_SPEF="$tile_spef" \
    TILE_LIB="$tile_views/mlsd_tile_$lower.lib" SDC="$sdc" \
    timeout "$session_timeout" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
    > "$out/$name.log" 2>&1 &
  local session=$!
  echo "$session" > "$out/$name.pid"
  wait "$session"
  echo $? > "$out/$name.status"
  rm -f "$out/$name.pid"
}

# timeout passes a stop on to its sta session
stop_sessions() {
  local pid_file
  for pid_file in "$out"/*.pid; do
    [[ -s $pid_file ]] && kill "$(< "$pid_file")" 2> /dev/null
  done
  fail "stopped before the sessions ended"
}
trap stop_sessions INT TERM

sessions=()
for view in flat tile top; do
  for mode in func shift; do
    for corner in SS TT FF; do
      sessions+=("$view $mode $corner")
    done
  done
done

if [[ $reuse == 0 ]]; then
  echo "flat_timing: ${#sessions[@]} sta sessions, $jobs at a time, reports in $out"
  running=0
  for session in "${sessions[@]}"; do
    if (( running >= jobs )); then
      wait -n
      running=$((running - 1))
    fi
    run_session $session &
    running=$((running + 1))
  done
  wait
else
  echo "flat_timing: judging the ${#sessions[@]} session results already in $out"
fi

# session results
failures=()
for session in "${sessions[@]}"; do
  read -r view mode corner <<< "$session"
  name=${view}_${mode}_${corner}
  status=$(cat "$out/$name.status" 2> /dev/null)
  if [[ $status == 124 ]]; then
    failures+=("$name timed out after $session_timeout s")
  elif [[ $status != 0 ]]; then
    reason=$(grep -m1 -E '^flat_timing.tcl: FAIL|^Error' "$out/$name.log" | sed 's/^flat_timing.tcl: FAIL //')
    failures+=("$name exited with status ${status:-none}${reason:+: $reason}")
  elif [[ ! -s $out/$name.result ]]; then
    failures+=("$name wrote no result")
  fi
done
if (( ${#failures[@]} )); then
  for failure in "${failures[@]}"; do
    echo "FAIL: $failure"
  done
  echo "flat_timing: FAIL (${failures[0]})"
  exit 1
fi

# Every line of every result must parse, and each session must report both
# checks and end with its done line.
parsed=$(awk '
  function reject(why) {
    print "REJECT " FILENAME ": " why
    bad = 1
    rejected[FILENAME] = 1
  }
  FILENAME in rejected { next }
  FNR == 1 {
    name = FILENAME
    sub(/.*\//, "", name)
    sub(/\.result$/, "", name)
    split(name, part, "_")
    view = part[1]; mode = part[2]; corner = part[3]
    if ($0 != "session " view " " mode " " corner) reject("first line is not its session")
    done = 0
    delete seen
    next
  }
  done { reject("line after done"); next }
  /^instances [0-9]+$/ { next }
  /^tiles 16$/ { next }
  /^clock_gates (LVT|RVT|SLVT) [0-9]+$/ { next }
  /^unannotated [0-9]+ partial [0-9]+ nets [0-9]+ limit [0-9.eE+-]+$/ { next }
  /^clock [A-Za-z_][A-Za-z0-9_]* period [0-9]+\.[0-9]+$/ { next }
  /^runtime [0-9]+ memory [0-9]+$/ { print "RUN", view, mode, corner, $2, $4; next }
  /^(setup|hold) wns -?[0-9]+\.[0-9]+ tns -?[0-9]+\.[0-9]+$/ {
    seen[$1] = 1
    print "WNS", view, mode, corner, $1, $3, $5
    next
  }
  /^inside (setup|hold) -?[0-9]+\.[0-9]+ [^ ]+ [^ ]+$/ {
    seen["inside " $2] = 1
    print "INSIDE", view, mode, corner, $2, $3
    next
  }
  /^chain (setup|hold) untimed$/ { reject("chain inputs untimed in " $2); next }
  /^chain (setup|hold) -?[0-9]+\.[0-9]+ [0-9]+ [^ ]+ [^ ]+$/ {
    seen["chain " $2] = 1
    print "CHAIN", view, mode, corner, $2, $3
    next
  }
  /^path (setup|hold) [0-9]+ -?[0-9]+\.[0-9]+ (tile|top|crossing) [^ ]+ [^ ]+$/ {
    print "PATH", view, mode, corner, $2, $3, $4, $5, $6, $7
    next
  }
  /^done$/ {
    if (!seen["setup"] || !seen["hold"]) { reject("no setup or hold figures"); next }
    if (view != "top" && (!seen["inside setup"] || !seen["inside hold"])) { reject("no inside-tile figures"); next }
    if (view != "tile" && (!seen["chain setup"] || !seen["chain hold"])) { reject("no chain-input figures"); next }
    done = 1
    finished[FILENAME] = 1
    next
  }
  { reject("unparsed line: " $0); next }
  END {
    for (i = 1; i < ARGC; i++)
      if (!(ARGV[i] in finished) && !(ARGV[i] in rejected)) { print "REJECT " ARGV[i] ": no done line"; bad = 1 }
    exit bad
  }
' "$out"/*.result)
if (( $? )); then
  reason=$(grep -m1 '^REJECT' <<< "$parsed" | sed 's/^REJECT //')
  fail "${reason:-cannot read the session results}"
fi
expected=${#sessions[@]}
found=$(grep -c '^RUN ' <<< "$parsed")
(( found == expected )) || fail "$found of $expected sessions reported their run time"

# summary table
views_stage=""
for corner in ss tt ff; do
  stage=unknown
  [[ -s $tile_views/mlsd_tile_$corner.stage ]] && stage=$(< "$tile_views/mlsd_tile_$corner.stage")
  views_stage+=" $corner from $stage,"
done

summary=$(awk -v views_stage="${views_stage%,}" \
  -v top_files="$top_netlist, $top_spef" -v tile_files="$tile_netlist, $tile_spef" \
  -v sdc_files="$top_func_sdc, $top_shift_sdc, $tile_func_sdc, $tile_shift_sdc" '
  $1 == "WNS" { wns[$2, $3, $4, $5] = $6; tns[$2, $3, $4, $5] = $7 }
  $1 == "INSIDE" { inside[$2, $3, $4, $5] = $6 }
  $1 == "CHAIN" { chain[$2, $3, $4, $5] = $6 }
  $1 == "PATH" && $2 == "flat" { path[$3, $4, $5, $6] = sprintf("%10s  %-8s  %s -> %s", $7, $8, $9, $10); paths[$3, $4, $5] = $6 }
  $1 == "RUN" { run[$2, $3, $4] = sprintf("%6d s %6d MB", $5, $6) }
  END {
    print "Flat timing of mlsd_top with its 16 mlsd_tile instances, and each level timed alone (slack in ps)"
    print "Inside: the worst path that starts and ends in one tile and never leaves it."
    print "Difference: flat inside minus tile inside, so a negative value is worse flat."
    print "Top netlist and SPEF: " top_files
    print "Tile netlist and SPEF: " tile_files
    print "Constraints: " sdc_files
    print "Tile Liberty views for the top alone:" views_stage
    print ""
    printf "%-5s  %-6s  %-5s  %10s  %12s  %10s  %10s  %11s  %11s  %10s\n", \
      "mode", "corner", "check", "flat WNS", "flat TNS", "tile WNS", "top WNS", "flat inside", "tile inside", "difference"
    split("func shift", modes, " ")
    split("SS TT FF", corners, " ")
    split("setup hold", checks, " ")
    for (m = 1; m <= 2; m++) for (c = 1; c <= 3; c++) for (k = 1; k <= 2; k++) {
      mode = modes[m]; corner = corners[c]; check = checks[k]
      printf "%-5s  %-6s  %-5s  %10.2f  %12.2f  %10.2f  %10.2f  %11.2f  %11.2f  %10.2f\n", \
        mode, corner, check, wns["flat", mode, corner, check], tns["flat", mode, corner, check], \
        wns["tile", mode, corner, check], wns["top", mode, corner, check], \
        inside["flat", mode, corner, check], inside["tile", mode, corner, check], \
        inside["flat", mode, corner, check] - inside["tile", mode, corner, check]
    }
    print ""
    print "Chain inputs: the worst path through the scan_in[0] pin of a tile from its head flop, flat and with the top alone"
    printf "%-5s  %-6s  %-5s  %10s  %10s  %10s\n", "mode", "corner", "check", "flat", "top", "difference"
    for (m = 1; m <= 2; m++) for (c = 1; c <= 3; c++) for (k = 1; k <= 2; k++) {
      mode = modes[m]; corner = corners[c]; check = checks[k]
      flat = chain["flat", mode, corner, check]; top = chain["top", mode, corner, check]
      printf "%-5s  %-6s  %-5s  %10.2f  %10.2f  %10.2f\n", mode, corner, check, flat, top, flat - top
    }
    print ""
    print "Worst flat paths (tile: inside one tile, top: inside the top, crossing: across a tile boundary)"
    for (m = 1; m <= 2; m++) for (c = 1; c <= 3; c++) for (k = 1; k <= 2; k++) {
      mode = modes[m]; corner = corners[c]; check = checks[k]
      print ""
      print mode " " corner " " check
      for (rank = 1; rank <= paths[mode, corner, check]; rank++)
        print path[mode, corner, check, rank]
    }
    print ""
    print "Sessions (run time and peak memory)"
    split("flat tile top", views, " ")
    for (v = 1; v <= 3; v++) for (m = 1; m <= 2; m++) for (c = 1; c <= 3; c++)
      printf "%-4s  %-5s  %-2s  %s\n", views[v], modes[m], corners[c], run[views[v], modes[m], corners[c]]
  }
' <<< "$parsed") || fail "cannot build the summary"
echo "$summary" > "$out/summary.txt" || fail "cannot write $out/summary.txt"
echo "$summary"
echo

# verdict
negative=$(awk '
  $1 == "WNS" && $2 == "flat" { wns[$3, $4, $5] = $6 }
  END {
    split("func shift", modes, " ")
    split("SS TT FF", corners, " ")
    split("setup hold", checks, " ")
    for (m = 1; m <= 2; m++) for (c = 1; c <= 3; c++) for (k = 1; k <= 2; k++)
      if (wns[modes[m], corners[c], checks[k]] < 0) {
        printf "%s%s %s %s %.2f ps", separator, modes[m], corners[c], checks[k], wns[modes[m], corners[c], checks[k]]
        separator = ", "
      }
  }
' <<< "$parsed")
[[ -z $negative ]] || fail "negative flat slack: $negative"
echo "flat_timing: PASS"
