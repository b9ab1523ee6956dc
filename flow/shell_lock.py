# Shell placement lock, run inside nextpnr-ecp5 as --pre-place and as --pre-route.
#
# Before placement it binds every shell cell named in $TM_SHELL_LOCK to its BEL. After
# placement it writes the BEL of every shell cell to $TM_SHELL_PLACEMENT, which is the form
# the lock file takes and the form the placement check compares. The record is taken before
# routing on purpose, because the router permutes LUT inputs and a cell known by its nets
# would then carry another name.
#
# Cells that the packer creates (carry halves, IO logic) get counter names that change with
# the core, so such a cell is known by the named nets on its ports instead.
import os
import re

SHELL = "u_shell."
CORE = "u_core."

# Nets between shell and core may carry the name of either side, so they decide nothing
BOUNDARY = {
    "sys_clk", "sched_clk", "egress_clk", "core_egress_clk", "sys_rst", "sched_rst",
    "egress_rst", "ev_valid", "ev_ready", "ev_data", "disp_valid", "disp_ready", "disp_data",
    "credit_valid", "credit_data", "credit_message", "credit_clock_ok", "rd_valid",
    "rd_channel", "rd_word", "reads_idle", "reg_req_valid", "reg_req_write", "reg_req_addr",
    "reg_req_wdata", "reg_resp_valid", "reg_resp_rdata", "link_word",
}


def side(net):
    for prefix, owner in ((SHELL, "shell"), (CORE, "core")):
        if net.startswith(prefix):
            base = re.split(r"[\[.$]", net[len(prefix):])[0]
            return None if base in BOUNDARY else owner
    return None
PIN_MARKS = ("$tr_io", "$IOL", "$invert_T", "$gbuf$")


def stable(net_name):
    return not net_name.startswith("$nextpnr") and "$nextpnr_" not in net_name


def ports_of(cell):
    found = []
    for entry in cell.ports:
        port = entry.second
        if port.net is not None:
            found.append((entry.first, port.net.name, port.type == PortType.PORT_OUT))
    return found


def identify(name, cell):
    if name.startswith(SHELL):
        return "shell", name
    if name.startswith(CORE):
        return "core", None
    ports = ports_of(cell)
    sides = set(side(net) for _, net, _ in ports)
    if "core" in sides:
        return "core", None
    if any(mark in name for mark in PIN_MARKS) and "$nextpnr_" not in name:
        return "shell", name
    if "shell" not in sides:
        return "other", None
    named = sorted("%s=%s" % (port, net) for port, net, _ in ports if stable(net))
    return "shell", "@%s:%s" % (cell.type, ",".join(named))


def family(name):
    match = re.match(r"^(\$nextpnr_[A-Za-z0-9]+_\d+)\$(.+)$", name)
    return match.groups() if match else (None, None)


def shell_cells():
    keyed = {}
    names = {}
    unkeyed = []
    for name, cell in ctx.cells:
        owner, key = identify(name, cell)
        if owner == "core":
            continue
        if key is None:
            unkeyed.append((name, cell))
        elif key in keyed:
            keyed[key] = None
        else:
            keyed[key] = cell
            names[name] = key

    # A carry half with only carry nets is known by its sibling, which has named nets
    siblings = {}
    for name, key in names.items():
        prefix, suffix = family(name)
        if prefix is not None and keyed.get(key) is not None:
            siblings.setdefault(prefix, key)
    left = 0
    for name, cell in unkeyed:
        prefix, suffix = family(name)
        if prefix in siblings:
            keyed["%s#%s" % (siblings[prefix], suffix)] = cell
        else:
            left += 1

    ambiguous = 0
    for cell in keyed.values():
        if cell is None:
            ambiguous += 1
    return {k: c for k, c in keyed.items() if c is not None}, left + ambiguous


def has_attr(cell, name):
    # Pins carry the LPF site as a BEL attribute and are bound by the placer itself
    for entry in cell.attrs:
        if entry.first == name:
            return True
    return False


def in_chain(cell):
    for entry in cell.ports:
        if entry.first in ("FCI", "FCO") and entry.second.net is not None:
            return True
    return False


def hold_in_tile(cell, bel, regions):
    # The heap placer unbinds bound carry-chain cells and places the chain again, but it
    # keeps every chain cell inside its region, so each one gets a region of its own tile.
    loc = ctx.getBelLocation(bel)
    region = "shell_tile_%d_%d" % (loc.x, loc.y)
    if region not in regions:
        ctx.createRectangularRegion(region, loc.x, loc.y, loc.x, loc.y)
        regions.add(region)
    ctx.constrainCellToRegion(cell.name, region)


def apply_lock(path):
    cells, unkeyed = shell_cells()
    bound = 0
    held = 0
    regions = set()
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            key, bel = line.rstrip("\n").rsplit(" ", 1)
            if key not in cells:
                raise SystemExit("shell lock: no cell %s in this image" % key)
            cell = cells[key]
            if has_attr(cell, "BEL"):
                continue
            if in_chain(cell):
                hold_in_tile(cell, bel, regions)
                held += 1
                continue
            holder = ctx.getBoundBelCell(bel)
            if holder is not None and holder.name == cell.name:
                continue
            if holder is not None:
                raise SystemExit("shell lock: BEL %s for %s holds %s" % (bel, key, holder.name))
            if cell.bel is not None:
                raise SystemExit("shell lock: %s is already on %s, lock says %s" % (key, cell.bel, bel))
            ctx.bindBel(bel, cell, STRENGTH_LOCKED)
            bound += 1
    print("shell lock: bound %d shell cells and held %d chain cells in their tiles from %s "
          "(%d packer cells on boundary nets only are left free)" % (bound, held, path, unkeyed))


def record_placement(path):
    cells, unkeyed = shell_cells()
    with open(path, "w") as handle:
        handle.write("# shell cells %d, packer cells on boundary nets only %d\n" % (len(cells), unkeyed))
        for key in sorted(cells):
            handle.write("%s %s\n" % (key, cells[key].bel))
    print("shell lock: wrote %d shell placements to %s" % (len(cells), path))


# The wrapped iterators are not iterable themselves, so plain loops only
placed = True
for _, cell in ctx.cells:
    if cell.bel is None:
        placed = False
        break

if placed:
    target = os.environ.get("TM_SHELL_PLACEMENT")
    if target:
        record_placement(target)
else:
    lock = os.environ.get("TM_SHELL_LOCK")
    if lock:
        apply_lock(lock)
