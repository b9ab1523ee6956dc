# Placement regions from constraints/tm_floorplan.txt, run inside nextpnr-ecp5 as --pre-place
import os
import re
import sys

sys.path.insert(0, "flow")
from clusters import clusters  # noqa: E402

FLOORPLAN = os.environ["TM_FLOORPLAN"]

regions = []
for line in open(FLOORPLAN):
    fields = line.split("#")[0].split()
    if not fields:
        continue
    if len(fields) < 6:
        raise SystemExit("floorplan: short line: " + line.strip())
    x0, y0, x1, y1 = (int(value) for value in fields[1:5])
    regions.append((fields[0], (x0, y0, x1, y1), tuple(fields[5:])))

# A region of the core must hold no BEL of the shell lock, because its size is worked out for
# the core's cells alone. A new lock can break this, since the closure run places the clocking
# unit and the boundary registers freely.
lock = os.environ.get("TM_SHELL_LOCK")
if lock:
    locked = []
    for line in open(lock):
        if line.strip() and not line.startswith("#"):
            key, _, bel = line.rstrip("\n").rpartition(" ")
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if match is None:
                raise SystemExit("floorplan: unparsed line of %s: %s" % (lock, line.strip()))
            locked.append((int(match.group(1)), int(match.group(2)), key))
    for name, (x0, y0, x1, y1), prefixes in regions:
        if not all(prefix.startswith("u_core.") for prefix in prefixes):
            continue
        inside = [cell for x, y, cell in locked if x0 <= x <= x1 and y0 <= y <= y1]
        if inside:
            raise SystemExit("floorplan: core region %s holds %d BELs of %s, among them %s"
                             % (name, len(inside), lock, inside[0]))

for name, rect, prefixes in regions:
    ctx.createRectangularRegion(name, *rect)


def region_of(name):
    for region, rect, prefixes in regions:
        if name.startswith(prefixes):
            return region
    return None


chosen = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        chosen[name] = region_of(name)

# A cluster is placed as one, so it takes one region. A pair across the boundary (a shell LUT
# into a core flip-flop) goes with its shell cell.
for group in clusters(ctx):
    names = [cell.name for cell in group if cell.name in chosen]
    found = [chosen[name] for name in names if chosen[name] is not None]
    if not found:
        continue
    for name in names:
        chosen[name] = found[0]

counts = {}
for name, region in chosen.items():
    counts[region] = counts.get(region, 0) + 1
    if region is not None:
        ctx.constrainCellToRegion(name, region)

for region in [name for name, rect, prefixes in regions] + [None]:
    if region in counts:
        print("floorplan: %-12s %6d cells" % (region or "free", counts[region]))
