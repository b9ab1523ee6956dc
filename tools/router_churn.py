#!/usr/bin/env python3
"""Where nextpnr's router1 spends its time, from its log.

The batch table of every log gives the slowest stretches of 1,000 arcs. A log written with
--debug-router also gives, for the iterations of the slowest stretch (or --window), the arcs
routed and the rip-ups made per net, and the rip-ups and rerouted sinks per region of 8 by 8
tiles, which is where the nets fight over the same wires.
"""

import argparse
import collections
import re
import sys

BATCH = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|")
ITERATION = re.compile(r"^-- (\d+) --$")
ARC = re.compile(r"^Routing (?:constant )?arc \d+ on net (\S+) \(")
SINK = re.compile(r"^  sink \.+ X(\d+)/Y(\d+)/")
RIPUP = re.compile(r"^    ripup (?:wire|pip) X(\d+)/Y(\d+)/")
REGION = 8


def read_batches(lines):
    batches = []
    for line in lines:
        match = BATCH.match(line)
        if match:
            values = match.groups()
            batches.append({"iteration": int(values[0]), "with_ripup": int(values[3]),
                            "remaining": int(values[5]), "seconds": float(values[6]),
                            "total": float(values[7])})
    return batches


def slow_window(batches, share):
    # The longest run of consecutive batches that each took more than share times the median.
    # The first batch also holds the router's setup, so it is left out.
    typical = sorted(batch["seconds"] for batch in batches)[len(batches) // 2]
    best = None
    start = None
    for index, batch in enumerate(batches + [None]):
        if index == 0:
            continue
        slow = batch is not None and batch["seconds"] > share * typical
        if slow and start is None:
            start = index
        elif not slow and start is not None:
            seconds = sum(item["seconds"] for item in batches[start:index])
            if best is None or seconds > best[2]:
                best = (batches[start]["iteration"] - 1000, batches[index - 1]["iteration"], seconds)
            start = None
    return best


def churn(lines, first, last):
    arcs = collections.Counter()
    ripups = collections.Counter()
    ripup_regions = collections.Counter()
    sink_regions = collections.defaultdict(collections.Counter)
    iteration = 0
    net = None
    seen = False
    for line in lines:
        line = line.rstrip("\n")
        match = ITERATION.match(line)
        if match:
            iteration = int(match.group(1))
            if iteration >= last:
                break
            seen = True
            continue
        if not first <= iteration < last:
            continue
        match = ARC.match(line)
        if match:
            net = match.group(1)
            arcs[net] += 1
            continue
        match = SINK.match(line)
        if match and net is not None:
            sink_regions[net][(int(match.group(1)) // REGION, int(match.group(2)) // REGION)] += 1
            continue
        match = RIPUP.match(line)
        if match and net is not None:
            ripups[net] += 1
            ripup_regions[(int(match.group(1)) // REGION, int(match.group(2)) // REGION)] += 1
    if not seen:
        raise ValueError("no router iterations in the log; run nextpnr with --debug-router")
    return arcs, ripups, ripup_regions, sink_regions


def region_text(key):
    x, y = key
    return "x %d to %d, y %d to %d" % (x * REGION, x * REGION + REGION - 1, y * REGION, y * REGION + REGION - 1)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--window", nargs=2, type=int, metavar=("FIRST", "LAST"),
                        help="router iterations to look at instead of the slowest stretch")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args(argv)

    try:
        with open(args.log, errors="replace") as handle:
            batches = read_batches(handle)
    except OSError as error:
        print("router_churn: %s" % error, file=sys.stderr)
        return 1
    if not batches:
        print("router_churn: no router1 batch table in %s" % args.log, file=sys.stderr)
        return 1

    total = batches[-1]["total"]
    print("Router1: %d batches of 1,000 arcs, %.0f s" % (len(batches), total))
    print("| Batch ending | Routed with rip-up | Arcs queued | Seconds |")
    print("|---|---|---|---|")
    for batch in sorted(batches, key=lambda item: -item["seconds"])[:args.top]:
        print("| %d | %d | %d | %.1f |" % (batch["iteration"], batch["with_ripup"], batch["remaining"],
                                            batch["seconds"]))
    window = slow_window(batches, 4.0)
    if window:
        print("Slowest stretch: iterations %d to %d, %.0f s of %.0f s" % (window[0], window[1], window[2], total))
    else:
        print("No batch after the first took more than 4 times the median")

    first, last = args.window if args.window else window[:2] if window else (0, batches[-1]["iteration"])
    try:
        with open(args.log, errors="replace") as handle:
            arcs, ripups, ripup_regions, sink_regions = churn(handle, first, last)
    except ValueError as error:
        if not args.window:
            return 0
        print("router_churn: %s" % error, file=sys.stderr)
        return 1
    routed = sum(arcs.values())
    if not routed:
        print("router_churn: no arcs routed in iterations %d to %d" % (first, last), file=sys.stderr)
        return 1
    print()
    print("Iterations %d to %d: %d arcs routed, %d rip-ups" % (first, last, routed, sum(ripups.values())))
    print("| Net | Arcs routed | Rip-ups made | Region of most of its rerouted sinks |")
    print("|---|---|---|---|")
    for net, count in arcs.most_common(args.top):
        regions = sink_regions[net].most_common(1)
        print("| %s | %d | %d | %s |" % (net, count, ripups[net], region_text(regions[0][0]) if regions else "-"))
    print("| Region | Rip-ups |")
    print("|---|---|")
    for key, count in ripup_regions.most_common(args.top):
        print("| %s | %d |" % (region_text(key), count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
