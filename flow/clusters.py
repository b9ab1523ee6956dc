# Clusters that the ECP5 packer builds, found from the links between their cells


def ports_of(cell):
    found = []
    for entry in cell.ports:
        if entry.second.net is not None:
            found.append((entry.first, entry.second.net))
    return found


# Links that only exist inside a slice or along a carry chain. The packer builds a cluster over
# each of them, and a flip-flop keeps DI only when it was paired, so they give the clusters.
CLUSTER_LINKS = {("F", "DI"), ("F", "F1"), ("FCO", "FCI"), ("OFX", "FXA"), ("OFX", "FXB")}
RAM_OUTPUTS = ("WDO", "WADO")


def clusters(ctx):
    parent = {}

    def root(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell
        root(name)
        for port, net in ports_of(cell):
            driver = net.driver
            if driver.cell is None or driver.cell.name == name:
                continue
            if (driver.port, port) in CLUSTER_LINKS or driver.port.startswith(RAM_OUTPUTS):
                parent[root(name)] = root(driver.cell.name)
    members = {}
    for name, cell in cells.items():
        members.setdefault(root(name), []).append(cell)
    return [group for group in members.values() if len(group) > 1]
