#!/usr/bin/env python3
"""Logic depth on the paths between the units of the synthesized buffer manager.

Every sys_clk path from a register of one unit to a register of another may pass at most one
LUT level, and a LUT on such a path may feed the receiving unit only. A carry chain counts as
one level. Registers of other clocks and the reset input are left out.
"""
import argparse
import json
import sys
from collections import defaultdict

# Units by instance prefix, and the rest is the manager with its ports. Module ports belong to
# the unit across them. Each unit lists where its source files are instantiated inside it.
SLICE_FILES = {"tm_push_sender.sv": [""], "tm_push_fifo.sv": ["u_fifo."],
               "tm_lut_fifo.sv": ["u_fifo.u_fifo."]}
SDRAM_FILES = {"tm_sdram_ctrl.sv": [""], "tm_sdram_io.sv": ["u_io."],
               "tm_bram_fifo.sv": ["g_lane[0].u_data.", "g_lane[1].u_data.", "u_read_data."],
               "tm_buffer_ram.sv": ["g_lane[0].u_data.u_mem.", "g_lane[1].u_data.u_mem.",
                                    "u_read_data.u_mem."],
               "tm_lut_fifo.sv": ["g_lane[0].u_cmd.", "g_lane[1].u_cmd.", "u_read_cmd."]}
MANAGER_FILES = {"tm_buffer.sv": [""],
                 "tm_buffer_port.sv": ["g_port[0].u_port.", "g_port[1].u_port."],
                 "tm_push_fifo.sv": ["g_port[0].u_port.u_beats.", "g_port[1].u_port.u_beats.",
                                     "g_read_fifo[0].u_merge_fifo.", "g_read_fifo[1].u_merge_fifo."],
                 "tm_lut_fifo.sv": ["g_port[0].u_port.u_beats.u_fifo.", "g_port[1].u_port.u_beats.u_fifo.",
                                    "g_read_fifo[0].u_merge_fifo.u_fifo.",
                                    "g_read_fifo[1].u_merge_fifo.u_fifo.", "u_order."],
                 "tm_async_fifo.sv": ["u_disp_fifo.", "u_event_fifo."],
                 "tm_reset_sync.sv": ["u_core_down.", "u_sys_down."]}
UNITS = [
    ("g_port[0].u_slice.", "slice0", SLICE_FILES),
    ("g_port[1].u_slice.", "slice1", SLICE_FILES),
    ("u_sdram_a.", "sdram_a", SDRAM_FILES),
    ("u_sdram_b.", "sdram_b", SDRAM_FILES),
    ("", "manager", MANAGER_FILES),
]
PORT_UNITS = [
    ("in0_", "ingress0"),
    ("in1_", "ingress1"),
    ("cfg_", "regs"),
    ("rd_", "core"),
    ("reads_idle", "core"),
    ("desc_free", "status"),
    ("ready", "status"),
]
SKIPPED_PORTS = {"sys_clk", "sys_rst", "sched_clk", "sched_rst"}

COMB_OUTPUTS = {"LUT4": {"Z"}, "CCU2C": {"S0", "S1", "COUT"}, "PFUMX": {"Z"}, "L6MUX21": {"Z"}}


def cell_unit(name):
    for prefix, unit, _ in UNITS:
        if name.startswith(prefix):
            return unit
    return "manager"


def declared_unit(net, source_file):
    """Unit of a wire if it is declared in source_file there, else None"""
    for prefix, unit, files in UNITS:
        if not net.startswith(prefix):
            continue
        rest = net[len(prefix):]
        best, best_file = -1, None
        for file_name, subs in files.items():
            for sub in subs:
                if rest.startswith(sub) and len(sub) > best:
                    best, best_file = len(sub), file_name
        return unit if best_file == source_file else None
    return None


