#!/usr/bin/env python3
"""Registers in the IOLOGIC of every SDRAM pin of a packed or routed netlist."""

import argparse
import json
import re
import sys

CONSTANT_DRIVERS = {"$PACKER_GND", "$PACKER_VCC"}

# Pins that must come out of configuration high, from the init value of their register: the
# data pins released and the command pins at INHIBIT
POWER_UP_HIGH = {"TSREG": ("TSREG.REGSET", r"_dq$"), "OREG": ("OUTREG.REGSET", r"_(cs_n|ras_n|cas_n|we_n)$")}


class CheckError(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    modules = netlist.get("modules", {})
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
    if len(tops) != 1:
        raise CheckError("%s: expected one top module, found %d" % (path, len(tops)))
    return tops[0]


def expected(name, direction):
    if direction == "inout":
        return {"OREG", "TSREG", "IREG"}
    if direction == "output" and name.endswith("_clk"):
        return {"ODDR"}
    if direction == "output":
        return {"OREG"}
    raise CheckError("%s: %s pins are not checked" % (name, direction))


def registers(iologic):
    found = set()
    params = iologic["parameters"]
    if params.get("OUTREG.OUTREGMODE", "NONE").strip() == "FF":
        found.add("OREG")
    if params.get("TSREG.OUTREGMODE", "NONE").strip() == "FF":
        found.add("TSREG")
    if params.get("FF.INREGMODE", "NONE").strip() == "FF":
        found.add("IREG")
    if params.get("ODDRXN.MODE", "NONE").strip() not in ("NONE", "") or \
            "ODDRX1" in params.get("MODE", ""):
        found.add("ODDR")
    return found


def check(module, prefix, clock):
    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, []).append(name)
    drivers = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    drivers[bit] = name

    pads = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                pads[bit] = name

    rows, problems, clocks = [], [], set()
    for port, info in sorted(module["ports"].items()):
        if not port.startswith(prefix):
            continue
        width = len(info["bits"])
        for index, bit in enumerate(info["bits"]):
            pin = port if width == 1 else "%s[%d]" % (port, index)
            want = expected(port, info["direction"])
            pad_name = pads.get(bit)
            if pad_name is None:
                problems.append("%s has no TRELLIS_IO" % pin)
                rows.append((pin, "-", "-", "no pad", "FAIL"))
                continue
            pad = cells[pad_name]
            site = pad.get("attributes", {}).get("BEL", "-")
            links = [pad["connections"].get(p, []) for p in ("IOLDO", "IOLTO", "O")]
            iologic = None
            for bits in links:
                for link in bits:
                    driver = drivers.get(link)
                    if driver and cells[driver]["type"] in ("IOLOGIC", "SIOLOGIC"):
                        iologic = cells[driver]
            if iologic is None:
                for name, cell in cells.items():
                    if cell["type"] in ("IOLOGIC", "SIOLOGIC") and \
                            cell["connections"].get("PADDI") and cell["connections"]["PADDI"] == links[2]:
                        iologic = cell
            driven = pad["connections"].get("I", [])
            if iologic is None:
                constant = driven and drivers.get(driven[0]) in CONSTANT_DRIVERS
                if constant and info["direction"] == "output" and want == {"OREG"}:
                    rows.append((pin, site, "-", "constant", "pass"))
                else:
                    problems.append("%s has no IOLOGIC, so its registers are in the fabric" % pin)
                    rows.append((pin, site, "-", "none", "FAIL"))
                continue

            found = registers(iologic)
            clock_bits = iologic["connections"].get("CLK", [])
            clock_net = min(names.get(clock_bits[0], ["?"]), key=len) if clock_bits else "-"
            clocks.add(clock_net)
            verdict = "pass"
            if found != want:
                missing = want - found
                problems.append("%s has %s in its IOLOGIC, %s in the fabric or missing" %
                                (pin, "+".join(sorted(found)) or "nothing", "+".join(sorted(missing)) or "none"))
                verdict = "FAIL"
            for register, (setting, ports) in POWER_UP_HIGH.items():
                value = iologic["parameters"].get(setting, "RESET").strip()
                if register in found and re.search(ports, port) and value != "SET":
                    problems.append("%s: %s is %s, so the pin is low after configuration" % (pin, setting, value))
                    verdict = "FAIL"
            for mux in ("CLKIMUX", "CLKOMUX"):
                if iologic["parameters"].get(mux, "CLK").strip() != "CLK":
                    problems.append("%s: %s is %s, not the rising edge" % (pin, mux, iologic["parameters"][mux]))
                    verdict = "FAIL"
            if not re.search(r"(^|[.$])%s($|\$)" % re.escape(clock), clock_net):
                problems.append("%s is clocked by %s, not %s" % (pin, clock_net, clock))
                verdict = "FAIL"
            rows.append((pin, site, clock_net, "+".join(sorted(found)), verdict))

    if not rows:
        raise CheckError("no pins start with %s" % prefix)
    if len(clocks) > 1:
        problems.append("IOLOGIC clocks differ: %s" % ", ".join(sorted(clocks)))
    return rows, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="nextpnr JSON written after packing or routing")
    parser.add_argument("--prefix", default="sdram_")
    parser.add_argument("--clock", default="sys_clk")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args(argv)

    try:
        rows, problems = check(load(args.netlist), args.prefix, args.clock)
    except (CheckError, KeyError, IndexError) as error:
        print("io_registers: FAIL: %s" % error, file=sys.stderr)
        return 1

    counts = {}
    for row in rows:
        counts[row[3]] = counts.get(row[3], 0) + 1
    lines = ["| Pin | Pad | Clock | Registers | Result |", "|---|---|---|---|---|"]
    lines += ["| %s |" % " | ".join(row) for row in rows]
    lines += ["", "Pins by registers: " + ", ".join("%s %d" % item for item in sorted(counts.items()))]
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text)
    for problem in problems:
        print("io_registers: %s" % problem, file=sys.stderr)
    print("io_registers: %s" % ("FAIL" if problems else "PASS"), file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
