#!/bin/bash
# Reset cone check on a write strobe taken from the AXI ready
#
# Usage: tests/cases/reset_cone_bad.sh [RTL folder], from the top of the checkout
# Passes when scripts/reset_cone_check.py fails on a copy whose write strobe takes write_ready,
# which axi_rst_n clears asynchronously, as the register block did before the strobe's own copy.

set -u

source=${1:-rtl}
work=build/reset_cone/bad
copy=$work/rtl

# Copy the RTL and feed the strobe from write_ready
rm -rf $copy
mkdir -p $copy
cp $source/*.sv $copy/ || exit 1
sed -i "s/assign write_launch = write_granted /assign write_launch = write_ready /" $copy/dvdec_regs_axi.sv
if cmp -s $source/dvdec_regs_axi.sv $copy/dvdec_regs_axi.sv; then
  echo "reset_cone_bad: FAIL, the edit did not change dvdec_regs_axi.sv"
  exit 1
fi
echo "reset_cone_bad: write strobe taken from write_ready in $copy/dvdec_regs_axi.sv"
diff $source/dvdec_regs_axi.sv $copy/dvdec_regs_axi.sv

# Run the check and expect it to fail on the strobe
scripts/reset_cone_check.py --rtl $copy --work $work/run | tee $work/check.log
status=${PIPESTATUS[0]}
if [ $status -eq 0 ]; then
  echo "reset_cone_bad: FAIL, the reset cone check passed on the bad copy"
  exit 1
fi
if ! grep -q "FAIL regs.axi.write_enable: term regs.axi.write_ready cleared asynchronously by axi_rst_n" $work/check.log; then
  echo "reset_cone_bad: FAIL, the reset cone check did not name the strobe's term"
  exit 1
fi
echo "reset_cone_bad: PASS, the reset cone check failed on the bad copy as expected"
