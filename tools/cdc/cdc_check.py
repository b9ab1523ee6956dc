#!/usr/bin/env python3
"""Clock-crossing inventory and check of a synthesized ECP5 netlist (yosys JSON)."""

import argparse
import csv
import fnmatch
import json
import random
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent

QUALIFIER_DEPTH = 3
EXHAUSTIVE_INPUTS = 16
RANDOM_SAMPLES = 1 << 16
GENERATED = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DP16KD|MULT18X18D)(_|$)")


class CheckError(Exception):
    pass


# Cell library

# USRMCLK drives the configuration clock pin and, like an output pad, has no output in the
# netlist
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "$_TBUF_", "BB", "IB", "OB", "OBZ", "DELAYF",
                 "TRELLIS_IO", "USRMCLK",
                 "INV", "$_NOT_"}
IGNORED = {"$scopeinfo"}
CLOCK_OUTPUTS = {
    "EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"},
    "CLKDIVF": {"CDIVX"},
    "ECLKSYNCB": {"ECLKO"},
    "OSCG": {"OSC"},
}
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO")}
CLOCK_INPUTS = {
    "EHXPLLL": {"CLKI", "CLKFB"},
    "CLKDIVF": {"CLKI"},
    "ECLKSYNCB": {"ECLKI"},
}


def ram_port_pins(port):
    prefixes = ("DI", "AD", "CE", "OCE", "WE", "RST", "CS")
    return tuple(prefix + port for prefix in prefixes)


def sequential_groups(cell):
    """(clock pin, data pin prefixes, output pin prefixes) for each clocked part of a cell."""
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        return [("CLK", ("DI", "CE", "LSR", "M"), ("Q",))]
    if kind == "DP16KD":
        if ram_width(cell, "A") == 36 or ram_width(cell, "B") == 36:
            # x36 is pseudo dual port: both DI buses are written on CLKA, both DO buses read on CLKB
            write = ("DIA", "DIB", "ADA", "CEA", "OCEA", "WEA", "RSTA", "CSA")
            read = ("ADB", "CEB", "OCEB", "WEB", "RSTB", "CSB")
            return [("CLKA", write, ()), ("CLKB", read, ("DOA", "DOB"))]
        return [("CLKA", ram_port_pins("A"), ("DOA",)), ("CLKB", ram_port_pins("B"), ("DOB",))]
    if kind == "TRELLIS_DPR16X4":
        return [("WCK", ("DI", "WAD", "WRE"), ())]
    if kind == "IDDRX1F":
        return [("SCLK", ("D", "RST"), ("Q0", "Q1"))]
    if kind == "IDDRX2F":
        return [("SCLK", ("D", "RST", "ALIGNWD"), ("Q0", "Q1", "Q2", "Q3"))]
    if kind == "ODDRX1F":
        return [("SCLK", ("D0", "D1", "RST"), ("Q",))]
    if kind == "ODDRX2F":
        return [("SCLK", ("D0", "D1", "D2", "D3", "RST"), ("Q",))]
    if kind == "MULT18X18D":
        registered = [name for name, value in cell.get("parameters", {}).items()
                      if name.startswith("REG_") and str(value).strip() not in ("NONE", "")]
        if registered:
            raise CheckError(f"registered MULT18X18D is not modelled: {registered[0]}")
        return []
    return None


def ram_width(cell, port):
    value = str(cell.get("parameters", {}).get(f"DATA_WIDTH_{port}", "18")).strip()
    try:
        return int(value, 2) if set(value) <= {"0", "1"} and len(value) > 8 else int(value)
    except ValueError:
        raise CheckError(f"DP16KD DATA_WIDTH_{port} '{value}' not understood")


def pin_matches(pin, prefixes):
    for prefix in prefixes:
        if pin == prefix:
            return True
        if pin.startswith(prefix) and pin[len(prefix):].isdigit():
            return True
    return False


