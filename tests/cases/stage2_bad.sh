#!/bin/bash
# Stage-2 unit testbench on a stage 2 that loses macroblock 4's codeword errors
#
# Usage: tests/cases/stage2_bad.sh [RTL folder [work folder]]
#   from the top of the checkout, default rtl and build/unit_bad/stage2
# Passes when tb/unit/stage2_tb.sv fails on the bad copy because of the error count.

set -u

source=${1:-rtl}
work=${2:-build/unit_bad/stage2}
copy=$work/rtl

# Copy the RTL and drop macroblock 4 from the error sum
rm -rf $copy
mkdir -p $copy
cp $source/*.sv $copy/ || exit 1
sed -i "s/5'(macroblock_failed\[4\])/5'd0/" $copy/dvdec_lane_sched.sv
if cmp -s $source/dvdec_lane_sched.sv $copy/dvdec_lane_sched.sv; then
  echo "stage2_bad: FAIL, the edit did not change dvdec_lane_sched.sv"
  exit 1
fi
echo "stage2_bad: macroblock 4 dropped from the error count in $copy/dvdec_lane_sched.sv"
diff $source/dvdec_lane_sched.sv $copy/dvdec_lane_sched.sv

# Build the bench on the copy
echo "stage2_bad: building"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
    --timescale 1ns/1ps --top-module stage2_tb -GLANES=3 \
    --Mdir $work/obj -o stage2 $copy/*.sv tb/unit/stage2_tb.sv > $work/build.log 2>&1; then
  echo "stage2_bad: FAIL, the bench did not build (see $work/build.log)"
  exit 1
fi

# Run it and expect error-count mismatches only
python3 tb/unit/stage2_vectors.py --out $work/stage2.hex
segments=$(wc -l < $work/stage2.hex.names)
timeout 120 $work/obj/stage2 +vectors=$work/stage2.hex +segments=$segments > $work/run.log 2>&1
grep -E "^(PASS|FAIL)" $work/run.log
if grep -q "^PASS" $work/run.log || ! grep -q "^FAIL stage2_tb" $work/run.log; then
  echo "stage2_bad: FAIL, the bench did not fail on the bad copy"
  exit 1
fi
count_failures=$(grep -c "codeword errors, expected" $work/run.log)
image_failures=$(grep -c "word [0-9]*: got mask" $work/run.log)
echo "stage2_bad: $count_failures error-count mismatches, $image_failures image mismatches"
if [ "$count_failures" -eq 0 ]; then
  echo "stage2_bad: FAIL, the bench failed for another reason (see $work/run.log)"
  exit 1
fi
echo "stage2_bad: PASS, the stage-2 bench failed on the bad copy as expected"
