#!/usr/bin/env python3
# Reset cone check of the clock crossings

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

TOP = "dvdec"
CLOCK_GATE = "sg13g2_slgcp_1"
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bwmux"}
FLOP_DATA = {"D", "EN", "SRST", "CE"}
FLOP_ASYNC = {"ARST", "ALOAD", "AD", "SET", "CLR"}


def fail(message):
    print(f"RESET CONE CHECK FAIL {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Walk the D cones of the flops that feed another clock domain")
    parser.add_argument("--rtl", default="rtl", help="RTL folder (default rtl)")
    parser.add_argument("--work", default="build/reset_cone", help="build folder")
    parser.add_argument("--crossing", action="append", metavar="FROM_CLOCK:FROM_RESET:TO_CLOCK",
                        help="crossing to judge (default both: axi_clk:axi_rst_n:clk and clk:rst_n:axi_clk)")
    parser.add_argument("--dropped", action="append", metavar="RESET:PORT[,PORT...]",
                        help="input ports that a driver in that reset pulls low at once "
                             "(default axi_rst_n:s_axi_awvalid,s_axi_wvalid,s_axi_arvalid)")
    parser.add_argument("--timeout", type=int, default=300, help="Yosys time limit in seconds")
    return parser.parse_args()


def elaborate(rtl, work, timeout):
    if shutil.which("yosys") is None:
        fail("missing tool yosys")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    libs = f"{pdk}/ihp-sg13g2/libs.ref"
    liberty = [f"{libs}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
               f"{libs}/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
               f"{libs}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"]
    sources = sorted(f"{rtl}/{name}" for name in os.listdir(rtl) if name.endswith(".sv")) if os.path.isdir(rtl) else []
    if not sources:
        fail(f"no RTL in {rtl}")
    for path in liberty:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(work, exist_ok=True)
    netlist = f"{work}/{TOP}.json"
    log = f"{work}/elaborate.log"
    if os.path.exists(netlist):
        os.remove(netlist)

    # Flatten the RTL with the kit cells as black boxes, and map arrays to flops
    script = "".join(f"read_liberty -lib {path}; " for path in liberty)
    script += (f"read_slang --top {TOP} --ignore-assertions {' '.join(sources)}; "
               f"hierarchy -check -top {TOP}; proc; flatten; memory; opt_clean; write_json {netlist}")
    print(f"reset_cone_check: elaborating {len(sources)} files of {rtl} with Yosys")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True,
                                timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        fail(f"Yosys did not finish in {timeout} s, see {log}")
    if result.returncode != 0 or not os.path.isfile(netlist):
        print(result.stderr[-2000:])
        fail(f"elaboration error, see {log}")
    with open(netlist) as handle:
        return json.load(handle)["modules"][TOP]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.name = {}

        # Name each bit after its shortest public net
        for net, info in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int) and bit not in self.name:
                    self.name[bit] = net if len(info["bits"]) == 1 else f"{net}[{index + info.get('offset', 0)}]"

        for port, info in self.ports.items():
            if info["direction"] == "input":
                for bit in info["bits"]:
                    self.driver[bit] = ("port", port, 0)
        for cell, info in self.cells.items():
            directions = info.get("port_directions")
            if directions is None:
                fail(f"cell {cell} of type {info['type']} has no port directions")
            for pin, bits in info["connections"].items():
                if directions[pin] == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", cell, pin, index)

    def is_flop(self, cell):
        kind = self.cells[cell]["type"]
        return bool(re.match(r"^\$_?(a?l?dff|adff|sdff|dffsr|dlatch|aldff)", kind, re.IGNORECASE))

    def is_macro(self, cell):
        kind = self.cells[cell]["type"]
        return not kind.startswith("$") and kind != CLOCK_GATE

    # Name a flop after the signal that Yosys made it from, or else its output net
    def flop_name(self, cell):
        match = re.match(r"^\$driver\$([^\[:]+)", cell)
        if match:
            return match.group(1)
        bits = self.cells[cell]["connections"].get("Q", [None])
        return re.sub(r"\[\d+\]$", "", self.name.get(bits[0], cell))

    # Input bits of a combinational cell that reach the given output bit
    def inputs_of(self, cell, pin, index):
        info = self.cells[cell]
        kind = info["type"]
        connections = info["connections"]
        if kind in BITWISE:
            bits = []
            for name in ("A", "B", "S"):
                if name in connections:
                    value = connections[name]
                    bits.extend([value[index]] if len(value) == len(connections[pin]) else value)
            return bits
        if kind in ("$mux", "$_MUX_"):
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$pmux":
            width = len(connections["A"])
            return ([connections["A"][index]] + connections["B"][index::width] + connections["S"])
        bits = []
        directions = info["port_directions"]
        for name, value in connections.items():
            if directions[name] == "input":
                bits.extend(value)
        return bits

    # Terms of a set of bits through combinational logic: ports, flops and macros
    def cone(self, bits):
        terms = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                terms.add(("undriven", self.name.get(bit, str(bit))))
            elif source[0] == "port":
                terms.add(("port", source[1]))
            elif self.is_flop(source[1]):
                terms.add(("flop", source[1]))
            elif self.is_macro(source[1]) or self.cells[source[1]]["type"] == CLOCK_GATE:
                terms.add(("macro", source[1]))
            else:
                stack.extend(bit for bit in self.inputs_of(*source[1:]) if isinstance(bit, int))
        return terms

    def pins(self, cell, names):
        info = self.cells[cell]
        return [bit for pin, bits in info["connections"].items() if pin in names for bit in bits]

    # Clock port of a flop or macro, through clock gates
    def clock_of(self, cell):
        info = self.cells[cell]
        if self.is_flop(cell):
            bits = info["connections"].get("CLK") or info["connections"].get("EN")
        else:
            bits = [bit for pin, value in info["connections"].items()
                    if pin.endswith("CLK") and "BIST" not in pin for bit in value]
        if not bits or len(bits) != 1 or not isinstance(bits[0], int):
            return None
        bit = bits[0]
        for _ in range(16):
            source = self.driver.get(bit)
            if source is None:
                return None
            if source[0] == "port":
                return source[1]
            if self.cells[source[1]]["type"] == CLOCK_GATE:
                bit = self.cells[source[1]]["connections"]["CLK"][0]
                continue
            return None
        return None

    # Reset ports that clear a flop asynchronously, through reset synchronizers
    def async_resets(self, cell, memo):
        if cell in memo:
            return memo[cell]
        memo[cell] = set()
        ports = set()
        for kind, name in self.cone(self.pins(cell, FLOP_ASYNC)):
            if kind == "port":
                ports.add(name)
            elif kind == "flop":
                ports |= self.async_resets(name, memo)
        memo[cell] = ports
        return ports


