#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import bisect
import filecmp
import os
import re
import sys

DESIGN = "dvdec"
VIEWS = [
    "dvdec.gds", "dvdec.lef", "dvdec.v",
    "dvdec_slow.lib", "dvdec_fast.lib", "dvdec_slow.spef", "dvdec_fast.spef",
    "dvdec_func.sdc", "dvdec_shift.sdc",
]
CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
LIBERTY_PINS = ["clk", "axi_clk", "rst_n"]
OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopMetal2"]
# GDS layer numbers of the kit's map, drawing (0), pin (2) and label (25) purposes
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
              "TopMetal1": 126, "TopMetal2": 134}
MODES = {"func": {"clk": 7.0, "axi_clk": 14.0, "scan_en": 0, "test_mode": 0},
         "shift": {"clk": 40.0, "axi_clk": 40.0, "scan_en": 1, "test_mode": 1}}

# Ports whose model arc is against another clock than the functional constraints time them on
# scan_out[7] ends chain 7 at s_axi_rdata[2]_reg, an axi_clk flop, while dvdec_func.sdc times every
# scan output on clk. The pin carries nothing in func mode and both clocks are one in shift mode.
CLOCK_WAIVERS = {"scan_out[7]": "axi_clk"}

# Tolerances of the model against the routed STA of its corner
# Clock-to-output is read from the model's load table, whose first two points lie at 1 fF and 94 fF,
# so between them its linear interpolation adds 4 to 17 ps against the routed STA.
CONSTRAINT_TOLERANCE_NS = 0.005
OUTPUT_TOLERANCE_NS = 0.020
CAPACITANCE_TOLERANCE_PF = 0.0005
POSITION_TOLERANCE_UM = 0.001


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


def read_lef(path):
    """Size, pins {name: {use, shapes [(layer, box)]}} and obstructions {layer: [box]} of the macro."""
    with open(path) as text:
        macro = re.search(rf"^\s*MACRO\s+{DESIGN}\b(.*?)^\s*END\s+{DESIGN}\b", text.read(), re.M | re.S)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", match.group(2))
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL",
                                "shapes": shapes_of(match.group(2))}
    obstructions = {}
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if block:
        for layer, box in shapes_of(block.group(1)):
            obstructions.setdefault(layer, []).append(box)
    return {"size": (float(size.group(1)), float(size.group(2))) if size else None,
            "pins": pins, "obstructions": obstructions}


def shapes_of(text):
    """(layer, (x0, y0, x1, y1)) for every RECT under its LAYER statement."""
    shapes = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if "LAYER" in words[:-1]:
            layer = words[words.index("LAYER") + 1]
        elif len(words) == 5 and words[0] == "RECT":
            shapes.append((layer, tuple(float(value) for value in words[1:])))
    return shapes


def parse_liberty(path):
    """The Liberty file as nested groups: (name, arguments, attributes, subgroups)."""
    with open(path) as text:
        source = re.sub(r"/\*.*?\*/", "", text.read(), flags=re.S)
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|[-+]?[\d.]+(?:[eE][-+]?\d+)?|[{}():;,]', source.replace("\\\n", " "))
    position = 0

    def group():
        nonlocal position
        name = tokens[position]
        position += 2
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        attributes, subgroups = {}, []
        if tokens[position] == ";":
            position += 1
            return name, arguments, attributes, subgroups
        position += 1
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                key = tokens[position]
                position += 2
                value = []
                while tokens[position] not in (";", "}") and tokens[position + 1] != ":":
                    value.append(tokens[position].strip('"'))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                attributes[key] = " ".join(value)
            elif tokens[position + 1] == "(":
                subgroups.append(group())
            else:
                raise ValueError(f"unexpected token {tokens[position]!r}")
        position += 1
        return name, arguments, attributes, subgroups

    return group()


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_value(table, load):
    """A scalar or one-dimensional table at a load, interpolated linearly."""
    _, _, _, subgroups = table
    values = index = None
    for name, arguments, _, _ in subgroups:
        if name == "values":
            values = numbers(",".join(arguments))
        elif name == "index_1":
            index = numbers(",".join(arguments))
    if values is None:
        return None
    if index is None or len(values) == 1:
        return values[0]
    step = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[step - 1], index[step]
    return values[step - 1] + (values[step] - values[step - 1]) * (load - x0) / (x1 - x0)


