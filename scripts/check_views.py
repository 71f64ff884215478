#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import os
import re
import sys

DESIGN = "dvdec"
VIEWS = [
    "dvdec.gds", "dvdec.lef", "dvdec.v",
    "dvdec_slow.lib", "dvdec_fast.lib", "dvdec_slow.spef", "dvdec_fast.spef",
    "dvdec_func.sdc", "dvdec_shift.sdc",
]
LIBERTY_PINS = ["clk", "axi_clk", "rst_n"]


def die_size(def_file):
    """Width and height of the die in microns, from the DEF header."""
    units = None
    with open(def_file) as text:
        for line in text:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.lstrip().startswith("COMPONENTS"):
                return None
        else:
            return None
    if units is None or len(points) < 2:
        return None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("def_file", help="final DEF of the block, for the die size")
    arguments = parser.parse_args()
    failures = []

    # Check that every view is there and holds something
    for name in VIEWS:
        path = os.path.join(arguments.views, name)
        if not os.path.isfile(path):
            failures.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{name} is empty")
        else:
            print(f"Views: {name} {os.path.getsize(path)} bytes", flush=True)

    # Compare the abstract's size with the die
    lef = os.path.join(arguments.views, "dvdec.lef")
    if not os.path.isfile(arguments.def_file):
        failures.append(f"no DEF {arguments.def_file}")
    elif os.path.isfile(lef):
        die = die_size(arguments.def_file)
        with open(lef) as text:
            macro = re.search(rf"^\s*MACRO\s+{DESIGN}\b(.*?)^\s*END\s+{DESIGN}\b", text.read(), re.M | re.S)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M) if macro else None
        if die is None:
            failures.append(f"no DIEAREA in {arguments.def_file}")
        elif size is None:
            failures.append(f"dvdec.lef has no SIZE for macro {DESIGN}")
        else:
            width, height = float(size.group(1)), float(size.group(2))
            print(f"Views: LEF size {width} x {height} um, die {die[0]} x {die[1]} um", flush=True)
            if abs(width - die[0]) > 0.0005 or abs(height - die[1]) > 0.0005:
                failures.append(f"dvdec.lef SIZE {width} BY {height} differs from the die {die[0]} x {die[1]}")

    # Look for the clock and reset pins in each timing model
    for corner in ("slow", "fast"):
        name = f"dvdec_{corner}.lib"
        path = os.path.join(arguments.views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            continue
        with open(path) as text:
            liberty = text.read()
        if not re.search(rf'\bcell\s*\(\s*"?{DESIGN}"?\s*\)', liberty):
            failures.append(f"{name} has no cell {DESIGN}")
        missing = [pin for pin in LIBERTY_PINS if not re.search(rf'\bpin\s*\(\s*"?{pin}"?\s*\)', liberty)]
        if missing:
            failures.append(f"{name} lacks the pins {' '.join(missing)}")
        else:
            print(f"Views: {name} has the pins {' '.join(LIBERTY_PINS)}", flush=True)

    for failure in failures:
        print(f"Views: FAIL: {failure}")
    if failures:
        return 1
    print(f"Views: PASS, {len(VIEWS)} views in {arguments.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
