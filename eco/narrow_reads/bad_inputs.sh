#!/usr/bin/env bash
# The clock-spacing check on a wire 24 nm from a clock wire whose rule asks 48 (must fail) and on one
# exactly 48 nm away (must pass)
set -euo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/narrow_reads
lef=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
status=0
if python3 eco/metal/check_clock_spacing.py --def $cases/clock_spacing_near.def --nets $cases/changed_nets.txt --lef "$lef"; then
  echo "bad_inputs: FAIL the clock-spacing check passed a wire under the rule's spacing"
  status=1
fi
if ! python3 eco/metal/check_clock_spacing.py --def $cases/clock_spacing_clear.def --nets $cases/changed_nets.txt --lef "$lef"; then
  echo "bad_inputs: FAIL the clock-spacing check failed a wire at the rule's spacing"
  status=1
fi
[ $status -eq 0 ] && echo "bad_inputs: PASS"
exit $status