def liberty_cell(path, failures, name):
    """Area, corner and pins {pin: {direction, capacitance, arcs {(type, related): {table: group}}}}."""
    try:
        library = parse_liberty(path)
    except (ValueError, IndexError) as error:
        failures.append(f"{name} does not parse: {error}")
        return None
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [DESIGN]]
    if not cells:
        failures.append(f"{name} has no cell {DESIGN}")
        return None
    _, _, attributes, subgroups = cells[0]
    members = [group for bus in subgroups if bus[0] == "bus" for group in bus[3]]
    pins = {}
    for pin_name, arguments, pin_attributes, pin_groups in subgroups + members:
        if pin_name != "pin":
            continue
        arcs = {}
        for timing_name, _, timing_attributes, tables in pin_groups:
            if timing_name != "timing":
                continue
            key = (timing_attributes.get("timing_type", ""), timing_attributes.get("related_pin", ""))
            arcs.setdefault(key, {}).update({table[0]: table for table in tables})
        pins[arguments[0]] = {"direction": pin_attributes.get("direction", ""),
                              "capacitance": float(pin_attributes.get("capacitance", "nan")),
                              "arcs": arcs}
    supplies = {arguments[0]: group_attributes.get("pg_type", "") for name, arguments, group_attributes, _ in subgroups
                if name == "pg_pin"}
    return {"area": float(attributes.get("area", "nan")), "supplies": supplies,
            "voltage": float(library[2].get("nom_voltage", "nan")),
            "temperature": float(library[2].get("nom_temperature", "nan")),
            "pins": pins}


def read_sta(path):
    """Figures of views_sta.tcl: its corner and SPEF, and capacitance, setup, hold and output lines by port."""
    figures = {"capacitance": {}, "setup": {}, "hold": {}, "output": {}, "unclocked": set(), "corner": None,
               "parasitics": None}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "corner":
                figures["corner"] = words[1]
            elif words[0] == "parasitics" and len(words) == 2:
                figures["parasitics"] = words[1]
            elif words[0] == "capacitance":
                figures["capacitance"][words[1]] = float(words[2])
            elif words[0] == "unclocked":
                figures["unclocked"].add(words[1])
            elif words[0] in ("setup", "hold") and len(words) == 5 and words[4] == "none":
                figures[words[0]].setdefault(words[1], {})[words[3]] = None
            elif words[0] in ("setup", "hold") and len(words) == 6:
                figures[words[0]].setdefault(words[1], {})[words[3]] = (words[2], float(words[4]), words[5])
            elif words[0] == "output" and len(words) == 5 and words[4] == "none":
                figures["output"].setdefault(words[1], {})[words[3]] = None
            elif words[0] == "output" and len(words) == 7 and words[5] == "load":
                figures["output"].setdefault(words[1], {})[words[3]] = (words[2], float(words[4]), float(words[6]))
            else:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
    return figures


def port_clocks(path):
    """The clock that each port delay of a mode view is set against."""
    clocks = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]", line)
            if match:
                clocks.setdefault(match.group(2), set()).add(match.group(1))
    return clocks


