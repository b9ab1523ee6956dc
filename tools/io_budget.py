#!/usr/bin/env python3
"""Routed clock arrival, clock to pad and pad to register of every pin, by interface."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "cdc"))
from route_bounds import (DEFAULT_TIMING, BoundError, load_json, split_pin,  # noqa: E402
                          triple, unescape, write_sdf)

# Interfaces by port name. A port that matches none of them fails the run.
INTERFACES = [
    ("RGMII0 receive", r"rgmii0_(rxc|rxd\[\d+\]|rx_ctl)", "rgmii0_rxc"),
    ("RGMII1 receive", r"rgmii1_(rxc|rxd\[\d+\]|rx_ctl)", "rgmii1_rxc"),
    ("RGMII0 transmit", r"rgmii0_(txc|txd\[\d+\]|tx_ctl)", "rgmii0_txc"),
    ("RGMII1 transmit", r"rgmii1_(txc|txd\[\d+\]|tx_ctl)", "rgmii1_txc"),
    ("SDRAM A", r"sdram_a_\w+(\[\d+\])?", "sdram_a_clk"),
    ("SDRAM B", r"sdram_b_\w+(\[\d+\])?", "sdram_b_clk"),
    ("egress link", r"egress_(data\[\d+\]|clk)", "egress_clk"),
    ("credit link", r"credit_(data\[\d+\]|clk)", "credit_clk"),
    ("SPI", r"spi_(sck|cs_n|mosi|miso)", None),
    ("configuration flash", r"flash_(cs_n|mosi|miso|wp_n|hold_n)", None),
    ("MDIO", r"mdc|mdio|phy_rst_n", None),
    ("board", r"clk_125|rst_n|irq_n|led\[\d+\]", None),
]

# RGMII receive window, assumed figures in ns. The tree delay runs from the global buffer to the
# IDDRX1F and the tap is one step of the IOLOGIC input delay. Neither is in the timing database.
# The tap is not calibrated, so the margins are also taken at 20 % either side of it.
RECEIVE = ("RGMII0 receive", "RGMII1 receive")
PHY_VALID = 1.2
BOARD_SKEW = 0.1
CLOCK_TREE = (0.5, 1.5)
DELAY_TAP = 0.025
TAP_RANGE = (0.020, 0.030)
TRIM_TAPS = 128

CLOCK_BUFFERS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKSYNCB": "ECLKI", "CLKDIVF": "CLKI"}
CONSTANTS = ("$PACKER_GND", "$PACKER_VCC")
IO_MODES = ("OREG", "TSREG", "ODDRX1F", "ODDRX2F", "IREG", "IDDRX1F")

# SDRAM figures, assumed for the part and the board, in ns. Every pin must keep MARGIN beyond
# the part's setup and hold after the board skew is charged.
SDRAM_SETUP = 1.5
SDRAM_HOLD = 0.8
SDRAM_BOARD_SKEW = 0.1
SDRAM_MARGIN = 0.5
SDRAM_PERIOD = 8.0
SDRAM_T_AC = 5.5
SDRAM_T_OH = 2.0
SDRAM_BOARD_TRACE = 0.5
SDRAM_CAPTURE_EDGE = 32.0

# Configuration flash, in ns. The clock is sys_clk / 4 and leaves through USRMCLK, whose delay
# from its input to the clock pin is in no database, so it is assumed with the part and the
# board. Times count from the sys_clk edge that launches a falling flash clock edge: MOSI and
# chip select change at that edge, the rising edge follows two cycles later, chip select rises
# three cycles after the last rising edge, and MISO is captured three cycles after the edge.
FLASH = "configuration flash"
FLASH_CLOCK_CELL = "USRMCLK"
FLASH_USRMCLK = (0.5, 4.0)
FLASH_TRACE = 0.5
FLASH_SKEW = 0.1
FLASH_T_V = 8.0
FLASH_T_HO = 0.0
FLASH_T_SU = 3.0
FLASH_T_H = 3.0
FLASH_T_CSS = 5.0
FLASH_T_CSH = 5.0
FLASH_RISE = 16.0
FLASH_SELECT_HOLD = 24.0
FLASH_CAPTURE = 24.0
FLASH_PERIOD = 32.0
FLASH_MARGIN = 0.5


class Sdf:
    """Interconnect, cell arcs and setup/hold checks of one routed design, in ns as (min, max)."""

    def __init__(self, path):
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise BoundError(f"cannot read SDF {path}: {error}")
        if not lines or not lines[0].startswith("(DELAYFILE"):
            raise BoundError(f"{path} is not an SDF file")
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.arcs = {}
        self.cell_arcs = defaultdict(list)
        self.checks = {}
        self.types = {}
        two_values = r"\s+(\([^)]*\))\s+(\([^)]*\))\)\s*$"
        interconnect = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)" + two_values)
        iopath = re.compile(r"^\s*\(IOPATH\s+(\S+)\s+(\S+)" + two_values)
        setuphold = re.compile(r"^\s*\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\(posedge\s+(\S+)\)"
                               + two_values)
        instance = celltype = None
        for number, line in enumerate(lines, start=1):
            stripped = line.strip()
            if stripped.startswith("(INTERCONNECT"):
                match = interconnect.match(line)
                if not match:
                    raise BoundError(f"{path}:{number}: interconnect line not understood")
                driver, sink = split_pin(match.group(1)), split_pin(match.group(2))
                delay = widest(triple(match.group(3)), triple(match.group(4)))
                self.drivers[sink].append((driver, delay))
                self.sinks[driver].append((sink, delay))
            elif stripped.startswith("(CELLTYPE"):
                celltype = stripped.split('"')[1]
            elif stripped.startswith("(INSTANCE"):
                instance = unescape(stripped[len("(INSTANCE"):].rstrip(")").strip())
                self.types[instance] = celltype
            elif stripped.startswith("(IOPATH"):
                match = iopath.match(line)
                if not match or instance is None:
                    raise BoundError(f"{path}:{number}: cell arc not understood")
                source = match.group(1).strip("()").split()[-1]
                arc = widest(triple(match.group(3)), triple(match.group(4)))
                self.arcs[(instance, source, match.group(2))] = arc
                self.cell_arcs[instance].append((source, match.group(2), arc))
            elif stripped.startswith("(SETUPHOLD"):
                match = setuphold.match(line)
                if not match or instance is None:
                    raise BoundError(f"{path}:{number}: setup and hold check not understood")
                setup, hold = triple(match.group(3))[1], triple(match.group(4))[1]
                key = (instance, match.group(1))
                old = self.checks.get(key, (0.0, 0.0))
                self.checks[key] = (max(old[0], setup), max(old[1], hold))
        if not self.drivers or not self.arcs:
            raise BoundError(f"SDF {path} holds no interconnect or no cell arcs")

    def driver(self, cell, pin):
        found = self.drivers.get((cell, pin), [])
        return found[0] if found else (None, None)


def widest(first, second):
    return min(first[0], second[0]), max(first[1], second[1])


def add(*spans):
    return sum(s[0] for s in spans), sum(s[1] for s in spans)


class Database:
    """Pad buffers and I/O register modes, which nextpnr leaves out of the SDF."""

    def __init__(self, path):
        self.cells = load_json(path, "timing database")

    def entries(self, key):
        if key not in self.cells:
            raise BoundError(f"timing database has no {key}")
        return self.cells[key]

    def arc(self, key, source, target):
        for entry in self.entries(key):
            if entry.get("type") == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == target:
                values = entry["rising"] + entry["falling"]
                return min(values) / 1000.0, max(values) / 1000.0
        raise BoundError(f"timing database has no {source} to {target} arc for {key}")

    def setup_hold(self, key, pin):
        for entry in self.entries(key):
            if entry.get("type") == "SetupHold" and entry.get("pin") == pin:
                return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
        raise BoundError(f"timing database has no setup and hold for {key} pin {pin}")

    def pad(self, io_type, source, target):
        return self.arc(f"PIO:IOTYPE={io_type}", source, target)


def read_delays(path):
    """DELAY.DEL_VALUE of every IOLOGIC of a routed design, by cell name."""
    design = load_json(path, "routed design")
    delays = {}
    for module in design.get("modules", {}).values():
        for name, cell in module.get("cells", {}).items():
            if cell.get("type") not in ("IOLOGIC", "SIOLOGIC"):
                continue
            value = str(cell.get("parameters", {}).get("DELAY.DEL_VALUE", "0")).strip()
            if len(value) > 3 and set(value) <= {"0", "1"}:
                taps = int(value, 2)
            elif value.isdigit():
                taps = int(value)
            else:
                raise BoundError(f"{name}: DELAY.DEL_VALUE '{value}' not understood")
            delays[name] = taps
    if not delays:
        raise BoundError(f"routed design {path} holds no IOLOGIC")
    return delays


def read_lpf(paths):
    sites, types = {}, {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise BoundError(f"cannot read constraints {path}: {error}")
        for match in re.finditer(r'^\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', text, re.M):
            sites[match.group(1)] = match.group(2)
        for match in re.finditer(r'^\s*IOBUF\s+PORT\s+"([^"]+)"([^;]*);', text, re.M):
            io_type = re.search(r"IO_TYPE=(\w+)", match.group(2))
            if io_type:
                types[match.group(1)] = io_type.group(1)
    if not sites:
        raise BoundError("the constraints locate no pin")
    missing = sorted(set(sites) - set(types))
    if missing:
        raise BoundError(f"pins without an IO_TYPE: {', '.join(missing[:5])}")
    return sites, types


class Tracer:
    def __init__(self, sdf, database, types):
        self.sdf = sdf
        self.database = database
        self.types = types
        self.clock_memo = {}

    # Clock networks
    def clock(self, cell, pin):
        """(clock name, source, arrival) at a register's clock pin, traced to a PLL or a pad."""
        key = (cell, pin)
        if key in self.clock_memo:
            return self.clock_memo[key]
        name = None
        arrival = (0.0, 0.0)
        for _ in range(16):
            (driver, driver_pin), wire = self.sdf.driver(cell, pin)
            if driver is None:
                raise BoundError(f"clock pin {cell}.{pin} has no driver in the SDF")
            arrival = add(arrival, wire)
            kind = self.sdf.types.get(driver)
            if kind in CLOCK_BUFFERS:
                if name is None:
                    name = clock_name(driver)
                source_pin = CLOCK_BUFFERS[kind]
                arrival = add(arrival, self.sdf.arcs.get((driver, source_pin, driver_pin), (0.0, 0.0)))
                cell, pin = driver, source_pin
            elif kind == "EHXPLLL":
                result = (name or driver_pin, f"{driver.split('.')[-1]}.{driver_pin}", arrival)
                break
            elif kind == "TRELLIS_IO":
                port = driver.split("$")[0]
                if port not in self.types:
                    raise BoundError(f"clock pad {port} has no IO_TYPE in the constraints")
                arrival = add(arrival, self.database.pad(self.types[port], "PAD", "PADDI"))
                result = (name or port, f"{port} pad", arrival)
                break
            else:
                raise BoundError(f"clock of {key[0]}.{key[1]} comes from {driver} ({kind}), "
                                 "neither a PLL nor a pad")
        else:
            raise BoundError(f"clock of {key[0]}.{key[1]} passes more than 16 buffers")
        self.clock_memo[key] = result
        return result

    # Launch side
    def launch(self, cell, pin, depth=0):
        """Flops that reach an input pin, each as (flop, clock, clock arrival, pad-ward delay)."""
        if depth > 20:
            raise BoundError(f"path into {cell}.{pin} passes more than 20 cells")
        found = []
        for (driver, driver_pin), wire in self.sdf.drivers.get((cell, pin), []):
            kind = self.sdf.types.get(driver)
            if driver in CONSTANTS:
                found.append((driver, None, None, None))
            elif kind == "TRELLIS_FF":
                clock = self.clock(driver, "CLK")
                arc = self.sdf.arcs.get((driver, "CLK", driver_pin))
                if arc is None:
                    raise BoundError(f"no clock to output arc for {driver}.{driver_pin}")
                found.append((driver, clock, arc, wire))
            elif kind == "TRELLIS_COMB":
                for source, target, arc in self.sdf.cell_arcs[driver]:
                    if target != driver_pin:
                        continue
                    for flop, clock, launch, path in self.launch(driver, source, depth + 1):
                        if clock is None:
                            continue
                        found.append((flop, clock, launch, add(path, arc, wire)))
            else:
                raise BoundError(f"{cell}.{pin} is driven by {driver} ({kind}), not a flop or a LUT")
        return found

    # Capture side
    def capture(self, cell, pin, depth=0):
        """Registers reached from an output pin, each as (cell, pin, delay)."""
        if depth > 20:
            raise BoundError(f"path from {cell}.{pin} passes more than 20 cells")
        found = []
        for (sink, sink_pin), wire in self.sdf.sinks.get((cell, pin), []):
            kind = self.sdf.types.get(sink)
            if kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL"):
                found.append((sink, sink_pin, wire))
            elif kind == "TRELLIS_COMB":
                for source, target, arc in self.sdf.cell_arcs[sink]:
                    if source != sink_pin:
                        continue
                    for reached, reached_pin, path in self.capture(sink, target, depth + 1):
                        found.append((reached, reached_pin, add(wire, arc, path)))
            else:
                raise BoundError(f"{cell}.{pin} drives {sink} ({kind}), not a register or a LUT")
        return found


