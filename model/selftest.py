# Model self-test

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile
from fractions import Fraction

from model import dv_encoder as encoder
from model import dv_tables as dv
from model import dvdec_model as decoder
from model import gen_cases

IDCT_TOLERANCE = 1
ROUND_TRIP_RMS = 4.0
ROUND_TRIP_MAX = 24


class CheckFailed(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CheckFailed(message)


# Tables

def check_vlc():
    words = dv.vlc_codewords()
    codes = [word.bits for word in words] + [dv.EOB_CODE]
    check(len(codes) == len(set(codes)), "duplicate codes")
    ordered = sorted(codes)
    for first, second in zip(ordered, ordered[1:]):
        check(not second.startswith(first), "code %s is a prefix of %s" % (first, second))

    # valid codes leave exactly the undefined escape runs and amplitudes uncovered
    kraft = sum(Fraction(2 if word.signed else 1, 2 ** word.length) for word in words) + Fraction(1, 16)
    missing = Fraction(64 - len(dv.RUN_ESCAPE_RUNS), 2 ** 13) + Fraction(2 * (256 - len(dv.AMPLITUDE_ESCAPE_AMPLITUDES)), 2 ** 16)
    check(kraft + missing == 1, "code tree is not complete: Kraft sum %s" % (kraft + missing))

    # every run and amplitude an encoder can meet has a code or the two-code form
    table = dv.vlc_encode_table()
    for run in range(63):
        check((run, 0) in table or run == 62, "no (%d, 0) code" % run)
    for amplitude in range(1, 256):
        check((0, amplitude) in table, "no (0, %d) code" % amplitude)

    # fixed vector typed from the table
    bits = ("0111" "0" "11111010000" "1" "1111111" "11001000" "0" "1111110" "010100"
            "11111001111" "00" "1" "0110")
    expected = [(1, 1), (6, -3), (0, 200), (20, 0), (1, 0), (0, -1), "eob"]
    got = []
    pending = ""
    for bit in bits:
        pending += bit
        found = decoder.classify(pending)
        if found != "more":
            got.append(found)
            pending = ""
    check(got == expected, "fixed VLC vector decodes to %s" % got)
    print("  VLC: %d codewords, prefix-free, complete apart from %s of code space" % (len(codes), missing))


def check_scan_and_areas():
    for mode in (dv.MODE_88, dv.MODE_248):
        check(sorted(dv.SCAN[mode]) == sorted((h, v) for h in range(8) for v in range(8)),
              "scan %d is not a permutation" % mode)
    for k in range(63):
        (h0, v0), (h1, v1) = dv.SCAN[0][k], dv.SCAN[0][k + 1]
        step = (h1 + v1) - (h0 + v0)
        along = step == 0 and abs(h1 - h0) == 1 and abs(v1 - v0) == 1
        edge = step == 1 and (h0 == h1 in (0, 7) or v0 == v1 in (0, 7))
        check(along or edge, "8-8 scan is no zigzag at %d" % k)
    for k in range(1, 64, 2):
        (h0, v0), (h1, v1) = dv.SCAN[1][k - 1], dv.SCAN[1][k]
        check(h0 == h1 and v0 < 4 and v1 == v0 + 4, "2-4-8 scan pair broken at %d" % k)
    for mode in (dv.MODE_88, dv.MODE_248):
        grid = dv.AREA_GRID[mode]
        check(all(grid[v][h] <= grid[v][h + 1] for v in range(8) for h in range(7)), "area grid %d not monotone" % mode)
    check(all(dv.AREA_GRID[0][v][h] == dv.AREA_GRID[0][h][v] for v in range(8) for h in range(8)), "8-8 areas not symmetric")
    print("  scan and area tables: permutations, zigzag steps, 2-4-8 sum and difference pairs")


def check_quantization():
    for class_number in range(4):
        for qno in range(16):
            steps = [dv.quant_step(class_number, qno, area) for area in range(4)]
            check(steps == sorted(steps), "steps fall with area")
            check(all(step in (1, 2, 4, 8, 16, 32) for step in steps), "step not a power of two")
    check([dv.quant_step(3, 15, area) for area in range(4)] == [2, 2, 2, 2], "class 3 QNO 15")
    check([dv.quant_step(2, 0, area) for area in range(4)] == [8, 8, 16, 16], "class 2 QNO 0")
    check([dv.quant_step(0, 15, area) for area in range(4)] == [1, 1, 1, 1], "class 0 QNO 15")
    print("  quantization: powers of two, class 3 doubled")


def check_weights_and_matrices():
    for mode in (dv.MODE_88, dv.MODE_248):
        for v in range(8):
            for h in range(8):
                value = dv.INVERSE_WEIGHT[mode][v][h]
                check(value == dv.inverse_weight_formula(mode, v, h), "W[%d][%d][%d] typed wrong" % (mode, v, h))
                check(512 <= value <= 1023, "W[%d][%d][%d] not a 10-bit fraction" % (mode, v, h))
    for n in range(8):
        for k in range(8):
            check(dv.M8[n][k] == dv.m8_formula(n, k), "M8[%d][%d] typed wrong" % (n, k))
            check(dv.M248[n][k] == dv.m248_formula(n, k), "M248[%d][%d] typed wrong" % (n, k))
    for matrix, name in ((dv.M8, "M8"), (dv.M248, "M248")):
        for a in range(8):
            for b in range(8):
                dot = sum(matrix[n][a] * matrix[n][b] for n in range(8))
                target = 4096 * 4096 if a == b else 0
                check(abs(dot - target) < 4096 * 8, "%s columns %d, %d not orthonormal" % (name, a, b))
    print("  inverse weights 512..985 and IDCT matrices match their formulas, columns orthonormal")


def float_idct(mode, block):
    """Inverse of the standard's 8-8 or 2-4-8 DCT from its definition; block in quarter units."""
    def scale(k):
        return 1 / math.sqrt(2) if k == 0 else 1.0

    coefficient = [[block[8 * v + h] / 4 for h in range(8)] for v in range(8)]
    pixels = [[0.0] * 8 for _ in range(8)]
    for y in range(8):
        for x in range(8):
            total = 0.0
            for h in range(8):
                horizontal = scale(h) / 2 * math.cos(math.pi * h * (2 * x + 1) / 16)
                for v in range(8):
                    if mode == dv.MODE_88:
                        vertical = scale(v) / 2 * math.cos(math.pi * v * (2 * y + 1) / 16)
                    else:
                        u = v % 4
                        vertical = scale(u) / 2 * math.cos(math.pi * u * (2 * (y // 2) + 1) / 8)
                        if v >= 4 and y % 2 == 1:
                            vertical = -vertical
                    total += horizontal * vertical * coefficient[v][h]
            pixels[y][x] = total
    return pixels


def check_idct(count):
    rng = random.Random(11)
    worst = 0
    for trial in range(count):
        mode = trial % 2
        pixels = [[rng.randrange(-128, 128) if trial % 3 else rng.randrange(-20, 20) for _ in range(8)] for _ in range(8)]
        coefficients = encoder.forward_dct(mode, pixels)
        block = [int(round(4 * coefficients[v][h])) for v in range(8) for h in range(8)]
        exact = float_idct(mode, block)
        got = decoder.inverse_dct(mode, block)
        for y in range(8):
            for x in range(8):
                reference = max(0, min(255, math.floor(exact[y][x] + 128 + 0.5)))
                worst = max(worst, abs(got[y][x] - reference))
    check(worst <= IDCT_TOLERANCE, "integer IDCT off the float IDCT by %d" % worst)
    print("  IDCT: %d blocks in both modes, largest difference from the float IDCT %d (limit %d)" % (
        count, worst, IDCT_TOLERANCE))


def check_fixed_block():
    # DC 20 with one AC level of +4 at k = 1, class 3, QNO 0 (step 16)
    header = decoder.Header(20, 0, 3, 0)
    block = decoder.weighted_block(header, {1: 4})
    check(block[0] == 320 and block[1] == 522, "weighted fixed block %s" % block[:2])
    pixels = decoder.inverse_dct(0, block)
    expected_row = [161, 157, 151, 143, 134, 125, 119, 115]
    check(all(row == expected_row for row in pixels), "fixed block pixels %s" % pixels[0])
    print("  fixed block: weights and pixels as worked out by hand")


# Shuffling

def check_shuffle():
    for format_bit in (dv.FORMAT_525, dv.FORMAT_625):
        height = dv.PICTURE_HEIGHT[format_bit]
        covered = {}
        right_edges = []
        for dseq in range(dv.DIF_SEQUENCES[format_bit]):
            for number in range(dv.SEGMENTS_PER_SEQUENCE):
                for m in range(dv.SEGMENT_MACROBLOCKS):
                    place = dv.mb_place(format_bit, dseq, number, m)
                    if place.right_edge:
                        right_edges.append((dseq, number, m))
                    for x, y in place.luma:
                        check(x % 8 == 0 and y % 8 == 0 and x < 720 and y < height, "block outside the picture")
                        key = (x, y)
                        check(key not in covered, "luma block %s placed twice" % (key,))
                        covered[key] = True
        check(len(covered) == 90 * height // 8, "luma not covered")
        if format_bit == dv.FORMAT_525:
            check(len(right_edges) == 30 and (0, 24, 4) in right_edges, "right-edge macroblocks %s" % right_edges[:3])
            check(all(m == 4 and number >= 24 for dseq, number, m in right_edges), "right edge outside superblock 4")
        else:
            check(not right_edges, "625/50 has no right-edge macroblocks")
    print("  shuffling: every luma block placed once in both formats, 30 right-edge macroblocks in 525/60")


# Decoder against encoder

def check_round_trip():
    for format_bit, dseq, number in ((0, 0, 24), (0, 7, 13), (1, 11, 2), (1, 0, 26)):
        picture = encoder.Picture(format_bit, 900 + dseq, detail=0.7)
        words = encoder.stream_words(encoder.picture_segment(picture, dseq, number), 1)
        model = decoder.run_words(words, format_bit << 1)
        check(model.counters() == (1, 0, 0, 0), "round trip counters %s" % (model.counters(),))
        result = model.results[0]
        squares = 0
        worst = 0
        for m in range(dv.SEGMENT_MACROBLOCKS):
            blocks = picture.macroblock(dseq, number, m)
            right_edge = result.descriptor >> m & 1
            for b in range(dv.MACROBLOCK_BLOCKS):
                for r in range(8):
                    word = result.tiles[48 * m + 8 * b + r]
                    if right_edge and b >= 4:
                        word = (word & 0xFFFFFFFF) | (result.tiles[240 + 8 * (b - 4) + r] & 0xFFFFFFFF) << 32
                    for x in range(8):
                        error = (word >> (8 * x) & 0xFF) - blocks[b][r][x]
                        squares += error * error
                        worst = max(worst, abs(error))
        rms = math.sqrt(squares / (30 * 64))
        check(rms <= ROUND_TRIP_RMS and worst <= ROUND_TRIP_MAX,
              "round trip format %d: rms %.2f, largest %d" % (format_bit, rms, worst))
        print("  round trip format %d DIF sequence %d segment %d: rms %.2f, largest %d, %d spill hops" % (
            format_bit, dseq, number, rms, worst, result.hops))


def check_chains(directory):
    for name in list(gen_cases.CASES) + list(gen_cases.KEPT_INPUTS):
        words, format_register = decoder.read_case(os.path.join(directory, name))
        writer = decoder.SegmentWriter(format_register)
        for stream, last, data in words:
            segment = writer.push(stream, last, data)
            if segment is None:
                continue
            stage2 = decoder.Stage2(segment.words).run()
            events, mask = stage2.store.image()
            for block in stage2.blocks:
                coefficients, kind = decoder.walk_events(events, decoder.EventStore.region_base(block.index))
                check(coefficients == block.coefficients, "%s: event chain of block %d" % (name, block.index))
                check(kind == (decoder.EVENT_EOB if block.end == "eob" else decoder.EVENT_ERROR), "%s: end kind" % name)
    print("  event chains of every case give the decoded coefficients")


def check_regeneration(directory):
    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as scratch:
        gen_cases.main(["--out", scratch, "--inputs", directory])
        names = [(name, (".in", ".exp", ".cnt", ".fmt")) for name in gen_cases.CASES]
        names += [(name, (".exp", ".cnt", ".fmt")) for name in gen_cases.KEPT_INPUTS]
        for name, extensions in names:
            for extension in extensions:
                committed = os.path.join(directory, name + extension)
                check(os.path.exists(committed), "%s is missing" % committed)
                check(filecmp.cmp(committed, os.path.join(scratch, name + extension), shallow=False),
                      "%s differs from a fresh generation" % committed)
    print("  regenerated cases equal the committed files")


def corrupt(name):
    """Damage one table entry so that the checks can be seen to fail."""
    if name == "vlc":
        rows = list(dv.VLC_ROWS)
        rows[5] = ("10101", 2, 1)
        dv.VLC_ROWS = tuple(rows)
    elif name == "m8":
        dv.M8 = (dv.M8[0][:3] + (1893,) + dv.M8[0][4:],) + dv.M8[1:]
    elif name == "weight":
        dv.INVERSE_WEIGHT = ((dv.INVERSE_WEIGHT[0][0][:1] + (523,) + dv.INVERSE_WEIGHT[0][0][2:],)
                             + dv.INVERSE_WEIGHT[0][1:], dv.INVERSE_WEIGHT[1])
    elif name == "scan":
        grid = [list(row) for row in dv.SCAN_GRID[0]]
        grid[0][1], grid[1][0] = grid[1][0], grid[0][1]
        dv.SCAN = (dv._scan_positions(grid), dv.SCAN[1])
    print("corrupted table: %s" % name)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.selftest")
    parser.add_argument("--cases", default="tests/cases", help="committed case directory")
    parser.add_argument("--corrupt", choices=("vlc", "m8", "weight", "scan"), help="damage a table first")
    parser.add_argument("--quick", action="store_true", help="skip the regeneration check")
    arguments = parser.parse_args(argv)
    if arguments.corrupt:
        corrupt(arguments.corrupt)

    checks = [
        ("VLC table", check_vlc),
        ("scan and area tables", check_scan_and_areas),
        ("quantization table", check_quantization),
        ("weights and IDCT matrices", check_weights_and_matrices),
        ("integer IDCT", lambda: check_idct(400)),
        ("fixed block", check_fixed_block),
        ("shuffling", check_shuffle),
        ("encoder round trip", check_round_trip),
        ("event chains", lambda: check_chains(arguments.cases)),
    ]
    if not arguments.quick:
        checks.append(("case regeneration", lambda: check_regeneration(arguments.cases)))
    passed = failed = 0
    for name, function in checks:
        print("check %s" % name)
        try:
            function()
            passed += 1
        except CheckFailed as error:
            print("  FAIL: %s" % error)
            failed += 1
        except Exception as error:
            print("  FAIL: %s: %s" % (type(error).__name__, error))
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
