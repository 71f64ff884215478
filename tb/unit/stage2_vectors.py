#!/usr/bin/env python3
"""Write stage-2 vectors: segment buffer, header bank, event store image, error count and the
block-state table's spare counts and cursors after the segment."""

import argparse
import glob
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import dv_encoder  # noqa: E402
from model import dv_tables  # noqa: E402
from model import dvdec_model  # noqa: E402
from model import gen_cases  # noqa: E402


def case_segments(case_dir):
    segments = []
    for path in sorted(glob.glob(os.path.join(case_dir, "*.in"))):
        stem = path[:-3]
        words, format_register = dvdec_model.read_case(stem)
        decoder = dvdec_model.run_words(words, format_register)
        for result in decoder.results:
            segments.append((os.path.basename(stem), result.segment.words))
    return segments


def noise_segments(count, seed):
    rng = random.Random(seed)
    segments = []
    for index in range(count):
        words = [rng.getrandbits(32) for _ in range(dvdec_model.SEGMENT_WORDS)]
        segments.append(("noise%d" % index, words))
    return segments


def damaged_segments(source, count, seed):
    # flip a few bits of real segments, so that errors meet spilled codewords
    rng = random.Random(seed)
    segments = []
    for index in range(count):
        name, words = source[rng.randrange(len(source))]
        words = list(words)
        for _ in range(rng.randrange(1, 6)):
            position = rng.randrange(32 * len(words))
            words[position // 32] ^= 1 << (31 - position % 32)
        segments.append(("%s_damaged%d" % (name, index), words))
    return segments


def tight_segments(count, seed):
    # overfull blocks beside nearly empty ones, with areas cut anywhere
    rng = random.Random(seed)
    segments = []
    for index in range(count):
        blocks = []
        for block in range(dv_tables.SEGMENT_BLOCKS):
            area = dv_tables.AREA_BITS[block % dv_tables.MACROBLOCK_BLOCKS]
            length = rng.choice([4, 7, 12, area // 2, area, area + 9, 2 * area, 150])
            blocks.append(dv_encoder.codes_of_length(max(4, min(length, 180)), rng))
        total = sum(map(len, blocks))
        limit = dv_encoder.SEGMENT_AREA_BITS
        while total > limit:
            block = rng.randrange(len(blocks))
            if len(blocks[block]) > 4:
                blocks[block] = dv_tables.EOB_CODE
            total = sum(map(len, blocks))
        segment = dv_encoder.directed_segment(index % 10, index % 27, blocks)
        segments.append(("tight%d" % index, segment))
    return segments


def pass3_segment():
    # macroblocks 0 and 1 hold only EOBs and every other block overflows its
    # macroblock with 3-bit codes, so about 1,000 bits are decoded in pass 3 by one lane
    short = dv_encoder.ENCODE[(0, 1)] + "0"
    blocks = []
    for block in range(dv_tables.SEGMENT_BLOCKS):
        if block < 2 * dv_tables.MACROBLOCK_BLOCKS:
            blocks.append(dv_tables.EOB_CODE)
        else:
            blocks.append(short * 47 + dv_tables.EOB_CODE)
    return [("pass3", dv_encoder.directed_segment(0, 0, blocks))]


SHORT = dv_encoder.ENCODE[(0, 1)] + "0"


def shorts(count):
    return SHORT * count + dv_tables.EOB_CODE


def three_finish_segment():
    # Review row L2: in macroblocks 0 to 3 the first two blocks of every three hold two
    # codewords more than the third, so the three lanes of pass 1 end together and, with the
    # write port held a cycle or more, all three offer their write-backs at once. In
    # macroblock 4 three blocks overflow, so one pass-2 job and then pass 3 go from user to
    # user through SPILL_EOB and NEXT_USER.
    blocks = []
    for block in range(4 * dv_tables.MACROBLOCK_BLOCKS):
        blocks.append(shorts(10 if block % 3 == 2 else 12))
    blocks += [shorts(62), shorts(62), shorts(3), shorts(3), shorts(50), shorts(3)]
    return [("three_finish", dv_encoder.directed_segment(1, 2, blocks))]


def pass3_cursor_segment():
    # Review row L1: macroblock 1's pass 2 ends inside donor block 7, so the bits fetched past
    # block 6's EOB go back to block 7 and its cursor is written after the return; pass 3 then
    # hops block 7 for block 0, whose events must land after block 6's in region 7.
    blocks = [shorts(3)] * dv_tables.SEGMENT_BLOCKS
    blocks[0] = shorts(62)
    for b in range(1, 6):
        blocks[b] = shorts(30 if b < 4 else 20)
    blocks[6] = shorts(38)
    blocks[7] = shorts(8)
    return [("pass3_cursor", dv_encoder.directed_segment(2, 3, blocks))]


def donor_error_segment():
    # Review row L4: block 0 overflows by 92 bits into donor 1 (81 spare bits), donor 2 and
    # donor 3 (12 each), so its third request hops all three donors; its 64th coefficient, past
    # position 63, lies in donor 2, which then gives no more bits. Blocks 4 and 6 overflow too,
    # so pass 2 goes on after the error and pass 3 runs.
    blocks = [shorts(3)] * dv_tables.SEGMENT_BLOCKS
    blocks[0] = SHORT * 64
    blocks[1] = shorts(5)
    blocks[2] = shorts(28)
    blocks[3] = shorts(28)
    blocks[4] = shorts(30)
    blocks[6] = shorts(45)
    return [("donor_error", dv_encoder.directed_segment(3, 4, blocks))]


def keep_split_segment():
    # Review row L6: macroblock 0 has 30 spare bits in block 1 and 12 in block 2 and none
    # elsewhere; block 0's codes fill its area and block 1's spare bits exactly, and its next
    # codeword, an amplitude escape of 16 bits, starts on block 2's first spare bit, so pass 2
    # runs out in KEEP_SPLIT with the split region (2) apart from the tail region (1). Pass 3
    # finishes block 0 from macroblock 1 and ends in CURSOR_WRITE.
    code4 = dv_encoder.ENCODE[(0, 2)] + "0"
    escape = dv_tables.AMPLITUDE_ESCAPE_PREFIX + format(100, "08b") + "0"
    chroma_full = SHORT * 20 + code4 + dv_tables.EOB_CODE
    blocks = [shorts(3)] * dv_tables.SEGMENT_BLOCKS
    blocks[0] = SHORT * 42 + code4 + escape + shorts(10)
    blocks[1] = shorts(22)
    blocks[2] = shorts(28)
    blocks[3] = shorts(32)
    blocks[4] = chroma_full
    blocks[5] = chroma_full
    return [("keep_split", dv_encoder.directed_segment(0, 6, blocks))]


def exact_end_segments():
    # Review row L5: macroblock 0 has 36 spare bits in each of blocks 1 and 2 and none elsewhere,
    # and block 0's codes fill its area and those 72 bits exactly. In exact_end its EOB ends on
    # the last spare bit, so pass 2 ends with no region under the head and its cursor write
    # takes the last region written; in exact_keep a coefficient ends there instead, so pass 2
    # runs out with nothing split and pass 3 adds the EOB from macroblock 1.
    code4 = dv_encoder.ENCODE[(0, 2)] + "0"
    escape = dv_tables.AMPLITUDE_ESCAPE_PREFIX + format(100, "08b") + "0"
    chroma_full = SHORT * 20 + code4 + dv_tables.EOB_CODE
    blocks = [shorts(3)] * dv_tables.SEGMENT_BLOCKS
    blocks[1] = shorts(20)
    blocks[2] = shorts(20)
    blocks[3] = shorts(32)
    blocks[4] = chroma_full
    blocks[5] = chroma_full
    segments = []
    for name, first in (("exact_end", escape * 3 + shorts(40)),
                        ("exact_keep", escape * 3 + code4 + SHORT * 40 + shorts(2))):
        blocks[0] = first
        segments.append((name, dv_encoder.directed_segment(0, 7, blocks)))
    return segments


def pass3_wrap_segments():
    # Pass 3 on one lane past the wrap of the lane's 10-bit stream positions. In pass3_wrap
    # macroblocks 0 to 2 hold only EOBs and blocks 18 to 29 overrun their areas by 104 or 105
    # bits of 4-bit codes, so pass 3 reads about 1,250 bits. In pass3_longest macroblocks 0 to 3
    # hold only EOBs (2,048 spare bits) and macroblock 4 overruns by 2,016 bits of 16-bit
    # amplitude escapes, close to the longest pass 3 without codeword errors.
    code4 = dv_encoder.ENCODE[(0, 2)] + "0"
    escape = dv_tables.AMPLITUDE_ESCAPE_PREFIX + format(100, "08b") + "1"
    blocks = [dv_tables.EOB_CODE] * dv_tables.SEGMENT_BLOCKS
    for block in range(18, dv_tables.SEGMENT_BLOCKS):
        blocks[block] = code4 * (50 if block % 6 < 4 else 42) + dv_tables.EOB_CODE
    segments = [("pass3_wrap", dv_encoder.directed_segment(4, 5, blocks))]
    blocks = [dv_tables.EOB_CODE] * dv_tables.SEGMENT_BLOCKS
    for block in range(24, dv_tables.SEGMENT_BLOCKS):
        blocks[block] = escape * (27 if block % 6 < 4 else 25) + dv_tables.EOB_CODE
    segments.append(("pass3_longest", dv_encoder.directed_segment(5, 8, blocks)))
    return segments


def donor_cursor_segment():
    # A 625/50 segment in which, with six lanes, macroblock 1's pass-2 job writes three events
    # into donor block 7 for user 10 and ends after user 11's EOB, whose first bit lies in its own
    # area and whose last bits are the last bits fetched. No region is then under the head, and
    # block 7 keeps 57 spare bits for pass 3.
    words = """
        98a70a4e a96fcefd 727e4bed 2df61fc5 fcacd4de e7bfee35 6e5fde35 3efbf59f 6b6da58f d93ed3f1
        fe9feaf8 5f78e0be cfe67e9f d3fb3fd3 b2fddfa8 f23faae5 dff746fa ffe7b35f b063e3fb bf7cf4ee
        98af0bab 137fdcfd ef9f6b73 3ebd9d23 f23e1746 ebf78fac 6d0d9376 3e330000 372fbdfd 5f81c0ff
        abe59fae afd346ff cea7dcfe dcbea7cb fee36000 d65e1717 fd77f1ff 76fece14 dffbd7fb 7fb1ff7c
        8da80c38 974ea7d2 fe4bec7f 8efb043d afa6ee7e c7dd7ddf d5ff7ff4 7a2dfcd2 842f2f91 f6af5fe8
        b2b697c4 fb073ecf bc773b5e dfb1daed 7d27fdb6 651fcc7a 6dfbae6f d8bf2d36 0fd0f3a1 bac00000
        9fa60d4d 3ccfc9f7 be8fe9db 4bdcfb66 cf2d4fff f44fcb7c ffb77ddb ed3ddf81 899fedea 9fc9fbbf
        1f9fff11 eafd107f b9f73efd c5d1fa0f a76ad5db 442f5beb dbdefee0 fb6e54ee 547ef9e1 6a377e77
        91ae0ed6 a5e8fabe 6359a3a1 e8000124 92018e8f c5fc6f7d 892082c0 00000000 20fea646 00000000
        00000000 0000c28f 57ee7e23 00000000 00000000 69e87dfb e7fd8980 0000c153 cacbb313 e9fc3d7f
    """
    return [("donor_cursor", [int(word, 16) for word in words.split()])]


def donor_cursor_busy_segment():
    # Block 8's pass-2 job in macroblock 1 writes into donor block 7 and then runs down its grant
    # while the other macroblocks' jobs hold the allocator, so block 10's split EOB ends on the
    # last bit granted with block 7 still holding 57 spare bits. The lane's requests are refused
    # only with six lanes.
    return [("donor_cursor_busy", gen_cases.busy_cursor_segment())]


def directed_segments():
    return (three_finish_segment() + pass3_cursor_segment() + pass3_segment() + donor_error_segment() +
            keep_split_segment() + exact_end_segments() + pass3_wrap_segments() + donor_cursor_segment() +
            donor_cursor_busy_segment())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--noise", type=int, default=8)
    parser.add_argument("--damaged", type=int, default=24)
    parser.add_argument("--tight", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=0, help="keep at most this many case segments")
    parser.add_argument("--directed", action="store_true",
                        help="write only the directed segments of the review rows")
    parser.add_argument("--only", default="",
                        help="with --directed, write only the segments of these names, comma-separated, in order")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.directed:
        segments = directed_segments()
        if arguments.only:
            named = dict(segments)
            try:
                segments = [(name, named[name]) for name in arguments.only.split(",")]
            except KeyError as missing:
                parser.error("no directed segment named %s" % missing)
        write(segments, arguments.out)
        return

    segments = case_segments(arguments.cases)
    if arguments.limit:
        segments = segments[:arguments.limit]
    segments += damaged_segments(segments, arguments.damaged, arguments.seed)
    segments += noise_segments(arguments.noise, arguments.seed)
    try:
        segments += tight_segments(arguments.tight, arguments.seed)
    except (ValueError, AssertionError) as problem:
        print("stage2_vectors: no tight segments (%s)" % problem)

    segments += pass3_segment()
    write(segments, arguments.out)


def write(segments, path):
    names = []
    with open(path, "w") as out:
        out.write("// generated by tb/unit/stage2_vectors.py\n")
        for name, words in segments:
            if not isinstance(words, list):
                words = list(words)
            stage2 = dvdec_model.Stage2(words).run()
            data, mask = stage2.store.image()
            out.write("// segment %s\n" % name)
            for word in words:
                out.write("%032x\n" % word)
            for header in stage2.headers:
                out.write("%032x\n" % dvdec_model.header_word(header))
            for value, defined in zip(data, mask):
                out.write("%016x%016x\n" % (defined, value))
            out.write("%032x\n" % stage2.codeword_errors)
            # spare count and cursor of each area and region after pass 3
            for area, cursor in zip(stage2.areas, stage2.store.cursor):
                out.write("%032x\n" % ((area.spare() << 8) | cursor))
            names.append(name)
    with open(path + ".names", "w") as out:
        out.write("\n".join(names) + "\n")
    print("stage2_vectors: %d segments in %s" % (len(segments), path))


if __name__ == "__main__":
    main()