def check_liberty(corner, model, sta, failures, clocks):
    """Hold the model's arcs against the routed STA of its corner and the mode's port clocks."""
    name = f"dvdec_{corner}.lib"
    compared = {"constraint": 0, "output": 0}
    worst = {"constraint": 0.0, "output": 0.0}
    voltage, temperature = CORNERS[corner]
    if abs(model["voltage"] - voltage) > 1e-6 or abs(model["temperature"] - temperature) > 1e-6:
        failures.append(f"{name} is characterized at {model['voltage']} V and {model['temperature']} C, not {voltage} V and {temperature} C")
    if sta["corner"] != corner:
        failures.append(f"the STA figures for {name} are of corner {sta['corner']}")
    pins = model["pins"]
    ports = set(sta["capacitance"]) | set(sta["output"]) | sta["unclocked"] | set(sta["setup"])
    for port in sorted(ports - set(pins)):
        failures.append(f"{name} lacks the pin {port}")
    for pin in sorted(set(pins) - ports):
        failures.append(f"{name} has the pin {pin}, which the block does not have")

    # Input capacitance
    for port, capacitance in sorted(sta["capacitance"].items()):
        if port in pins and not abs(pins[port]["capacitance"] - capacitance) <= CAPACITANCE_TOLERANCE_PF:
            failures.append(f"{name} {port} capacitance {pins[port]['capacitance']} pF, routed {capacitance:.5f} pF")

    # Setup and hold at each input
    seen = set()
    for kind in ("setup", "hold"):
        for port, edges in sorted(sta[kind].items()):
            for edge, figure in edges.items():
                if port not in pins:
                    continue
                arcs = {key: tables for key, tables in pins[port]["arcs"].items() if key[0] == f"{kind}_rising"}
                table = f"{edge}_constraint"
                if figure is None:
                    present = [related for (_, related), tables in arcs.items() if table in tables]
                    if present:
                        failures.append(f"{name} {port} has a {kind} arc to {present[0]} ({edge}) where the routed STA finds no path")
                    continue
                clock, margin, endpoint = figure
                seen.add((port, f"{kind}_rising", clock))
                tables = arcs.get((f"{kind}_rising", clock))
                if not tables or table not in tables:
                    failures.append(f"{name} {port} lacks the {kind} arc ({edge}) to {clock}, routed {margin:.4f} ns at {endpoint}")
                    continue
                value = table_value(tables[table], 0.0)
                compared["constraint"] += 1
                worst["constraint"] = max(worst["constraint"], abs(value - margin))
                if not abs(value - margin) <= CONSTRAINT_TOLERANCE_NS:
                    failures.append(f"{name} {port} {kind} ({edge}) to {clock} is {value:.4f} ns, routed {margin:.4f} ns at {endpoint}")

    # Clock to output at each output
    for port, edges in sorted(sta["output"].items()):
        for edge, figure in edges.items():
            if port not in pins:
                continue
            arcs = {key: tables for key, tables in pins[port]["arcs"].items() if key[0] == "rising_edge"}
            table = f"cell_{edge}"
            if figure is None:
                if any(table in tables for tables in arcs.values()):
                    failures.append(f"{name} {port} has a clock-to-output arc ({edge}) where the routed STA finds no path")
                continue
            clock, arrival, load = figure
            seen.add((port, "rising_edge", clock))
            tables = arcs.get(("rising_edge", clock))
            if not tables or table not in tables:
                failures.append(f"{name} {port} lacks the clock-to-output arc ({edge}) from {clock}, routed {arrival:.4f} ns")
                continue
            # The table's axis is the whole net's capacitance, and the pin's own capacitance is the
            # block's wire to its port, so a tool that reads the model adds the pin to the outside load.
            total = load + pins[port]["capacitance"]
            value = table_value(tables[table], total)
            compared["output"] += 1
            worst["output"] = max(worst["output"], abs(value - arrival))
            if not abs(value - arrival) <= OUTPUT_TOLERANCE_NS:
                failures.append(f"{name} {port} clock-to-output ({edge}) from {clock} is {value:.4f} ns at {total:.4f} pF"
                                f" ({load} pF outside), routed {arrival:.4f} ns")

    # Arcs that the STA does not show, or against another clock than the constraints
    for pin, figures in sorted(pins.items()):
        for timing_type, related in figures["arcs"]:
            if timing_type not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            if (pin, timing_type, related) not in seen:
                failures.append(f"{name} {pin} has a {timing_type} arc to {related} that the routed STA does not time")
            if CLOCK_WAIVERS.get(pin) == related and clocks.get(pin) != {related}:
                print(f"Views: waived: {name} {pin} has a {timing_type} arc to {related}, but dvdec_func.sdc times it on {sorted(clocks.get(pin, []))}", flush=True)
            elif clocks.get(pin) != {related}:
                failures.append(f"{name} {pin} has a {timing_type} arc to {related}, but dvdec_func.sdc times it on {sorted(clocks.get(pin, []))}")
    print(f"Views: {name} {compared['constraint']} setup and hold values within {CONSTRAINT_TOLERANCE_NS} ns of the routed STA,"
          f" largest difference {worst['constraint']:.4f} ns", flush=True)
    print(f"Views: {name} {compared['output']} clock-to-output values within {OUTPUT_TOLERANCE_NS} ns of the routed STA,"
          f" largest difference {worst['output']:.4f} ns", flush=True)


