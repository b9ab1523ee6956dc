# Binds chosen cells of a free run's record before placement, records every BEL after routing
import os

namespace = {"ctx": ctx, "STRENGTH_LOCKED": STRENGTH_LOCKED}
exec(open("flow/shell_lock.py").read(), namespace)
ports_of = namespace["ports_of"]


def ports(cell):
    return set(port for port, _ in ports_of(cell))


def drives(cell, port_name):
    for port, net in ports_of(cell):
        if port == "F":
            for user in net.users:
                if user.port == port_name:
                    return True
    return False


ROLES = {
    "paired-flop": lambda cell: cell.type == "TRELLIS_FF" and "DI" in ports(cell),
    "paired-lut": lambda cell: cell.type == "TRELLIS_COMB" and drives(cell, "DI") and "FCO" not in ports(cell),
    "chain-member": lambda cell: cell.type == "TRELLIS_COMB" and {"FCI", "FCO"} <= ports(cell),
    "flop-on-m": lambda cell: cell.type == "TRELLIS_FF" and "M" in ports(cell),
    "block-ram": lambda cell: cell.type == "DP16KD",
}

placed = True
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
    placed = placed and cell.bel is not None

if placed:
    with open(os.environ["CASE_RECORD"], "w") as handle:
        for name in sorted(cells):
            handle.write("%s %s\n" % (name, cells[name].bel))
elif os.environ.get("CASE_LOCK"):
    record = {}
    with open(os.environ["CASE_LOCK"]) as handle:
        for line in handle:
            name, bel = line.split()
            record[name] = bel
    groups = sorted(namespace["clusters"](), key=lambda group: min(cell.name for cell in group))
    in_cluster = set(cell.name for group in groups for cell in group)
    ROLES["single-lut"] = lambda cell: cell.type == "TRELLIS_COMB" and cell.name not in in_cluster

    role = os.environ["CASE_BIND"]
    if role in ROLES:
        chosen = [cells[name] for name in sorted(cells) if ROLES[role](cells[name])][:1]
    else:
        # every sixth cluster, whole or less its first cell
        chosen = []
        for group in groups[::6]:
            members = sorted(group, key=lambda cell: cell.name)
            chosen.extend(members[1:] if role == "clusters-less-one" else members)
    if not chosen:
        raise SystemExit("bind: no cell for %s" % role)
    with open(os.environ["CASE_BOUND"], "w") as handle:
        for cell in chosen:
            ctx.bindBel(record[cell.name], cell, STRENGTH_LOCKED)
            handle.write("%s %s\n" % (cell.name, record[cell.name]))
    print("bind: %d cells, %d clusters bound in part" % (len(chosen), len(namespace["partly_bound"](groups))))
