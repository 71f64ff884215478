#!/bin/bash
# Strict antenna check on small layouts
# A gate under 100 um of Metal3 without a diode, and one under 100 um of Metal2 whose diode only a
# Metal3 bridge joins (the kit's own deck passes it), must fail. The same gate with its diode
# joined on Metal1 must pass.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
python3 tests/cases/antenna_gds.py "$work" || { echo "antenna-strict-bad: FAIL: cannot write the layouts"; exit 1; }

failures=0
expect() {
  local want=$1 rule=$2 name=$3
  shift 3
  "$@" > "$work/$name.out" 2>&1
  local status=$?
  if [ "$want" = fail ] && [ $status = 0 ]; then
    echo "antenna-strict-bad: $name passed but must fail"; failures=$((failures + 1))
  elif [ "$want" = pass ] && [ $status != 0 ]; then
    echo "antenna-strict-bad: $name failed but must pass:"; tail -n 5 "$work/$name.out"; failures=$((failures + 1))
  elif [ -n "$rule" ] && ! grep -q "^rule $rule: " "$work/$name.out"; then
    echo "antenna-strict-bad: $name did not flag $rule:"; tail -n 5 "$work/$name.out"; failures=$((failures + 1))
  else
    echo "antenna-strict-bad: $name: $(tail -n 1 "$work/$name.out")"
  fi
}

expect fail Ant.b_Metal3 bare scripts/antenna_strict.sh "$work/bare.gds" dvdec "$work/bare"
expect fail Ant.b_Metal2 late scripts/antenna_strict.sh "$work/late.gds" dvdec "$work/late"
expect pass "" early scripts/antenna_strict.sh "$work/early.gds" dvdec "$work/early"
expect fail "" missing-gds scripts/antenna_strict.sh "$work/none.gds" dvdec "$work/none"

# Reports spoiled after a run
if [ -f "$work/early/strict.lyrdb" ]; then
  head -c 300 "$work/early/strict.lyrdb" > "$work/cut.lyrdb"
  expect fail "" cut-report python3 scripts/antenna_report.py "$work/cut.lyrdb"
  sed -e "/<name>'\?Ant.b_Metal4'\?<\/name>/d" "$work/early/strict.lyrdb" > "$work/lacking.lyrdb"
  expect fail "" report-lacking-rule python3 scripts/antenna_report.py "$work/lacking.lyrdb"
  expect fail "" missing-report python3 scripts/antenna_report.py "$work/none.lyrdb"
else
  echo "antenna-strict-bad: no report of the early layout to spoil"; failures=$((failures + 1))
fi

if [ $failures -gt 0 ]; then
  echo "antenna-strict-bad: FAIL, $failures cases wrong"
  exit 1
fi
echo "antenna-strict-bad: PASS, every case judged as expected"
