#!/usr/bin/env python3
"""Routed delay and skew of every asynchronous clock crossing, checked against its bound."""

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

DEFAULT_TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]

# Allowed difference between the SDF and the figures printed in the nextpnr report, in ns
REPORT_TOLERANCE = 0.0015


class BoundError(Exception):
    pass


def load_json(path, what):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise BoundError(f"cannot read {what} {path}: {error}")
    if not text.strip():
        raise BoundError(f"{what} {path} is empty")
    try:
        return json.loads(text)
    except json.JSONDecodeError as error:
        raise BoundError(f"{what} {path} is not JSON: {error}")


# Delays written by nextpnr

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(reference):
    """'cell/pin' with SDF escapes, split at the last unescaped slash."""
    match = re.match(r"^(.*[^\\])/([^/]+)$", reference)
    if not match:
        raise BoundError(f"SDF pin reference '{reference}' not understood")
    return unescape(match.group(1)), unescape(match.group(2))


def triple(text):
    values = [float(v) for v in text.strip("()").split(":") if v != ""]
    if len(values) != 3:
        raise BoundError(f"SDF delay '{text}' not understood")
    return values[0] / 1000.0, values[2] / 1000.0


class Delays:
    """Interconnect and cell arcs of one routed design, in ns, as (min, max)."""

    def __init__(self, path):
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise BoundError(f"cannot read SDF {path}: {error}")
        if not lines or not lines[0].startswith("(DELAYFILE"):
            raise BoundError(f"{path} is not an SDF file")
        self.nets = defaultdict(list)
        self.arcs = {}
        self.types = {}
        interconnect = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(\([^)]*\))\s+(\([^)]*\))\)\s*$")
        iopath = re.compile(r"^\s*\(IOPATH\s+(\S+)\s+(\S+)\s+(\([^)]*\))\s+(\([^)]*\))\)\s*$")
        instance = None
        celltype = None
        for number, line in enumerate(lines, start=1):
            stripped = line.strip()
            if stripped.startswith("(INTERCONNECT"):
                match = interconnect.match(line)
                if not match:
                    raise BoundError(f"{path}:{number}: interconnect line not understood")
                driver = split_pin(match.group(1))
                sink = split_pin(match.group(2))
                rise, fall = triple(match.group(3)), triple(match.group(4))
                self.nets[sink].append((driver, (min(rise[0], fall[0]), max(rise[1], fall[1]))))
            elif stripped.startswith("(CELLTYPE"):
                celltype = stripped.split('"')[1]
            elif stripped.startswith("(INSTANCE"):
                instance = unescape(stripped[len("(INSTANCE"):].rstrip(")").strip())
                if celltype:
                    self.types[instance] = celltype
            elif stripped.startswith("(IOPATH"):
                match = iopath.match(line)
                if not match or instance is None:
                    raise BoundError(f"{path}:{number}: cell arc not understood")
                rise, fall = triple(match.group(3)), triple(match.group(4))
                source = match.group(1).strip("()").split()[-1]
                self.arcs[(instance, source, match.group(2))] = (min(rise[0], fall[0]), max(rise[1], fall[1]))
        if not self.nets or not self.arcs:
            raise BoundError(f"SDF {path} holds no interconnect or no cell arcs")
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(set)
        for (cell, source, target) in self.arcs:
            self.outputs[cell].append((source, target))
        for (cell, pin) in self.nets:
            self.inputs[cell].add(pin)


