#!/usr/bin/env python3
"""Write stage-3 vectors: event store, descriptor, coefficient and tile images of each case."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import dvdec_model  # noqa: E402

KINDS = ("events", "descriptor", "coefficients", "tiles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("cases", nargs="+", help="case paths without extension")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for case in arguments.cases:
        name = os.path.basename(case)
        words, format_register = dvdec_model.read_case(case)
        decoder = dvdec_model.run_words(words, format_register)

        # write one file per image, segments one after the other
        for kind in KINDS:
            lines = ["// %s of %s, written by tb/unit/stage3_vectors.py" % (kind, case)]
            for number, result in enumerate(decoder.results):
                lines.append("// segment %d" % number)
                lines += dvdec_model.dump(result, kind)
            with open(os.path.join(arguments.out, "%s.%s" % (name, kind)), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        with open(os.path.join(arguments.out, name + ".segments"), "w") as handle:
            handle.write("%d\n" % len(decoder.results))
        print("stage3_vectors: %s, %d segments" % (name, len(decoder.results)))


if __name__ == "__main__":
    main()
