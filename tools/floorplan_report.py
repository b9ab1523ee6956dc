#!/usr/bin/env python3
"""Where each floorplan region's cells landed in a routed image.

For every region of the floorplan file it gives the cells placed, their bounding box, how many
lie outside the region and the block RAM sites used, by row and column. Cells outside every
region are named. This is a report, not a check: the placer's refinement can move a cell out of
its region, and the lock, not the regions, is what every image must match.
"""

import argparse
import json
import re
import sys


def read_regions(path):
    regions = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if fields:
                regions.append((fields[0], tuple(int(v) for v in fields[1:5]), tuple(fields[5:])))
    return regions


def placed_cells(routed):
    for module in routed["modules"].values():
        if module.get("attributes", {}).get("top"):
            for name, cell in module["cells"].items():
                bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
                if bel:
                    match = re.match(r"X(\d+)/Y(\d+)/", bel)
                    if match:
                        yield name, cell["type"], int(match.group(1)), int(match.group(2))
            return
    raise ValueError("routed netlist has no top module")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed")
    parser.add_argument("--floorplan", default="constraints/tm_floorplan.txt")
    parser.add_argument("--out")
    args = parser.parse_args(argv)

    regions = read_regions(args.floorplan)
    with open(args.routed) as handle:
        routed = json.load(handle)
    found = {name: [] for name, rect, prefixes in regions}
    for cell, cell_type, x, y in placed_cells(routed):
        for name, rect, prefixes in regions:
            if cell.startswith(prefixes):
                found[name].append((cell, cell_type, x, y))
                break

    def in_any(x, y):
        return any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for _, r, _ in regions)

    lines = ["| Region | Rectangle | Cells | Placed within | Outside own region | Block RAM sites (row y: columns x) |",
             "|---|---|---|---|---|---|"]
    escaped = []
    for name, (x0, y0, x1, y1), prefixes in regions:
        cells = found[name]
        if not cells:
            lines.append("| %s | %d,%d to %d,%d | 0 | - | - | - |" % (name, x0, y0, x1, y1))
            continue
        xs = [x for _, _, x, _ in cells]
        ys = [y for _, _, _, y in cells]
        outside = [c for c in cells if not (x0 <= c[2] <= x1 and y0 <= c[3] <= y1)]
        escaped += ["%s at x %d, y %d" % (c[0], c[2], c[3]) for c in outside if not in_any(c[2], c[3])]
        rams = {}
        for _, cell_type, x, y in cells:
            if cell_type == "DP16KD":
                rams.setdefault(y, []).append(x)
        ram_text = "; ".join("y %d: %s" % (row, " ".join(str(x) for x in sorted(rams[row])))
                             for row in sorted(rams)) or "none"
        lines.append("| %s | %d,%d to %d,%d | %d | %d,%d to %d,%d | %d | %s |" % (
            name, x0, y0, x1, y1, len(cells), min(xs), min(ys), max(xs), max(ys), len(outside), ram_text))
    lines.append("")
    lines.append("Region cells outside every region: %d" % len(escaped))
    lines += ["- " + name for name in escaped]
    text = "\n".join(lines) + "\n"
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
