#!/usr/bin/env python3
"""Markers of the strict antenna check"""
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{layer}" for rule in "be" for layer in METALS]
         + [f"Ant.{rule}_{layer}" for rule in "df" for layer in VIAS])


def fail(message):
    print(f"antenna-strict: FAIL: {message}")
    sys.exit(1)


def centre(value):
    """The centre of a marker's shape, in um, from its text in the report"""
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value)]
    if len(numbers) < 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def ratio_of(rule, values):
    """The cumulative ratio that a marker of an Ant.b or Ant.e rule reports, or None"""
    match = re.match(r"Ant\.[be]_(\w+)$", rule)
    if not match:
        return None
    short = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
             "TopMetal1": "tm1", "TopMetal2": "tm2"}[match.group(1)]
    key = "m1_ratio" if short == "m1" else f"sum_m1_{short}"
    for value in values:
        found = re.search(r"\[#" + key + r"\]\s*float:\s*(-?[\d.eE+-]+)", value)
        if found:
            return float(found.group(1))
    return None


def main():
    if len(sys.argv) != 2:
        print("usage: antenna_report.py REPORT.lyrdb")
        sys.exit(2)
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    if root.tag != "report-database":
        fail(f"{sys.argv[1]} is not a KLayout report database")
    categories = [c.findtext("name", "").strip("'") for c in root.iter("category")]
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"the report lacks {len(missing)} rules of the deck: {' '.join(missing)}")
    items = root.find("items")
    if items is None:
        fail("the report has no items section")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in RULES:
            fail(f"a marker of an unknown rule '{rule}'")
        values = [v.text or "" for v in item.iter("value")]
        shapes = [centre(v) for v in values if re.match(r"\s*(polygon|box|edge|path)", v)]
        shapes = [s for s in shapes if s is not None]
        if not shapes:
            fail(f"a marker of {rule} with no readable shape: {values}")
        others = [v for v in values if not re.match(r"\s*(polygon|box|edge|path)", v)]
        markers.append((rule, shapes[0], others))
    counts = {}
    gates = {}
    for rule, (x, y), others in markers:
        counts[rule] = counts.get(rule, 0) + 1
        extra = f"  {'; '.join(others)}" if others else ""
        print(f"marker {rule} at ({x:.2f}, {y:.2f}) um{extra}")
        ratio = ratio_of(rule, others)
        gate = gates.setdefault((round(x, 2), round(y, 2)), [])
        gate.append((rule, ratio))
    for (x, y), found in sorted(gates.items()):
        first, ratio = found[0]
        worst = max((r for _, r in found if r is not None), default=None)
        text = f", ratio {ratio:.1f} there" if ratio is not None else ""
        text += f", worst {worst:.1f}" if worst is not None else ""
        print(f"gate at ({x:.2f}, {y:.2f}) um: {len(found)} markers, first {first}{text}")
    for rule in RULES:
        if rule in counts:
            print(f"rule {rule}: {counts[rule]} markers")
    if markers:
        fail(f"{len(markers)} markers in {len(counts)} rules, on {len(gates)} gates")
    print(f"antenna-strict: PASS, no marker in the {len(RULES)} rules")


if __name__ == "__main__":
    main()
