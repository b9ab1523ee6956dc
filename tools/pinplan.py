#!/usr/bin/env python3
"""Pin and bank plan for the LFE5U-85F in CABGA554.

Reads the Trellis I/O database, places every top-level port and writes the LPF
and the CSV that the documents quote. Any rule that does not hold stops the
run with a message and writes nothing.
"""

import argparse
import csv
import io
import json
import os
import sys
from collections import OrderedDict, defaultdict

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
GENERATOR = "tools/pinplan.py"

# Board supplies. Bank 8 at 3.3 V is assumed, because the board names no flash part.
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "3.3", 4: "3.3", 6: "2.5", 7: "2.5", 8: "3.3"}
STANDARD_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}
SIDE_BANKS = {2, 3, 6, 7}
CONFIG_BANK = 8

# Configuration flash pins of bank 8 by their configuration function. The chip select is the
# master SPI select (CSSPIN), not the slave select of the same bank.
FLASH_PINS = [
    ("flash_cs_n", "HOLDN/DI/BUSY/CSSPIN/CEN"),
    ("flash_mosi", "D0/MOSI/IO0"),
    ("flash_miso", "D1/MISO/IO1"),
    ("flash_wp_n", "D2/IO2"),
    ("flash_hold_n", "D3/IO3"),
]


class PlanError(Exception):
    pass


def bus(name, width):
    return ["%s[%d]" % (name, i) for i in range(width)]


def sdram_ports(chip):
    prefix = "sdram_%s_" % chip
    data = bus(prefix + "dq", 32) + bus(prefix + "dqm", 4)
    control = [prefix + s for s in ("clk", "cke", "cs_n", "ras_n", "cas_n", "we_n")]
    address = bus(prefix + "addr", 12) + bus(prefix + "ba", 2)
    return data, control, address


def rgmii_ports(port):
    prefix = "rgmii%d_" % port
    receive = bus(prefix + "rxd", 4) + [prefix + "rx_ctl"]
    transmit = [prefix + "txc"] + bus(prefix + "txd", 4) + [prefix + "tx_ctl"]
    return prefix + "rxc", receive, transmit


def load_pins(iodb_path, package):
    with open(iodb_path) as handle:
        database = json.load(handle)
    if package not in database.get("packages", {}):
        raise PlanError("package %s not in %s" % (package, iodb_path))
    metadata = {}
    for entry in database["pio_metadata"]:
        metadata[(entry["row"], entry["col"], entry["pio"])] = entry
    pins = {}
    for ball, location in database["packages"][package].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise PlanError("ball %s has no PIO metadata" % ball)
        entry = metadata[key]
        pins[ball] = {
            "ball": ball,
            "bank": entry["bank"],
            "row": location["row"],
            "col": location["col"],
            "pio": location["pio"],
            "function": entry.get("function", ""),
        }
    return pins


def bank_order(pins, bank):
    # Along the edge: top and bottom banks run by column, side banks by row
    members = [p for p in pins.values() if p["bank"] == bank]
    return sorted(members, key=lambda p: (p["row"], p["col"], p["pio"]))


def partner(pins, pin):
    if pin["pio"] not in "AC":
        return None
    other = "B" if pin["pio"] == "A" else "D"
    for candidate in pins.values():
        if (candidate["row"], candidate["col"], candidate["pio"]) == (pin["row"], pin["col"], other):
            return candidate
    return None


def find_function(pins, function):
    found = [p for p in pins.values() if p["function"] == function]
    if len(found) != 1:
        raise PlanError("expected one ball with function %s, found %d" % (function, len(found)))
    return found[0]


