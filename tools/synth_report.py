#!/usr/bin/env python3
"""Cell counts of a joined image and of its shell and core, from yosys stat -json."""

import json
import sys

COLUMNS = [("LUT4", "LUT4"), ("carry", "CCU2C"), ("LUT RAM", "TRELLIS_DPR16X4"),
           ("FF", "TRELLIS_FF"), ("block RAM", "DP16KD"), ("multiplier", "MULT18X18D")]


def counts(path):
    with open(path) as handle:
        design = json.load(handle)["design"]
    return design["num_cells_by_type"]


def main(argv):
    if len(argv) < 1:
        print("usage: synth_report.py JOINED_STAT [PART_STAT...]", file=sys.stderr)
        return 1
    try:
        rows = [(path, counts(path)) for path in argv]
    except (OSError, ValueError, KeyError) as error:
        print("synth_report: %s" % error, file=sys.stderr)
        return 1
    print("| Netlist | " + " | ".join(label for label, _ in COLUMNS) + " | LUT estimate |")
    print("|---|" + "---|" * (len(COLUMNS) + 1))
    for path, cells in rows:
        values = [cells.get(cell, 0) for _, cell in COLUMNS]
        # Each carry cell takes two LUT positions; nextpnr's figure after routing is the one that counts
        estimate = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
        print("| %s | %s | %d |" % (path, " | ".join(str(v) for v in values), estimate))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
