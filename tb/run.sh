#!/bin/sh
# Top-level testbench runs

set -e

build=build/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Build with the kit's functional SRAM models
mkdir -p $build/logs
echo "building $build/obj/dvdec_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --timescale 1ns/1ps --top-module dvdec_tb -DFUNCTIONAL \
  --Mdir $build/obj -o dvdec_tb \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  tb/models/*.v rtl/*.sv tb/dvdec_tb.sv > $build/logs/build.log 2>&1 || {
  tail -30 $build/logs/build.log
  echo "build failed, see $build/logs/build.log"
  exit 1
}

# Run the tests named on the command line, or all of them
runs="+test=workload
+test=spill
+test=stalls +seed=1
+test=stalls +seed=2
+test=format
+test=reset
+test=axi_reset
+test=done_hold
+test=reset_handshake
+test=errors
+test=regs
+test=right_edge
+test=modes"

failed=0
total=0
while read -r plusargs; do
  test=${plusargs#+test=}
  test=${test%% *}
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $test "; then
    continue
  fi
  log=$build/logs/$(echo "$plusargs" | tr -d '+' | tr ' =' '_-').log
  start=$(date +%s.%N)
  $build/obj/dvdec_tb $plusargs +period_ns=7.0 > $log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v "^- " $log | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $log; then
    result=PASS
  else
    result="FAIL ($log)"
    failed=$((failed + 1))
  fi
  grep "^FIGURE" $log || true
  printf "%-28s %6.2f s  %s\n" "$plusargs" "$seconds" "$result"
done <<EOF2
$runs
EOF2

printf "total %.2f s\n" "$total"
if [ $failed -ne 0 ]; then
  echo "$failed runs failed"
  exit 1
fi