class Plan:
    def __init__(self, pins):
        self.pins = pins
        self.ports = OrderedDict()
        self.used = {}

    def place(self, port, pin, standard, interface, note=""):
        if port in self.ports:
            raise PlanError("port %s placed twice" % port)
        balls = [pin["ball"]]
        mate = partner(self.pins, pin)
        if standard == "LVDS" and mate is not None:
            balls.append(mate["ball"])
        for ball in balls:
            if ball in self.used:
                raise PlanError("ball %s used by %s and %s" % (ball, self.used[ball], port))
            self.used[ball] = port
        self.ports[port] = {
            "port": port, "pin": pin, "standard": standard,
            "interface": interface, "note": note,
        }

    def free(self, bank):
        return [p for p in bank_order(self.pins, bank) if p["ball"] not in self.used]

    def place_run(self, ports, banks, standard, interface):
        # Plain balls first, so clock and reference balls stay free where there is room
        if isinstance(banks, int):
            banks = [banks]
        order = []
        for bank in banks:
            candidates = self.free(bank)
            order += [p for p in candidates if not p["function"]]
            order += [p for p in candidates if p["function"]]
        if len(order) < len(ports):
            raise PlanError("bank %s has %d free balls, %s needs %d"
                            % ("+".join(map(str, banks)), len(order), interface, len(ports)))
        for port, pin in zip(ports, order):
            self.place(port, pin, standard, interface)


def pair_rows(pins, bank, skip_functions=True):
    # A/B pairs whose two balls are bonded, away from clock and VREF balls
    rows = []
    for pin in bank_order(pins, bank):
        if pin["pio"] != "A":
            continue
        mate = partner(pins, pin)
        if mate is None:
            continue
        if skip_functions and (pin["function"] or mate["function"]):
            continue
        rows.append(pin)
    return rows


def build(pins):
    plan = Plan(pins)
    banks = defaultdict(int)
    for pin in pins.values():
        banks[pin["bank"]] += 1

    # Bottom SDRAM split
    # A 32-bit SDR SDRAM takes 32 DQ, 4 DQM, 12 address, 2 bank address and 6 control
    # balls (56). Bank 4 holds only the 14 address and bank address lines, so the other
    # 42 go to bank 3, which puts bank 3 at 3.3 V.
    data_b, control_b, address_b = sdram_ports("b")
    sdram_width = len(data_b) + len(control_b) + len(address_b)
    if banks[4] < len(address_b):
        raise PlanError("bank 4 has %d balls, SDRAM B address needs %d" % (banks[4], len(address_b)))
    spill = sdram_width - banks[4]
    if spill != len(data_b) + len(control_b):
        raise PlanError("bank 4 has %d balls, so %d SDRAM B balls move to bank 3, expected %d"
                        % (banks[4], spill, len(data_b) + len(control_b)))
    plan.split_note = (sdram_width, banks[4], spill, banks[3])

    # Board clock and top side
    # The oscillator goes on a primary clock ball, not a dedicated PLL input, because
    # PLL A must sit in the lower-left corner to drive the bank 6 edge clock and PLL B
    # is elsewhere. Only the primary clock network reaches both.
    clock = find_function(pins, "PCLKT0_0")
    plan.place("clk_125", clock, "LVCMOS33", "board clock")
    data_a, control_a, address_a = sdram_ports("a")
    plan.place_run(data_a, [0, 1], "LVCMOS33", "SDRAM A")
    plan.place_run(control_a + address_a, 1, "LVCMOS33", "SDRAM A")
    misc = ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "irq_n", "rst_n"] + bus("led", 2)
    plan.place_run(misc, 1, "LVCMOS33", "register port and status")

    # Bottom SDRAM
    plan.place_run(address_b, 4, "LVCMOS33", "SDRAM B")
    plan.place_run(data_b + control_b, 3, "LVCMOS33", "SDRAM B")

    # Ethernet, receive clocks on the two true PCLK balls of bank 2
    for port, function in ((0, "PCLKT2_1"), (1, "PCLKT2_0")):
        clock_port, receive, transmit = rgmii_ports(port)
        plan.place(clock_port, find_function(pins, function), "LVCMOS25", "RGMII%d" % port)
    for port in (0, 1):
        plan.place_run(rgmii_ports(port)[1], 2, "LVCMOS25", "RGMII%d" % port)
    for port in (0, 1):
        plan.place_run(rgmii_ports(port)[2], 2, "LVCMOS25", "RGMII%d" % port)
    plan.place_run(["mdc", "mdio", "phy_rst_n"], 2, "LVCMOS25", "PHY management")

    # Egress link, the tightest run of seven pairs with the clock pair in the middle
    rows = pair_rows(pins, 6)
    if len(rows) < 7:
        raise PlanError("bank 6 has %d plain A/B pairs, egress link needs 7" % len(rows))
    windows = [rows[i:i + 7] for i in range(len(rows) - 6)]
    window = min(windows, key=lambda w: w[-1]["row"] - w[0]["row"])
    egress = bus("egress_data", 3) + ["egress_clk"] + ["egress_data[%d]" % i for i in range(3, 6)]
    for port, pin in zip(egress, window):
        plan.place(port, pin, "LVDS", "egress link")

    # Credit link, forwarded clock on the PCLK pair nearest the data pairs
    clock_pair = find_function(pins, "PCLKT7_1")
    plan.place("credit_clk", clock_pair, "LVDS", "credit link")
    rows = [p for p in pair_rows(pins, 7) if p["ball"] not in plan.used]
    rows.sort(key=lambda p: abs(p["row"] - clock_pair["row"]))
    if len(rows) < 2:
        raise PlanError("bank 7 has %d free plain A/B pairs, credit link needs 2" % len(rows))
    for index, pin in enumerate(rows[:2]):
        plan.place("credit_data[%d]" % index, pin, "LVDS", "credit link")

    # Configuration flash on its own pins in bank 8
    for port, function in FLASH_PINS:
        pin = find_function(pins, function)
        if pin["bank"] != CONFIG_BANK:
            raise PlanError("%s (%s) is in bank %d, not %d" % (port, function, pin["bank"], CONFIG_BANK))
        plan.place(port, pin, "LVCMOS33", "configuration flash")

    return plan