def write_sdf(routed, lpfs, sdf):
    command = ["nextpnr-ecp5", *DEVICE, "--json", str(routed), "--no-pack", "--no-place",
               "--no-route", "--sdf", str(sdf), "-q", "-l", str(Path(sdf).with_suffix(".log"))]
    for lpf in lpfs:
        command += ["--lpf", str(lpf)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except FileNotFoundError:
        raise BoundError("nextpnr-ecp5 is not installed")
    except subprocess.TimeoutExpired:
        raise BoundError("nextpnr-ecp5 took more than an hour to reload the routed design")
    if result.returncode != 0 or not Path(sdf).exists():
        raise BoundError(f"nextpnr-ecp5 could not write the SDF (status {result.returncode}): "
                         f"{result.stderr.strip()[-400:]}")


def lutram_arc(path):
    """Write clock to read data of a LUT RAM, which nextpnr leaves out of its model."""
    database = load_json(path, "timing database")
    worst = [max(max(e["rising"]), max(e["falling"])) / 1000.0 for e in database.get("SDPRAME", [])
             if e.get("type") == "IOPath" and e.get("from_pin") == "WCK"]
    best = [min(min(e["rising"]), min(e["falling"])) / 1000.0 for e in database.get("SDPRAME", [])
            if e.get("type") == "IOPath" and e.get("from_pin") == "WCK"]
    if not worst:
        raise BoundError(f"timing database {path} has no WCK arc for SDPRAME")
    return min(best), max(worst)


def check_report(delays, report_path):
    """Every routing and logic segment that nextpnr printed must agree with the SDF."""
    report = load_json(report_path, "timing report")
    if "critical_paths" not in report:
        raise BoundError(f"timing report {report_path} has no 'critical_paths' section")
    checked = 0
    problems = []
    pessimistic = 0
    for path in report["critical_paths"]:
        for segment in path.get("path", []):
            source, target = segment["from"], segment["to"]
            if segment["type"] == "routing":
                drivers = dict(delays.nets.get((target["cell"], target["port"]), []))
                ours = drivers.get((source["cell"], source["port"]))
            elif segment["type"] in ("logic", "clk-to-q"):
                if segment["type"] == "clk-to-q":
                    arcs = [v for (c, s, t), v in delays.arcs.items() if c == source["cell"] and t == target["port"]]
                    ours = max(arcs, key=lambda v: v[1]) if arcs else None
                else:
                    ours = delays.arcs.get((source["cell"], source["port"], target["port"]))
            else:
                continue
            if ours is None:
                problems.append(f"{segment['type']} {source['cell']}.{source['port']} -> "
                                f"{target['cell']}.{target['port']} is missing from the SDF")
                continue
            checked += 1
            if ours[1] - segment["delay"] > REPORT_TOLERANCE:
                pessimistic += 1
            elif segment["delay"] - ours[1] > REPORT_TOLERANCE:
                problems.append(f"{segment['type']} {source['cell']}.{source['port']} -> {target['cell']}."
                                f"{target['port']}: report {segment['delay']:.3f} ns, SDF {ours[1]:.3f} ns")
    if checked == 0:
        problems.append("the timing report has no path segments to compare with the SDF")
    return checked, pessimistic, problems


# Paths

class PathFinder:
    def __init__(self, delays, ram_arc):
        self.delays = delays
        self.ram_arc = ram_arc

    def sources(self, record):
        name = record["from_cell"]
        if record["from_kind"] == "lutram":
            cells = {c for c in self.delays.types if c.startswith(f"{name}$DPRAM_COMB")}
        else:
            cells = {name} if name in self.delays.types else set()
        if not cells:
            raise BoundError(f"source {name} is not in the routed design")
        return cells

    def destination_pins(self, record):
        name = record["to_cell"]
        pin = record["to_pin"]
        if self.delays.types.get(name) == "TRELLIS_FF":
            wanted = {"DI": ("DI", "M"), "CE": ("CE",), "LSR": ("LSR",)}.get(pin)
            if wanted is None:
                raise BoundError(f"destination pin {name}.{pin} not understood")
            pins = [(name, p) for p in wanted if p in self.delays.inputs[name]]
        else:
            cells = [c for c in self.delays.types if c == name or c.startswith(f"{name}$")]
            pins = [(c, p) for c in cells for p in self.delays.inputs[c] if p not in ("CLK", "WCK")]
        if not pins:
            raise BoundError(f"destination {name}.{pin} has no routed input in the SDF")
        return pins

    def launch(self, cell, pin):
        if self.delays.types.get(cell) == "TRELLIS_COMB" and "$DPRAM_COMB" in cell:
            return self.ram_arc
        arc = self.delays.arcs.get((cell, "CLK", pin))
        if arc is None:
            raise BoundError(f"nextpnr gives no clock-to-output delay for {cell}.{pin}")
        return arc

    def arrival(self, cell, pin, sources, memo, depth=0):
        """(earliest, latest) arrival at an input pin from the sources, or None."""
        if depth > 200:
            raise BoundError(f"path into {cell}.{pin} is deeper than 200 cells")
        result = None
        for (driver, driver_pin), wire in self.delays.nets.get((cell, pin), []):
            start = self.output_arrival(driver, driver_pin, sources, memo, depth)
            if start is not None:
                result = merge(result, (start[0] + wire[0], start[1] + wire[1]))
        return result

    def output_arrival(self, cell, pin, sources, memo, depth):
        key = (cell, pin)
        if key in memo:
            return memo[key]
        memo[key] = None
        if cell in sources:
            result = self.launch(cell, pin)
        else:
            result = None
            for source_pin, target_pin in self.delays.outputs.get(cell, []):
                if target_pin != pin or source_pin in ("CLK", "WCK"):
                    continue
                start = self.arrival(cell, source_pin, sources, memo, depth + 1)
                if start is not None:
                    arc = self.delays.arcs[(cell, source_pin, target_pin)]
                    result = merge(result, (start[0] + arc[0], start[1] + arc[1]))
        memo[key] = result
        return result

    def path_delay(self, record):
        sources = self.sources(record)
        memo = {}
        result = None
        for cell, pin in self.destination_pins(record):
            result = merge(result, self.arrival(cell, pin, sources, memo))
        if result is None:
            raise BoundError(f"no routed path from {record['from_cell']} to "
                             f"{record['to_cell']}.{record['to_pin']}")
        return result


def merge(first, second):
    if first is None:
        return second
    if second is None:
        return first
    return min(first[0], second[0]), max(first[1], second[1])


# Checks

def period(clocks, domain):
    if domain not in clocks:
        raise BoundError(f"domain {domain} has no frequency in the inventory")
    return 1000.0 / float(clocks[domain]["mhz"])


def base_name(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\[\d+\]$", "", name or ""))


def evaluate(inventory, finder):
    clocks = inventory["clocks"]
    groups = defaultdict(lambda: {"paths": 0, "latest": None, "failures": [], "notes": set(), "bits": []})
    for record in inventory["crossings"]:
        kind = record["kind"]
        if record["kind"] == "gray bus":
            name = record["bus"]
        else:
            name = base_name(record["register"])
        group = groups[(record["source"], record["destination"], kind, name)]
        if record.get("failure"):
            group["failures"].append(f"netlist check: {record['failure']}")
            continue
        if record["from_kind"] in ("pin", "lock", "clock"):
            group["notes"].add("asynchronous input, no launch clock")
            continue
        if record["from_kind"] == "bram":
            group["notes"].add("inside the block RAM, ordered by its pointer bus")
            continue
        try:
            delay = finder.path_delay(record)
            bound = period(clocks, record["destination"])
        except BoundError as error:
            group["failures"].append(str(error))
            continue
        if record["from_kind"] == "lutram":
            group["notes"].add("LUT RAM write arc taken from the timing database")
        group["paths"] += 1
        group["bound"] = bound
        group["latest"] = delay[1] if group["latest"] is None else max(group["latest"], delay[1])
        if kind == "gray bus":
            group["bits"].append(delay)
            group["bound"] = min(bound, period(clocks, record["source"]))
        elif delay[1] >= bound:
            group["failures"].append(f"{record['from_name']} to {record['register']} takes "
                                     f"{delay[1]:.3f} ns, bound {bound:.3f} ns")

    rows = []
    for (source, destination, kind, name), group in sorted(groups.items()):
        skew = None
        if group["bits"]:
            skew = max(b[1] for b in group["bits"]) - min(b[0] for b in group["bits"])
            if skew >= group["bound"]:
                group["failures"].append(f"skew {skew:.3f} ns, bound {group['bound']:.3f} ns")
        if group["failures"]:
            status = "FAIL"
        elif group["paths"]:
            status = "pass"
        else:
            status = "listed"
        rows.append({"source": source, "destination": destination, "kind": kind, "register": name,
                     "paths": group["paths"], "delay": group["latest"], "skew": skew,
                     "bound": group.get("bound"), "status": status,
                     "note": "; ".join(sorted(group["notes"]) + group["failures"][:3])})
    return rows


def number(value):
    return "" if value is None else f"{value:.3f}"


def markdown(rows, checked, pessimistic, problems):
    lines = ["| From | To | Kind | Register | Paths | Latest (ns) | Skew (ns) | Bound (ns) | Result |",
             "|---|---|---|---|---|---|---|---|---|"]
    for row in sorted(rows, key=lambda r: (r["status"] != "FAIL", r["source"], r["destination"],
                                           r["kind"], r["register"])):
        result = row["status"] + (f" ({row['note']})" if row["note"] else "")
        lines.append(f"| {row['source']} | {row['destination']} | {row['kind']} | {row['register']} | "
                     f"{row['paths']} | {number(row['delay'])} | {number(row['skew'])} | "
                     f"{number(row['bound'])} | {result} |")
    lines.append("")
    if checked is None:
        lines.append("The SDF was not compared with a nextpnr report.")
    else:
        lines.append(f"Of {checked} segments of the nextpnr report, the SDF gives {pessimistic} a "
                     f"larger delay and {len(problems)} a smaller one.")
    for problem in problems:
        lines.append(f"- {problem}")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inventory", help="crossing list written by cdc_check.py --json")
    parser.add_argument("--sdf", help="SDF of the routed design, written by nextpnr --sdf")
    parser.add_argument("--routed", help="routed design (nextpnr --write), reloaded to write the SDF")
    parser.add_argument("--lpf", action="append", default=[], help="constraints for the reload")
    parser.add_argument("--work", help="folder for the SDF and log of the reload")
    parser.add_argument("--report", help="nextpnr --report output, compared with the SDF")
    parser.add_argument("--timing", default=DEFAULT_TIMING, help="ECP5 timing database cells.json")
    parser.add_argument("--out", help="write the table here (Markdown)")
    args = parser.parse_args(argv)

    try:
        inventory = load_json(args.inventory, "crossing inventory")
        if not isinstance(inventory, dict) or "crossings" not in inventory or "clocks" not in inventory:
            raise BoundError(f"{args.inventory} is not a crossing inventory")
        if not inventory["crossings"]:
            raise BoundError(f"{args.inventory} lists no crossings")
        sdf = args.sdf
        if sdf is None:
            if not args.routed or not args.work:
                raise BoundError("give --sdf, or --routed and --work to have nextpnr write one")
            sdf = str(Path(args.work) / "routed.sdf")
            Path(args.work).mkdir(parents=True, exist_ok=True)
            write_sdf(args.routed, args.lpf, sdf)
        delays = Delays(sdf)
        checked, pessimistic, problems = (None, 0, [])
        if args.report:
            checked, pessimistic, problems = check_report(delays, args.report)
        rows = evaluate(inventory, PathFinder(delays, lutram_arc(args.timing)))
    except BoundError as error:
        print(f"route_bounds: FAIL: {error}", file=sys.stderr)
        return 2
    except (KeyError, IndexError, TypeError, ValueError, AttributeError) as error:
        print(f"route_bounds: FAIL: input not understood ({type(error).__name__}: {error})", file=sys.stderr)
        return 2

    table = markdown(rows, checked, pessimistic, problems)
    sys.stdout.write(table)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(table)

    failed = [row for row in rows if row["status"] == "FAIL"]
    measured = sum(row["paths"] for row in rows)
    print(f"route_bounds: {len(rows)} groups, {measured} paths measured, {len(failed)} groups failed")
    if failed or problems:
        print("route_bounds: FAIL")
        return 1
    print("route_bounds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
