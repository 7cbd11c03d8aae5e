#!/usr/bin/env python3
# Reset-domain crossing check of the synthesized netlist

import argparse
import csv
import json
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RESET_SYNC_SOURCE = "rtl/wrap/fpga/capraia_reset_sync.sv"


class NetlistError(Exception):
    pass


def text(value):
    return str(value).strip()


def constant(bit):
    return not isinstance(bit, int)


# Cell models
class Element:
    """One clocked part of a cell: its clock, asynchronous reset and synchronous inputs."""

    def __init__(self, cell, clock_port, reset_port, inputs, outputs, label=""):
        self.cell = cell
        self.ports = [clock_port] + ([reset_port] if reset_port else [])
        self.clock = cell.bit(clock_port)
        self.reset = cell.bit(reset_port) if reset_port else None
        self.inputs = inputs
        self.outputs = outputs
        self.label = label
        self.reset_sync = False
        self.name = cell.name
        self.index = -1


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.type = body.get("type", "")
        self.parameters = {key: text(value) for key, value in body.get("parameters", {}).items()}
        self.attributes = body.get("attributes", {})
        self.directions = body.get("port_directions", {})
        self.connections = body.get("connections", {})
        # Prefer the design's own source line over that of a Yosys cell library
        sources = [entry for entry in text(self.attributes.get("src", "")).split("|") if entry]
        design = [entry for entry in sources if "/share/yosys/" not in entry]
        self.source = (design or sources or [""])[0]
        self.logic = {}
        self.elements = []
        self.own = []

    def bits(self, port):
        return self.connections.get(port, [])

    def bit(self, port):
        bits = self.bits(port)
        if len(bits) != 1:
            raise NetlistError(f"{self.type} {self.name}: port {port} has {len(bits)} bits, expected 1")
        return bits[0]

    def ports(self, pattern):
        return [port for port in self.connections if re.fullmatch(pattern, port)]


def lut_inputs(cell):
    """Inputs of a LUT4 that its INIT table depends on."""
    init = cell.parameters.get("INIT", "")
    if not re.fullmatch(r"[01]{16}", init):
        raise NetlistError(f"LUT4 {cell.name}: INIT {init!r} is not 16 binary digits")
    table = [int(digit) for digit in reversed(init)]
    used = []
    for position, port in enumerate("ABCD"):
        step = 1 << position
        if any(table[index] != table[index | step] for index in range(16) if not index & step):
            used.append(port)
    return used


def flip_flop(cell):
    mode = cell.parameters.get("SRMODE", "LSR_OVER_CE")
    if cell.parameters.get("LSRMODE", "LSR") != "LSR":
        raise NetlistError(f"TRELLIS_FF {cell.name}: LSRMODE {cell.parameters['LSRMODE']} (asynchronous load) is not modelled")
    if mode not in ("ASYNC", "LSR_OVER_CE"):
        raise NetlistError(f"TRELLIS_FF {cell.name}: unknown SRMODE {mode}")
    inputs = ["DI"]
    if cell.parameters.get("CEMUX", "1") in ("CE", "INV"):
        if "CE" not in cell.connections:
            raise NetlistError(f"TRELLIS_FF {cell.name}: CEMUX {cell.parameters['CEMUX']} with no CE connection")
        inputs.append("CE")

    # A tied reset input never asserts, or holds the flip-flop constant, so neither has a reset to cross
    reset = None
    if mode == "ASYNC":
        if "LSR" in cell.connections and not constant(cell.bit("LSR")):
            reset = "LSR"
    else:
        inputs.append("LSR")
    cell.elements.append(Element(cell, "CLK", reset, inputs, ["Q"]))
    return {"M", "CE", "LSR"}


