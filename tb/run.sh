#!/bin/sh
# Top-level testbench runs

set -e

build=build/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Runs, each with its plusargs; +lanes=N picks the binary built with LANES = N (default 3)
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
+test=modes
+test=pass3_long
+test=pass3_rate
+test=lane_cursor +lanes=6
+test=lane_cursor_busy +lanes=6
+test=lanes_random +lanes=6"

# Keep the LANES = 3 binary where it always was
object_dir() {
  if [ "$1" = 3 ]; then
    echo $build/obj
  else
    echo $build/obj_lanes$1
  fi
}

run_lanes() {
  lanes=$(echo "$1" | sed -n 's/.*+lanes=\([0-9]*\).*/\1/p')
  echo ${lanes:-3}
}

# Skip runs not named on the command line
selected() {
  test=${1#+test=}
  test=${test%% *}
  [ -z "$2" ] || echo " $2 " | grep -q " $test "
}

# Build each LANES that a selected run needs, with the kit's functional SRAM models
mkdir -p $build/logs
built=""
while read -r plusargs; do
  selected "$plusargs" "$*" || continue
  lanes=$(run_lanes "$plusargs")
  case " $built " in
    *" $lanes "*) continue ;;
  esac
  built="$built $lanes"
  obj=$(object_dir $lanes)
  log=$build/logs/build_lanes$lanes.log
  echo "building $obj/dvdec_tb, LANES = $lanes"

  # Give another lane count as the design's own default, in a copy of the RTL, because the
  # bench must not override the design's parameters
  rtl=rtl
  if [ "$lanes" != 3 ]; then
    rtl=$build/rtl_lanes$lanes
    rm -rf $rtl
    cp -r rtl $rtl
    sed -i "s/^  parameter int LANES = 3$/  parameter int LANES = $lanes/" $rtl/dvdec.sv
    grep -q "^  parameter int LANES = $lanes$" $rtl/dvdec.sv || {
      echo "could not set LANES = $lanes in $rtl/dvdec.sv"
      exit 1
    }
  fi
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --timescale 1ns/1ps --top-module dvdec_tb -DFUNCTIONAL -GLANES=$lanes \
    --Mdir $obj -o dvdec_tb \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    tb/models/*.v $rtl/*.sv tb/dvdec_tb.sv > $log 2>&1 || {
    tail -30 $log
    echo "build failed, see $log"
    exit 1
  }
done <<EOF1
$runs
EOF1

failed=0
total=0
while read -r plusargs; do
  selected "$plusargs" "$*" || continue
  binary=$(object_dir $(run_lanes "$plusargs"))/dvdec_tb
  log=$build/logs/$(echo "$plusargs" | tr -d '+' | tr ' =' '_-').log
  start=$(date +%s.%N)
  $binary $plusargs +period_ns=7.0 > $log 2>&1 || true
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
