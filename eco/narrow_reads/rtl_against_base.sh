#!/usr/bin/env bash
# Sign-off's RTL comparison of the changed RTL with a netlist, which must fail on exactly the registers that the
# change can reach (eco/narrow_reads/reached_registers.txt) and on outputs of the AHB-Lite slave alone
# usage: eco/narrow_reads/rtl_against_base.sh DATABASE OUT
set -euo pipefail
cd "$(dirname "$0")/../.."

database=$1
out=$2
[ -s "$database" ] || { echo "rtl_against_base: FAIL $database is missing"; exit 1; }
if signoff run signoff/mlsd_top_narrow_reads.toml --only rtl -D odb="$database" -j 4 --out "$out" > "$out.log" 2>&1; then
  echo "rtl_against_base: FAIL the changed RTL matches $database"
  exit 1
fi
grep -E '^(FAIL|PASS) +rtl|fail (outputs|registers)' "$out.log" || true
points=$out/rtl/points.txt
[ -s "$points" ] || { echo "rtl_against_base: FAIL no list of points in $points"; exit 1; }
python3 - "$points" eco/narrow_reads/reached_registers.txt << 'PYTHON'
import sys

points, reached = sys.argv[1:]
expected = {line.strip() for line in open(reached) if line.strip() and not line.startswith("#")}
registers = set()
failures = []
for line in open(points):
    fields = line.split()
    if len(fields) == 3 and fields[:2] == ["differs", "registers"]:
        registers.add(fields[2])
    elif len(fields) == 3 and fields[:2] == ["differs", "outputs"]:
        if not fields[2].startswith(("ahb_hrdata[", "ahb_hresp", "ahb_hreadyout")):
            failures.append("output %s differs" % fields[2])
    else:
        failures.append("unparsed point: %s" % line.strip())
print("rtl_against_base: registers named: %s" % ", ".join(sorted(registers)))
for name in sorted(registers - expected):
    failures.append("%s differs, which the change cannot reach" % name)
for name in sorted(expected - registers):
    failures.append("%s does not differ, though the change reaches it" % name)
for failure in failures:
    print("rtl_against_base: FAIL %s" % failure)
if failures:
    sys.exit(1)
print("rtl_against_base: PASS the comparison fails on the reached registers alone")
PYTHON