def block_ram(cell):
    mode = cell.parameters.get("RESETMODE", "SYNC")
    if mode not in ("SYNC", "ASYNC"):
        raise NetlistError(f"DP16KD {cell.name}: unknown RESETMODE {mode}")
    for side in "AB":
        inputs = cell.ports(rf"(DI{side}|AD{side})\d+|CS{side}\d|CE{side}|OCE{side}|WE{side}")
        reset = None
        if mode == "ASYNC" and not constant(cell.bit(f"RST{side}")):
            reset = f"RST{side}"
        else:
            inputs.append(f"RST{side}")
        outputs = cell.ports(rf"DO{side}\d+")
        cell.elements.append(Element(cell, f"CLK{side}", reset, inputs, outputs, label=f"port {side}"))
    return set()


def lut_ram(cell):
    cell.elements.append(Element(cell, "WCK", None, ["WRE", "WAD", "DI"], [], label="write"))
    cell.logic["DO"] = ["RAD"]
    return set()


def multiplier(cell):
    registered = {key: value for key, value in cell.parameters.items() if key.startswith("REG_") and value != "NONE"}
    if registered:
        raise NetlistError(f"MULT18X18D {cell.name}: pipeline registers {sorted(registered)} are not modelled")
    controls = set(cell.ports(r"(CLK|CE|RST)\d"))
    inputs = [port for port, direction in cell.directions.items() if direction == "input" and port not in controls]
    for port, direction in cell.directions.items():
        if direction == "output":
            cell.logic[port] = inputs
    return controls


def io_register(cell, inputs, outputs):
    reset = None if constant(cell.bit("RST")) else "RST"
    cell.elements.append(Element(cell, "SCLK", reset, inputs, outputs))
    return {"RST"}


def own_outputs(cell):
    cell.own = [port for port, direction in cell.directions.items() if direction == "output"]
    return {port for port, direction in cell.directions.items() if direction != "output"}


def build_cell(cell):
    """Fill in the cell's logic, clocked elements and own sources; return the ports it leaves unused."""
    kind = cell.type
    if kind == "LUT4":
        cell.logic["Z"] = lut_inputs(cell)
        return set("ABCD")
    if kind == "CCU2C":
        cell.logic["S0"] = ["A0", "B0", "C0", "D0", "CIN"]
        cell.logic["S1"] = ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]
        cell.logic["COUT"] = cell.logic["S1"]
        return set()
    if kind == "PFUMX":
        cell.logic["Z"] = ["ALUT", "BLUT", "C0"]
        return set()
    if kind == "L6MUX21":
        cell.logic["Z"] = ["D0", "D1", "SD"]
        return set()
    if kind == "DELAYG":
        cell.logic["Z"] = ["A"]
        return set()
    if kind == "$_TBUF_":
        cell.logic["Y"] = ["A", "E"]
        return set()
    if kind == "DCCA":
        cell.logic["CLKO"] = ["CLKI", "CE"]
        return set()
    if kind == "TRELLIS_FF":
        return flip_flop(cell)
    if kind == "TRELLIS_DPR16X4":
        return lut_ram(cell)
    if kind == "DP16KD":
        return block_ram(cell)
    if kind == "MULT18X18D":
        return multiplier(cell)
    if kind == "IDDRX1F":
        return io_register(cell, ["D"], ["Q0", "Q1"])
    if kind == "ODDRX1F":
        return io_register(cell, ["D0", "D1"], ["Q"])
    if kind == "DELAYF":
        # The delay line's LOADN, MOVE and DIRECTION act on their edges, not on a clock
        cell.logic["Z"] = ["A"]
        cell.own = ["CFLAG"]
        return {"LOADN", "MOVE", "DIRECTION"}
    if kind in ("EHXPLLL", "BB", "TRELLIS_IO"):
        return own_outputs(cell)
    raise NetlistError(f"cell {cell.name} has type {kind!r}, which the check does not model")