def expected_ports():
    ports = ["clk_125", "rst_n"]
    for port in (0, 1):
        clock_port, receive, transmit = rgmii_ports(port)
        ports += [clock_port] + receive + transmit
    ports += ["mdc", "mdio", "phy_rst_n"]
    for chip in ("a", "b"):
        data, control, address = sdram_ports(chip)
        ports += data + control + address
    ports += ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "irq_n"] + bus("led", 2)
    ports += bus("egress_data", 6) + ["egress_clk", "credit_clk"] + bus("credit_data", 2)
    ports += [port for port, function in FLASH_PINS]
    return ports


def check(plan):
    pins = plan.pins

    # Every port exactly once
    missing = [p for p in expected_ports() if p not in plan.ports]
    extra = [p for p in plan.ports if p not in expected_ports()]
    if missing or extra:
        raise PlanError("ports missing %s, unexpected %s" % (missing, extra))

    # Bank capacity and supplies
    used = defaultdict(int)
    for ball in plan.used:
        used[pins[ball]["bank"]] += 1
    for bank, count in used.items():
        available = sum(1 for p in pins.values() if p["bank"] == bank)
        if count > available:
            raise PlanError("bank %d uses %d of %d balls" % (bank, count, available))
    for entry in plan.ports.values():
        if entry["pin"]["bank"] == CONFIG_BANK and entry["interface"] != "configuration flash":
            raise PlanError("%s is in bank 8, which is kept for the configuration flash" % entry["port"])
    for entry in plan.ports.values():
        bank = entry["pin"]["bank"]
        if bank not in BANK_VCCIO:
            raise PlanError("%s is in bank %d, which has no supply" % (entry["port"], bank))
        if STANDARD_VCCIO[entry["standard"]] != BANK_VCCIO[bank]:
            raise PlanError("%s is %s in bank %d at %s V" % (entry["port"], entry["standard"],
                                                          bank, BANK_VCCIO[bank]))

    # Differential pairs
    for entry in plan.ports.values():
        if entry["standard"] != "LVDS":
            continue
        pin = entry["pin"]
        if pin["bank"] not in SIDE_BANKS:
            raise PlanError("%s in bank %d has no LVDS driver" % (entry["port"], pin["bank"]))
        if pin["pio"] != "A" or partner(pins, pin) is None:
            raise PlanError("%s on %s is not the true side of a bonded A/B pair"
                            % (entry["port"], pin["ball"]))

    # Clock inputs on primary clock balls
    for port, bank in (("clk_125", None), ("rgmii0_rxc", 2), ("rgmii1_rxc", 2), ("credit_clk", 7)):
        pin = plan.ports[port]["pin"]
        if not pin["function"].startswith("PCLKT"):
            raise PlanError("%s on %s is not a PCLK true ball" % (port, pin["ball"]))
        if bank is not None and pin["bank"] != bank:
            raise PlanError("%s is in bank %d, not %d" % (port, pin["bank"], bank))

    # Interfaces to their banks
    allowed = {
        "SDRAM A": {0, 1}, "SDRAM B": {3, 4}, "RGMII0": {2}, "RGMII1": {2},
        "PHY management": {2}, "egress link": {6}, "credit link": {7},
        "register port and status": {0, 1}, "board clock": {0, 1},
        "configuration flash": {CONFIG_BANK},
    }
    for entry in plan.ports.values():
        if entry["pin"]["bank"] not in allowed[entry["interface"]]:
            raise PlanError("%s (%s) is in bank %d" % (entry["port"], entry["interface"],
                                                      entry["pin"]["bank"]))
    return used