def clock_name(buffer):
    name = buffer.replace("$gbuf$", "").replace("$TRELLIS_IO_IN", "")
    name = re.sub(r"\$eclk\w*\$buffer$", "", name)
    return name.split(".")[-1]


def iologic_modes(sdf, cell):
    """Output, enable and input register modes of an IOLOGIC, from the pins the router connected."""
    inputs = {pin for pin in ("ECLK", "TXDATA1") if sdf.drivers.get((cell, pin))}
    outputs = {pin for pin in ("IOLDO", "IOLTO", "RXDATA0", "RXDATA1", "INFF") if sdf.sinks.get((cell, pin))}
    output = enable = capture = None
    if "IOLDO" in outputs:
        if "ECLK" in inputs:
            output = "ODDRX2F"
        else:
            output = "ODDRX1F" if "TXDATA1" in inputs else "OREG"
    if "IOLTO" in outputs:
        enable = "TSREG"
    if "RXDATA0" in outputs or "RXDATA1" in outputs:
        capture = "IDDRX1F"
    elif "INFF" in outputs:
        capture = "IREG"
    return output, enable, capture


def short(cell):
    return cell.replace("u_shell.", "")


def trace_pin(port, io_type, sdf, database, tracer, delays, pads=None):
    """Rows of one pin. Each row is one path through the pad."""
    # nextpnr names the pads it inserts after the port. A pad instantiated in the RTL keeps its
    # own name, which only the routed netlist ties to the port.
    pad = (pads or {}).get(port, f"{port}$tr_io")
    if sdf.types.get(pad) != "TRELLIS_IO":
        raise BoundError(f"pin {port} of the constraints is not in the routed design")
    iologic = f"{pad}$IOL"
    output, enable, capture = iologic_modes(sdf, iologic) if iologic in sdf.types else (None, None, None)
    rows = []

    # Output through the I/O register
    if sdf.driver(pad, "IOLDO")[0] is not None:
        if output not in ("OREG", "ODDRX1F", "ODDRX2F"):
            raise BoundError(f"pin {port}: output I/O register in an unknown mode")
        clock_pin = "ECLK" if output == "ODDRX2F" else "CLK"
        name, source, arrival = tracer.clock(iologic, clock_pin)
        _, wire = sdf.driver(pad, "IOLDO")
        register = database.arc(f"IOLOGIC:MODE={output}", clock_pin, "IOLDO")
        rows.append({"direction": "out", "register": output, "clock": name, "source": source,
                     "arrival": arrival,
                     "path": add(register, wire, database.pad(io_type, "PADDO", "PAD"))})

    # Enable through the tristate register
    if sdf.driver(pad, "IOLTO")[0] is not None:
        if enable != "TSREG":
            raise BoundError(f"pin {port}: tristate I/O register in an unknown mode")
        name, source, arrival = tracer.clock(iologic, "CLK")
        _, wire = sdf.driver(pad, "IOLTO")
        register = database.arc("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
        rows.append({"direction": "enable", "register": "TSREG", "clock": name, "source": source,
                     "arrival": arrival,
                     "path": add(register, wire, database.pad(io_type, "PADDT", "PAD"))})

    # Output and enable from the fabric
    for pin, pad_arc, direction in (("I", "PADDO", "out"), ("T", "PADDT", "enable")):
        if sdf.driver(pad, pin)[0] is None:
            continue
        launches = tracer.launch(pad, pin)
        if not launches:
            raise BoundError(f"pin {port}: no flop or constant drives its {pin} input")
        if all(clock is None for _, clock, _, _ in launches):
            rows.append({"direction": "constant", "register": launches[0][0].strip("$"), "clock": None,
                         "source": None, "arrival": None, "path": None})
            continue
        for flop, clock, launch, wire in launches:
            if clock is None:
                continue
            name, source, arrival = clock
            rows.append({"direction": direction, "register": short(flop), "clock": name, "source": source,
                         "arrival": arrival, "path": add(launch, wire, database.pad(io_type, pad_arc, "PAD"))})

    # Input
    reached = tracer.capture(pad, "O")
    if sdf.sinks.get((pad, "O")) and not reached:
        raise BoundError(f"pin {port}: its input reaches no register")
    buffer = database.pad(io_type, "PAD", "PADDI") if reached else None
    for cell, pin, wire in reached:
        kind = sdf.types[cell]
        if kind in ("DCCA", "EHXPLLL"):
            rows.append({"direction": "clock in", "register": clock_name(cell) if kind == "DCCA" else
                         f"{cell.split('.')[-1]}.{pin}", "clock": None, "source": None, "arrival": None,
                         "path": add(buffer, wire)})
            continue
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if pin != "PADDI":
                raise BoundError(f"pin {port} enters {cell} at {pin}")
            if capture not in ("IREG", "IDDRX1F"):
                raise BoundError(f"pin {port}: input I/O register in an unknown mode")
            if delays is None:
                raise BoundError(f"pin {port}: give --routed for the input delay of its {capture}")
            if cell not in delays:
                raise BoundError(f"pin {port}: {cell} is not in the routed design")
            name, source, arrival = tracer.clock(cell, "CLK")
            setup, hold = database.setup_hold(f"IOLOGIC:MODE={capture}", "DI")
            register = capture
            taps = delays[cell]
            wire = add(wire, (taps * DELAY_TAP, taps * DELAY_TAP))
        else:
            name, source, arrival = tracer.clock(cell, "CLK")
            setup, hold = sdf.checks.get((cell, pin), (0.0, 0.0))
            register = short(cell)
        rows.append({"direction": "in", "register": register, "clock": name, "source": source,
                     "arrival": arrival, "path": add(buffer, wire), "setup": setup, "hold": hold})
        if kind in ("IOLOGIC", "SIOLOGIC"):
            rows[-1]["taps"] = taps

    if not rows:
        raise BoundError(f"pin {port} has no input or output path in the routed design")
    return rows


def pad_names(path):
    """Pad instance of every port bit, from a routed netlist."""
    netlist = load_json(path, "routed design")
    tops = [m for m in netlist.get("modules", {}).values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise BoundError(f"{path} has no single top module")
    pads = {}
    for name, cell in tops[0]["cells"].items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                pads[bit] = name
    names = {}
    for port, info in tops[0]["ports"].items():
        for index, bit in enumerate(info["bits"]):
            label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
            if bit in pads:
                names[label] = pads[bit]
    return names


def interface_of(port):
    for name, pattern, clock_port in INTERFACES:
        if re.fullmatch(pattern, port):
            return name, clock_port
    raise BoundError(f"pin {port} belongs to no interface")


def port_key(port):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", port)
    return match.group(1), int(match.group(2) or -1)


def evaluate(sites, types, sdf, database, delays=None, pads=None):
    tracer = Tracer(sdf, database, types)
    report = {}
    problems = []
    for port in sorted(sites, key=port_key):
        try:
            name, clock_port = interface_of(port)
            rows = trace_pin(port, types[port], sdf, database, tracer, delays, pads)
        except BoundError as error:
            problems.append(str(error))
            continue
        entry = report.setdefault(name, {"clock_port": clock_port, "pins": []})
        for row in rows:
            if port == clock_port and row["direction"] == "out":
                row["direction"] = "clock out"
            row.update({"pin": port, "site": sites[port], "io_type": types[port]})
            entry["pins"].append(row)
    for name, entry in report.items():
        entry["summary"] = summarize(entry)
    if FLASH in report:
        try:
            report[FLASH]["clock"] = flash_clock(sdf, tracer)
        except BoundError as error:
            problems.append(f"{FLASH}: {error}")
    receivers = [name for name in RECEIVE if name in report]
    if not receivers:
        problems.append("no RGMII receive interface in the constraints")
    for name in receivers:
        report[name]["margins"] = receive_margins(report[name])
        report[name]["trimmed"] = trimmed_range(report[name])
        for trim in report[name]["trimmed"]:
            if not trim["contiguous"]:
                problems.append(f"{name}: with {trim['tap'] * 1000:.0f} ps a tap the windows of adjacent "
                                f"settings leave a gap at {trim['gap']:.3f} ns of clock tree delay")
            if trim["low"] > CLOCK_TREE[0] or trim["high"] < CLOCK_TREE[1]:
                problems.append(f"{name}: with {trim['tap'] * 1000:.0f} ps a tap the trimmed delay covers a "
                                f"clock tree delay of {trim['low']:.3f} to {trim['high']:.3f} ns only")
        if not report[name]["margins"]:
            problems.append(f"{name}: no IDDRX1F input traced, so its margins are unknown")
        for margin in report[name]["margins"]:
            if margin["setup"] < 0 or margin["hold"] < 0:
                problems.append(f"{name}: with a clock tree delay of {margin['tree']:.2f} ns and "
                                f"{margin['tap'] * 1000:.0f} ps a tap the setup margin is {margin['setup']:.3f} ns "
                                f"and the hold margin {margin['hold']:.3f} ns")
    return report, problems


def receive_margins(entry):
    """Setup and hold margins of the IDDRX1F captures at each end of the clock tree and tap ranges.

    The tree delays the clock and not the data, so it adds to the setup margin and takes from
    the hold margin. Each row's total holds the input delay at the nominal tap."""
    rows = [row for row in entry["pins"] if row["direction"] == "in" and row["register"] == "IDDRX1F"]
    margins = []
    if not rows:
        return margins
    for tree in CLOCK_TREE:
        for tap in TAP_RANGE:
            setup = min((PHY_VALID - BOARD_SKEW - (row["total"][1] + row["taps"] * (tap - DELAY_TAP) - tree)
                         - row["setup"], row["pin"]) for row in rows)
            hold = min((PHY_VALID - BOARD_SKEW + (row["total"][0] + row["taps"] * (tap - DELAY_TAP) - tree)
                        - row["hold"], row["pin"]) for row in rows)
            margins.append({"tree": tree, "tap": tap, "setup": setup[0], "setup_pin": setup[1],
                            "hold": hold[0], "hold_pin": hold[1], "taps": sorted({row["taps"] for row in rows})})
    return margins


def trimmed_range(entry):
    """Clock tree delays that some setting of the trimmed input delay captures, for each tap size.

    A setting of n taps moves every data pin by n taps less the routed reset value. The capture
    holds for a tree delay T from the worst pin's setup bound to the worst pin's hold bound, and
    the range covered is the union of those windows over every setting."""
    rows = [row for row in entry["pins"] if row["direction"] == "in" and row["register"] == "IDDRX1F"]
    ranges = []
    if not rows:
        return ranges
    for tap in (TAP_RANGE[0], DELAY_TAP, TAP_RANGE[1]):
        def window(taps):
            low = max(row["total"][1] + taps * tap - row["taps"] * DELAY_TAP + row["setup"]
                      - (PHY_VALID - BOARD_SKEW) for row in rows)
            high = min(PHY_VALID - BOARD_SKEW + row["total"][0] + taps * tap - row["taps"] * DELAY_TAP
                       - row["hold"] for row in rows)
            return low, high

        windows = [window(taps) for taps in range(TRIM_TAPS)]
        gaps = [windows[n + 1][0] for n in range(TRIM_TAPS - 1) if windows[n + 1][0] > windows[n][1]]
        reset = sorted({row["taps"] for row in rows})
        ranges.append({"tap": tap, "low": max(windows[0][0], 0.0), "high": windows[-1][1],
                       "width": windows[0][1] - windows[0][0], "contiguous": not gaps,
                       "gap": gaps[0] if gaps else None, "reset_taps": reset,
                       "reset_low": max(window(reset[0])[0], 0.0) if len(reset) == 1 else None,
                       "reset_high": window(reset[0])[1] if len(reset) == 1 else None})
    return ranges


def summarize(entry):
    """Skew of each direction and clock, over the pins of one interface."""
    groups = defaultdict(list)
    for row in entry["pins"]:
        if row["path"] is None:
            continue
        if row["direction"] in ("out", "enable", "clock out"):
            total = add(row["arrival"], row["path"])
        elif row["direction"] == "in":
            total = (row["path"][0] - row["arrival"][1], row["path"][1] - row["arrival"][0])
        else:
            total = row["path"]
        row["total"] = total
        if row["direction"] == "clock in":
            via = "clock buffer"
        else:
            via = "I/O register" if row["register"] in IO_MODES else "fabric flop"
        groups[(row["direction"], row["clock"], via)].append((row["pin"], total))
    forwarded = [t for (direction, _, _), items in groups.items() if direction == "clock out" for _, t in items]
    summary = []
    for (direction, clock, via), items in sorted(groups.items(), key=lambda g: (g[0][0], g[0][1] or "", g[0][2])):
        earliest = min(t[0] for _, t in items)
        latest = max(t[1] for _, t in items)
        relative = None
        if forwarded and direction in ("out", "enable"):
            relative = (earliest - max(t[1] for t in forwarded), latest - min(t[0] for t in forwarded))
        summary.append({"direction": direction, "clock": clock, "via": via, "pins": len(items),
                        "earliest": earliest, "latest": latest, "skew": latest - earliest,
                        "relative": relative,
                        "first": min(items, key=lambda i: i[1][0])[0],
                        "last": max(items, key=lambda i: i[1][1])[0]})
    return summary


def flash_clock(sdf, tracer):
    """The flash clock at its pin, from the flop that drives USRMCLK, with the assumed USRMCLK delay."""
    cells = [name for name, kind in sdf.types.items() if kind == FLASH_CLOCK_CELL]
    if len(cells) != 1:
        raise BoundError(f"expected one {FLASH_CLOCK_CELL} in the routed design, found {len(cells)}")
    launches = [launch for launch in tracer.launch(cells[0], "PADDO") if launch[1] is not None]
    if not launches:
        raise BoundError(f"no flop drives {cells[0]}.PADDO")
    earliest = latest = None
    for flop, (name, source, arrival), arc, wire in launches:
        total = add(arrival, arc, wire, FLASH_USRMCLK)
        earliest = total[0] if earliest is None else min(earliest, total[0])
        latest = total[1] if latest is None else max(latest, total[1])
    flop, (name, source, arrival), arc, wire = launches[0]
    return {"cell": cells[0], "register": short(flop), "clock": name, "source": source, "arrival": arrival,
            "route": add(arc, wire), "usrmclk": FLASH_USRMCLK, "total": (earliest, latest)}


def flash_check(report, margin):
    """Setup and hold of MOSI and chip select at the part, and of MISO at its capture register."""
    if FLASH not in report:
        return []
    entry = report[FLASH]
    if "clock" not in entry:
        return [f"{FLASH}: the flash clock was not traced, so no margin is known"]
    clock = entry["clock"]["total"]
    problems = []
    entry["flash"] = []
    seen = set()
    for row in entry["pins"]:
        if row["path"] is None:
            continue
        total = row["total"]
        if row["pin"] == "flash_mosi" and row["direction"] == "out":
            setup = FLASH_RISE + clock[0] - total[1] - FLASH_SKEW - FLASH_T_SU
            hold = FLASH_RISE + total[0] - clock[1] - FLASH_SKEW - FLASH_T_H
        elif row["pin"] == "flash_cs_n" and row["direction"] == "out":
            setup = FLASH_RISE + clock[0] - total[1] - FLASH_SKEW - FLASH_T_CSS
            hold = FLASH_SELECT_HOLD + total[0] - clock[1] - FLASH_SKEW - FLASH_T_CSH
        elif row["pin"] == "flash_miso" and row["direction"] == "in":
            setup = FLASH_CAPTURE - (clock[1] + 2 * FLASH_TRACE + FLASH_T_V) - total[1] - row["setup"]
            hold = FLASH_PERIOD + clock[0] + 2 * FLASH_TRACE + FLASH_T_HO + total[0] - FLASH_CAPTURE - row["hold"]
        else:
            continue
        seen.add(row["pin"])
        verdict = "met" if setup >= margin and hold >= margin else "MISSED"
        if verdict != "met":
            problems.append(f"{row['pin']} {row['direction']}: setup margin {setup:.3f}, "
                            f"hold margin {hold:.3f}, {margin:.3f} ns needed")
        entry["flash"].append({"pin": row["pin"], "direction": row["direction"], "register": row["register"],
                               "setup": setup, "hold": hold, "verdict": verdict})
    for pin in ("flash_cs_n", "flash_mosi", "flash_miso"):
        if pin not in seen:
            problems.append(f"{FLASH}: {pin} has no timed path, so its margin is unknown")
    return problems


def sdram_check(report, margin):
    """Setup and hold of every SDRAM pin, writes at the chip and reads at the capture register."""
    problems = []
    for name, entry in report.items():
        if not name.startswith("SDRAM"):
            continue
        clock = [row["total"] for row in entry["pins"] if row["direction"] == "clock out"]
        if not clock:
            problems.append(f"{name}: no forwarded clock")
            continue
        clock = (min(t[0] for t in clock), max(t[1] for t in clock))
        entry["sdram"] = []
        for row in entry["pins"]:
            if row["path"] is None or row["direction"] not in ("out", "enable", "in"):
                continue
            total = row["total"]
            if row["direction"] == "in":
                trip = (clock[0] + 2 * SDRAM_BOARD_TRACE + total[0], clock[1] + 2 * SDRAM_BOARD_TRACE + total[1])
                valid_from = 2.5 * SDRAM_PERIOD + SDRAM_T_AC + trip[1]
                valid_to = 3.5 * SDRAM_PERIOD + SDRAM_T_OH + trip[0]
                setup = SDRAM_CAPTURE_EDGE - valid_from - row["setup"]
                hold = valid_to - SDRAM_CAPTURE_EDGE - row["hold"]
                need = (margin, margin)
            else:
                setup = SDRAM_PERIOD / 2 + clock[0] - total[1] - SDRAM_BOARD_SKEW - SDRAM_SETUP
                hold = SDRAM_PERIOD / 2 + total[0] - clock[1] - SDRAM_BOARD_SKEW - SDRAM_HOLD
                need = (margin, margin)
            verdict = "met" if setup >= need[0] and hold >= need[1] else "MISSED"
            if verdict != "met":
                problems.append(f"{row['pin']} {row['direction']}: setup margin {setup:.3f}, "
                                f"hold margin {hold:.3f}, {margin:.3f} ns needed")
            entry["sdram"].append({"pin": row["pin"], "direction": row["direction"],
                                   "register": row["register"], "setup": setup, "hold": hold,
                                   "verdict": verdict})
    return problems


def span(value):
    return "" if value is None else f"{value[0]:.3f} to {value[1]:.3f}"


def markdown(report, label):
    lines = [f"# I/O timing {label}", "",
             "Delays in ns as earliest to latest. Clock arrival runs from the PLL output or the clock "
             "pad to the register. Out is clock to pad, in is pad to register, and the total of an "
             "input is its pad to register delay less the clock arrival.", "",
             "| Interface | Direction | Clock | Register | Pins | Total | Skew | Against the forwarded clock | "
             "Earliest pin | Latest pin |",
             "|---|---|---|---|---|---|---|---|---|---|"]
    for name, entry in report.items():
        for row in entry["summary"]:
            lines.append(f"| {name} | {row['direction']} | {row['clock'] or ''} | {row['via']} | {row['pins']} | "
                         f"{row['earliest']:.3f} to {row['latest']:.3f} | {row['skew']:.3f} | "
                         f"{span(row['relative'])} | {row['first']} | {row['last']} |")
    lines += ["", "## RGMII receive margins", "",
              f"PHY data valid {PHY_VALID} ns each side of rxc, board skew {BOARD_SKEW} ns, "
              f"{DELAY_TAP * 1000:.0f} ps a delay tap in the totals above (all assumed).", "",
              "| Interface | Delay taps | Tap, ps | Clock tree | Setup margin | Worst pin | Hold margin | Worst pin |",
              "|---|---|---|---|---|---|---|---|"]
    for name in RECEIVE:
        for margin in report.get(name, {}).get("margins", []):
            lines.append(f"| {name} | {', '.join(str(t) for t in margin['taps'])} | {margin['tap'] * 1000:.0f} | "
                         f"{margin['tree']:.2f} | {margin['setup']:.3f} | {margin['setup_pin']} | "
                         f"{margin['hold']:.3f} | {margin['hold_pin']} |")
    lines += ["", "## RGMII receive, trimmed delay", "",
              f"Clock tree delay that some setting of 0 to {TRIM_TAPS - 1} taps captures, from the routed "
              "pin delays and the assumed figures above, and the part of it that the reset value captures.", "",
              "| Interface | Tap, ps | Window of one setting | Covered by 0 to 127 taps | Reset value | "
              "Covered by the reset value |",
              "|---|---|---|---|---|---|"]
    for name in RECEIVE:
        for trim in report.get(name, {}).get("trimmed", []):
            reset = (f"{trim['reset_low']:.3f} to {trim['reset_high']:.3f}" if trim["reset_low"] is not None
                     else "pins differ")
            lines.append(f"| {name} | {trim['tap'] * 1000:.0f} | {trim['width']:.3f} | "
                         f"{trim['low']:.3f} to {trim['high']:.3f} | "
                         f"{', '.join(str(t) for t in trim['reset_taps'])} | {reset} |")
    for name, entry in report.items():
        lines += ["", f"## {name}", "",
                  "| Pin | Site | Standard | Direction | Register | Clock | Clock arrival | Out or in | "
                  "Total | Setup, hold |",
                  "|---|---|---|---|---|---|---|---|---|---|"]
        for row in entry["pins"]:
            checks = f"{row['setup']:.3f}, {row['hold']:.3f}" if "setup" in row else ""
            lines.append(f"| {row['pin']} | {row['site']} | {row['io_type']} | {row['direction']} | "
                         f"{row['register']} | {row['clock'] or ''} | {span(row['arrival'])} | "
                         f"{span(row['path'])} | {span(row.get('total'))} | {checks} |")
        if "clock" in entry:
            clock = entry["clock"]
            lines += ["", f"Flash clock through {clock['cell']} from {clock['register']} ({clock['clock']}): "
                      f"clock arrival {span(clock['arrival'])}, clock to {FLASH_CLOCK_CELL} input "
                      f"{span(clock['route'])}, {FLASH_CLOCK_CELL} to the pin {span(clock['usrmclk'])} (assumed), "
                      f"at the pin {span(clock['total'])} ns."]
        if "flash" in entry:
            lines += ["", f"Margins of {name} beyond the part's figures (assumed: tV {FLASH_T_V}, tHO {FLASH_T_HO}, "
                      f"tSU {FLASH_T_SU}, tH {FLASH_T_H}, chip select setup {FLASH_T_CSS} and hold {FLASH_T_CSH}, "
                      f"board trace {FLASH_TRACE} each way and skew {FLASH_SKEW}), MOSI and chip select at the part "
                      f"and MISO at its capture register {FLASH_CAPTURE:.0f} ns after the falling edge leaves, in ns.",
                      "", "| Pin | Direction | Register | Setup margin | Hold margin | Result |",
                      "|---|---|---|---|---|---|"]
            for row in entry["flash"]:
                lines.append(f"| {row['pin']} | {row['direction']} | {row['register']} | {row['setup']:.3f} | "
                             f"{row['hold']:.3f} | {row['verdict']} |")
        if "sdram" in entry:
            lines += ["", f"Margins of {name} beyond the part's setup and hold, writes at the chip and "
                      "reads at the capture register, in ns.", "",
                      "| Pin | Direction | Register | Setup margin | Hold margin | Result |",
                      "|---|---|---|---|---|---|"]
            for row in entry["sdram"]:
                lines.append(f"| {row['pin']} | {row['direction']} | {row['register']} | {row['setup']:.3f} | "
                             f"{row['hold']:.3f} | {row['verdict']} |")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", help="SDF of the routed design, written by nextpnr --sdf")
    parser.add_argument("--routed", help="routed design (nextpnr --write), reloaded to write the SDF "
                        "unless --sdf is given, and read for the input delays")
    parser.add_argument("--work", help="folder for the SDF and log of the reload")
    parser.add_argument("--lpf", action="append", default=[], help="pin and timing constraints")
    parser.add_argument("--timing", default=DEFAULT_TIMING, help="ECP5 timing database cells.json")
    parser.add_argument("--netlist", help="routed design whose pad names are used, --routed by default")
    parser.add_argument("--sdram-margin", type=float, default=SDRAM_MARGIN,
                        help="margin every SDRAM pin needs beyond setup and hold, in ns")
    parser.add_argument("--flash-margin", type=float, default=FLASH_MARGIN,
                        help="margin every flash pin needs beyond the part's figures, in ns")
    parser.add_argument("--label", default="", help="names the image in the report title")
    parser.add_argument("--out", help="write the tables here (Markdown)")
    parser.add_argument("--json", help="write every figure here")
    args = parser.parse_args(argv)

    try:
        sites, types = read_lpf(args.lpf)
        database = Database(args.timing)
        sdf_path = args.sdf
        if sdf_path is None:
            if not args.routed or not args.work:
                raise BoundError("give --sdf, or --routed and --work to have nextpnr write one")
            Path(args.work).mkdir(parents=True, exist_ok=True)
            sdf_path = str(Path(args.work) / "routed.sdf")
            write_sdf(args.routed, args.lpf, sdf_path)
        delays = read_delays(args.routed) if args.routed else None
        netlist = args.netlist or args.routed
        pads = pad_names(netlist) if netlist else None
        report, problems = evaluate(sites, types, Sdf(sdf_path), database, delays, pads)
        problems += sdram_check(report, args.sdram_margin)
        problems += flash_check(report, args.flash_margin)
    except BoundError as error:
        print(f"io_budget: FAIL: {error}", file=sys.stderr)
        return 2
    except (KeyError, IndexError, TypeError, ValueError, AttributeError) as error:
        print(f"io_budget: FAIL: input not understood ({type(error).__name__}: {error})", file=sys.stderr)
        return 2

    table = markdown(report, args.label)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(table)
    else:
        sys.stdout.write(table)
    if args.json:
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        Path(args.json).write_text(json.dumps(report, indent=1) + "\n")

    traced = sum(len({row["pin"] for row in entry["pins"]}) for entry in report.values())
    print(f"io_budget: {traced} of {len(sites)} pins traced in {len(report)} interfaces")
    for problem in problems:
        print(f"io_budget: {problem}", file=sys.stderr)
    if problems:
        print("io_budget: FAIL", file=sys.stderr)
        return 1
    print("io_budget: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
