#!/usr/bin/env python3
"""One table of every clock over the routed seeds of one image.

Passes when the committed seed meets every target and so does at least one other seed.
A seed without a readable report counts as failed.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pnr_report  # noqa: E402


def load(directory, lpf_targets, lut_cap):
    with open(os.path.join(directory, "report.json")) as handle:
        import json
        report = json.load(handle)
    with open(os.path.join(directory, "pnr.log")) as handle:
        log_text = handle.read()
    return pnr_report.analyse(report, log_text, lpf_targets, lut_cap)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("image")
    parser.add_argument("--committed", required=True, help="the seed in flow/seed")
    parser.add_argument("--seed", action="append", nargs=2, metavar=("SEED", "DIR"), required=True)
    parser.add_argument("--lpf", action="append", default=[])
    parser.add_argument("--lut-cap", type=int)
    parser.add_argument("--out")
    args = parser.parse_args(argv)

    targets = pnr_report.targets(args.lpf)
    results = {}
    for seed, directory in args.seed:
        try:
            results[seed] = load(directory, targets, args.lut_cap)
        except (pnr_report.ReportError, OSError, ValueError, KeyError) as error:
            results[seed] = error
    seeds = [seed for seed, directory in args.seed]
    if args.committed not in seeds:
        print("seed_table: committed seed %s was not routed" % args.committed, file=sys.stderr)
        return 1

    clocks = []
    for result in results.values():
        if not isinstance(result, Exception):
            clocks = [row[0] for row in result[1]]
            break

    header = ["Clock (MHz)"] + ["seed %s%s" % (s, " (committed)" if s == args.committed else "")
                                for s in seeds]
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    for clock in clocks:
        cells = []
        target = None
        for seed in seeds:
            result = results[seed]
            if isinstance(result, Exception):
                cells.append("no report")
                continue
            row = [r for r in result[1] if r[0] == clock][0]
            target = row[1]
            if row[2] is None:
                cells.append("no fabric path")
            else:
                mark = "" if row[3] == "met" else " **missed**"
                cells.append("%.2f%s" % (row[2], mark))
        lines.append("| %s (%g) | %s |" % (clock, target or 0, " | ".join(cells)))
    for label, pick in (("hold violations", lambda r: str(r[2])),
                        ("LUT", lambda r: str(r[0]["LUT"][0])),
                        ("block RAM", lambda r: str(r[0]["block RAM"][0]))):
        cells = [("-" if isinstance(results[s], Exception) else pick(results[s])) for s in seeds]
        lines.append("| %s | %s |" % (label, " | ".join(cells)))
    verdicts = []
    for seed in seeds:
        result = results[seed]
        if isinstance(result, Exception):
            verdicts.append("no report (%s)" % result)
        else:
            verdicts.append("every target met" if not result[4] else "; ".join(" ".join(p.split()) for p in result[4]))
    lines.append("| result | %s |" % " | ".join(verdicts))
    text = "%s, seeds %s\n\n%s\n" % (args.image, ", ".join(seeds), "\n".join(lines))
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)

    def met(seed):
        result = results[seed]
        return not isinstance(result, Exception) and not result[4]

    others = [seed for seed in seeds if seed != args.committed and met(seed)]
    if not met(args.committed):
        print("seed_table: %s misses a target on the committed seed %s" % (args.image, args.committed),
              file=sys.stderr)
        return 1
    if not others:
        print("seed_table: %s meets every target on no other seed" % args.image, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
