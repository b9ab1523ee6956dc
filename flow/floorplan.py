# Placement regions from constraints/tm_floorplan.txt, run inside nextpnr-ecp5 as --pre-place
import os
import sys

sys.path.insert(0, "flow")
from clusters import clusters  # noqa: E402

FLOORPLAN = os.environ["TM_FLOORPLAN"]
CORE_REGION = os.environ.get("TM_CORE_REGION", "1") == "1"
FREE_TYPES = ("DP16KD", "MULT18X18D")

regions = []
for line in open(FLOORPLAN):
    fields = line.split("#")[0].split()
    if not fields:
        continue
    if len(fields) < 6:
        raise SystemExit("floorplan: short line: " + line.strip())
    x0, y0, x1, y1 = (int(value) for value in fields[1:5])
    regions.append((fields[0], (x0, y0, x1, y1), tuple(fields[5:])))

for name, rect, prefixes in regions:
    ctx.createRectangularRegion(name, *rect)


def region_of(name, cell):
    for region, rect, prefixes in regions:
        if region == "core" and (not CORE_REGION or cell.type in FREE_TYPES):
            continue
        if name.startswith(prefixes):
            return region
    return None


chosen = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        chosen[name] = region_of(name, cell)

# A cluster is placed as one, so it takes one region. A shell region wins, because a pair
# across the boundary (a shell LUT into a core flip-flop) belongs to the locked side.
for group in clusters(ctx):
    names = [cell.name for cell in group if cell.name in chosen]
    found = [chosen[name] for name in names if chosen[name] is not None]
    if not found:
        continue
    shell = [region for region in found if region != "core"]
    region = shell[0] if shell else found[0]
    for name in names:
        chosen[name] = region

counts = {}
for name, region in chosen.items():
    counts[region] = counts.get(region, 0) + 1
    if region is not None:
        ctx.constrainCellToRegion(name, region)

for region in [name for name, rect, prefixes in regions] + [None]:
    if region in counts:
        print("floorplan: %-12s %6d cells" % (region or "free", counts[region]))
