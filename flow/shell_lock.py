# Shell placement lock, run inside nextpnr-ecp5 as --pre-place and as --post-route.
#
# Before placement every shell cell named in $TM_SHELL_LOCK is bound to its BEL with
# STRENGTH_LOCKED, and the lock stops if a cluster is left bound in part. After routing the BEL
# of every shell cell is written to $TM_SHELL_PLACEMENT, which is both the form of the lock file
# and what the placement check compares.
import os
import re
import sys

sys.path.insert(0, "flow")
from clusters import clusters  # noqa: E402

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
PIN_MARKS = ("$tr_io", "$IOL", "$invert_T", "$gbuf$")

# The router may permute LUT inputs, so a LUT is known by the set of its input nets
LUT_INPUTS = ("A", "B", "C", "D")


def side(net):
    for prefix, owner in ((SHELL, "shell"), (CORE, "core")):
        if net.startswith(prefix):
            base = re.split(r"[\[.$]", net[len(prefix):])[0]
            return None if base in BOUNDARY else owner
    return None


def stable(net):
    return not net.startswith("$nextpnr") and "$nextpnr_" not in net


def ports_of(cell):
    found = []
    for entry in cell.ports:
        if entry.second.net is not None:
            found.append((entry.first, entry.second.net))
    return found


def net_key(cell):
    named = []
    lut = []
    for port, net in ports_of(cell):
        if not stable(net.name):
            continue
        if cell.type == "TRELLIS_COMB" and port in LUT_INPUTS:
            lut.append(net.name)
        else:
            named.append("%s=%s" % (port, net.name))
    if lut:
        named.append("LUT=" + "+".join(sorted(lut)))
    if not named:
        return None
    return "@%s:%s" % (cell.type, ",".join(sorted(named)))


def carry_chains():
    # Carry cells that the packer adds at the ends of a chain get counter names, so every
    # chain member is known by its place in the chain, counted from the first named member.
    following = {}
    has_previous = set()
    members = {}
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_COMB":
            continue
        for port, net in ports_of(cell):
            if port == "FCO":
                members[name] = cell
                for user in net.users:
                    if user.port == "FCI":
                        following[name] = user.cell.name
                        has_previous.add(user.cell.name)
            elif port == "FCI":
                members[name] = cell
    keys = {}
    for start in members:
        if start in has_previous:
            continue
        chain = [start]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        anchors = [i for i, name in enumerate(chain) if name.startswith(SHELL) or name.startswith(CORE)]
        if not anchors:
            continue
        anchor = anchors[0]
        owner = "shell" if chain[anchor].startswith(SHELL) else "core"
        for index, name in enumerate(chain):
            if name.startswith(SHELL) or name.startswith(CORE):
                keys[name] = (owner, name)
            else:
                keys[name] = (owner, "%s@%+d" % (chain[anchor], index - anchor))
    return keys


def shell_cells():
    chained = carry_chains()
    keyed = {}
    loose = 0
    for name, cell in ctx.cells:
        if name in chained:
            owner, key = chained[name]
        elif name.startswith(SHELL):
            owner, key = "shell", name
        elif name.startswith(CORE):
            owner, key = "core", None
        elif any(mark in name for mark in PIN_MARKS) and "$nextpnr_" not in name:
            owner, key = "shell", name
        else:
            sides = set(side(net.name) for _, net in ports_of(cell))
            if "core" in sides or "shell" not in sides:
                owner, key = "other", None
            else:
                owner, key = "shell", net_key(cell)
        if owner != "shell":
            continue
        if key is None:
            loose += 1
        elif key in keyed:
            keyed[key] = None
        else:
            keyed[key] = cell
    ambiguous = [key for key, cell in keyed.items() if cell is None]
    return {key: cell for key, cell in keyed.items() if cell is not None}, loose + len(ambiguous)


def partly_bound(groups):
    # The static placer takes a cluster part as fixed when its first cell is bound and skips the
    # whole cluster when its root is fixed, so a cluster bound in part is left half unplaced or
    # bound twice, and nextpnr-ecp5 0.11 aborts. Every cluster must be bound whole or not at all.
    found = []
    for group in groups:
        bound = sum(1 for cell in group if cell.bel is not None)
        if 0 < bound < len(group):
            found.append(group)
    return found


def bel_attribute(cell):
    # Pins carry their LPF site as a BEL attribute and the placer binds them itself
    for entry in cell.attrs:
        if entry.first == "BEL":
            return str(entry.second)
    return None


def slot(bel):
    # X49/Y21/SLICEC.K0 and X49/Y21/SLICEC.FF0 share a slot
    tile, site = bel.rsplit("/", 1)
    slice_name, element = site.split(".")
    return tile, slice_name, element[-1]


