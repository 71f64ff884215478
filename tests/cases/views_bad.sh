#!/bin/bash
# Views check on spoiled hand-off views
#
# Usage: tests/cases/views_bad.sh [flow build folder]
#   default build/flow, whose views/ must already pass scripts/check_views.py
# Passes when the check fails on each spoiled copy with the matching message.

set -u

build=${1:-build/flow}
views=$build/views
work=$build/views_bad
status=0

# Link the good views into a scratch folder, then spoil one of them
# $1 case name, $2 view to replace, $3 expected message, stdin the spoiled view
run_case() {
  rm -rf $work/$1
  mkdir -p $work/$1
  for file in $views/*; do
    ln -s "$(realpath $file)" $work/$1/
  done
  rm $work/$1/$2
  cat > $work/$1/$2
  python3 scripts/check_views.py $work/$1 $build/final.def > $work/$1.log 2>&1
  if [ $? -eq 0 ]; then
    echo "views_bad: FAIL, the check passed with $2 spoiled ($1)"
    status=1
  elif ! grep -q "FAIL: $3" $work/$1.log; then
    echo "views_bad: FAIL, the check failed without '$3' ($1)"
    cat $work/$1.log
    status=1
  else
    echo "views_bad: $1: $(grep -m1 'FAIL:' $work/$1.log)"
  fi
}

# Check the good views first
mkdir -p $work
if ! python3 scripts/check_views.py $views $build/final.def > /dev/null; then
  echo "views_bad: FAIL, the good views in $views do not pass"
  exit 1
fi

# Empty the fast timing model
run_case empty_liberty dvdec_fast.lib "dvdec_fast.lib is empty" < /dev/null

# Widen the abstract by one site
awk '/^ *SIZE / { $2 += 0.48 } { print }' $views/dvdec.lef > $work/wide.lef
run_case wide_abstract dvdec.lef "dvdec.lef SIZE" < $work/wide.lef

# Rename the reset pin in the slow timing model
sed 's/pin("rst_n")/pin("rst_n_renamed")/' $views/dvdec_slow.lib > $work/no_reset.lib
run_case no_reset dvdec_slow.lib "dvdec_slow.lib lacks the pins rst_n" < $work/no_reset.lib

if [ $status -eq 0 ]; then
  echo "views_bad: PASS, the views check failed on every spoiled copy as expected"
fi
exit $status