def main():
    arguments = parse_arguments()
    crossings = arguments.crossing or ["axi_clk:axi_rst_n:clk", "clk:rst_n:axi_clk"]
    dropped = defaultdict(set)
    for item in arguments.dropped or ["axi_rst_n:s_axi_awvalid,s_axi_wvalid,s_axi_arvalid"]:
        reset, _, ports = item.partition(":")
        if not reset or not ports:
            fail(f"bad dropped list {item}, expected RESET:PORT[,PORT...]")
        dropped[reset].update(ports.split(","))
    module = elaborate(arguments.rtl, arguments.work, arguments.timeout)
    netlist = Netlist(module)

    # Sort flops and macros by clock
    domain = {}
    unknown = []
    for cell in netlist.cells:
        if netlist.is_flop(cell) or netlist.is_macro(cell):
            clock = netlist.clock_of(cell)
            if clock is None:
                unknown.append(cell)
            else:
                domain[cell] = clock
    counts = defaultdict(int)
    for cell, clock in domain.items():
        counts[clock] += len(netlist.cells[cell]["connections"].get("Q", [0]))
    print("reset_cone_check: flop bits by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items())))
    if unknown:
        for cell in unknown[:10]:
            print(f"reset_cone_check: no clock port found for {cell} ({netlist.cells[cell]['type']})")
        fail(f"{len(unknown)} flops or macros without a clock port")

    memo = {}
    violations = 0
    for crossing in crossings:
        parts = crossing.split(":")
        if len(parts) != 3:
            fail(f"bad crossing {crossing}, expected FROM_CLOCK:FROM_RESET:TO_CLOCK")
        from_clock, from_reset, to_clock = parts
        for port in (from_clock, from_reset, to_clock, *sorted(dropped[from_reset])):
            if port not in netlist.ports:
                fail(f"no port {port} on {TOP}")
        if dropped[from_reset]:
            print(f"reset_cone_check: {from_reset} also changes the inputs {' '.join(sorted(dropped[from_reset]))}")

        # Find the flops of the sending clock that reach a flop or macro of the receiving clock
        senders = set()
        for cell, clock in domain.items():
            if clock != to_clock:
                continue
            pins = FLOP_DATA if netlist.is_flop(cell) else {
                pin for pin, direction in netlist.cells[cell]["port_directions"].items()
                if direction == "input" and not pin.endswith("CLK")}
            for kind, name in netlist.cone(netlist.pins(cell, pins)):
                if kind == "flop" and domain.get(name) == from_clock:
                    senders.add(name)
                if kind == "macro" and domain.get(name) == from_clock:
                    senders.add(name)
        print(f"reset_cone_check: {from_clock} to {to_clock}: {len(senders)} flop cells feed {to_clock}")
        if not senders:
            fail(f"no flop of {from_clock} feeds {to_clock}, so there is nothing to judge")

        # Judge each sender and the terms of its D cone
        for sender in sorted(senders, key=netlist.flop_name):
            name = netlist.flop_name(sender)
            problems = []
            if from_reset in netlist.async_resets(sender, memo):
                problems.append(f"itself cleared asynchronously by {from_reset}")
            terms = netlist.cone(netlist.pins(sender, FLOP_DATA)) if netlist.is_flop(sender) else set()
            for kind, term in sorted(terms):
                if kind == "flop" and from_reset in netlist.async_resets(term, memo):
                    problems.append(f"term {netlist.flop_name(term)} cleared asynchronously by {from_reset}")
                if kind == "port" and term in dropped[from_reset]:
                    problems.append(f"term {term}, an input that {from_reset} pulls low at once")
                if kind == "undriven":
                    problems.append(f"undriven term {term}")
            flops = sorted({netlist.flop_name(term) for kind, term in terms if kind == "flop"})
            ports = sorted({term for kind, term in terms if kind == "port"})
            print(f"reset_cone_check:   {name}: flops {' '.join(flops) or 'none'}, ports {' '.join(ports) or 'none'}")
            for problem in problems:
                print(f"reset_cone_check:     FAIL {name}: {problem}")
            violations += len(problems)

    if violations:
        fail(f"{violations} reset terms in the cones of crossing flops")
    print("RESET CONE CHECK PASS")


if __name__ == "__main__":
    main()