def bank_table(plan, used):
    sizes = defaultdict(int)
    for pin in plan.pins.values():
        sizes[pin["bank"]] += 1
    lines = []
    for bank in sorted(sizes):
        lines.append((bank, used.get(bank, 0), sizes[bank], BANK_VCCIO.get(bank, "flash")))
    return lines


def write_lpf(plan, used):
    out = io.StringIO()
    out.write("# Generated by %s from the Trellis I/O database (%s). Do not edit.\n" % (GENERATOR, PACKAGE))
    out.write("#\n# bank  used  balls  VCCIO\n")
    for bank, count, size, vccio in bank_table(plan, used):
        out.write("# %4d  %4d  %5d  %s\n" % (bank, count, size, vccio))
    width, bank4, spill, bank3 = plan.split_note
    out.write("#\n# SDRAM B needs %d balls and bank 4 has %d, so %d are placed in bank 3 (of %d).\n"
              % (width, bank4, spill, bank3))
    interface = None
    for entry in plan.ports.values():
        if entry["interface"] != interface:
            interface = entry["interface"]
            out.write("\n# %s\n" % interface)
        port = entry["port"]
        pin = entry["pin"]
        out.write('LOCATE COMP "%s" SITE "%s";\n' % (port, pin["ball"]))
        out.write('IOBUF PORT "%s" IO_TYPE=%s;\n' % (port, entry["standard"]))
    return out.getvalue()


def write_csv(plan):
    out = io.StringIO()
    out.write("# Generated by %s from the Trellis I/O database (%s). Do not edit.\n" % (GENERATOR, PACKAGE))
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(["port", "ball", "complement", "bank", "vccio", "io_type", "function", "interface"])
    for entry in plan.ports.values():
        pin = entry["pin"]
        mate = partner(plan.pins, pin) if entry["standard"] == "LVDS" else None
        writer.writerow([entry["port"], pin["ball"], mate["ball"] if mate else "", pin["bank"],
                         BANK_VCCIO[pin["bank"]], entry["standard"], pin["function"], entry["interface"]])
    return out.getvalue()


def generate(iodb_path, package=PACKAGE):
    pins = load_pins(iodb_path, package)
    plan = build(pins)
    used = check(plan)
    return plan, used, write_lpf(plan, used), write_csv(plan)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--lpf", default="constraints/tm_pins.lpf")
    parser.add_argument("--csv", default="doc/pinplan.csv")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    args = parser.parse_args(argv)

    try:
        plan, used, lpf, table = generate(args.iodb)
    except (PlanError, OSError, KeyError, ValueError) as error:
        print("pinplan: %s" % error, file=sys.stderr)
        return 1

    for bank, count, size, vccio in bank_table(plan, used):
        print("bank %d: %d of %d balls, %s" % (bank, count, size, vccio))

    if args.check:
        stale = []
        for path, text in ((args.lpf, lpf), (args.csv, table)):
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(path)
        if stale:
            print("pinplan: out of date: %s" % ", ".join(stale), file=sys.stderr)
            return 1
        return 0

    for path, text in ((args.lpf, lpf), (args.csv, table)):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