# Netlist
class Netlist:
    def __init__(self, path, top=None, reset_sync_source=RESET_SYNC_SOURCE, clocks=None):
        self.clocks = clocks or {}
        self.displayed = {}
        design = json.loads(Path(path).read_text())
        modules = design.get("modules", {})
        if top is None:
            tops = [name for name, module in modules.items() if "top" in module.get("attributes", {})]
            if len(tops) != 1:
                raise NetlistError(f"{path}: expected one top module, found {tops or 'none'}")
            top = tops[0]
        if top not in modules:
            raise NetlistError(f"{path}: no module {top}")
        module = modules[top]
        self.top = top
        self.names = {}
        self.hierarchy = {}
        self.drivers = {}
        self.elements = []
        self.type_counts = defaultdict(int)

        # Name every net bit, preferring names that the RTL gave over those that synthesis made up
        ranked = {}
        for name, info in module.get("netnames", {}).items():
            attributes = info.get("attributes", {})
            hidden = bool(info.get("hide_name")) or name.startswith("$")
            bits = info.get("bits", [])
            offset = int(info.get("offset", 0))
            hdlname = text(attributes.get("hdlname", "")).split(" ")
            for index, bit in enumerate(bits):
                if constant(bit):
                    continue
                label = name if len(bits) == 1 else f"{name}[{index + offset}]"
                rank = (hidden, "hdlname" not in attributes, name.count("."), len(label), label)
                if bit not in ranked or rank < ranked[bit]:
                    ranked[bit] = rank
                    self.names[bit] = label
                    self.hierarchy[bit] = ".".join(hdlname[:-1]) if "hdlname" in attributes else None
        self.rtl_named = {bit for bit, rank in ranked.items() if not rank[0] and not rank[1]}

        # Top-level inputs are sources of their own
        for name, info in module.get("ports", {}).items():
            bits = info.get("bits", [])
            for index, bit in enumerate(bits):
                label = name if len(bits) == 1 else f"{name}[{index}]"
                if info.get("direction") in ("input", "inout") and not constant(bit):
                    self.drive(bit, ("port", label, info["direction"]), f"port {label}")

        # Model every cell, refusing any type or port the check does not know
        unparsed = []
        for name, body in module.get("cells", {}).items():
            cell = Cell(name, body)
            if cell.type == "$scopeinfo" and not cell.connections:
                continue
            try:
                ignored = build_cell(cell)
                covered = set(ignored) | {p for element in cell.elements for p in element.inputs + element.outputs}
                covered |= set(cell.logic) | {p for inputs in cell.logic.values() for p in inputs} | set(cell.own)
                covered |= {port for element in cell.elements for port in element.ports}
                missing = sorted(set(cell.connections) - covered)
                if missing:
                    raise NetlistError(f"{cell.type} {name}: ports {', '.join(missing)} are not modelled")
                if not cell.directions and cell.connections:
                    raise NetlistError(f"{cell.type} {name}: the netlist gives no port directions")
            except NetlistError as error:
                unparsed.append(str(error))
                continue
            self.type_counts[cell.type] += 1
            for element in cell.elements:
                element.index = len(self.elements)
                element.reset_sync = reset_sync_source in cell.source
                self.elements.append(element)
                for port in element.outputs:
                    for bit in cell.bits(port):
                        if not constant(bit):
                            self.drive(bit, ("state", element), cell.name)
            for port, inputs in cell.logic.items():
                dependencies = [bit for p in inputs for bit in cell.bits(p) if not constant(bit)]
                for bit in cell.bits(port):
                    if not constant(bit):
                        self.drive(bit, ("logic", cell, dependencies), cell.name)
            for port in cell.own:
                for bit in cell.bits(port):
                    if not constant(bit):
                        self.drive(bit, ("own", cell, port), cell.name)
        self.unparsed = unparsed

        # Learn which source files each instance holds from the flip-flops that kept their names
        self.instance_files = defaultdict(lambda: defaultdict(int))
        for element in self.elements:
            bits = [bit for port in element.outputs for bit in element.cell.bits(port) if not constant(bit)]
            if bits and bits[0] in self.rtl_named and self.hierarchy[bits[0]] is not None:
                self.instance_files[self.hierarchy[bits[0]]][element.cell.source.split(":")[0]] += 1

        # Name each element by the net that its first output drives, or by its source line
        for element in self.elements:
            bits = [bit for port in element.outputs for bit in element.cell.bits(port) if not constant(bit)]
            if element.label:
                element.name = f"{element.cell.name} ({element.label})"
                element.hierarchy = hierarchy_of(re.sub(r"(\.\d+)+$", "", element.cell.name))
            elif bits and bits[0] in self.rtl_named:
                element.name = self.names[bits[0]]
                element.hierarchy = self.hierarchy[bits[0]]
            else:
                guess = hierarchy_of(self.names.get(bits[0], element.cell.name) if bits else element.cell.name)
                element.hierarchy = self.place(guess, element.cell.source.split(":")[0])
                element.name = f"{element.hierarchy + '.' if element.hierarchy else ''}<{source_line(element.cell)}>"

    def place(self, guess, source):
        """The instance of a renamed flip-flop: the named prefix, or its nearest parent, built from its source file."""
        level = guess
        while level:
            if source in self.instance_files.get(level, ()):
                return level
            level = hierarchy_of(level)
        owners = sorted(((files[source], instance) for instance, files in self.instance_files.items() if source in files),
                        reverse=True)
        if not owners:
            return guess
        if len(owners) == 1 or owners[0][0] > 2 * owners[1][0]:
            return owners[0][1]
        common = owners[0][1]
        for _, owner in owners[1:]:
            while common and not (owner == common or owner.startswith(common + ".")):
                common = hierarchy_of(common)
        return common

    def drive(self, bit, driver, who):
        # A tristate buffer onto a bidirectional pin leaves the pin as what the design reads back
        previous = self.drivers.get(bit)
        if previous is not None and previous[0] == "port" and previous[2] == "inout" \
                and driver[0] == "logic" and driver[1].type == "$_TBUF_":
            return
        if previous is not None:
            raise NetlistError(f"net {self.names.get(bit, bit)} has two drivers, {who} and another")
        self.drivers[bit] = driver

    def name(self, bit):
        if constant(bit):
            return f"constant {bit}"
        return self.names.get(bit, f"net {bit}")

    def display(self, bit):
        """Name of a reset net, or of the named nets that synthesis merged into it."""
        if bit in self.displayed:
            return self.displayed[bit]
        leaves = []
        stack = [bit]
        seen = set()
        while stack and len(leaves) < 6:
            current = stack.pop()
            if current in seen or constant(current):
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is not None and driver[0] == "state" and current not in self.rtl_named:
                leaves.append(driver[1].name)
                continue
            if current in self.rtl_named or driver is None or driver[0] != "logic":
                leaves.append(self.name(current))
                continue
            stack.extend(reversed(driver[2]))
        if stack:
            leaves.append("...")
        self.displayed[bit] = leaves[0] if len(leaves) == 1 else f"logic of {', '.join(leaves)}"
        return self.displayed[bit]

    def clock_name(self, bit):
        """The clock table's name for a pin or PLL output, else the net's own name."""
        driver = self.drivers.get(bit)
        source = None
        if driver is not None and driver[0] == "port":
            source = f"pin:{driver[1]}"
        elif driver is not None and driver[0] == "own":
            source = f"pll:{driver[1].name}/{driver[2]}"
        return self.clocks.get(source, self.name(bit))

    def clock_of(self, bit):
        """The clock net behind global buffers."""
        seen = set()
        while not constant(bit) and bit not in seen:
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None or driver[0] != "logic" or driver[1].type != "DCCA":
                break
            bit = driver[1].bit("CLKI")
        return bit


