#!/bin/bash
# Reset cone check on spoiled register blocks
#
# Usage: tests/cases/reset_cone_bad.sh [RTL folder], from the top of the checkout
# Passes when scripts/reset_cone_check.py fails on each spoiled copy and names the spoiled term.
# Each copy puts back one way in which a reset of one domain reached a flop that the other
# domain samples: the write strobe taken from write_ready (axi_rst_n clears it at once), the
# strobe taking the AXI valid inputs (a master in axi_rst_n drops them at once), the write data
# loaded on write_start, and SEGMENTS counting seg_done straight from the core (rst_n clears it
# at once).

set -u

source=${1:-rtl}
root=build/reset_cone/bad
failed=0

# Make a copy with one edit, run the check on it and expect the named failure
spoil() {
  local name=$1 file=$2 edit=$3 expected=$4
  local work=$root/$name
  local copy=$work/rtl

  echo "reset_cone_bad: copy $name"
  rm -rf $copy
  mkdir -p $copy
  cp $source/*.sv $copy/ || exit 1
  sed -i "$edit" $copy/$file
  if cmp -s $source/$file $copy/$file; then
    echo "reset_cone_bad: FAIL $name, the edit did not change $file"
    failed=1
    return
  fi
  diff $source/$file $copy/$file

  scripts/reset_cone_check.py --rtl $copy --work $work/run > $work/check.log 2>&1
  status=$?
  grep "FAIL\|PASS" $work/check.log
  if [ $status -eq 0 ]; then
    echo "reset_cone_bad: FAIL $name, the reset cone check passed on the spoiled copy"
    failed=1
  elif ! grep -qF "$expected" $work/check.log; then
    echo "reset_cone_bad: FAIL $name, the reset cone check did not report: $expected"
    failed=1
  else
    echo "reset_cone_bad: $name failed as expected"
  fi
}

spoil strobe_from_ready dvdec_regs_axi.sv \
  "s/assign write_launch = write_granted /assign write_launch = write_ready /" \
  "FAIL regs.axi.write_enable: term regs.axi.write_ready cleared asynchronously by axi_rst_n"

spoil strobe_from_valid dvdec_regs_axi.sv \
  "s/assign write_launch = write_granted /assign write_launch = write_granted \& s_axi_awvalid \& s_axi_wvalid /" \
  "FAIL regs.axi.write_enable: term s_axi_awvalid, an input that axi_rst_n pulls low at once"

spoil data_on_start dvdec_regs_axi.sv \
  "s/if (!write_granted) begin/if (write_start) begin/" \
  "FAIL regs.axi.write_data: term regs.axi.write_ready cleared asynchronously by axi_rst_n"

spoil count_from_core dvdec_regs_file.sv \
  "s/if (done_event) begin/if (seg_done) begin/" \
  "FAIL regs.file.segments: term readout.seg_done cleared asynchronously by rst_n"

if [ $failed -ne 0 ]; then
  echo "reset_cone_bad: FAIL"
  exit 1
fi
echo "reset_cone_bad: PASS, the reset cone check failed on every spoiled copy as expected"
