#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr netlist as a small PNG.

Each tile is a square, coloured by whether the shell, the core or both own cells in
it, and darker the more cells it holds. Core cells named by --mark are drawn in a colour
of their own, and with --highlight, tiles that hold a cell whose name starts with the given
prefix are drawn in green.
"""

import argparse
import json
import re
import struct
import sys
import zlib

COLUMNS = 127
ROWS = 96
BACKGROUND = (250, 250, 250)
SHELL = (40, 90, 200)
CORE = (220, 110, 20)
BOTH = (120, 40, 140)
OTHER = (90, 90, 90)
MARKED = (200, 20, 40)
HIGHLIGHT = (30, 150, 60)


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = bytearray()
    for y in range(height):
        raw.append(0)
        for x in range(width):
            raw.extend(pixels[y][x])
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def owner(name, marked=()):
    if name.startswith("u_shell."):
        return "shell"
    if marked and name.startswith(marked):
        return "marked"
    if name.startswith("u_core."):
        return "core"
    return "other"


def tiles(routed, marked=(), highlight=None):
    top = None
    for name, module in routed["modules"].items():
        if module.get("attributes", {}).get("top"):
            top = module
    if top is None:
        raise ValueError("routed netlist has no top module")
    counts = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        entry = counts.setdefault(key, {"shell": 0, "core": 0, "marked": 0, "other": 0, "highlight": 0})
        entry[owner(name, marked)] += 1
        if highlight and name.startswith(highlight):
            entry["highlight"] += 1
    if not counts:
        raise ValueError("no placed cells found")
    return counts


def shade(colour, amount):
    return tuple(int(BACKGROUND[i] + (colour[i] - BACKGROUND[i]) * amount) for i in range(3))


def render(counts, scale):
    width, height = COLUMNS * scale, ROWS * scale
    pixels = [[BACKGROUND] * width for _ in range(height)]
    peak = max(entry["shell"] + entry["core"] + entry["marked"] + entry["other"] for entry in counts.values())
    for (x, y), entry in counts.items():
        if entry["highlight"]:
            colour = HIGHLIGHT
        elif entry["shell"] and (entry["core"] or entry["marked"]):
            colour = BOTH
        elif entry["shell"]:
            colour = SHELL
        elif entry["marked"] >= entry["core"]:
            colour = MARKED
        elif entry["core"]:
            colour = CORE
        else:
            colour = OTHER
        amount = 0.35 + 0.65 * (entry["shell"] + entry["core"] + entry["marked"] + entry["other"]) / peak
        pixel = shade(colour, amount)
        for row in range(y * scale, min(height, (y + 1) * scale)):
            for column in range(x * scale, min(width, (x + 1) * scale)):
                pixels[row][column] = pixel
    return width, height, pixels


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=3)
    parser.add_argument("--mark", action="append", default=[], metavar="PREFIX",
                        help="draw core cells whose names start with PREFIX in their own colour")
    parser.add_argument("--highlight", help="cell name prefix to draw in green")
    args = parser.parse_args(argv)
    try:
        with open(args.routed) as handle:
            counts = tiles(json.load(handle), tuple(args.mark), args.highlight)
    except (OSError, ValueError, KeyError) as error:
        print("placement_png: %s" % error, file=sys.stderr)
        return 1
    width, height, pixels = render(counts, args.scale)
    write_png(args.png, width, height, pixels)
    shell = sum(1 for entry in counts.values() if entry["shell"])
    core = sum(1 for entry in counts.values() if entry["core"] or entry["marked"])
    print("placement_png: %d tiles with shell cells, %d with core cells, %s" % (shell, core, args.png))
    if args.highlight:
        lit = sum(1 for entry in counts.values() if entry["highlight"])
        if not lit:
            print("placement_png: no placed cell starts with %s" % args.highlight, file=sys.stderr)
            return 1
        print("placement_png: %d tiles hold %s" % (lit, args.highlight))
    return 0


if __name__ == "__main__":
    sys.exit(main())