def hierarchy_of(name):
    depth = 0
    cut = -1
    for position, character in enumerate(name):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            cut = position
    return name[:cut] if cut > 0 else ""


def source_line(cell):
    match = re.match(r"(.*?):(\d+)", cell.source)
    return f"{match.group(1)}:{match.group(2)}" if match else (cell.source or "no src")


# Memoized walk back through logic
def fold(start, memo, expand, empty, loops):
    """Combine, for a net, its own value with those of every net behind it, in post-order without recursion."""
    stack = [start]
    visiting = set()
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        inputs, own = expand(current)
        if current not in visiting:
            if any(bit in visiting and bit not in memo for bit in inputs):
                loops.add(current)
            pending = [bit for bit in inputs if bit not in memo and bit not in visiting]
            if pending:
                visiting.add(current)
                stack.extend(pending)
                continue
        value = own
        for bit in inputs:
            value = value | memo.get(bit, empty)
        memo[current] = value
        visiting.discard(current)
        stack.pop()
    return memo[start]


# Asynchronous assertion sources of reset nets
class ResetSources:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.undriven = set()
        self.loops = set()

    def of(self, bit):
        if constant(bit):
            return frozenset()
        return fold(bit, self.memo, self.inputs, frozenset(), self.loops)

    def inputs(self, bit):
        driver = self.netlist.drivers.get(bit)
        if driver is None:
            self.undriven.add(bit)
            return [], frozenset([("undriven", self.netlist.name(bit))])
        kind = driver[0]
        if kind == "port":
            return [], frozenset([("port", driver[1])])
        if kind == "own":
            return [], frozenset([("cell", f"{driver[1].name}.{driver[2]}")])
        if kind == "logic":
            # A LUT RAM's read data also depends on what it holds
            own = [("cell", driver[1].name)] if driver[1].elements else []
            return driver[2], frozenset(own)
        element = driver[1]

        # A reset synchronizer stage asserts whenever its own asynchronous input does
        if element.reset_sync and element.reset is not None:
            return [element.reset], frozenset()
        return [], frozenset([("flop", element.name)])