def check_lef_against_gds(lef, gds_file, die, failures):
    """Pins, obstructions and the chip's layers of the abstract against the layout."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds_file)
    top = layout.cell(DESIGN)
    if top is None:
        failures.append(f"dvdec.gds has no top cell {DESIGN}")
        return
    unit = layout.dbu

    def box(rect):
        return db.Box(*[round(value / unit) for value in rect])

    def index(layer, purpose):
        found = layout.find_layer(GDS_LAYERS[layer], purpose)
        return found if found is not None else layout.layer(GDS_LAYERS[layer], purpose)

    # Pin shapes and labels of the top cell
    labels = {}
    pin_boxes = {}
    for layer in GDS_LAYERS:
        for shape in top.shapes(index(layer, 25)).each():
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((layer, shape.text.trans.disp))
        pin_boxes[layer] = [shape.bbox() for shape in top.shapes(index(layer, 2)).each()]
    tolerance = round(POSITION_TOLERANCE_UM / unit)
    matched = 0
    for pin, record in sorted(lef["pins"].items()):
        if not record["shapes"]:
            failures.append(f"dvdec.lef pin {pin} has no shape")
        for layer, rect in record["shapes"]:
            if layer not in GDS_LAYERS:
                failures.append(f"dvdec.lef pin {pin} is on {layer}, which has no GDS layer")
                continue
            expected = box(rect)
            if not any(abs(found.left - expected.left) <= tolerance and abs(found.bottom - expected.bottom) <= tolerance
                       and abs(found.right - expected.right) <= tolerance and abs(found.top - expected.top) <= tolerance
                       for found in pin_boxes[layer]):
                failures.append(f"dvdec.lef pin {pin} {layer} {rect} has no pin shape there in dvdec.gds")
                continue
            matched += 1
        placed = labels.get(pin, [])
        if not placed:
            failures.append(f"dvdec.lef pin {pin} has no label in dvdec.gds")
        for layer, point in placed:
            if not any(shape_layer == layer and box(rect).contains(point) for shape_layer, rect in record["shapes"]):
                failures.append(f"dvdec.gds labels {pin} on {layer} at {point.x * unit:.3f}, {point.y * unit:.3f}, outside its LEF shapes")
    for label in sorted(set(labels) - set(lef["pins"])):
        failures.append(f"dvdec.gds labels {label}, which is no pin of dvdec.lef")
    print(f"Views: {matched} LEF pin shapes of {len(lef['pins'])} pins match pin shapes and labels of dvdec.gds", flush=True)

    # Obstructions on every layer of the block and none on the chip's
    for layer in OBSTRUCTION_LAYERS:
        if layer not in lef["obstructions"]:
            failures.append(f"dvdec.lef has no obstruction on {layer}")
    for layer in sorted(set(lef["obstructions"]) - set(OBSTRUCTION_LAYERS)):
        failures.append(f"dvdec.lef obstructs {layer}, which is not a layer of the block")
    for layer in CHIP_LAYERS:
        if any(shape_layer == layer for record in lef["pins"].values() for shape_layer, _ in record["shapes"]):
            failures.append(f"dvdec.lef has pins on {layer}, which belongs to the chip")
        drawn = db.Region(top.begin_shapes_rec(index(layer, 0)))
        if not drawn.is_empty():
            failures.append(f"dvdec.gds draws {drawn.count()} shapes on {layer}, which belongs to the chip")

    # Every drawn shape lies under an obstruction or a pin of its layer
    die_box = db.Box(0, 0, round(die[0] / unit), round(die[1] / unit))
    for layer in OBSTRUCTION_LAYERS:
        if layer not in lef["obstructions"]:
            continue
        covered = db.Region([box(rect) for rect in lef["obstructions"][layer]])
        pins = db.Region([box(rect) for record in lef["pins"].values() for shape_layer, rect in record["shapes"] if shape_layer == layer])
        free = (db.Region(die_box) - covered - pins).merged()
        exposed = 0
        for polygon in free.each():
            drawn = db.Region(top.begin_shapes_rec_overlapping(index(layer, 0), polygon.bbox()))
            inside = drawn & db.Region(polygon)
            if exposed == 0 and not inside.is_empty():
                print(f"Views: {layer} first exposed shape {inside.bbox().to_dtype(unit)} in the gap {polygon.bbox().to_dtype(unit)}", flush=True)
            exposed += inside.count()
        area = free.area() * unit * unit
        print(f"Views: {layer} free of obstruction over {area:.2f} um2 in {free.count()} gaps beside pins, {exposed} drawn shapes there", flush=True)
        if exposed:
            failures.append(f"dvdec.lef leaves {layer} shapes of dvdec.gds without an obstruction ({exposed})")
        grown = pins.sized(round(1.7 / unit))
        if not (free - grown).is_empty():
            failures.append(f"dvdec.lef leaves {layer} free away from its pins ({(free - grown).area() * unit * unit:.1f} um2)")


def verilog_ports(path):
    """Port bits of module dvdec in the netlist."""
    with open(path) as text:
        head = text.read(200000)
    module = re.search(rf"\bmodule\s+{DESIGN}\b.*?;(.*?)\b(?:wire|sg13g2_|RM_IHPSG13|assign)\b", head, re.S)
    if not module:
        return None
    bits = set()
    for direction, msb, lsb, name in re.findall(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module.group(1)):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            bits.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            bits.add(name)
    return bits


def check_sdc(mode, path, failures):
    """Clocks and test controls of a mode view."""
    with open(path) as text:
        sdc = text.read()
    expected = MODES[mode]
    for clock in ("clk", "axi_clk"):
        match = re.search(rf"create_clock -name {clock} -period ([\d.]+)", sdc)
        if not match or abs(float(match.group(1)) - expected[clock]) > 1e-6:
            failures.append(f"dvdec_{mode}.sdc does not create {clock} at {expected[clock]} ns")
    for port in ("scan_en", "test_mode"):
        if not re.search(rf"set_case_analysis {expected[port]} \[get_ports \{{{port}\}}\]", sdc):
            failures.append(f"dvdec_{mode}.sdc does not hold {port} at {expected[port]}")
    print(f"Views: dvdec_{mode}.sdc clocks and test controls as the mode defines them", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("def_file", help="final DEF of the block, for the die size")
    parser.add_argument("--sta", help="folder of scripts/views_sta.tcl figures (default: views_check beside the views)")
    parser.add_argument("--extraction", help="stem of the extract stage's STEM_slow.spef and STEM_fast.spef"
                        " (default: final beside the views)")
    arguments = parser.parse_args()
    build_dir = os.path.dirname(os.path.abspath(arguments.views))
    sta_dir = arguments.sta or os.path.join(build_dir, "views_check")
    extraction = arguments.extraction or os.path.join(build_dir, "final")
    failures = []

    def view(name):
        path = os.path.join(arguments.views, name)
        return path if os.path.isfile(path) and os.path.getsize(path) > 0 else None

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
    die = None
    lef = read_lef(view("dvdec.lef")) if view("dvdec.lef") else None
    if not os.path.isfile(arguments.def_file):
        failures.append(f"no DEF {arguments.def_file}")
    else:
        die = die_size(arguments.def_file)
        if die is None:
            failures.append(f"no DIEAREA in {arguments.def_file}")
    if view("dvdec.lef") and lef is None:
        failures.append(f"dvdec.lef has no macro {DESIGN}")
    elif lef and lef["size"] is None:
        failures.append(f"dvdec.lef has no SIZE for macro {DESIGN}")
    elif lef and die:
        width, height = lef["size"]
        print(f"Views: LEF size {width} x {height} um, die {die[0]} x {die[1]} um", flush=True)
        if abs(width - die[0]) > 0.0005 or abs(height - die[1]) > 0.0005:
            failures.append(f"dvdec.lef SIZE {width} BY {height} differs from the die {die[0]} x {die[1]}")

    # Hold the abstract against the layout
    if lef and die and view("dvdec.gds"):
        supplies = sorted(pin for pin, record in lef["pins"].items() if record["use"] in ("POWER", "GROUND"))
        layers = sorted({layer for pin in supplies for layer, _ in lef["pins"][pin]["shapes"]})
        print(f"Views: supply pins {' '.join(supplies)} on {' '.join(layers)}", flush=True)
        if supplies != ["VDD", "VSS"] or layers != ["TopMetal1"]:
            failures.append(f"dvdec.lef supply pins are {supplies} on {layers}, not VDD and VSS on TopMetal1")
        check_lef_against_gds(lef, view("dvdec.gds"), die, failures)

    # Compare the netlist's ports with the abstract's signal pins
    if lef and view("dvdec.v"):
        ports = verilog_ports(view("dvdec.v"))
        signals = {pin for pin, record in lef["pins"].items() if record["use"] not in ("POWER", "GROUND")}
        if ports is None:
            failures.append(f"dvdec.v has no module {DESIGN}")
        else:
            print(f"Views: dvdec.v has {len(ports)} port bits{', with supply ports' if ports & {'VDD', 'VSS'} else ', no supply ports'}", flush=True)
            if ports - {"VDD", "VSS"} != signals:
                failures.append(f"dvdec.v ports differ from the LEF signal pins: {sorted(ports ^ signals)[:8]}")

    # Hold each timing model against the routed STA of its corner
    for corner in CORNERS:
        name = f"dvdec_{corner}.lib"
        if not view(name):
            continue
        model = liberty_cell(view(name), failures, name)
        if model is None:
            continue
        missing = [pin for pin in LIBERTY_PINS if pin not in model["pins"]]
        if missing:
            failures.append(f"{name} lacks the pins {' '.join(missing)}")
        if model["supplies"] != {"VDD": "primary_power", "VSS": "primary_ground"}:
            failures.append(f"{name} supply pins are {model['supplies']}, not VDD and VSS as power and ground")
        if die and not abs(model["area"] - die[0] * die[1]) <= 0.01:
            failures.append(f"{name} area {model['area']} um2 differs from the die's {die[0] * die[1]:.3f} um2")
        figures = os.path.join(sta_dir, f"sta_{corner}.txt")
        if not os.path.isfile(figures):
            failures.append(f"no routed STA figures {figures} to hold {name} against")
            continue
        try:
            sta = read_sta(figures)
        except ValueError as error:
            failures.append(str(error))
            continue

        # Check that the STA timed the flow's extraction of this corner
        spef = f"{extraction}_{corner}.spef"
        if sta["parasitics"] is None:
            failures.append(f"{figures} does not name the SPEF that it was timed on")
        elif not (os.path.isfile(sta["parasitics"]) and os.path.isfile(spef) and os.path.samefile(sta["parasitics"], spef)):
            failures.append(f"the STA figures for {name} were timed on {sta['parasitics']}, not the flow's extraction {spef}")
        else:
            print(f"Views: {name} held against the routed STA on {spef}", flush=True)
        check_liberty(corner, model, sta, failures, port_clocks(view("dvdec_func.sdc")) if view("dvdec_func.sdc") else {})

    # Check that each SPEF view is the flow's extraction of its corner
    for corner in CORNERS:
        path = view(f"dvdec_{corner}.spef")
        if not path:
            continue
        with open(path) as text:
            head = text.read(4096)
        if not re.search(rf'^\*DESIGN\s+"{DESIGN}"', head, re.M):
            failures.append(f"dvdec_{corner}.spef is not a SPEF of {DESIGN}")
        spef = f"{extraction}_{corner}.spef"
        unit = re.search(r"^\*C_UNIT\s.*$", head, re.M)
        if not os.path.isfile(spef):
            failures.append(f"no flow extraction {spef} to hold dvdec_{corner}.spef against")
        elif not filecmp.cmp(path, spef, shallow=False):
            failures.append(f"dvdec_{corner}.spef differs from the flow's extraction {spef}")
        else:
            print(f"Views: dvdec_{corner}.spef is the flow's extraction {spef} ({unit.group(0) if unit else 'no *C_UNIT'})", flush=True)

    # Check the modes
    for mode in MODES:
        if view(f"dvdec_{mode}.sdc"):
            check_sdc(mode, view(f"dvdec_{mode}.sdc"), failures)

    for failure in failures:
        print(f"Views: FAIL: {failure}")
    if failures:
        return 1
    print(f"Views: PASS, {len(VIEWS)} views in {arguments.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
