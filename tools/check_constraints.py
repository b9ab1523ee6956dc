#!/usr/bin/env python3
"""Check the LPF files: every clock at its target frequency, every top port on a pin with a standard."""
import json
import re
import sys
from pathlib import Path

IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")

# Bank voltages of the board, and the supply each I/O standard needs (bank 8 assumed)
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 3.3, 4: 3.3, 6: 2.5, 7: 2.5, 8: 3.3}
STANDARD_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}

# Clock targets of the specification, by LPF object name
CLOCK_TARGETS = {
    'PORT "clk_125"': 125.0,
    'NET "u_shell.u_clocking.sys_clk"': 125.0,
    'NET "u_shell.u_clocking.edge_clk"': 250.0,
    'NET "u_shell.u_clocking.egress_clk"': 125.0,
    'NET "u_shell.u_clocking.sched_clk"': 90.0,
    'PORT "rgmii0_rxc"': 125.0,
    'PORT "rgmii1_rxc"': 125.0,
    'PORT "credit_clk"': 62.5,
}


def top_ports(top_file: Path) -> list[str]:
    """Expand the port list of tm_top into bit names as the LPF writes them.

    Ports under `ifdef exist in simulation only and have no pin."""
    text = top_file.read_text()
    header = text[text.index("module tm_top"):text.index(");", text.index("module tm_top"))]
    header = re.sub(r"`ifdef\b.*?`endif", "", header, flags=re.S)
    ports = []
    for match in re.finditer(r"(input|output|inout)\s+(?:wire|logic)?\s*(\[(\d+):(\d+)\])?\s*([A-Za-z0-9_, \t]+)", header):
        names = [name.strip() for name in match.group(5).split(",") if name.strip()]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    return ports


def main() -> int:
    root = Path(__file__).resolve().parent.parent
    timing = (root / "constraints/tm_timing.lpf").read_text()
    pins = (root / "constraints/tm_pins.lpf").read_text()
    problems = []

    found = {}
    for line in timing.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r'FREQUENCY\s+((?:PORT|NET)\s+"[^"]+")\s+([0-9.]+)\s+MHz\s*;', line)
        if not match:
            problems.append(f"timing: line not understood: {line}")
            continue
        found[match.group(1)] = float(match.group(2))
    for name, target in CLOCK_TARGETS.items():
        if name not in found:
            problems.append(f"timing: no FREQUENCY for {name}")
        elif abs(found[name] - target) > 1e-6:
            problems.append(f"timing: {name} at {found[name]} MHz, target {target} MHz")
    for name in found:
        if name not in CLOCK_TARGETS:
            problems.append(f"timing: {name} is not a clock of the specification")

    located = dict(re.findall(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', pins))
    standards = dict(re.findall(r'IOBUF\s+PORT\s+"([^"]+)"\s+IO_TYPE=(\w+)', pins))
    ports = top_ports(root / "rtl/top/tm_top.sv")
    if not ports:
        problems.append("pins: no ports found in tm_top")
    for port in ports:
        if port not in located:
            problems.append(f"pins: {port} has no pin")
        if port not in standards:
            problems.append(f"pins: {port} has no I/O standard")
    if not IODB.exists():
        problems.append(f"pins: {IODB} is missing")
    else:
        database = json.loads(IODB.read_text())
        package = database["packages"]["CABGA554"]
        banks = {(pio["row"], pio["col"], pio["pio"]): pio["bank"] for pio in database["pio_metadata"]}
        for port, site in located.items():
            if site not in package:
                problems.append(f"pins: {port} on {site}, which is not a ball of CABGA554")
                continue
            ball = package[site]
            bank = banks.get((ball["row"], ball["col"], ball["pio"]))
            standard = standards.get(port)
            if bank not in BANK_VCCIO:
                problems.append(f"pins: {port} on {site} in bank {bank}, which the board does not supply")
            elif standard not in STANDARD_VCCIO:
                problems.append(f"pins: {port} has standard {standard}, which is not one the board uses")
            elif STANDARD_VCCIO[standard] != BANK_VCCIO[bank]:
                problems.append(f"pins: {port} is {standard} in bank {bank} at {BANK_VCCIO[bank]} V")
    sites = list(located.values())
    for site in set(sites):
        if sites.count(site) > 1:
            problems.append(f"pins: site {site} used {sites.count(site)} times")

    for problem in problems:
        print(problem)
    print(f"constraints: {len(ports)} ports, {len(found)} clocks, {len(problems)} problem(s)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
