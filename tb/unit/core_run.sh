#!/bin/sh
# Build and run the stage and register unit testbenches with Verilator.
# Usage: tb/unit/core_run.sh [build folder], from the top of the checkout.
set -e

out=${1:-build/core}
mkdir -p "$out"
out=$(cd "$out" && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_sram="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
failed=0

build() {
    name=$1
    top=$2
    shift 2
    echo "core_run: building $name"
    if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 \
        --timescale 1ns/1ps --top-module "$top" -DFUNCTIONAL "$@" \
        --Mdir "$out/$name" -o "$name" \
        $kit_sram tb/models/*.v rtl/*.sv "tb/unit/$top.sv" > "$out/$name.build.log" 2>&1; then
        grep "%Error" "$out/$name.build.log" | head -5
        echo "FAIL $name build (see $out/$name.build.log)"
        failed=1
    fi
}

. tb/unit/verdict.sh

# Build the short benches without C++ optimization, and keep the inverse DCT
# bench's loops and tasks rolled, because unrolled they take minutes to compile
quick="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
build idct idct_tb --unroll-count 1 -fno-inline -MAKEFLAGS "$quick"
build regs regs_tb -MAKEFLAGS "$quick"
build stage2 stage2_tb -GLANES=3
build stage2_six stage2_tb -GLANES=6
build stage3 stage3_tb

# Check the inverse DCT against the formula and the model's matrices
echo "core_run: inverse DCT"
python3 -c "
from model import dv_tables
for matrix in (dv_tables.M8, dv_tables.M248):
    for row in matrix:
        for value in row:
            print('%04x' % (value & 0xffff))
" > "$out/idct_tables.hex"
run idct "$out/idct/idct" +tables="$out/idct_tables.hex"

echo "core_run: register block"
run regs "$out/regs/regs"

# Decode the case segments and the damaged, noise and tight ones in stage 2
echo "core_run: stage 2"
python3 tb/unit/stage2_vectors.py --out "$out/stage2.hex"
segments=$(wc -l < "$out/stage2.hex.names")
run stage2 "$out/stage2/stage2" +vectors="$out/stage2.hex" +segments="$segments"

# Run the directed segments of the review rows on the lane's held write-back
# (doc/design_review.rst, L1 to L6) with the write-back port held, the event writer
# stalled or a reset inside a lane state; each run needs the case it names reached
echo "core_run: stage 2 review cases"
directed() {
    python3 tb/unit/stage2_vectors.py --directed --only "${2:-$1}" --out "$out/stage2_$1.hex" > /dev/null
}
case_run() {
    vectors=$out/stage2_$1.hex
    name=$2
    shift 2
    run "stage2_$name" "$out/stage2/stage2" +vectors="$vectors" +segments="$(wc -l < "$vectors.names")" "$@"
}
directed three_finish
for hold in 1 2 3 4 5; do
    case_run three_finish "l2_hold$hold" +wb_hold=$hold +need_writers=3
done
directed pass3_cursor
directed pass3
for hold in 0 1 3 8; do
    case_run pass3_cursor "l1_cursor_hold$hold" +wb_hold=$hold +need_cursor_hops=1
    case_run pass3 "l1_pass3_hold$hold" +wb_hold=$hold
done
directed donor_error
for hold in 0 1 3; do
    case_run donor_error "l4_donor_error_hold$hold" +wb_hold=$hold +need_error_grants=1
done
# reset in mid-segment (RUN from cycle 150 and 260) and inside KEEP_SPLIT and CURSOR_WRITE, in
# their first cycle and with the write offered and held; then the next segment
directed keep_split keep_split,three_finish
case_run keep_split l6_reset_run150 +reset_state=1 +reset_after=150 +need_reset=1
case_run keep_split l6_reset_run260 +reset_state=1 +reset_after=260 +need_reset=1
case_run keep_split l6_reset_keep_split +reset_state=14 +need_reset=1
case_run keep_split l6_reset_keep_split_held +reset_state=14 +reset_loaded=1 +wb_hold=3 +need_reset=1
case_run keep_split l6_reset_cursor_write +reset_state=18 +need_reset=1
case_run keep_split l6_reset_cursor_write_held +reset_state=18 +reset_loaded=1 +wb_hold=3 +need_reset=1
# the event writer refusing a lane's events for 12 cycles after it leaves RUN, then after every
# event too, then with the write-back port held as well
directed cursor_stall keep_split,pass3_cursor
case_run cursor_stall l3_stall_after_run +ev_stall=12 +need_stalled_cursor=3
case_run cursor_stall l3_stall_every_event +ev_stall=12 +ev_every=1 +need_stalled_cursor=6
case_run cursor_stall l3_stall_every_event_hold3 +ev_stall=12 +ev_every=1 +wb_hold=3 +need_stalled_cursor=2
# bits running out exactly at a codeword's end in pass 2, at an EOB and at a coefficient
directed exact_end exact_end,exact_keep
case_run exact_end l5_exact_end +need_headless=1
case_run exact_end l5_exact_end_hold3 +wb_hold=3 +need_headless=1
case_run exact_end l5_exact_end_stall +ev_stall=12 +ev_every=1 +need_headless=1 +need_stalled_cursor=3

# Run pass 3 across the wrap of the lane's stream positions, up to about 2,000 bits, and
# pass-2 jobs that leave a donor with spare bits and no region under the head, on three and
# six lanes. Only donor_cursor_busy still reaches that cursor write since grants are topped up
# to 48 bits, and only on six lanes, where the other jobs keep the allocator busy.
echo "core_run: stage 2 stream wrap and donor cursor"
directed wrap pass3_wrap,pass3_longest,donor_cursor,donor_cursor_busy
case_run wrap wrap_three
run stage2_wrap_six "$out/stage2_six/stage2_six" +vectors="$out/stage2_wrap.hex" \
    +segments="$(wc -l < "$out/stage2_wrap.hex.names")" +need_headless=1 +need_donor_headless=1

# Run stage 3 on the model's event store images, with and without tile stalls
echo "core_run: stage 3"
python3 tb/unit/io_vectors.py stream "$out/mixed" --seed 1
cases="$out/mixed"
for file in tests/cases/*.in; do
    cases="$cases ${file%.in}"
done
python3 tb/unit/stage3_vectors.py --out "$out/stage3_vectors" $cases
for case in $cases; do
    name=$(basename "$case")
    vectors=$out/stage3_vectors/$name
    images="+events=$vectors.events +descriptors=$vectors.descriptor"
    images="$images +coefficients=$vectors.coefficients +tiles=$vectors.tiles +segments=$(cat "$vectors.segments")"
    run "stage3_$name" "$out/stage3/stage3" $images
    run "stage3_${name}_stall" "$out/stage3/stage3" $images +tile_stall=30
done

if [ "$failed" -ne 0 ]; then
    echo "core_run: FAIL"
    exit 1
fi
echo "core_run: PASS"
