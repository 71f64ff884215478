#!/bin/bash
# ECO rounds on stand-in rounds: a round that misses hold, a worse round and a missing figure
#
# Usage: tests/cases/eco_rounds_bad.sh [work folder]
# Runs flow/eco_rounds.py with a stand-in for OpenROAD that writes each round's figures, and
# passes only when the driver drops the bad rounds and fails on the incomplete report.

set -u

work=${1:-build/eco_rounds_bad}
rm -rf $work
mkdir -p $work
work=$(cd $work && pwd)

# Write the stand-in, which copies the figures of the round that ECO_NAME names
cat > $work/openroad <<'STUB'
#!/bin/bash
cp $STUB_FIGURES/$ECO_NAME.rpt $FLOW_BUILD/$ECO_NAME.rpt || exit 1
echo "$ECO_NAME from $(basename $ECO_INPUT)" > $FLOW_BUILD/$ECO_NAME.odb
for corner in slow fast; do
  echo "$ECO_NAME before" > $FLOW_BUILD/${ECO_NAME}_before_$corner.spef
  echo "$ECO_NAME after" > $FLOW_BUILD/${ECO_NAME}_after_$corner.spef
done
STUB
chmod +x $work/openroad

# Write one round's figures: setup WNS and TNS before and after, fast hold after
figures() {
  cat <<FIG
func_setup_slow_wns_ns $1 $3
func_setup_slow_tns_ns $2 $4
func_hold_fast_wns_ns 0.010 $5
func_hold_slow_wns_ns 0.050 0.060
func_slew_violators 0 0
func_capacitance_violators 0 0
shift_setup_slow_wns_ns 1.000 1.000
shift_hold_slow_wns_ns 0.100 0.100
shift_setup_fast_wns_ns 2.000 2.000
shift_hold_fast_wns_ns 0.050 0.050
shift_slew_violators 0 0
shift_capacitance_violators 0 0
FIG
}

# Run the driver on one case's rounds
run_case() {
  local name=$1
  mkdir -p $work/$name/flow
  echo droute > $work/$name/flow/droute.odb
  (cd $(dirname $0)/../.. && FLOW_BUILD=$work/$name/flow STUB_FIGURES=$work/$name \
    OPENROAD=$work/openroad python3 flow/eco_rounds.py) > $work/$name/run.log 2>&1
}

failed=0
check() {
  if [ "$1" = "$2" ]; then
    echo "eco_rounds_bad: $3: PASS"
  else
    echo "eco_rounds_bad: $3: FAIL, expected '$2', got '$1'"
    failed=1
  fi
}

# Keep round 1 and drop round 2, whose setup gain comes with a hold miss
echo "eco_rounds_bad: case hold_miss"
mkdir -p $work/hold_miss
figures -1.000 -20.0 -0.500 -10.0 0.020 > $work/hold_miss/eco_round1.rpt
figures -0.500 -10.0 -0.300 -5.0 -0.004 > $work/hold_miss/eco_round2.rpt
run_case hold_miss
check "$?" 0 "hold_miss runs"
check "$(cat $work/hold_miss/flow/eco.odb 2>/dev/null)" "eco_round1 from droute.odb" "hold_miss hands on round 1"
check "$(grep -c '^eco_round_2 dropped' $work/hold_miss/flow/eco.rpt 2>/dev/null)" 1 "hold_miss drops round 2"

# Hand on the routed database when round 1 ends worse than it
echo "eco_rounds_bad: case worse"
mkdir -p $work/worse
figures -0.400 -4.0 -0.450 -3.0 0.020 > $work/worse/eco_round1.rpt
run_case worse
check "$?" 0 "worse runs"
check "$(cat $work/worse/flow/eco.odb 2>/dev/null)" "droute" "worse hands on the routed database"
check "$(cat $work/worse/flow/eco_after_slow.spef 2>/dev/null)" "eco_round1 before" "worse hands on its extraction"

# Fail on a report without the slow hold figure
echo "eco_rounds_bad: case missing"
mkdir -p $work/missing
figures -1.000 -20.0 -0.500 -10.0 0.020 | grep -v func_hold_slow > $work/missing/eco_round1.rpt
run_case missing
check "$([ $? -ne 0 ] && echo failed)" failed "missing fails"
check "$(grep -c 'lacks func_hold_slow_wns_ns' $work/missing/run.log)" 1 "missing names the figure"

if [ $failed -ne 0 ]; then
  echo "eco_rounds_bad: FAIL"
  exit 1
fi
echo "eco_rounds_bad: PASS, the driver dropped the bad rounds and failed on the incomplete report"
