#!/usr/bin/env python3
"""Resource counts and clock results of one routed image.

Reads the nextpnr JSON report and log, prints a table and fails when a section is
missing, a clock misses its target or a constraint did not apply.
"""

import argparse
import json
import re
import sys

# Report clock names are the tm_top nets after global promotion
CLOCK_NAMES = {
    "sys_clk": "sys_clk",
    "sched_clk": "sched_clk",
    "core_egress_clk": "egress_clk",
    "rgmii0_rxc": "rgmii0_rxc",
    "rgmii1_rxc": "rgmii1_rxc",
    "credit_clk": "credit_clk",
}

# Clocks that clock registers in their own domain and so must have an Fmax
REQUIRED_CLOCKS = ["sys_clk", "sched_clk", "egress_clk", "rgmii0_rxc", "rgmii1_rxc", "credit_clk"]

# Clocks that must have no register in the fabric, and why. One that shows an Fmax has gained a
# fabric path that nothing else times, so it fails the report.
NO_FABRIC_PATH = {
    "clk_125": "feeds only the PLLs",
    "edge_clk": "clocks only the output serializers of the egress link",
}

RESOURCES = [("LUT", "TRELLIS_COMB"), ("FF", "TRELLIS_FF"), ("block RAM", "DP16KD"),
             ("multiplier", "MULT18X18D"), ("PLL", "EHXPLLL"), ("I/O", "TRELLIS_IO")]

LOG_FAILURES = [
    r"does not exist in design, ignoring",
    r"ERROR: (?!Hold/min time violation)",
    r"Warning: .*unconstrained",
]

# nextpnr prints its hold count only when some path fails, so its absence counts only in a
# log that holds the timing report
TIMING_REPORT = re.compile(r"Max frequency for clock")
HOLD_VIOLATIONS = re.compile(r"(\d+) Hold/min time violations")


class ReportError(Exception):
    pass


def clock_name(raw):
    name = raw.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    name = name.replace("posedge ", "").replace("negedge ", "")
    name = re.sub(r"^u_shell\.(u_clocking\.)?", "", name)
    return CLOCK_NAMES.get(name, name)


def targets(lpf_paths):
    found = {}
    for path in lpf_paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHz', line)
                if match:
                    found[clock_name(match.group(2))] = float(match.group(3))
    return found


def analyse(report, log_text, lpf_targets, lut_cap=None):
    problems = []
    rows = []

    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            raise ReportError("report has no %s section" % section)

    usage = report["utilization"]
    resources = {}
    for label, cell in RESOURCES:
        if cell not in usage:
            raise ReportError("utilization has no %s" % cell)
        resources[label] = (usage[cell]["used"], usage[cell]["available"])
    if lut_cap is not None and resources["LUT"][0] > lut_cap:
        problems.append("LUT count %d is over the cap of %d" % (resources["LUT"][0], lut_cap))

    fmax = {}
    for raw, entry in report["fmax"].items():
        fmax[clock_name(raw)] = (entry["achieved"], entry["constraint"])
    for clock in REQUIRED_CLOCKS:
        if clock not in fmax:
            raise ReportError("no Fmax for %s" % clock)
        if clock not in lpf_targets:
            raise ReportError("no FREQUENCY constraint for %s" % clock)
        achieved, constraint = fmax[clock]
        if abs(constraint - lpf_targets[clock]) > 0.01:
            problems.append("%s was timed at %.2f MHz, target %.2f MHz" % (clock, constraint, lpf_targets[clock]))
        verdict = "met" if achieved >= lpf_targets[clock] else "FAILED"
        if verdict != "met":
            problems.append("%s reaches %.2f MHz of %.2f MHz" % (clock, achieved, lpf_targets[clock]))
        rows.append((clock, lpf_targets[clock], achieved, verdict))
    for clock in sorted(NO_FABRIC_PATH):
        if clock not in lpf_targets:
            raise ReportError("no FREQUENCY constraint for %s" % clock)
        if clock in fmax:
            problems.append("%s has a fabric path, which must be timed" % clock)
            rows.append((clock, lpf_targets[clock], fmax[clock][0], "FAILED, fabric path"))
        else:
            rows.append((clock, lpf_targets[clock], None, "no fabric path, " + NO_FABRIC_PATH[clock]))
    for clock in sorted(set(lpf_targets) - set(REQUIRED_CLOCKS) - set(NO_FABRIC_PATH)):
        raise ReportError("%s has a target but is neither timed nor known to have no fabric path" % clock)
    for clock in sorted(set(fmax) - set(REQUIRED_CLOCKS) - set(NO_FABRIC_PATH)):
        achieved, constraint = fmax[clock]
        rows.append((clock, constraint, achieved, "met" if achieved >= constraint else "FAILED"))
        if achieved < constraint:
            problems.append("%s reaches %.2f MHz of %.2f MHz" % (clock, achieved, constraint))

    if not report["critical_paths"]:
        raise ReportError("report has no critical paths")

    if not TIMING_REPORT.search(log_text):
        raise ReportError("log has no timing report")
    hold = sum(int(count) for count in HOLD_VIOLATIONS.findall(log_text))
    if hold:
        problems.append("%d hold violations" % hold)

    for pattern in LOG_FAILURES:
        for line in log_text.splitlines():
            if re.search(pattern, line):
                problems.append("log: %s" % line.strip())

    worst = []
    for path in report["critical_paths"]:
        total = sum(step["delay"] for step in path["path"])
        start = path["path"][0]["from"]["cell"] if path["path"] else ""
        end = path["path"][-1]["to"]["cell"] if path["path"] else ""
        worst.append((clock_name(path["from"]), clock_name(path["to"]), total, start, end))

    return resources, rows, hold, worst, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--lpf", action="append", default=[])
    parser.add_argument("--lut-cap", type=int)
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args(argv)

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log) as handle:
            log_text = handle.read()
        resources, rows, hold, worst, problems = analyse(report, log_text, targets(args.lpf), args.lut_cap)
    except (ReportError, OSError, ValueError, KeyError) as error:
        print("pnr_report: %s" % error, file=sys.stderr)
        return 1

    lines = ["| Resource | Used | Available |", "|---|---|---|"]
    for label, (used, available) in resources.items():
        lines.append("| %s | %d | %d |" % (label, used, available))
    lines += ["", "| Clock | Target (MHz) | Fmax (MHz) | Result |", "|---|---|---|---|"]
    for clock, target, achieved, verdict in rows:
        shown = "-" if achieved is None else "%.2f" % achieved
        lines.append("| %s | %.2f | %s | %s |" % (clock, target, shown, verdict))
    lines += ["", "Hold violations: %d" % hold, ""]
    lines += ["| From | To | Delay (ns) | Start | End |", "|---|---|---|---|---|"]
    for source, sink, total, start, end in sorted(worst, key=lambda w: -w[2])[:8]:
        lines.append("| %s | %s | %.2f | %s | %s |" % (source, sink, total, start[:60], end[:60]))
    text = "\n".join(lines) + "\n"
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)

    for problem in problems:
        print("pnr_report: %s" % problem, file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
