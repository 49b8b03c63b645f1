#!/usr/bin/env bash
# STATUS.BUSY figures of the RTL, measured by tb/mlsd_busy_probe.sv inside the top-level testbench
# usage: scripts/busy_figures.sh [SEEDS]   (ahb runs on seeds 1 to SEEDS, default 48, and the reset tests)
set -euo pipefail
cd "$(dirname "$0")/.."

seeds=${1:-48}
build=build/busy_figures
mkdir -p "$build/runs"
rm -f "$build"/runs/*.log

for tool in verilator python3 xargs; do
  command -v "$tool" > /dev/null || { echo "busy_figures: FAIL, $tool is not installed"; exit 1; }
done

mapfile -t files < <(python3 -c '
import json
design = json.load(open("designs/mlsd_top.json"))
print("\n".join(design["files"] + design["bench"]["files"]))
')
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module mlsd_top_tb -Mdir "$build/obj" \
     tb/cells/ICGx1_ASAP7_75t_R.v "${files[@]}" tb/mlsd_busy_probe.sv -o simv > "$build/compile.log" 2>&1; then
  tail -20 "$build/compile.log"
  echo "busy_figures: FAIL, compilation failed"
  exit 1
fi

# each run in its own log
{
  for seed in $(seq 1 "$seeds"); do echo "ahb $seed"; done
  for seed in 1 2 3 4; do
    echo "reset_min:+sweep=rise $seed"
    echo "reset_min:+sweep=fall $seed"
    echo "reset_core $seed"
    echo "reset_fabric $seed"
  done
} | xargs -P 4 -L 1 sh -c 'test=$(echo "$1" | tr : " "); name=$(echo "$1" | tr -c "a-z0-9\n" _); \
      "$0/obj/simv" +test=$test +seed=$2 > "$0/runs/${name}_$2.log" 2>&1 || true' "$build"

python3 - "$build/runs" <<'PYTHON'
import collections, glob, re, sys

logs = sorted(glob.glob(sys.argv[1] + "/*.log"))
failed = [log for log in logs if "BENCH PASS" not in open(log).read()]
episode = re.compile(r"PROBE episode \d+ open_at_change (\d) core_reset (\d) fabric_reset (\d) enable (\d) "
                     r"edges_from_settle (-?\d+) edges_from_r (-?\d+) edges_from_fabric_release (-?\d+) "
                     r"idle_at_fabric_reset (\d)")
early = re.compile(r"PROBE episode \d+ BUSY clear before the core settled, core reset (\d), acknowledged before it (\d)")
rows = collections.defaultdict(list)
unexplained = 0
for log in logs:
    for line in open(log):
        if not line.startswith("PROBE"):
            continue
        match = episode.match(line)
        if match:
            values = [int(v) for v in match.groups()]
            idle = values[7] if values[2] else 0
            rows[tuple(values[:4] + [idle])].append(values[4:7])
            continue
        match = early.match(line)
        if match and match.groups() == ("1", "1"):
            rows["acknowledged, then core reset"].append([0, 0, 0])
            continue
        print("busy_figures: unparsed or unexplained line in", log, ":", line.strip())
        unexplained += 1

print("%-46s %6s %16s %10s %18s" % ("episode", "count", "after settle", "after R", "after fabric reset"))
for key in sorted(rows, key=str):
    values = rows[key]
    if isinstance(key, str):
        print("%-46s %6d" % (key, len(values)))
        continue
    open_at_change, core_reset, fabric_reset, enable, idle = key
    name = "ENABLE %d%s%s%s%s" % (enable, ", change meets an open handshake" if open_at_change else "",
                                 ", core reset" if core_reset else "", ", fabric reset" if fabric_reset else "",
                                 " (core idle)" if fabric_reset and idle else "")
    settle = [v[0] for v in values]
    after_r = [v[1] for v in values if v[1] >= 0]
    after_fabric = [v[2] for v in values if v[2] >= 0]
    print("%-46s %6d %16s %10s %18s" % (name, len(values), "%d to %d" % (min(settle), max(settle)),
                                         max(after_r) if after_r else "-", max(after_fabric) if after_fabric else "-"))
if not logs or not rows:
    print("busy_figures: FAIL, no episode measured")
    sys.exit(1)
if failed or unexplained:
    print("busy_figures: FAIL, %d runs did not pass, %d lines unexplained" % (len(failed), unexplained))
    sys.exit(1)
print("busy_figures: %d runs, %d episodes" % (len(logs), sum(len(v) for v in rows.values())))
PYTHON