def load_clocks(path):
    if path == "none":
        return {}
    with open(path, newline="") as handle:
        return {row["source"].strip(): row["clock"].strip() for row in csv.DictReader(handle)
                if not row["clock"].startswith("#")}


def describe_sources(sources):
    names = sorted(name for _, name in sources)
    return ", ".join(names) if names else "none"


# Data cones from asynchronously reset flip-flops
class Cones:
    """For each net, the reset classes (clock, reset net) of the flip-flops whose outputs reach it through logic."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.loops = set()
        self.classes = {}
        self.class_list = []
        self.element_class = {}
        for element in netlist.elements:
            if element.reset is None:
                continue
            key = (netlist.clock_of(element.clock), element.reset)
            if key not in self.classes:
                self.classes[key] = len(self.class_list)
                self.class_list.append(key)
            self.element_class[element.index] = self.classes[key]

    def of(self, bit):
        if constant(bit):
            return 0
        return fold(bit, self.memo, self.inputs, 0, self.loops)

    def inputs(self, bit):
        driver = self.netlist.drivers.get(bit)
        if driver is not None and driver[0] == "logic":
            return driver[2], 0
        if driver is not None and driver[0] == "state" and driver[1].index in self.element_class:
            return [], 1 << self.element_class[driver[1].index]
        return [], 0

    def sources(self, bit, wanted):
        """Flip-flops of the wanted classes whose outputs reach the net through logic."""
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or constant(current) or not self.of(current) & wanted:
                continue
            seen.add(current)
            driver = self.netlist.drivers.get(current)
            if driver[0] == "state":
                found.add(driver[1])
            elif driver[0] == "logic":
                stack.extend(driver[2])
        return found


# Waivers
WAIVER_COLUMNS = ("source_reset", "source_pattern", "destination_reset", "destination_pattern", "reason")


class Waiver:
    def __init__(self, number, row):
        self.number = number
        self.patterns = {column: re.compile(row[column].strip()) for column in WAIVER_COLUMNS[:-1]}
        self.reason = row["reason"].strip()
        self.listed_miss = self.reason.startswith("Known issue")
        self.matches = 0
        self.text = (f"waiver row {number} ({row['source_pattern'].strip()} -> "
                     f"{row['destination_pattern'].strip()}, reset {row['destination_reset'].strip()})")

    def covers(self, source_reset, source, destination_reset, destination):
        return (self.patterns["source_reset"].search(source_reset) and self.patterns["source_pattern"].search(source)
                and self.patterns["destination_reset"].search(destination_reset)
                and self.patterns["destination_pattern"].search(destination))


def load_waivers(path):
    waivers = []
    if path is None:
        return waivers
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if tuple(reader.fieldnames or ()) != WAIVER_COLUMNS:
            raise ValueError(f"{path}: columns must be {','.join(WAIVER_COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if row["source_reset"].startswith("#"):
                continue
            if any(row[column] is None or not row[column].strip() for column in WAIVER_COLUMNS):
                raise ValueError(f"{path}:{number}: every column, the reason included, must be filled in")
            try:
                waivers.append(Waiver(number, row))
            except re.error as error:
                raise ValueError(f"{path}:{number}: {error}")
    return waivers


# Check
class Finding:
    def __init__(self, clock, source_reset, destination_reset):
        self.clock = clock
        self.source_reset = source_reset
        self.destination_reset = destination_reset
        self.pairs = set()
        self.sources = set()
        self.destinations = set()
        self.example = None
        self.waived = 0
        self.hierarchies = defaultdict(int)


def check(netlist, waivers, report, depth):
    resets = ResetSources(netlist)
    cones = Cones(netlist)

    # Find the asynchronous sources of every reset net
    reset_bits = sorted({e.reset for e in netlist.elements if e.reset is not None}, key=netlist.display)
    report(f"reset-check: {len(reset_bits)} asynchronous reset nets")
    for bit in reset_bits:
        count = sum(1 for e in netlist.elements if e.reset == bit)
        report(f"  {netlist.display(bit)}: {count} elements, asserted by {describe_sources(resets.of(bit))}")

    # Compare each destination's reset with the resets of the flip-flops behind its synchronous inputs
    findings = {}
    checked = 0
    unclocked = 0
    for destination in netlist.elements:
        clock = netlist.clock_of(destination.clock)
        if constant(clock):
            unclocked += 1
            continue
        own = resets.of(destination.reset) if destination.reset is not None else frozenset()
        destination_text = f"{destination.name} {source_line(destination.cell)}"
        destination_reset = netlist.display(destination.reset) if destination.reset is not None else "none"
        for port in destination.inputs:
            for bit in destination.cell.bits(port):
                reached = cones.of(bit)
                if not reached:
                    continue
                checked += 1
                wanted = 0
                for position in bits_of(reached):
                    source_clock, source_reset = cones.class_list[position]
                    if source_clock == clock and not resets.of(source_reset) <= own:
                        wanted |= 1 << position
                if not wanted:
                    continue
                for source in cones.sources(bit, wanted):
                    key = (clock, source.reset, destination.reset)
                    finding = findings.get(key)
                    if finding is None:
                        finding = findings[key] = Finding(*key)
                    pair = (source.index, destination.index)
                    if pair in finding.pairs:
                        continue
                    finding.pairs.add(pair)
                    source_text = f"{source.name} {source_line(source.cell)}"
                    source_reset = netlist.display(source.reset)
                    waiver = next((w for w in waivers if w.covers(source_reset, source_text,
                                                                  destination_reset, destination_text)), None)
                    if waiver is not None:
                        waiver.matches += 1
                        finding.waived += 1
                        continue
                    if finding.example is None:
                        finding.example = (source, destination, port)
                    finding.sources.add(source.index)
                    if destination.index not in finding.destinations:
                        finding.destinations.add(destination.index)
                        finding.hierarchies[shorten(destination.hierarchy, depth)] += 1

    report(f"reset-check: {checked} synchronous input bits reached by asynchronously reset flip-flops, "
           f"{unclocked} RAM ports with a tied clock left out")
    return sorted(findings.values(), key=lambda f: (f.destination_reset is None, netlist.clock_name(f.clock),
                                                    netlist.display(f.source_reset))), resets, cones


def bits_of(value):
    position = 0
    while value:
        if value & 1:
            yield position
        value >>= 1
        position += 1


def shorten(hierarchy, depth):
    parts = []
    level = ""
    nesting = 0
    for character in hierarchy or "":
        if character == "." and nesting == 0:
            parts.append(level)
            level = ""
            continue
        nesting += character == "["
        nesting -= character == "]"
        level += character
    if level:
        parts.append(level)
    return ".".join(parts[:depth]) if parts else "top"


def describe(netlist, resets, finding):
    source_sources = resets.of(finding.source_reset)
    destination_sources = resets.of(finding.destination_reset) if finding.destination_reset is not None else frozenset()
    return {
        "clock": netlist.clock_name(finding.clock),
        "source_reset": netlist.display(finding.source_reset),
        "destination_reset": netlist.display(finding.destination_reset) if finding.destination_reset is not None else "none",
        "alone": describe_sources(source_sources - destination_sources),
    }


def collapse(elements):
    """Element names with their bit indices merged, each with its source line."""
    names = defaultdict(int)
    for element in elements:
        name = re.sub(r"\[\d+\]$", "[*]", element.name)
        names[f"{name} ({source_line(element.cell)})"] += 1
    return names


def print_findings(netlist, resets, findings, title, report, listing=False):
    report(title)
    shown = [f for f in findings if f.destinations]
    if not shown:
        report("  none")
    for finding in shown:
        row = describe(netlist, resets, finding)
        waived = f", {finding.waived} pairs waived" if finding.waived else ""
        report(f"  FAIL {row['clock']}: {row['source_reset']} -> {row['destination_reset']}: "
               f"{len(finding.destinations)} destinations from {len(finding.sources)} flip-flops{waived}, "
               f"source reset asserted without the destination's by {row['alone']}")
        for hierarchy, count in sorted(finding.hierarchies.items(), key=lambda item: (-item[1], item[0])):
            report(f"      {count:6d} in {hierarchy}")
        source, destination, port = finding.example
        report(f"      e.g. {source.name} ({source_line(source.cell)}) -> {destination.name} {port} "
               f"({source_line(destination.cell)})")
        if listing:
            for label, indices in (("from", finding.sources), ("into", finding.destinations)):
                for name, count in sorted(collapse(netlist.elements[i] for i in indices).items()):
                    report(f"        {label} {name}" + (f" ({count} bits)" if count > 1 else ""))
    for finding in findings:
        if finding.waived and not finding.destinations:
            row = describe(netlist, resets, finding)
            report(f"  waived {row['clock']}: {row['source_reset']} -> {row['destination_reset']}: "
                   f"{finding.waived} pairs")


def markdown(netlist, resets, findings, path):
    lines = ["| Clock | Source reset | Destination reset | Asserted alone by | Flip-flops | Destinations | "
             "Waived pairs | Modules | Example | Result |",
             "|---|---|---|---|---:|---:|---:|---|---|---|"]
    for finding in findings:
        row = describe(netlist, resets, finding)
        modules = ", ".join(f"{name} ({count})" for name, count in
                            sorted(finding.hierarchies.items(), key=lambda item: (-item[1], item[0])))
        example = "none"
        if finding.example:
            source, destination, port = finding.example
            example = (f"`{source.name}` ({source_line(source.cell)}) to `{destination.name}` {port} "
                       f"({source_line(destination.cell)})")
        cells = [row["clock"], f"`{row['source_reset']}`", f"`{row['destination_reset']}`", row["alone"],
                 str(len(finding.sources)), str(len(finding.destinations)), str(finding.waived), modules or "none",
                 example, "FAIL" if finding.destinations else "waived"]
        lines.append("| " + " | ".join(cell.replace("|", "\\|") for cell in cells) + " |")
    Path(path).write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Find flip-flops whose asynchronous reset can assert without "
                                     "that of a flip-flop or RAM they feed on the same clock.")
    parser.add_argument("netlist", help="ECP5 netlist JSON written by flow/synth.sh")
    parser.add_argument("--top", help="top module, by default the one the netlist marks")
    parser.add_argument("--waivers", default=str(ROOT / "constraints" / "reset_waivers.csv"),
                        help="waiver table, or 'none'")
    parser.add_argument("--clocks", default=str(ROOT / "flow" / "clocks.csv"), help="clock table that names the clocks")
    parser.add_argument("--reset-sync-source", default=RESET_SYNC_SOURCE,
                        help="src file of the reset synchronizer stages")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels in the destination counts")
    parser.add_argument("--markdown", help="write the finding table for a run record")
    parser.add_argument("--list", action="store_true", help="name every flip-flop of each group")
    args = parser.parse_args(argv)

    def report(message):
        print(message, flush=True)

    start = time.monotonic()
    report(f"reset-check: reading {args.netlist}")
    try:
        waivers = load_waivers(None if args.waivers == "none" else args.waivers)
        clocks = load_clocks(args.clocks)
        netlist = Netlist(args.netlist, args.top, args.reset_sync_source, clocks)
    except (OSError, ValueError, KeyError, NetlistError) as error:
        report(f"reset-check: FAIL cannot read inputs: {error}")
        return 1

    failures = []
    for message in netlist.unparsed:
        report(f"  FAIL {message}")
        failures.append(message)
    counts = ", ".join(f"{count} {kind}" for kind, count in sorted(netlist.type_counts.items()))
    report(f"reset-check: {netlist.top}: {counts}")
    if not netlist.elements:
        report("reset-check: FAIL the netlist holds no clocked element")
        return 1
    with_reset = sum(1 for e in netlist.elements if e.reset is not None)
    synchronizers = sum(1 for e in netlist.elements if e.reset_sync)
    report(f"reset-check: {len(netlist.elements)} clocked elements, {with_reset} with an asynchronous reset, "
           f"{synchronizers} reset synchronizer stages")
    if not synchronizers:
        report(f"  FAIL no flip-flop comes from {args.reset_sync_source}, so no reset synchronizer was recognised")
        failures.append("no reset synchronizer")

    findings, resets, cones = check(netlist, waivers, report, args.depth)
    problems = [f"reset net {netlist.name(bit)} has no driver" for bit in resets.undriven]
    problems += [f"combinational loop through {netlist.name(bit)}" for bit in resets.loops | cones.loops]
    for message in sorted(problems):
        report(f"  FAIL {message}")
        failures.append(message)

    crossing = [f for f in findings if f.destination_reset is not None]
    unreset = [f for f in findings if f.destination_reset is None]
    print_findings(netlist, resets, crossing, "reset-check: crossings into a destination with another reset", report,
                   args.list)
    print_findings(netlist, resets, unreset, "reset-check: crossings into a destination without reset", report,
                   args.list)

    report("reset-check: waivers")
    if not waivers:
        report("  none")
    # A row whose reason names a known issue is an unmended hazard, listed as a miss rather than passed
    for waiver in waivers:
        status = "pass" if waiver.matches else "FAIL"
        if waiver.listed_miss:
            status = "MISS, listed" if waiver.matches else "FAIL"
        report(f"  {waiver.text}: {waiver.matches} pairs {'listed' if waiver.listed_miss else 'waived'}  {status}")
        if not waiver.matches:
            failures.append(f"{waiver.text} matches nothing")

    if args.markdown:
        markdown(netlist, resets, findings, args.markdown)

    open_crossing = [f for f in crossing if f.destinations]
    open_unreset = [f for f in unreset if f.destinations]
    failures += open_crossing + open_unreset
    pairs = sum(len(f.pairs) - f.waived for f in findings)
    listed = sum(w.matches for w in waivers if w.listed_miss)
    report(f"reset-check: {len(open_crossing)} groups into another reset, {len(open_unreset)} into no reset, "
           f"{pairs} flip-flop pairs, {sum(w.matches for w in waivers) - listed} pairs waived, "
           f"{listed} pairs listed as known misses, {len(failures)} failures, "
           f"{time.monotonic() - start:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
