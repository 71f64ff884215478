#!/bin/bash
# Clock report on a missing SPEF and a tight skew limit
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

if [ $status -ne 0 ]; then
  exit 1
fi
echo "clock_report_bad: PASS, the report failed on both cases as it should"
