#!/bin/sh
# Build and run the I/O unit testbenches with Icarus Verilog.
# Usage: tb/unit/io_run.sh [build folder], from the top of the checkout.
set -e

root=$(pwd)
out=${1:-build/io}
mkdir -p "$out"
out=$(cd "$out" && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_sram="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
failed=0

. tb/unit/verdict.sh

echo "io_run: building"
exec 3>"$out/build.log"
iverilog -g2012 -o "$out/skid.vvp" tb/unit/io_skid_tb.sv rtl/dvdec_skid.sv 2>&3
iverilog -g2012 -DFUNCTIONAL -o "$out/sram.vvp" tb/unit/io_sram_tb.sv \
    rtl/dvdec_sram_256x32.sv rtl/dvdec_sram_256x64.sv $kit_sram 2>&3
iverilog -g2012 -o "$out/sync.vvp" tb/unit/io_sync_tb.sv rtl/dvdec_pingpong.sv \
    rtl/dvdec_reset_sync.sv rtl/dvdec_clear_sync.sv rtl/dvdec_clock_gate.sv tb/models/sg13g2_slgcp_1.v 2>&3
iverilog -g2012 -o "$out/mb_place.vvp" tb/unit/io_mb_place_tb.sv rtl/dvdec_mb_place.sv 2>&3
iverilog -g2012 -o "$out/writer.vvp" tb/unit/io_seg_writer_tb.sv rtl/dvdec_skid.sv \
    rtl/dvdec_seg_writer.sv rtl/dvdec_mb_place.sv rtl/dvdec_pingpong.sv 2>&3
iverilog -g2012 -DFUNCTIONAL -o "$out/readout.vvp" tb/unit/io_readout_tb.sv rtl/dvdec_skid.sv \
    rtl/dvdec_readout.sv rtl/dvdec_mb_place.sv rtl/dvdec_pingpong.sv rtl/dvdec_sram_256x64.sv $kit_sram 2>&3

echo "io_run: wrappers"
run skid vvp -n "$out/skid.vvp"
run sram vvp -n "$out/sram.vvp"
run sync vvp -n "$out/sync.vvp"

echo "io_run: macroblock placement"
python3 tb/unit/io_vectors.py mb_place "$out/mb_place.hex"
run mb_place vvp -n "$out/mb_place.vvp" +vectors="$out/mb_place.hex"

echo "io_run: model dumps"
python3 tb/unit/io_vectors.py stream "$out/mixed" --seed 1
cases="$out/mixed"
for file in tests/cases/*.in; do
    if [ ! -f "$file" ]; then
        echo "FAIL no cases in tests/cases"
        failed=1
        continue
    fi
    cases="$cases $root/${file%.in}"
done
for case in $cases; do
    name=$(basename "$case")
    for what in descriptor segbuf headers tiles fs; do
        python3 -m model.dvdec_model dump --case "$case" --what "$what" --out "$out/$name.$what"
    done
done

for case in $cases; do
    name=$(basename "$case")
    dumps="+descriptor=$out/$name.descriptor"
    counts="$case.cnt"
    if [ -f "$case.wcnt" ]; then
        counts="$case.wcnt"
    fi
    echo "io_run: case $name"
    run "writer_$name" vvp -n "$out/writer.vvp" +in="$case.in" +fmt="$case.fmt" +cnt="$counts" $dumps \
        +segbuf="$out/$name.segbuf" +headers="$out/$name.headers" +gap=20 +hold=150
    run "writer_${name}_fast" vvp -n "$out/writer.vvp" +in="$case.in" +fmt="$case.fmt" +cnt="$counts" $dumps \
        +segbuf="$out/$name.segbuf" +headers="$out/$name.headers" +gap=0 +hold=0 +toggle=1
    run "readout_$name" vvp -n "$out/readout.vvp" $dumps +tiles="$out/$name.tiles" +fs="$out/$name.fs" +ready=70 +gap=5
    run "readout_${name}_open" vvp -n "$out/readout.vvp" $dumps +tiles="$out/$name.tiles" +fs="$out/$name.fs" +ready=100
    run "readout_${name}_held" vvp -n "$out/readout.vvp" $dumps +tiles="$out/$name.tiles" +fs="$out/$name.fs" +ready=100 +last_hold=200
done

if [ "$failed" -ne 0 ]; then
    echo "io_run: FAIL"
    exit 1
fi
echo "io_run: PASS"
