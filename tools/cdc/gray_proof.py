#!/usr/bin/env python3
"""Prove on the netlist that every gray-coded crossing bus changes at most one bit per clock."""

import argparse
import fnmatch
import json
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "INV"}
CONE_LIMIT = 4000


class ProofError(Exception):
    pass


def load_json(path, what):
    try:
        return json.loads(Path(path).read_text())
    except OSError as error:
        raise ProofError(f"cannot read {what} {path}: {error}")
    except json.JSONDecodeError as error:
        raise ProofError(f"{what} {path} is not JSON: {error}")


class Netlist:
    def __init__(self, path, top=None):
        design = load_json(path, "netlist")
        modules = design.get("modules") if isinstance(design, dict) else None
        if not modules:
            raise ProofError(f"netlist {path} has no modules")
        if top is None:
            tops = [n for n, m in modules.items()
                    if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
            if len(tops) != 1:
                raise ProofError(f"netlist {path}: cannot tell the top module, use --top")
            top = tops[0]
        module = modules[top]
        self.cells = module.get("cells", {})
        self.port_bits = set()
        for port in module.get("ports", {}).values():
            self.port_bits |= {b for b in port.get("bits", []) if isinstance(b, int)}
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int) and bit not in self.port_bits:
                            self.driver[bit] = name


def extract(netlist, sources, depth, cut_enables):
    """The source-domain logic behind a bus, cut at every other domain, pin, RAM and reset,
    at flops more than depth register stages back, and optionally at every clock enable."""
    clocks = {tuple(netlist.cells[s]["connections"]["CLK"]) for s in sources}
    modes = {netlist.cells[s]["parameters"].get("CLKMUX", "CLK").strip() for s in sources}
    if len(clocks) != 1 or len(modes) != 1:
        raise ProofError("the bus bits are not clocked by one clock edge")
    clock = clocks.pop()
    flops, logic, free, resets = set(), set(), set(), set()
    level = {name: 0 for name in sources}
    pending = [(name, 0) for name in sources]
    while pending:
        name, stage = pending.pop(0)
        if name in flops or name in logic:
            continue
        cell = netlist.cells[name]
        if cell["type"] == "TRELLIS_FF":
            flops.add(name)
            inputs = [(pin, bits) for pin, bits in cell["connections"].items() if pin in ("DI", "CE", "M")]
            if cut_enables:
                enable = cell["connections"].get("CE", ["1"])
                free |= {b for b in enable if isinstance(b, int)}
                inputs = [(pin, bits) for pin, bits in inputs if pin != "CE"]
            lsr = cell["connections"].get("LSR", ["0"])
            if isinstance(lsr[0], int):
                resets.add(lsr[0])
        else:
            logic.add(name)
            inputs = [(pin, bits) for pin, bits in cell["connections"].items()
                      if cell.get("port_directions", {}).get(pin) != "output"]
        if len(flops) + len(logic) > CONE_LIMIT:
            raise ProofError(f"the logic behind the bus has more than {CONE_LIMIT} cells")
        for _, bits in inputs:
            for bit in bits:
                if not isinstance(bit, int) or bit in resets or bit in free:
                    continue
                driver = netlist.driver.get(bit)
                if driver is None:
                    free.add(bit)
                    continue
                kind = netlist.cells[driver]["type"]
                following = stage + 1 if cell["type"] == "TRELLIS_FF" else stage
                if kind in COMBINATIONAL:
                    pending.append((driver, following))
                elif kind == "TRELLIS_FF" and tuple(netlist.cells[driver]["connections"]["CLK"]) == clock \
                        and netlist.cells[driver]["parameters"].get("CLKMUX", "CLK").strip() in modes \
                        and (driver in flops or following <= depth):
                    level.setdefault(driver, following)
                    pending.append((driver, following))
                else:
                    free.add(bit)
    free -= resets
    return clock[0], flops, logic, sorted(free), sorted(resets)


def write_cone(netlist, sources, work, depth, cut_enables):
    clock, flops, logic, free, resets = extract(netlist, sources, depth, cut_enables)
    outputs = [netlist.cells[s]["connections"]["Q"][0] for s in sources]
    used = {clock, *free, *resets}
    ports = {"clk": {"direction": "input", "bits": [clock]},
             "gray": {"direction": "output", "bits": outputs}}
    if free:
        ports["free"] = {"direction": "input", "bits": free}
    if resets:
        ports["resets"] = {"direction": "input", "bits": resets}
    # A bus bit that is also read inside the cone stays one net, so it is not a free input.
    if used & set(outputs):
        raise ProofError("a bus bit is cut as an input of its own logic")
    cells = {name: netlist.cells[name] for name in sorted(flops | logic)}
    cone = {"creator": "tools/cdc/gray_proof.py", "modules": {"cone": {
        "attributes": {}, "ports": ports, "cells": cells, "netnames": {}}}}
    (work / "cone.json").write_text(json.dumps(cone))

    # Only a reset of the bus register itself may move several of its bits at once.
    active = []
    for index, reset in enumerate(resets):
        users = [f for f in sources if netlist.cells[f]["connections"].get("LSR") == [reset]]
        if users:
            inverted = netlist.cells[users[0]]["parameters"].get("LSRMUX", "LSR").strip() == "INV"
            active.append((index, "1'b0" if inverted else "1'b1"))
    width = len(outputs)
    lines = [
        "module gray_check (",
        "  input clk" + (f",\n  input [{len(free) - 1}:0] free" if free else "")
        + (f",\n  input [{len(resets) - 1}:0] resets" if resets else ""),
        ");",
        f"  wire [{width - 1}:0] gray;",
        "  cone u_cone (.clk(clk), .gray(gray)" + (", .free(free)" if free else "")
        + (", .resets(resets)" if resets else "") + ");",
        "",
        f"  reg [{width - 1}:0] previous;",
        "  reg started = 1'b0;",
        "  reg reset_seen = 1'b1;",
    ]
    if active:
        terms = " || ".join(f"(resets[{i}] == {value})" for i, value in active)
        lines.append(f"  wire reset_now = {terms};")
    else:
        lines.append("  wire reset_now = 1'b0;")
    lines += [
        "",
        "  always @(posedge clk) begin",
        "    previous   <= gray;",
        "    started    <= 1'b1;",
        "    reset_seen <= reset_now;",
        "  end",
        "",
        "  always @* begin",
        "    if (started && !reset_seen && !reset_now) assert ($countones(gray ^ previous) <= 1);",
        "  end",
        "endmodule",
    ]
    (work / "gray_check.sv").write_text("\n".join(lines) + "\n")
    return len(flops), len(logic), len(free), len(resets)