def free_lut_near(tile):
    x, y = [int(part[1:]) for part in tile.split("/")]
    for radius in range(1, 8):
        for dx in range(-radius, radius + 1):
            for dy in range(-radius, radius + 1):
                if max(abs(dx), abs(dy)) != radius:
                    continue
                for site in ("SLICEA", "SLICEB", "SLICEC", "SLICED"):
                    for index in ("0", "1"):
                        bel = "X%d/Y%d/%s.K%s" % (x + dx, y + dy, site, index)
                        try:
                            if ctx.checkBelAvail(bel):
                                return bel
                        except (IndexError, KeyError, ValueError, AssertionError):
                            pass
    return None


def hold_partner(flop):
    # The packer pairs a flip-flop with the LUT on its DI input and places the two together.
    # When that LUT is outside the lock (a constant driver, or a core LUT of the golden image),
    # the placer would move the locked flip-flop along with it, so the LUT is bound as well,
    # into the flip-flop's own slot if that is free and otherwise next to it.
    for port, net in ports_of(flop):
        if port != "DI":
            continue
        driver = net.driver.cell
        if driver is None or driver.bel is not None or driver.type != "TRELLIS_COMB" or net.driver.port != "F":
            return 0
        tile, slice_name, index = slot(flop.bel)
        bel = "%s/%s.K%s" % (tile, slice_name, index)
        if ctx.getBoundBelCell(bel) is not None:
            bel = free_lut_near(tile)
        if bel is None:
            raise SystemExit("shell lock: no free LUT near %s for %s" % (flop.bel, driver.name))
        ctx.bindBel(bel, driver, STRENGTH_LOCKED)
        return 1
    return 0


def match_data_pin(flop):
    # The packer pairs a flip-flop with a LUT that drives its DI input directly, and which of
    # several flip-flops on one LUT gets the pairing depends on the whole design. DI is only
    # reachable from the LUT in the same slot, so a locked flip-flop takes DI exactly when its
    # driver sits in its slot and M otherwise, or the router finds no path.
    pins = [(port, net) for port, net in ports_of(flop) if port in ("DI", "M")]
    if len(pins) != 1:
        return 0
    port, net = pins[0]
    driver = net.driver.cell
    local = (driver is not None and driver.type == "TRELLIS_COMB" and net.driver.port == "F"
             and driver.bel is not None and slot(driver.bel) == slot(flop.bel))
    wanted = "DI" if local else "M"
    if wanted == port:
        return 0
    ctx.disconnectPort(flop.name, port)
    present = False
    for entry in flop.ports:
        present = present or entry.first == wanted
    if not present:
        flop.addInput(wanted)
    ctx.connectPort(net.name, flop.name, wanted)
    flop.setParam("SD", "1" if local else "0")
    return 1


def apply_lock(path):
    groups = clusters(ctx)
    cells, loose = shell_cells()
    locked = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                key, bel = line.rstrip("\n").rsplit(" ", 1)
                locked[key] = bel
    missing = sorted(set(locked) - set(cells))
    unlocked = sorted(set(cells) - set(locked))
    if missing or unlocked:
        for key in (missing + unlocked)[:10]:
            print("shell lock: %s %s" % ("not in this image" if key in locked else "not in the lock", key))
        raise SystemExit("shell lock: %d locked cells missing here, %d shell cells not in %s"
                         % (len(missing), len(unlocked), path))

    bound = 0
    for key, bel in sorted(locked.items()):
        cell = cells[key]
        fixed = bel_attribute(cell)
        if fixed is not None:
            if fixed != bel:
                raise SystemExit("shell lock: %s is constrained to %s, lock says %s" % (key, fixed, bel))
            continue
        if cell.bel is not None:
            if cell.bel != bel:
                raise SystemExit("shell lock: %s is already on %s, lock says %s" % (key, cell.bel, bel))
            continue
        holder = ctx.getBoundBelCell(bel)
        if holder is not None:
            raise SystemExit("shell lock: BEL %s for %s holds %s" % (bel, key, holder.name))
        ctx.bindBel(bel, cell, STRENGTH_LOCKED)
        bound += 1
    partners = 0
    rewired = 0
    for key in locked:
        if cells[key].type == "TRELLIS_FF":
            partners += hold_partner(cells[key])
            rewired += match_data_pin(cells[key])
    print("shell lock: bound %d of %d shell cells from %s and %d LUTs paired with them, "
          "%d without a key left free, %d flip-flop inputs rewired"
          % (bound, len(locked), path, partners, loose, rewired))

    partial = partly_bound(groups)
    for group in partial[:5]:
        print("shell lock: cluster bound in part: %s"
              % ", ".join("%s (%s)" % (cell.name, cell.bel or "free") for cell in group[:6]))
    if partial:
        raise SystemExit("shell lock: %d clusters bound in part, which the placer cannot complete"
                         % len(partial))
    whole = sum(1 for group in groups if group[0].bel is not None)
    print("shell lock: %d clusters bound whole" % whole)


def record_placement(path):
    cells, loose = shell_cells()
    with open(path, "w") as handle:
        handle.write("# shell cells %d, without a key %d\n" % (len(cells), loose))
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
