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

# A region of the core must not overlap a region of the shell, and may hold only a few BELs of
# the shell lock, because its size is worked out for the core's cells. The closure run spreads
# the flash register stages across the die, so some of their flip-flops land in a core region.
# More than 2 % of the region's logic sites taken by the lock stops the build.
LOCKED_SHARE = 0.02
SITES_PER_TILE = 8

shell_rects = [(name, rect) for name, rect, prefixes in regions
               if not all(prefix.startswith("u_core.") for prefix in prefixes)]
for name, (x0, y0, x1, y1), prefixes in regions:
    if not all(prefix.startswith("u_core.") for prefix in prefixes):
        continue
    for shell, (sx0, sy0, sx1, sy1) in shell_rects:
        if x0 <= sx1 and sx0 <= x1 and y0 <= sy1 and sy0 <= y1:
            raise SystemExit("floorplan: core region %s overlaps shell region %s" % (name, shell))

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
        limit = int(LOCKED_SHARE * SITES_PER_TILE * (x1 - x0 + 1) * (y1 - y0 + 1))
        print("floorplan: core region %s holds %d BELs of the lock (limit %d)" % (name, len(inside), limit))
        if len(inside) > limit:
            raise SystemExit("floorplan: core region %s holds %d BELs of %s, more than %d, among them %s"
                             % (name, len(inside), lock, limit, inside[0]))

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
