#!/bin/bash
# Clock report on a missing SPEF, a tight skew limit and missing clock wires
#
# Usage: tests/cases/clock_report_bad.sh [flow build folder]
#   default build/flow, which must hold final.odb and final_slow.spef
# Passes when scripts/clock_report.tcl fails on each case with the matching message.

set -u

build=${1:-build/flow}
openroad=${OPENROAD:-openroad}
work=$build/clock_report_bad
status=0
rm -rf $work
mkdir -p $work

# Run the report on the finished database and expect it to fail
# $1 case name, $2 expected message, further arguments are settings for the report
run_case() {
  local name=$1 message=$2
  shift 2
  echo "clock_report_bad: $name: running"
  env FLOW_BUILD=$work CLOCK_WIRES=extracted CLOCK_DB=$build/final.odb CLOCK_MODE=func CLOCK_CORNER=slow "$@" \
    $openroad -no_splash -exit scripts/clock_report.tcl > $work/$name.log 2>&1
  if [ $? -eq 0 ]; then
    echo "clock_report_bad: FAIL, the report passed ($name, see $work/$name.log)"
    status=1
  elif ! grep -qF "Clock report: FAIL: $message" $work/$name.log; then
    echo "clock_report_bad: FAIL, the report failed without '$message' ($name, see $work/$name.log)"
    status=1
  else
    echo "clock_report_bad: $name: $(grep -m1 -F "Clock report: FAIL: $message" $work/$name.log)"
  fi
}

# Check the good inputs first, so that a missing one is not taken for the expected failure
for file in $build/final.odb $build/final_slow.spef; do
  if [ ! -f $file ]; then
    echo "clock_report_bad: FAIL, no $file"
    exit 1
  fi
done

run_case missing_spef "no SPEF" CLOCK_SPEF=$work/final_slow.spef
run_case tight_skew "clk skew" CLOCK_SPEF=$build/final_slow.spef CLOCK_SKEW_LIMIT=0.01

# Drop the wires of the clock leaf nets whose names begin clknet_leaf_1 from a copy of the SPEF
python3 - $build/final_slow.spef $work/leaves_dropped_slow.spef <<'END'
import re, sys
text = open(sys.argv[1]).read()
names = set(re.findall(r"(?m)^(\*\d+) clknet_leaf_1\S*$", text))
blocks = re.split(r"(?m)^(?=\*D_NET )", text)
kept = [block for block in blocks if not (block.startswith("*D_NET ") and block.split()[1] in names)]
open(sys.argv[2], "w").write("".join(kept))
print(f"clock_report_bad: {len(blocks) - len(kept)} clock leaf nets dropped from the SPEF copy")
sys.exit(0 if len(blocks) > len(kept) else 1)
END
if [ $? -ne 0 ]; then
  echo "clock_report_bad: FAIL, no clock leaf net to drop in $build/final_slow.spef"
  status=1
else
  run_case dropped_leaves "clock nets without extracted wires" CLOCK_SPEF=$work/leaves_dropped_slow.spef
fi

if [ $status -ne 0 ]; then
  exit 1
fi
echo "clock_report_bad: PASS, the report failed on every case as it should"