def port_unit(name):
    for prefix, unit in PORT_UNITS:
        if name.startswith(prefix):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tm_buffer")
    parser.add_argument("--clock", default="sys_clk")
    parser.add_argument("--show", type=int, default=20, help="violations listed")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    if args.top not in design.get("modules", {}):
        sys.exit(f"interface check: module {args.top} not in {args.netlist}")
    module = design["modules"][args.top]
    ports = module["ports"]
    cells = module["cells"]
    if args.clock not in ports:
        sys.exit(f"interface check: no port {args.clock}")
    clock_bit = ports[args.clock]["bits"][0]

    # Drivers and loads of every net bit
    driver = {}
    loads = defaultdict(list)
    unknown = set()
    for name, cell in cells.items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(pin) == "output":
                    driver[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))
        if kind not in COMB_OUTPUTS and kind not in ("TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4",
                                                     "$scopeinfo"):
            unknown.add(kind)
    if unknown:
        sys.exit(f"interface check: cell types not handled: {sorted(unknown)}")

    def clock_of(cell):
        conn = cell["connections"]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return conn["CLK"][0]
        if kind == "TRELLIS_DPR16X4":
            return conn["WCK"][0]
        if kind == "DP16KD":
            return conn.get("CLKB", conn.get("CLKA"))[0]
        return None

    # A flip-flop is named after one of the wires on its output, which after flattening can be a
    # port of another unit. Its unit is the one in which some wire on its output sits in an
    # instance of the file that holds the register. Memories keep their own instance names.
    aliases = defaultdict(list)
    for net, info in module["netnames"].items():
        if info.get("hide_name") or any(mark in net for mark in ("$", "_LUT4", "_TRELLIS_", "_CCU2C")):
            continue
        for bit in info["bits"]:
            if not isinstance(bit, str):
                aliases[bit].append(net)
    merged = []
    unit_of = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            unit_of[name] = cell_unit(name)
            continue
        source_file = cell.get("attributes", {}).get("src", "").split(":")[0].split("/")[-1]
        units = {declared_unit(net, source_file) for net in aliases[cell["connections"]["Q"][0]]}
        units.discard(None)
        if len(units) > 1:
            merged.append((name, sorted(units)))
        unit_of[name] = sorted(units)[0] if units else cell_unit(name)

    # Sources: register outputs, RAM outputs and module inputs, each with its unit
    source_unit = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in ("TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4") and clock_of(cell) == clock_bit:
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            source_unit[bit] = unit_of[name]
    for name, port in ports.items():
        unit = port_unit(name)
        if port["direction"] == "input" and unit and name not in SKIPPED_PORTS:
            for bit in port["bits"]:
                if not isinstance(bit, str):
                    source_unit[bit] = unit

    # Deepest level from each unit at every net bit, through LUTs, carry chains and LUT RAM reads
    memo = {}
    visiting = set()

    def depth(bit):
        if isinstance(bit, str):
            return {}
        if bit in memo:
            return memo[bit]
        result = {}
        if bit in source_unit:
            result[source_unit[bit]] = (0, None)
        if bit in driver:
            name, pin = driver[bit]
            cell = cells[name]
            kind = cell["type"]
            inputs = []
            if kind in COMB_OUTPUTS:
                for in_pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(in_pin) == "output":
                        continue
                    step = 0 if in_pin == "CIN" else 1
                    inputs += [(b, step) for b in bits]
            elif kind == "TRELLIS_DPR16X4" and pin == "DO":
                inputs = [(b, 1) for b in cell["connections"]["RAD"]]
            if inputs:
                if bit in visiting:
                    sys.exit(f"interface check: combinational loop at {name}")
                visiting.add(bit)
                for in_bit, step in inputs:
                    for unit, (levels, first) in depth(in_bit).items():
                        levels += step
                        first = first if first else (name if step else None)
                        if unit not in result or result[unit][0] < levels:
                            result[unit] = (levels, first)
                visiting.discard(bit)
        memo[bit] = result
        return result

    # Sinks: register and RAM inputs of sys_clk cells and module outputs
    sinks = []
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in ("TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4") or clock_of(cell) != clock_bit:
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output" or pin in ("CLK", "WCK", "CLKA", "CLKB"):
                continue
            if kind == "TRELLIS_DPR16X4" and pin == "RAD":
                continue
            for bit in bits:
                sinks.append((unit_of[name], name, pin, bit))
    for name, port in ports.items():
        unit = port_unit(name)
        if port["direction"] == "output" and unit:
            for bit in port["bits"]:
                sinks.append((unit, name, "port", bit))

    worst = {}
    violations = []
    crossing_luts = defaultdict(set)
    for unit, name, pin, bit in sinks:
        for from_unit, (levels, first) in depth(bit).items():
            if from_unit == unit:
                continue
            key = (from_unit, unit)
            if key not in worst or worst[key][0] < levels:
                worst[key] = (levels, name, pin)
            if levels > 1:
                violations.append((levels, from_unit, unit, name, pin))
            elif levels == 1 and first:
                crossing_luts[first].add(unit)

    # A LUT on a crossing path must feed the receiving unit alone, directly or through more logic
    output_unit = {}
    for name, port in ports.items():
        if port["direction"] == "output" and port_unit(name):
            for bit in port["bits"]:
                output_unit[bit] = port_unit(name)
    fed_memo = {}

    def fed_units(bit):
        if bit in fed_memo:
            return fed_memo[bit]
        fed_memo[bit] = set()
        units = set()
        if bit in output_unit:
            units.add(output_unit[bit])
        for load, load_pin in loads.get(bit, []):
            cell = cells[load]
            if cell["type"] in COMB_OUTPUTS or (cell["type"] == "TRELLIS_DPR16X4" and load_pin == "RAD"):
                for out_pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(out_pin) == "output":
                        for out_bit in bits:
                            units |= fed_units(out_bit)
            elif cell["type"] in ("TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4") and clock_of(cell) == clock_bit:
                units.add(unit_of[load])
        fed_memo[bit] = units
        return units

    shared = []
    for lut, units in crossing_luts.items():
        fed = set()
        for out_pin, bits in cells[lut]["connections"].items():
            if cells[lut]["port_directions"].get(out_pin) == "output":
                for bit in bits:
                    fed |= fed_units(bit)
        if len(fed) > 1:
            shared.append((lut, sorted(fed)))

    print("| From | To | Most LUT levels | At |")
    print("|---|---|---|---|")
    for (from_unit, to_unit), (levels, name, pin) in sorted(worst.items()):
        print(f"| {from_unit} | {to_unit} | {levels} | `{name}` {pin} |")

    violations.sort(reverse=True)
    for levels, from_unit, unit, name, pin in violations[:args.show]:
        print(f"VIOLATION {levels} levels {from_unit} -> {unit} at {name} {pin}")
    for lut, fed in shared[:args.show]:
        print(f"VIOLATION crossing LUT {lut} also feeds {', '.join(fed)}")
    for name, units in merged[:args.show]:
        print(f"VIOLATION register {name} serves {', '.join(units)}")
    count = len(violations) + len(shared) + len(merged)
    print(f"interface check: {len(sinks)} sink bits, {count} violations")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