def prove(name, netlist, sources, work, timeout, library, depths):
    """Try the smallest models first. A pass of any of them is a proof, because every cut
    input is left free, so the model allows at least the behaviour of the design."""
    outcomes = []
    for depth in depths:
        for cut_enables in (True, False):
            label = f"depth {depth}" + (", enables cut" if cut_enables else "")
            folder = work / (f"depth{depth}" + ("_cut" if cut_enables else ""))
            outcome = attempt(name, netlist, sources, folder, timeout, library, depth, cut_enables, label)
            if outcome[1] == "PASS":
                return outcome
            outcomes.append(outcome)
    worst = outcomes[-1]
    return name, worst[1], "; ".join(o[2] for o in outcomes)


def attempt(name, netlist, sources, work, timeout, library, depth, cut_enables, label):
    work.mkdir(parents=True)
    try:
        flops, logic, free, resets = write_cone(netlist, sources, work, depth, cut_enables)
    except ProofError as error:
        return name, "ERROR", f"{label}: {error}"
    (work / "gray.sby").write_text("\n".join([
        "[options]", "mode prove", "depth 4", "", "[engines]", "smtbmc yices", "abc pdr", "",
        "[script]",
        f"read_verilog {library}",
        "read_json cone.json",
        "read_verilog -formal -sv gray_check.sv",
        "prep -top gray_check", "",
        "[files]", str((work / "cone.json").resolve()), str((work / "gray_check.sv").resolve()), ""]))
    try:
        result = subprocess.run(["sby", "-f", "gray.sby"], cwd=work, capture_output=True, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        return name, "ERROR", "sby is not installed"
    except subprocess.TimeoutExpired:
        return name, "TIMEOUT", f"{label}: no answer within {timeout} s"
    status_file = work / "gray" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    detail = f"{label}, {flops} flops, {logic} cells, {free} cut inputs, {resets} resets"
    if status == "FAIL":
        detail += ": a change of two or more bits is reachable in the model, see gray/engine_*"
    elif status != "PASS":
        detail += ": " + (result.stdout.strip().splitlines() or ["no output"])[-1]
    return name, status, detail


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the netlist that cdc_check.py read")
    parser.add_argument("inventory", help="crossing list written by cdc_check.py --json")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--top")
    parser.add_argument("--bus", default="*", help="prove only the buses matching this pattern")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=120, help="seconds per attempt")
    parser.add_argument("--depths", default="1,2,3", help="register stages kept behind the bus, tried in turn")
    args = parser.parse_args(argv)

    try:
        inventory = load_json(args.inventory, "crossing inventory")
        buses = {}
        for record in inventory.get("crossings", []):
            if record.get("kind") == "gray bus" and fnmatch.fnmatchcase(record["bus"], args.bus):
                key = f"{record['source']}->{record['destination']} {record['bus']}"
                buses.setdefault(key, []).append(record["from_cell"])
        if not buses:
            raise ProofError("the inventory lists no gray bus to prove")
        netlist = Netlist(args.netlist, args.top)
        for key, cells in buses.items():
            missing = [c for c in cells if c not in netlist.cells or netlist.cells[c]["type"] != "TRELLIS_FF"]
            if missing:
                raise ProofError(f"{key}: source {missing[0]} is not a flip-flop of the netlist")
        datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except ProofError as error:
        print(f"gray_proof: FAIL: {error}", file=sys.stderr)
        return 2
    except (FileNotFoundError, subprocess.CalledProcessError):
        print("gray_proof: FAIL: yosys-config is not installed", file=sys.stderr)
        return 2
    library = " ".join(str(Path(datdir) / "ecp5" / name) for name in ("common_sim.vh", "ccu2c_sim.vh"))

    try:
        depths = [int(d) for d in args.depths.split(",")]
    except ValueError:
        print(f"gray_proof: FAIL: --depths '{args.depths}' is not a list of numbers", file=sys.stderr)
        return 2
    work = Path(args.work)
    for old in work.glob("bus[0-9][0-9][0-9]"):
        shutil.rmtree(old)
    jobs = []
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for number, (key, cells) in enumerate(sorted(buses.items())):
            sources = list(dict.fromkeys(cells))
            jobs.append(pool.submit(prove, key, netlist, sources, work / f"bus{number:03d}",
                                    args.timeout, library, depths))
        results = [job.result() for job in jobs]

    failed = 0
    for name, status, detail in results:
        print(f"{status:8} {name} ({detail})")
        failed += status != "PASS"
    print(f"gray_proof: {len(results) - failed} of {len(results)} buses proved")
    if failed:
        print("gray_proof: FAIL")
        return 1
    print("gray_proof: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