def collapse(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def strip_index(name):
    return re.sub(r"\[\d+\]$", "", name)


# Tables

def read_csv(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for number, row in enumerate(rows, start=2):
        for column in columns:
            if not (row.get(column) or "").strip():
                raise CheckError(f"{path}:{number}: column '{column}' is empty")
    return rows


def read_clocks(path):
    clocks = {}
    for row in read_csv(path, ("domain", "net", "mhz", "group")):
        try:
            mhz = float(row["mhz"])
        except ValueError:
            raise CheckError(f"{path}: bad frequency '{row['mhz']}' for {row['domain']}")
        clocks[row["domain"].strip()] = {"net": row["net"].strip(), "mhz": mhz,
                                         "group": row["group"].strip()}
    if not clocks:
        raise CheckError(f"{path}: no clocks")
    return clocks


def read_lpf_frequencies(path):
    frequencies = {}
    pattern = re.compile(r'^\s*FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*MHz\s*;', re.I)
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for line in lines:
        match = pattern.match(line)
        if match:
            frequencies[match.group(2)] = float(match.group(3))
    return frequencies


def read_waivers(path):
    waivers = []
    for row in read_csv(path, ("kind", "source", "destination", "instance", "reason")):
        if row["kind"] not in ("held", "gray", "independent", "reset", "cleared"):
            raise CheckError(f"{path}: kind must be held, gray, independent, reset or cleared, "
                             f"not '{row['kind']}'")
        waivers.append({key: value.strip() for key, value in row.items()} | {"used": 0})
    return waivers


# Netlist

class Netlist:
    def __init__(self, path, top=None):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        if not text.strip():
            raise CheckError(f"netlist {path} is empty")
        try:
            design = json.loads(text)
        except json.JSONDecodeError as error:
            raise CheckError(f"netlist {path} is not JSON: {error}")
        modules = design.get("modules") if isinstance(design, dict) else None
        if not modules:
            raise CheckError(f"netlist {path} has no modules")
        if top is None:
            tops = [name for name, module in modules.items()
                    if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
            if len(tops) != 1:
                raise CheckError(f"netlist {path}: cannot tell the top module, use --top")
            top = tops[0]
        if top not in modules:
            raise CheckError(f"netlist {path} has no module {top}")
        module = modules[top]
        self.top = top
        self.cells = module.get("cells", {})
        self.ports = module.get("ports", {})

        self.names = defaultdict(list)
        self.async_reg = set()
        for name, net in module.get("netnames", {}).items():
            bits = net.get("bits", [])
            public = not net.get("hide_name", 0) and "$" not in name
            flagged = str(net.get("attributes", {}).get("async_reg", "")).lower() \
                not in ("", "0", "false", "00000000000000000000000000000000")
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                label = f"{name}[{index}]" if len(bits) > 1 else name
                generated = bool(GENERATED.search(name))
                self.names[bit].append((not public, not flagged, generated, len(label), label))
                if flagged:
                    self.async_reg.add(bit)

        self.port_bits = {}
        for name, port in self.ports.items():
            bits = port.get("bits", [])
            for index, bit in enumerate(bits):
                if isinstance(bit, int) and port.get("direction") in ("input", "inout"):
                    self.port_bits[bit] = (name, index)

        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell.get("connections", {}).items():
                direction = directions.get(pin)
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    label = pin if len(bits) == 1 else f"{pin}{index}"
                    if direction == "output":
                        if bit not in self.port_bits:
                            self.driver[bit] = (name, label)
                    else:
                        self.sinks[bit].append((name, label))

    def name(self, bit):
        options = self.names.get(bit)
        if not options:
            return f"net {bit}"
        return min(options)[-1]

    def all_names(self, bit):
        return {option[-1] for option in self.names.get(bit, [])}

    def pins(self, cell_name, direction=None):
        """(pin label, bit) for every connection of a cell, optionally of one direction."""
        cell = self.cells[cell_name]
        directions = cell.get("port_directions", {})
        for pin, bits in cell.get("connections", {}).items():
            if direction and (directions.get(pin) == "output") != (direction == "output"):
                continue
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}{index}"
                yield label, bit


# Checker

class Checker:
    def __init__(self, netlist, clocks, pins, waivers):
        self.net = netlist
        self.clocks = clocks
        self.pin_domains = pins
        self.waivers = waivers
        self.errors = []
        self.warnings = []
        self.support_memo = {}
        self.data_memo = {}
        self.origins = []
        self.origin_index = {}
        self.clock_of = {}
        self.crossings = []
        self.synchronous = defaultdict(int)
        self.clock_control = []
        self.chain_members = defaultdict(dict)
        self.pin_support_memo = {}
        self.reset_data = []
        self.cleared_data = []

        self.clock_nets = {}
        for domain, info in clocks.items():
            self.clock_nets[info["net"]] = domain

    # Clock domains

    def trace_clock(self, bit, where):
        seen = set()
        while True:
            if not isinstance(bit, int):
                raise CheckError(f"{where}: clock pin is tied to '{bit}'")
            if bit in seen:
                raise CheckError(f"{where}: clock loop")
            seen.add(bit)
            if bit in self.net.port_bits or bit in self.net.driver:
                names = self.net.all_names(bit)
                if bit in self.net.port_bits:
                    port, index = self.net.port_bits[bit]
                    names |= {port, f"{port}[{index}]"}
                for name in names:
                    if name in self.clock_nets:
                        return self.clock_nets[name]
            if bit in self.net.port_bits:
                raise CheckError(f"{where}: clock pin {self.net.port_bits[bit][0]} is not in the clock table")
            if bit not in self.net.driver:
                raise CheckError(f"{where}: clock net {self.net.name(bit)} has no driver")
            cell_name, pin = self.net.driver[bit]
            cell = self.net.cells[cell_name]
            kind = cell["type"]
            if kind in CLOCK_BUFFERS and pin == CLOCK_BUFFERS[kind][1]:
                bit = cell["connections"][CLOCK_BUFFERS[kind][0]][0]
                continue
            if kind in CLOCK_OUTPUTS and pin in CLOCK_OUTPUTS[kind]:
                raise CheckError(f"{where}: clock {cell_name}.{pin} (net {self.net.name(bit)}) "
                                 f"is not in the clock table")
            raise CheckError(f"{where}: clock net {self.net.name(bit)} is driven by logic "
                             f"({kind} {cell_name}.{pin})")

    def domain(self, cell_name, clock_pin):
        key = (cell_name, clock_pin)
        if key not in self.clock_of:
            bits = self.net.cells[cell_name]["connections"].get(clock_pin)
            if not bits:
                raise CheckError(f"{cell_name}: no {clock_pin} connection")
            self.clock_of[key] = self.trace_clock(bits[0], f"{cell_name}.{clock_pin}")
        return self.clock_of[key]

    def unclocked(self, cell_name, clock_pin):
        bits = self.net.cells[cell_name]["connections"].get(clock_pin, ["0"])
        return not isinstance(bits[0], int)

    def related(self, first, second):
        if first == second:
            return True
        if first not in self.clocks or second not in self.clocks:
            return False
        return self.clocks[first]["group"] == self.clocks[second]["group"]

    # Origins of a net

    def origin(self, kind, cell, pin, domain):
        key = (kind, cell, pin)
        if key not in self.origin_index:
            self.origin_index[key] = len(self.origins)
            self.origins.append({"kind": kind, "cell": cell, "pin": pin, "domain": domain})
        return self.origin_index[key]

    def pin_domain(self, port):
        if port in self.pin_domains:
            return self.pin_domains[port]
        raise CheckError(f"input pin {port} reaches logic but has no entry in the pin table")

    def output_origin(self, bit):
        """Origin of a net driven by a state element or a pin, or the inputs it depends on."""
        if bit in self.net.port_bits:
            port, index = self.net.port_bits[bit]
            return [self.origin("pin", port, index, self.pin_domain(port))], []
        if bit not in self.net.driver:
            return [], []
        cell_name, pin = self.net.driver[bit]
        cell = self.net.cells[cell_name]
        kind = cell["type"]
        if kind in IGNORED:
            return [], []
        if kind in CLOCK_OUTPUTS and pin in CLOCK_OUTPUTS[kind]:
            return [self.origin("clock", cell_name, pin, "async")], []
        if kind == "EHXPLLL" and pin == "LOCK":
            return [self.origin("lock", cell_name, pin, "async")], []
        if kind == "TRELLIS_DPR16X4":
            origin = self.origin("lutram", cell_name, "", self.domain(cell_name, "WCK"))
            reads = [b for label, b in self.net.pins(cell_name) if pin_matches(label, ("RAD",))]
            return [origin], reads
        groups = sequential_groups(cell)
        if groups:
            for clock_pin, _, outputs in groups:
                if pin_matches(pin, outputs):
                    return [self.origin("seq", cell_name, pin, self.domain(cell_name, clock_pin))], []
            raise CheckError(f"{cell_name}: output {pin} of {kind} is not modelled")
        if kind in COMBINATIONAL or kind == "MULT18X18D":
            return [], [b for _, b in self.net.pins(cell_name, "input")]
        raise CheckError(f"cell {cell_name} of type {kind} is not modelled")

    def support(self, bit, data_only=False):
        """Origins in the cone of a net; data_only leaves out LUT RAM read addresses."""
        if not isinstance(bit, int):
            return frozenset()
        memo = self.data_memo if data_only else self.support_memo
        if bit in memo:
            return memo[bit]
        stack = [(bit, None)]
        visiting = set()
        while stack:
            current, state = stack.pop()
            if current in memo:
                continue
            if state is None:
                origins, inputs = self.output_origin(current)
                if data_only and origins and self.origins[origins[0]]["kind"] == "lutram":
                    inputs = []
                inputs = [b for b in inputs if isinstance(b, int)]
                visiting.add(current)
                stack.append((current, (origins, inputs)))
                for b in inputs:
                    if b in visiting:
                        raise CheckError(f"combinational loop through net {self.net.name(b)}")
                    if b not in memo:
                        stack.append((b, None))
            else:
                origins, inputs = state
                result = set(origins)
                for b in inputs:
                    result |= memo[b]
                memo[current] = frozenset(result)
                visiting.discard(current)
        return memo[bit]

    # Crossings

    def pin_support(self, cell_name, prefixes, data_only=False):
        key = (cell_name, prefixes, data_only)
        if key not in self.pin_support_memo:
            result = set()
            for label, bit in self.net.pins(cell_name):
                if pin_matches(label, prefixes):
                    result |= self.support(bit, data_only)
            self.pin_support_memo[key] = frozenset(result)
        return self.pin_support_memo[key]

    def register_name(self, cell_name):
        cell = self.net.cells[cell_name]
        if cell["type"] in ("DP16KD", "TRELLIS_DPR16X4"):
            return re.sub(r"(\.\d+)+$", "", cell_name)
        if cell["type"] != "TRELLIS_FF":
            return cell_name
        name = self.net.name(cell["connections"]["Q"][0])
        if not GENERATED.search(name):
            return name
        # Yosys named the flop after the logic it feeds, so use its source line instead
        source = str(cell.get("attributes", {}).get("src", "")).split("|")[0]
        match = re.match(r"(?:.*/)?([^/:]+):(\d+)", source)
        prefix = name[:GENERATED.search(name).start()].rsplit(".", 1)[0]
        if match:
            return f"{prefix}.<{match.group(1)}:{match.group(2)}>"
        return name

    def origin_name(self, index):
        origin = self.origins[index]
        if origin["kind"] == "pin":
            return f"{origin['cell']}[{origin['pin']}]"
        if origin["kind"] in ("seq", "reset") and self.net.cells[origin["cell"]]["type"] == "TRELLIS_FF":
            return self.register_name(origin["cell"])
        return origin["cell"]

    def collect(self):
        sequential = []
        for cell_name, cell in self.net.cells.items():
            kind = cell["type"]
            if kind in IGNORED or kind in COMBINATIONAL or kind in CLOCK_BUFFERS:
                continue
            if kind in CLOCK_OUTPUTS:
                inputs = CLOCK_INPUTS.get(kind, set())
                for label, bit in self.net.pins(cell_name, "input"):
                    if label in inputs:
                        continue
                    for index in self.support(bit):
                        self.clock_control.append((index, cell_name, label))
                continue
            groups = sequential_groups(cell)
            if groups is None:
                raise CheckError(f"cell {cell_name} of type {kind} is not modelled")
            for clock_pin, data_pins, _ in groups:
                if kind == "DP16KD" and self.unclocked(cell_name, clock_pin):
                    continue
                sequential.append((cell_name, clock_pin, data_pins))
            if kind in ("ODDRX2F", "IDDRX2F"):
                fast, slow = self.domain(cell_name, "ECLK"), self.domain(cell_name, "SCLK")
                if fast != slow and self.related(fast, slow):
                    self.synchronous[(slow, fast)] += 1
                elif fast != slow:
                    raise CheckError(f"{cell_name}: gearing between unrelated clocks {slow} and {fast}")
        if not sequential:
            raise CheckError("the netlist has no clocked cells")

        for cell_name, clock_pin, data_pins in sequential:
            destination = self.domain(cell_name, clock_pin)
            for label, bit in self.net.pins(cell_name):
                if not pin_matches(label, data_pins):
                    continue
                for index in self.support(bit):
                    source = self.origins[index]["domain"]
                    if source == destination:
                        continue
                    if self.related(source, destination):
                        self.synchronous[(source, destination)] += 1
                        continue
                    self.crossings.append({"origin": index, "cell": cell_name, "pin": label,
                                           "source": source, "destination": destination})
        self.collect_reset_levels(sequential)
        self.check_reset_data(sequential)
        self.check_cleared_data(sequential)

        for cell_name, cell in self.net.cells.items():
            if cell["type"] != "DP16KD":
                continue
            if self.unclocked(cell_name, "CLKA") or self.unclocked(cell_name, "CLKB"):
                continue
            domains = {port: self.domain(cell_name, f"CLK{port}") for port in "AB"}
            for writer, reader in (("A", "B"), ("B", "A")):
                enable = cell["connections"].get(f"WE{writer}", ["0"])
                if enable == ["0"] or self.related(domains[writer], domains[reader]):
                    continue
                index = self.origin("bram", cell_name, writer, domains[writer])
                self.crossings.append({"origin": index, "cell": cell_name, "pin": f"port {reader}",
                                       "source": domains[writer], "destination": domains[reader],
                                       "read_port": reader})

    def reset_assertion(self, cell_name):
        """Domains, other than its own clock's, that assert a flop's asynchronous reset."""
        cell = self.net.cells[cell_name]
        if cell["type"] != "TRELLIS_FF" or str(cell["parameters"].get("SRMODE", "")).strip() != "ASYNC":
            return set()
        own = self.domain(cell_name, "CLK")
        return {self.origins[index]["domain"] for index in self.pin_support(cell_name, ("LSR",))
                if not self.related(self.origins[index]["domain"], own)}

    def collect_reset_levels(self, sequential):
        """A reset synchronizer asserts its output whenever the other domain asserts its input,
        so a synchronizer of its own clock that samples that output as data takes an
        asynchronous level. Other flops that sample it are taken for synchronous resets, which
        see the level held for at least one more cycle, and are not crossings."""
        for cell_name, clock_pin, data_pins in sequential:
            if not self.is_async_reg(cell_name):
                continue
            destination = self.domain(cell_name, clock_pin)
            reset = self.net.cells[cell_name]["connections"].get("LSR", ["0"])[0]
            for label, bit in self.net.pins(cell_name):
                if label == "LSR" or not pin_matches(label, data_pins):
                    continue
                for index in self.support(bit):
                    origin = self.origins[index]
                    if origin["kind"] != "seq" or origin["cell"] == cell_name:
                        continue
                    stage = self.net.cells[origin["cell"]]
                    if stage["type"] != "TRELLIS_FF" or \
                            not self.related(self.domain(origin["cell"], "CLK"), destination):
                        continue
                    if reset in (stage["connections"].get("LSR", ["0"])[0], stage["connections"]["Q"][0]):
                        continue
                    for source in sorted(self.reset_assertion(origin["cell"])):
                        if self.related(source, destination):
                            continue
                        level = self.origin("reset", origin["cell"], "Q", source)
                        self.crossings.append({"origin": level, "cell": cell_name, "pin": label,
                                               "source": source, "destination": destination,
                                               "reset_level": True})

    # Reset synchronizer outputs used as data

    def reset_outputs(self):
        """Flops asserted asynchronously from another clock domain, with their asserted value.
        Resets from pins and PLL locks are left out, because they are the hard resets of the
        domain that they assert and reach every flop of it."""
        outputs = {}
        for cell_name, cell in self.net.cells.items():
            foreign = {domain for domain in self.reset_assertion(cell_name) if domain in self.clocks}
            if foreign:
                value = 1 if str(cell["parameters"].get("REGSET", "RESET")).strip() == "SET" else 0
                outputs[cell["connections"]["Q"][0]] = (cell_name, sorted(foreign), value)
        return outputs

    def cone(self, bits):
        """LUT logic ahead of some nets: the cells in order from the leaves, and the leaf nets."""
        order, leaves, seen = [], set(), set()
        stack = [(bit, False) for bit in bits if isinstance(bit, int)]
        while stack:
            bit, expanded = stack.pop()
            if expanded:
                order.append(bit)
                continue
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.net.driver.get(bit)
            kind = self.net.cells[driver[0]]["type"] if driver else None
            if kind not in ("LUT4", "PFUMX", "L6MUX21", "INV", "$_NOT_") or bit in self.net.port_bits:
                leaves.add(bit)
                continue
            stack.append((bit, True))
            for _, source in self.net.pins(driver[0], "input"):
                if isinstance(source, int) and source not in seen:
                    stack.append((source, False))
        return order, leaves

    def evaluate(self, order, values, full):
        """Bit-parallel values of the cone's nets, given the values of its leaves."""
        def value(bit):
            if isinstance(bit, int):
                return values[bit]
            return full if bit == "1" else 0

        for bit in order:
            cell_name, _ = self.net.driver[bit]
            cell = self.net.cells[cell_name]
            pins = {label: b for label, b in self.net.pins(cell_name, "input")}
            kind = cell["type"]
            if kind == "LUT4":
                init = str(cell["parameters"]["INIT"]).strip()
                if len(init) != 16 or set(init) - {"0", "1"}:
                    raise CheckError(f"{cell_name}: LUT4 INIT '{init}' not understood")
                inputs = [value(pins.get(name, "0")) for name in "ABCD"]
                result = 0
                for index in range(16):
                    if init[15 - index] != "1":
                        continue
                    term = full
                    for position, signal in enumerate(inputs):
                        term &= signal if index >> position & 1 else full ^ signal
                    result |= term
            elif kind == "PFUMX":
                select = value(pins["C0"])
                result = (select & value(pins["ALUT"])) | ((full ^ select) & value(pins["BLUT"]))
            elif kind == "L6MUX21":
                select = value(pins["SD"])
                result = (select & value(pins["D1"])) | ((full ^ select) & value(pins["D0"]))
            else:
                result = full ^ value(next(iter(pins.values())))
            values[bit] = result
        return values

    def leaf_values(self, free):
        """Bit-parallel values of free nets: every combination up to EXHAUSTIVE_INPUTS of
        them, RANDOM_SAMPLES random ones above."""
        if len(free) <= EXHAUSTIVE_INPUTS:
            width = 1 << len(free)
            values = {}
            for position, leaf in enumerate(free):
                span = 1 << position
                pattern, length = ((1 << span) - 1) << span, 2 * span
                while length < width:
                    pattern |= pattern << length
                    length *= 2
                values[leaf] = pattern
        else:
            width = RANDOM_SAMPLES
            generator = random.Random(len(free))
            values = {leaf: generator.getrandbits(width) for leaf in free}
        return values, (1 << width) - 1

    def forced(self, cell_name, resets, opaque=False):
        """Whether a flop's next value is one constant while the given reset outputs are
        asserted, whatever its other inputs and its own value are, or its own value when it
        has no reset at all. The inputs are tried exhaustively up to EXHAUSTIVE_INPUTS of them
        and on RANDOM_SAMPLES random values above. With opaque set, a leaf that depends on a
        reset output is taken as free like any other."""
        cell = self.net.cells[cell_name]
        parameters = cell["parameters"]
        connections = cell["connections"]
        lsr = connections.get("LSR", ["0"])[0]
        has_reset = isinstance(lsr, int) or lsr == "1"
        pins = ["DI"] + (["CE"] if str(parameters.get("CEMUX", "1")).strip() in ("CE", "INV") else []) \
            + (["LSR"] if has_reset else [])
        bits = [connections.get(pin, ["0"])[0] for pin in pins]
        order, leaves = self.cone(bits)
        q = connections["Q"][0]
        free = sorted((leaves | {q}) - set(resets))

        # A reset output behind logic that is not evaluated (a carry chain, say) counts as data
        reset_cells = {info[0] for info in resets.values()}
        for leaf in free if not opaque else ():
            if leaf != q and reset_cells & {self.origins[i]["cell"] for i in self.support(leaf)}:
                return False

        values, full = self.leaf_values(free)
        for bit, (_, _, asserted) in resets.items():
            values[bit] = full if asserted else 0
        values = self.evaluate(order, values, full)

        def signal(pin, invert=False):
            bit = connections.get(pin, ["0"])[0]
            result = values[bit] if isinstance(bit, int) else (full if bit == "1" else 0)
            return full ^ result if invert else result

        data = signal("DI")
        if "CE" in pins:
            enable = signal("CE", str(parameters.get("CEMUX")).strip() == "INV")
            data = (enable & data) | ((full ^ enable) & values[q])
        if "LSR" in pins:
            clear = signal("LSR", str(parameters.get("LSRMUX", "LSR")).strip() == "INV")
            level = full if str(parameters.get("REGSET", "RESET")).strip() == "SET" else 0
            data = (clear & level) | ((full ^ clear) & data)
        return data in (0, full) or (not has_reset and data == values[q])

    def check_reset_data(self, sequential):
        """A reset synchronizer output of another domain may reach a flop of its own clock only
        as its asynchronous reset, through a synchronizer of its own, or as a term that forces
        the flop to one constant. Any other use reads a level that can change at any time
        against the clock, so flops that read it in one cycle can disagree."""
        outputs = self.reset_outputs()
        if not outputs:
            return
        by_cell = {info[0]: bit for bit, info in outputs.items()}
        for cell_name, clock_pin, _ in sequential:
            cell = self.net.cells[cell_name]
            if cell["type"] != "TRELLIS_FF" or cell_name in by_cell or self.is_async_reg(cell_name):
                continue
            pins = ("DI", "CE", "M")
            if str(cell["parameters"].get("SRMODE", "LSR_OVER_CE")).strip() != "ASYNC":
                pins += ("LSR",)
            destination = self.domain(cell_name, clock_pin)
            resets = {}
            for index in self.pin_support(cell_name, pins):
                origin = self.origins[index]
                if origin["kind"] != "seq" or origin["cell"] not in by_cell:
                    continue
                if not self.related(origin["domain"], destination):
                    continue
                bit = by_cell[origin["cell"]]
                resets[bit] = outputs[bit]
            if not resets or self.forced(cell_name, resets):
                continue
            register = self.register_name(cell_name)
            sources = sorted({source for info in resets.values() for source in info[1]})
            rows = [self.waiver("reset", source, destination, {register, cell_name}) for source in sources]
            if all(rows):
                for source, row in zip(sources, rows):
                    self.reset_data.append({"source": source, "destination": destination,
                                            "register": register, "reason": row["reason"]})
                continue
            names = ", ".join(sorted(f"{self.register_name(info[0])} (from {', '.join(info[1])})"
                                     for info in resets.values()))
            self.errors.append(f"reset synchronizer output {names} reaches {register} "
                               f"as data without a synchronizer of its own")

    # Flops cleared from another domain

    def net_constant(self, bit, assigned, invert=False):
        """The value of a net while some of its cone's leaves hold given values, or None when
        it still depends on the others."""
        if not isinstance(bit, int):
            value = 1 if bit == "1" else 0
            return value ^ invert
        if bit in assigned:
            return assigned[bit] ^ invert
        order, leaves = self.cone([bit])
        free = sorted(leaves - set(assigned))
        values, full = self.leaf_values(free)
        for leaf, value in assigned.items():
            values[leaf] = full if value else 0
        values = self.evaluate(order, values, full)
        result = values[bit] ^ (full if invert else 0)
        if result == 0:
            return 0
        if result == full:
            return 1
        return None

    def cleared_levels(self):
        """Flops of a clock that a reset synchronizer output of its own clock clears or presets
        asynchronously. A reset of the other domain alone makes each of them take its reset
        value at any time against the clock and hold it until the release, which is
        synchronous. The outputs are grouped by their clock and reset net, because stages on
        one reset net assert together. For each group every flop is given the value it holds
        while the group is asserted, or None when its reset input then still depends on other
        logic."""
        outputs = self.reset_outputs()
        groups = defaultdict(dict)
        for bit, (root_cell, _, asserted) in outputs.items():
            key = (self.net.cells[root_cell]["connections"]["LSR"][0], self.domain(root_cell, "CLK"))
            groups[key][bit] = asserted
        roots = {}
        for members in groups.values():
            first = min(members)
            cells = sorted(outputs[bit][0] for bit in members)
            sources = sorted({source for bit in members for source in outputs[bit][1]})
            roots[first] = {"members": members, "cells": cells, "sources": sources,
                            "name": self.register_name(outputs[first][0])}
        root_cells = set(info[0] for info in outputs.values())

        candidates = []
        for cell_name, cell in self.net.cells.items():
            if cell["type"] != "TRELLIS_FF" or cell_name in root_cells:
                continue
            if str(cell["parameters"].get("SRMODE", "")).strip() != "ASYNC":
                continue
            if isinstance(cell["connections"].get("LSR", ["0"])[0], int):
                reached = {self.origins[index]["cell"] for index in self.pin_support(cell_name, ("LSR",))
                           if self.origins[index]["kind"] == "seq"
                           and self.related(self.origins[index]["domain"], self.domain(cell_name, "CLK"))}
                candidates.append((cell_name, reached))

        levels = {}
        for first, root in sorted(roots.items()):
            held = dict(root["members"])
            cells = set(root["cells"])
            changed = True
            while changed:
                changed = False
                for cell_name, reached in candidates:
                    if not reached & cells:
                        continue
                    cell = self.net.cells[cell_name]
                    q = cell["connections"]["Q"][0]
                    known = {bit: value for bit, value in held.items() if value is not None}
                    invert = str(cell["parameters"].get("LSRMUX", "LSR")).strip() == "INV"
                    clear = self.net_constant(cell["connections"]["LSR"][0], known, invert)
                    value = None
                    if clear == 1:
                        value = 1 if str(cell["parameters"].get("REGSET", "RESET")).strip() == "SET" else 0
                    if q not in held or held[q] != value:
                        held[q] = value
                        cells.add(cell_name)
                        changed = True
            root["held"] = held
            for bit, value in held.items():
                if bit in root["members"]:
                    continue
                entry = levels.setdefault(bit, {"cell": self.net.driver[bit][0], "roots": {}})
                entry["roots"][first] = value
        return roots, levels, root_cells

    def cleared_loads(self, cell_name, data_pins):
        """Pins of a flop or a RAM port that can read a cleared level."""
        cell = self.net.cells[cell_name]
        if cell["type"] == "TRELLIS_FF":
            pins = ("DI", "CE", "M")
            if str(cell["parameters"].get("SRMODE", "LSR_OVER_CE")).strip() != "ASYNC":
                pins += ("LSR",)
            return pins
        return tuple(pin for pin in data_pins)

    def ram_frozen(self, cell_name, data_pins, assigned):
        """Whether a RAM port neither writes nor reads while the assigned nets hold."""
        cell = self.net.cells[cell_name]
        connections = cell["connections"]
        if cell["type"] == "TRELLIS_DPR16X4":
            mode = str(cell["parameters"].get("WREMUX", "WRE")).strip()
            if mode in ("0", "1"):
                return mode == "0"
            return self.net_constant(connections["WRE"][0], assigned, mode == "INV") == 0
        # A block RAM port is frozen when its clock enable is off, or when it writes nothing
        # and its read data goes nowhere
        for pin in data_pins:
            if pin in ("CEA", "CEB") and self.net_constant(connections.get(pin, ["0"])[0], assigned) == 0:
                return True
        outputs = [output for group in sequential_groups(cell) if group[1] == data_pins for output in group[2]]
        if any(self.net.sinks.get(bit) for label, bit in self.net.pins(cell_name, "output")
               if pin_matches(label, outputs)):
            return False
        writes = [connections.get(pin, ["0"])[0] for pin in data_pins if pin in ("WEA", "WEB")]
        if not writes:
            return False
        if all(self.net_constant(bit, assigned) == 0 for bit in writes):
            return True
        # In x36 mode the low four bits of the write address are the byte enables
        if "DIA" in data_pins and "DIB" in data_pins:
            return all(self.net_constant(connections.get(f"ADA{index}", ["0"])[0], assigned) == 0
                       for index in range(4))
        return False

    def check_cleared_data(self, sequential):
        """A flop that another domain's reset clears through a reset synchronizer changes at
        any time against its own clock when that reset asserts. Every load of it in that clock
        must be cleared with it, forced to one constant by the values held in the reset (or,
        without a reset, hold its value), be a synchronizer of its own, or, for a RAM port,
        neither write nor read. Any other load is a crossing that fails unless listed."""
        roots, levels, root_cells = self.cleared_levels()
        level_cells = {entry["cell"]: bit for bit, entry in levels.items()}
        for cell_name, clock_pin, data_pins in sequential:
            cell = self.net.cells[cell_name]
            if cell_name in root_cells or cell["type"] not in ("TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD"):
                continue
            destination = self.domain(cell_name, clock_pin)
            read = {}
            for index in self.pin_support(cell_name, self.cleared_loads(cell_name, data_pins)):
                origin = self.origins[index]
                if origin["kind"] != "seq" or origin["cell"] not in level_cells or origin["cell"] == cell_name:
                    continue
                if self.related(origin["domain"], destination):
                    bit = level_cells[origin["cell"]]
                    read[bit] = levels[bit]
            if not read:
                continue
            own = cell["connections"].get("Q", [None])[0]
            register = self.register_name(cell_name)
            for first in sorted({first for entry in read.values() for first in entry["roots"]}):
                root = roots[first]
                if own in levels and levels[own]["roots"].get(first) is not None:
                    outcome = "cleared with it"
                elif self.is_async_reg(cell_name):
                    outcome = "synchronizer"
                else:
                    assigned = {bit: value for bit, value in root["held"].items() if value is not None}
                    if cell["type"] == "TRELLIS_FF":
                        resets = {bit: (self.net.driver[bit][0], root["sources"], value)
                                  for bit, value in assigned.items()}
                        outcome = "forced" if self.forced(cell_name, resets, opaque=True) else None
                    else:
                        outcome = "frozen" if self.ram_frozen(cell_name, data_pins, assigned) else None
                names = sorted({self.register_name(entry["cell"]) for entry in read.values()
                                if first in entry["roots"]})
                use = {"sources": root["sources"], "destination": destination, "register": register,
                       "cleared": names, "root": root["name"], "outcome": outcome}
                self.cleared_data.append(use)
                if outcome:
                    continue
                rows = [self.waiver("cleared", source, destination, {register, cell_name})
                        for source in root["sources"]]
                if all(rows):
                    use["outcome"] = "listed"
                    use["reason"] = rows[0]["reason"]
                    continue
                use["outcome"] = "unsynchronized"
                self.errors.append(f"{', '.join(collapse(name) for name in names[:3])} (cleared from "
                                   f"{', '.join(root['sources'])} through {root['name']}) reaches "
                                   f"{register} as data, which is neither cleared with it, forced to "
                                   f"one constant nor synchronized")

    def chain_next(self, cell_name):
        """The second stage of a synchronizer, or None if the first stage does not feed one alone."""
        cell = self.net.cells[cell_name]
        q = cell["connections"]["Q"][0]
        sinks = self.net.sinks.get(q, [])
        if len(sinks) != 1 or q in self.net.port_bits:
            return None
        sink, pin = sinks[0]
        if self.net.cells[sink]["type"] != "TRELLIS_FF" or pin != "DI":
            return None
        if self.domain(sink, "CLK") != self.domain(cell_name, "CLK"):
            return None
        return sink

    def chain_length(self, cell_name):
        length = 1
        current = cell_name
        seen = {cell_name}
        while True:
            following = self.chain_next(current)
            if following is None or following in seen:
                break
            seen.add(following)
            length += 1
            current = following
        previous = self.net.cells[cell_name]["connections"]["DI"][0]
        driver = self.net.driver.get(previous)
        if driver and self.net.cells[driver[0]]["type"] == "TRELLIS_FF" and driver[1] == "Q" \
                and self.net.cells[driver[0]]["connections"]["Q"][0] in self.net.async_reg:
            length += 1
        return length

    def later_stage(self, cell_name):
        """A flop fed directly by a synchronizer stage of its own domain (yosys may rename it)."""
        cell = self.net.cells[cell_name]
        if cell["type"] != "TRELLIS_FF":
            return False
        driver = self.net.driver.get(cell["connections"]["DI"][0])
        if not driver or driver[1] != "Q" or not self.is_async_reg(driver[0]):
            return False
        previous = self.net.cells[driver[0]]["connections"]
        return previous.get("LSR") == cell["connections"].get("LSR") and \
            self.domain(driver[0], "CLK") == self.domain(cell_name, "CLK")

    def is_async_reg(self, cell_name):
        cell = self.net.cells[cell_name]
        return cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"][0] in self.net.async_reg

    def classify(self):
        by_destination = defaultdict(list)
        for crossing in self.crossings:
            by_destination[(crossing["cell"], crossing["pin"])].append(crossing)

        # Synchronizer stages first, so held data can name its qualifier
        pending = []
        for (cell_name, pin), crossings in sorted(by_destination.items()):
            levels = [c for c in crossings if c.get("reset_level")]
            if levels:
                self.classify_reset_level(cell_name, pin, levels)
                crossings = [c for c in crossings if not c.get("reset_level")]
                if not crossings:
                    continue
            if self.is_async_reg(cell_name) or (pin == "LSR" and self.later_stage(cell_name)):
                self.classify_synchronizer(cell_name, pin, crossings)
            else:
                pending.append((cell_name, pin, crossings))
        self.check_buses()
        for cell_name, pin, crossings in pending:
            self.classify_held(cell_name, pin, crossings)

    def classify_reset_level(self, cell_name, pin, crossings):
        register = self.register_name(cell_name)
        names = ", ".join(sorted({self.origin_name(c["origin"]) for c in crossings}))
        if pin != "DI" or len(self.support(self.net.cells[cell_name]["connections"]["DI"][0])) != 1:
            self.fail(crossings, f"logic ahead of synchronizer {register} of reset synchronizer "
                                 f"output {names}")
            return
        if self.chain_next(cell_name) is None:
            self.fail(crossings, f"synchronizer {register} of reset synchronizer output {names} "
                                 f"has no second stage of its own")
            return
        self.accept(crossings, "reset level synchronizer", register)

    def classify_synchronizer(self, cell_name, pin, crossings):
        register = self.register_name(cell_name)
        sources = sorted({c["source"] for c in crossings})
        destination = crossings[0]["destination"]
        if pin == "LSR":
            if self.chain_length(cell_name) < 2:
                self.fail(crossings, f"reset synchronizer {register} has a single stage")
                return
            self.accept(crossings, "reset synchronizer", register)
            return
        if pin != "DI":
            self.fail(crossings, f"synchronizer {register} is entered on {pin}")
            return
        full = self.support(self.net.cells[cell_name]["connections"]["DI"][0])
        if len(full) != 1:
            names = ", ".join(sorted(self.origin_name(i) for i in full))
            self.fail(crossings, f"logic ahead of synchronizer {register} (inputs: {names})")
            return
        second = self.chain_next(cell_name)
        if second is None:
            self.fail(crossings, f"synchronizer {register} has no second stage of its own "
                                 f"(its output fans out or leaves the domain)")
            return
        for source in sources:
            member = second
            seen = set()
            while member is not None and member not in seen:
                self.chain_members[(source, destination)].setdefault(member, False)
                seen.add(member)
                member = self.chain_next(member) if self.is_async_reg(member) else None
        self.accept(crossings, "two-flop synchronizer", register)
        for crossing in crossings:
            crossing["second"] = second

    def qualifier(self, cell_name, pin, source, destination):
        cell = self.net.cells[cell_name]
        # The load or the data must be gated by the qualifier. A path through a LUT RAM read
        # address does not count, because a FIFO read pointer itself moves under the qualifier.
        if cell["type"] == "DP16KD":
            if pin.startswith("port "):
                port = pin[-1]
            else:
                port = "A" if re.match(r"^(DI|AD|CE|OCE|WE|RST|CS)A", pin) else "B"
            frontier = self.pin_support(cell_name, (f"CE{port}", f"OCE{port}"), data_only=True)
        elif cell["type"] == "TRELLIS_FF":
            frontier = self.pin_support(cell_name, ("CE", "DI"), data_only=True)
        elif cell["type"] == "TRELLIS_DPR16X4":
            frontier = self.pin_support(cell_name, ("WRE",), data_only=True)
        else:
            frontier = self.pin_support(cell_name, ("D", "D0", "D1", "D2", "D3"), data_only=True)
        members = self.chain_members.get((source, destination), {})
        seen = set()
        for _ in range(QUALIFIER_DEPTH + 1):
            following = set()
            found = []
            for index in frontier:
                if index in seen:
                    continue
                seen.add(index)
                origin = self.origins[index]
                if origin["kind"] != "seq" or origin["domain"] != destination:
                    continue
                if origin["cell"] in members:
                    found.append((not members[origin["cell"]], self.register_name(origin["cell"])))
                elif self.net.cells[origin["cell"]]["type"] == "TRELLIS_FF":
                    following |= self.pin_support(origin["cell"], ("DI", "CE"), data_only=True)
            if found:
                return min(found)[1]
            frontier = following
        return None

    def waiver(self, kind, source, destination, names):
        for row in self.waivers:
            if row["kind"] != kind or row["source"] != source or row["destination"] != destination:
                continue
            if any(fnmatch.fnmatchcase(name, row["instance"]) for name in names):
                row["used"] += 1
                return row
        return None

    def classify_held(self, cell_name, pin, crossings):
        register = self.register_name(cell_name)
        by_source = defaultdict(list)
        for crossing in crossings:
            by_source[crossing["source"]].append(crossing)
        for source, group in sorted(by_source.items()):
            destination = group[0]["destination"]
            kinds = {self.origins[c["origin"]]["kind"] for c in group}
            label = "held data"
            if "bram" in kinds:
                label = "block RAM read"
            elif "lutram" in kinds:
                label = "LUT RAM read"
            if pin in ("LSR", "RSTA", "RSTB"):
                self.fail(group, f"unsynchronized crossing into {register} ({pin}), a reset "
                                 f"that only a reset synchronizer may take from another domain")
                continue
            row = self.waiver("held", source, destination, {register, cell_name})
            if row:
                self.accept(group, f"{label}, listed", register, reason=row["reason"])
                continue
            if source == "async" or kinds & {"pin", "lock", "clock"}:
                self.fail(group, f"unsynchronized asynchronous input into {register} ({pin})")
                continue
            qualifier = self.qualifier(cell_name, pin, source, destination)
            if qualifier:
                self.accept(group, label, register, qualifier=qualifier)
                continue
            names = ", ".join(sorted({self.origin_name(c["origin"]) for c in group})[:4])
            self.fail(group, f"unsynchronized crossing into {register} ({pin}) from {names}")

    def check_buses(self):
        # Synchronizers that share a destination vector or a source vector form one bus
        crossings = [c for c in self.crossings if c.get("kind") == "two-flop synchronizer"]
        parent = list(range(len(crossings)))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        first_seen = {}
        for number, crossing in enumerate(crossings):
            pair = (crossing["source"], crossing["destination"])
            for key in (("to", strip_index(crossing["synchronizer"])),
                        ("from", strip_index(self.origin_name(crossing["origin"])))):
                key = pair + key
                if key in first_seen:
                    parent[find(number)] = find(first_seen[key])
                else:
                    first_seen[key] = number
        buses = defaultdict(list)
        for number, crossing in enumerate(crossings):
            buses[find(number)].append(crossing)

        for group in buses.values():
            registers = {c["synchronizer"] for c in group}
            if len(registers) < 2:
                continue
            source, destination = group[0]["source"], group[0]["destination"]
            bases = sorted({strip_index(c["synchronizer"]) for c in group})
            base = bases[0] if len(bases) == 1 else collapse(bases[0])
            origins = {strip_index(self.origin_name(c["origin"])) for c in group}
            gray_row = self.waiver("gray", source, destination, set(bases))
            bits_row = self.waiver("independent", source, destination, set(bases))
            gray = all("gray" in name.lower() for name in bases) or \
                all("gray" in name.lower() for name in origins)
            if bits_row and not gray:
                for crossing in group:
                    crossing["reason"] = bits_row["reason"]
                continue
            for crossing in group:
                member = crossing.get("second")
                if member in self.chain_members[(source, destination)]:
                    self.chain_members[(source, destination)][member] = True
                crossing["bus"] = base
                crossing["bus_width"] = len(registers)
                if gray or gray_row:
                    crossing["kind"] = "gray bus"
                    if gray_row:
                        crossing["reason"] = gray_row["reason"]
                else:
                    crossing["kind"] = "bus"
                    crossing["failure"] = (f"{len(registers)}-bit bus {base} crosses through "
                                           f"per-bit synchronizers and is not known to be gray coded")
            if not (gray or gray_row):
                self.errors.append(group[0]["failure"])

    def accept(self, crossings, kind, register, qualifier=None, reason=None):
        for crossing in crossings:
            crossing["kind"] = kind
            crossing["synchronizer"] = register
            if qualifier:
                crossing["qualifier"] = qualifier
            if reason:
                crossing["reason"] = reason

    def fail(self, crossings, message):
        for crossing in crossings:
            crossing["kind"] = "unsynchronized"
            crossing["synchronizer"] = self.register_name(crossing["cell"])
            crossing["failure"] = message
        self.errors.append(message)

    def run(self):
        self.collect()
        self.classify()
        for row in self.waivers:
            if not row["used"]:
                self.warnings.append(f"waiver for {row['instance']} ({row['source']} to "
                                     f"{row['destination']}) matched nothing")


# Reports

def inventory(checker):
    rows = defaultdict(lambda: {"registers": set(), "bits": 0, "qualifiers": set(), "reasons": set()})
    for crossing in checker.crossings:
        name = crossing.get("bus") or crossing["synchronizer"]
        if crossing["kind"] in ("two-flop synchronizer", "reset synchronizer", "reset level synchronizer"):
            name = strip_index(name)
        key = (crossing["source"], crossing["destination"], crossing["kind"], collapse(name))
        row = rows[key]
        row["registers"].add(crossing["synchronizer"])
        row["bits"] += 1
        if crossing.get("qualifier"):
            row["qualifiers"].add(collapse(strip_index(crossing["qualifier"])))
        if crossing.get("reason"):
            row["reasons"].add(crossing["reason"])
    table = []
    for (source, destination, kind, name), row in sorted(rows.items()):
        instances = len({strip_index(r) for r in row["registers"]})
        note = ", ".join(sorted(row["qualifiers"])) or "; ".join(sorted(row["reasons"]))
        table.append({"source": source, "destination": destination, "kind": kind,
                      "instance": name, "count": instances, "bits": len(row["registers"]),
                      "note": note})
    return table


def reset_data_rows(checker):
    rows = defaultdict(int)
    for use in checker.reset_data:
        rows[(use["source"], use["destination"], collapse(strip_index(use["register"])), use["reason"])] += 1
    return sorted(rows.items())


OUTCOMES = {"forced": "forced to one constant", "frozen": "RAM port frozen",
            "synchronizer": "synchronizer", "unsynchronized": "fails"}


def cleared_rows(checker):
    """Loads of flops cleared from another domain, other than those cleared with them."""
    rows = defaultdict(lambda: {"registers": set(), "reads": set()})
    for use in checker.cleared_data:
        if use["outcome"] == "cleared with it":
            continue
        outcome = OUTCOMES.get(use["outcome"]) or f"listed: {use['reason']}"
        key = (", ".join(use["sources"]), use["destination"], collapse(strip_index(use["register"])), outcome)
        rows[key]["registers"].add(use["register"])
        rows[key]["reads"] |= {collapse(strip_index(name)) for name in use["cleared"]}
    return [(*key, len(row["registers"]), sorted(row["reads"])) for key, row in sorted(rows.items())]


def print_inventory(checker, table, stream):
    print(f"{'source':18} {'destination':18} {'kind':24} {'regs':>5}  instance", file=stream)
    for row in table:
        extra = f"  [{row['note']}]" if row["note"] else ""
        print(f"{row['source']:18} {row['destination']:18} {row['kind']:24} {row['bits']:>5}  "
              f"{row['instance']}{extra}", file=stream)
    for (source, destination), count in sorted(checker.synchronous.items()):
        print(f"{source:18} {destination:18} {'synchronous, timed':24} {count:>5}  (paths or gearing cells)",
              file=stream)
    for index, cell, pin in sorted(set(checker.clock_control), key=lambda item: (item[1], item[2])):
        print(f"{checker.origins[index]['domain']:18} {'clock control':18} {'clock control':24} "
              f"{'':>5}  {cell}.{pin} from {checker.origin_name(index)}", file=stream)
    for (source, destination, register, reason), count in reset_data_rows(checker):
        print(f"{source:18} {destination:18} {'reset read as data':24} {count:>5}  {register} "
              f"[listed: {reason}]", file=stream)
    for source, destination, register, outcome, count, _ in cleared_rows(checker):
        print(f"{source:18} {destination:18} {'cleared read as data':24} {count:>5}  {register} "
              f"[{outcome}]", file=stream)


def rst_cell(text):
    return text.replace("*", r"\*") if text else ""


def write_rst(path, checker, table, netlist_label):
    lines = [
        ".. Generated by tools/cdc/cdc_check.py. Do not edit, run the script again.",
        "",
        "Clock crossings as synthesized",
        "==============================",
        "",
        *textwrap.wrap(f"Every clock crossing found in the netlist {netlist_label} is listed "
                       "below. A row groups the destination registers of one kind between one "
                       "pair of domains, and ``[*]`` stands for every index of a generate loop. "
                       "The register count is the number of destination flip-flops, or RAMs, "
                       "that take data from the other domain.", 88),
        "",
        "The kinds are as follows.",
        "",
        "* A two-flop synchronizer is a first stage marked ``async_reg`` whose input comes",
        "  straight from one flip-flop of the other domain and whose output feeds only its",
        "  second stage.",
        "* A gray bus is a group of such synchronizers fed from one gray-coded register. The",
        "  skew across its bits must stay below one period of the faster of the two clocks, and",
        "  ``tools/cdc/gray_proof.py`` proves on the netlist that the register changes at most",
        "  one bit per clock.",
        "* A reset synchronizer is a chain of at least two stages whose asynchronous reset",
        "  comes from the other domain.",
        "* A reset level synchronizer is a two-flop synchronizer that samples the output of a",
        "  reset synchronizer as data. That output is asserted whenever the other domain asserts",
        "  the reset, so it is an asynchronous input of its own clock.",
        "* A reset synchronizer output of another clock domain may reach other flops of its",
        "  own clock only as their asynchronous reset, through a reset level synchronizer, or as",
        "  a term that forces them to one constant. The check evaluates the LUTs ahead of each",
        "  such flop with the output asserted, exhaustively up to 16 inputs and on 65,536 random",
        "  input values above. A flop without any reset may also hold its value. Any other use",
        "  fails unless it is listed, with its reason, in the table of reset outputs read as",
        "  data at the end.",
        "* A flop that such an output clears or presets asynchronously (the read side of a",
        "  dual-clock FIFO reset from its write side, for example) changes at any time against",
        "  its own clock when the other domain's reset asserts, and then holds its reset value",
        "  until the release, which is synchronous. The check follows these flops through their",
        "  resets and gives each the value that it holds. Outputs of one clock on one reset net",
        "  assert together and are taken as one group. Every load of the cleared flops in their",
        "  own clock must be cleared with them, be forced to one constant by the held values as",
        "  above (a flop without a reset may hold), be the first stage of a synchronizer, or, for",
        "  a RAM port, neither write nor read. A carry chain counts as a free input here. Any",
        "  other load fails unless it is listed with its reason, and the table of cleared flops",
        "  read as data at the end shows every load that is not cleared with them.",
        "* The check takes the flops of one group to change at one instant, so it does not see",
        "  the order in which a FIFO's valid and its read data change within a cycle, and it",
        "  checks two groups that assert from one reset apart. Resets from pins or PLL locks are",
        "  not followed, nor RAM ports that a reset synchronizer output reaches without a flop",
        "  between.",
        "* Held data, LUT RAM read and block RAM read registers take multi-bit data that the",
        "  other domain holds steady. They load it only under a condition derived from a",
        "  synchronizer of the same crossing, named in the last column, which the check finds",
        f"  at most {QUALIFIER_DEPTH} register stages back. Rows marked as listed come from the committed",
        "  table of held-data paths instead, with their reason.",
        "",
        ".. list-table:: Asynchronous crossings",
        "   :header-rows: 1",
        "   :widths: 14 14 16 40 6 10",
        "",
        "   * - From",
        "     - To",
        "     - Kind",
        "     - Destination register",
        "     - Registers",
        "     - Qualifier or reason",
    ]
    for row in table:
        lines += [
            f"   * - ``{row['source']}``",
            f"     - ``{row['destination']}``",
            f"     - {row['kind']}",
            f"     - ``{row['instance']}``",
            f"     - {row['bits']}",
            f"     - {rst_cell(row['note'])}",
        ]
    lines += ["", "Crossings between related clocks are timed by nextpnr like any other path. For",
              "``edge_clk`` and ``egress_clk`` the count is the number of gearing primitives.", "",
              ".. list-table:: Synchronous crossings",
              "   :header-rows: 1", "", "   * - From", "     - To", "     - Paths"]
    for (source, destination), count in sorted(checker.synchronous.items()):
        lines += [f"   * - ``{source}``", f"     - ``{destination}``", f"     - {count}"]
    controls = sorted({(cell, pin, checker.origins[index]["domain"], checker.origin_name(index))
                       for index, cell, pin in checker.clock_control})
    if controls:
        lines += ["", "The clock primitives also take control inputs from the logic. They are",
                  "asynchronous to the clocks that the primitives produce.", "",
                  ".. list-table:: Clock control inputs", "   :header-rows: 1", "",
                  "   * - Primitive input", "     - Driven from", "     - Domain"]
        for cell, pin, domain, name in controls:
            lines += [f"   * - ``{cell}.{pin}``", f"     - ``{name}``", f"     - ``{domain}``"]
    listed = reset_data_rows(checker)
    if listed:
        lines += ["", "Reset synchronizer outputs that reach other flops as data are listed here with",
                  "their reasons, from the committed table of the check.", "",
                  ".. list-table:: Reset outputs read as data", "   :header-rows: 1",
                  "   :widths: 14 14 32 6 34", "",
                  "   * - From", "     - To", "     - Register", "     - Registers", "     - Reason"]
        for (source, destination, register, reason), count in listed:
            lines += [f"   * - ``{source}``", f"     - ``{destination}``", f"     - ``{register}``",
                      f"     - {count}", f"     - {rst_cell(reason)}"]
    cleared = cleared_rows(checker)
    if cleared:
        lines += ["", "Flops that another domain's reset clears through a reset synchronizer are read by",
                  "the registers below, besides those cleared with them. The outcome says why the",
                  "asynchronous change is safe, with the reason from the committed table of the check",
                  "where it is listed.", "",
                  ".. list-table:: Cleared flops read as data", "   :header-rows: 1",
                  "   :widths: 12 12 26 6 22 22", "",
                  "   * - From", "     - To", "     - Register", "     - Registers", "     - Reads",
                  "     - Outcome"]
        for source, destination, register, outcome, count, reads in cleared:
            shown = ", ".join(f"``{name}``" for name in reads[:3]) + (", and more" if len(reads) > 3 else "")
            lines += [f"   * - ``{source}``", f"     - ``{destination}``", f"     - ``{register}``",
                      f"     - {count}", f"     - {rst_cell(shown)}", f"     - {rst_cell(outcome)}"]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def rst_rows(table):
    return [(f"``{row['source']}``", f"``{row['destination']}``", row["kind"], f"``{row['instance']}``",
             str(row["bits"]), rst_cell(row["note"])) for row in table]


def committed_rows(path):
    """Rows of the asynchronous crossing table of a committed generated list."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    try:
        start = lines.index(".. list-table:: Asynchronous crossings")
    except ValueError:
        raise CheckError(f"{path} has no table of asynchronous crossings")
    rows = []
    cells = []
    for number, line in enumerate(lines[start + 1:], start=start + 2):
        if line.startswith("   * - "):
            if cells:
                rows.append(cells)
            cells = [line[7:].rstrip()]
        elif line.startswith("     - ") or line == "     -":
            if not cells:
                raise CheckError(f"{path}:{number}: table cell outside a row")
            cells.append(line[7:].rstrip())
        elif line.strip() == "" and cells and len(cells) == 6:
            rows.append(cells)
            break
        elif line.strip() and not line.startswith("   :"):
            raise CheckError(f"{path}:{number}: line not understood in the crossing table")
    if any(len(row) != 6 for row in rows):
        raise CheckError(f"{path}: a crossing table row does not have six cells")
    if not rows or rows[0][0] != "From":
        raise CheckError(f"{path}: the crossing table has no header row")
    return [tuple(row) for row in rows[1:]]


def compare_rows(path, table, scope):
    """Differences between the found crossings and the committed list, within a scope."""
    def inside(row):
        return row[3].strip("`").startswith(scope)
    found = {row for row in rst_rows(table) if inside(row)}
    committed = {tuple(cell.rstrip() for cell in row) for row in committed_rows(path) if inside(row)}
    found = {tuple(cell.rstrip() for cell in row) for row in found}
    differences = []
    for row in sorted(committed - found):
        differences.append(f"{path} lists {row[2]} {row[3]} ({row[0]} to {row[1]}, {row[4]} "
                           f"registers), which the netlist does not have")
    for row in sorted(found - committed):
        differences.append(f"the netlist has {row[2]} {row[3]} ({row[0]} to {row[1]}, {row[4]} "
                           f"registers), which {path} does not list")
    return differences


def write_json(path, checker):
    records = []
    for crossing in checker.crossings:
        origin = checker.origins[crossing["origin"]]
        source_cell = origin["cell"] if origin["kind"] in ("seq", "reset", "lutram", "bram", "lock") else None
        records.append({
            "source": crossing["source"], "destination": crossing["destination"],
            "kind": crossing["kind"], "from_cell": source_cell, "from_pin": origin["pin"],
            "from_kind": origin["kind"], "from_name": checker.origin_name(crossing["origin"]),
            "to_cell": crossing["cell"], "to_pin": crossing["pin"],
            "register": crossing["synchronizer"], "bus": crossing.get("bus"),
            "qualifier": crossing.get("qualifier"), "failure": crossing.get("failure"),
        })
    clocks = {name: info for name, info in checker.clocks.items()}
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(json.dumps({"clocks": clocks, "crossings": records}, indent=1) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON of the whole chip")
    parser.add_argument("--top", help="top module (default: the one marked top)")
    parser.add_argument("--clocks", default=str(HERE / "clocks.csv"))
    parser.add_argument("--pins", default=str(HERE / "pins.csv"))
    parser.add_argument("--held", default=str(HERE / "held_data.csv"))
    parser.add_argument("--lpf", action="append", default=[],
                        help="check the clock table against FREQUENCY lines of this LPF")
    parser.add_argument("--rst", help="write the generated crossing table here")
    parser.add_argument("--json", help="write every crossing, bit by bit, for route_bounds.py")
    parser.add_argument("--label", help="netlist description printed in the generated table")
    parser.add_argument("--compare", help="fail unless the asynchronous crossings found are those "
                        "of this committed list (read before --rst writes)")
    parser.add_argument("--scope", default="", help="compare only destination registers whose "
                        "name starts with this")
    args = parser.parse_args(argv)

    try:
        clocks = read_clocks(args.clocks)
        pins = {row["pin"].strip(): row["domain"].strip()
                for row in read_csv(args.pins, ("pin", "domain", "reason"))}
        for pin, domain in pins.items():
            if domain != "async" and domain not in clocks:
                raise CheckError(f"{args.pins}: pin {pin} names unknown domain {domain}")
        waivers = read_waivers(args.held)
        for path in args.lpf:
            frequencies = read_lpf_frequencies(path)
            for domain, info in clocks.items():
                if info["net"] in frequencies and abs(frequencies[info["net"]] - info["mhz"]) > 1e-6:
                    raise CheckError(f"{domain}: clock table says {info['mhz']} MHz, "
                                     f"{path} says {frequencies[info['net']]} MHz")
        netlist = Netlist(args.netlist, args.top)
        checker = Checker(netlist, clocks, pins, waivers)
        checker.run()
    except CheckError as error:
        print(f"cdc_check: FAIL: {error}", file=sys.stderr)
        return 2
    except (KeyError, IndexError, TypeError, ValueError, AttributeError) as error:
        print(f"cdc_check: FAIL: netlist not understood ({type(error).__name__}: {error})",
              file=sys.stderr)
        return 2

    table = inventory(checker)
    print_inventory(checker, table, sys.stdout)
    differences = []
    if args.compare:
        try:
            differences = compare_rows(args.compare, table, args.scope)
        except CheckError as error:
            print(f"cdc_check: FAIL: {error}", file=sys.stderr)
            return 2
    if args.rst:
        write_rst(args.rst, checker, table, args.label or f"``{Path(args.netlist).name}``")
    if args.json:
        write_json(args.json, checker)

    counts = defaultdict(int)
    for crossing in checker.crossings:
        counts[crossing["kind"]] += 1
    print("cdc_check: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
          + f", synchronous paths {sum(checker.synchronous.values())}")
    for warning in checker.warnings:
        print(f"cdc_check: warning: {warning}")
    problems = sorted(set(checker.errors)) + differences
    if problems:
        for message in problems:
            print(f"cdc_check: FAIL: {message}")
        print(f"cdc_check: FAIL: {len(problems)} problems")
        return 1
    print("cdc_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
