# Cluster check of the shell lock on hand-made netlists
import os

import pytest

LOCK_SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "shell_lock.py")


# Stand-ins for the wrapped nextpnr objects
class Pair:
    def __init__(self, first, second):
        self.first = first
        self.second = second


class Ref:
    def __init__(self, cell, port):
        self.cell = cell
        self.port = port


class Net:
    def __init__(self, name, driver):
        self.name = name
        self.driver = driver
        self.users = []


class Port:
    def __init__(self, net):
        self.net = net


class Cell:
    def __init__(self, name, cell_type, bel=None):
        self.name = name
        self.type = cell_type
        self.bel = bel
        self.ports = []


class Context:
    def __init__(self, cells):
        self.cells = [(cell.name, cell) for cell in cells]


def connect(driver, driver_port, user, user_port):
    net = Net("%s.%s" % (driver.name, driver_port), Ref(driver, driver_port))
    net.users.append(Ref(user, user_port))
    driver.ports.append(Pair(driver_port, Port(net)))
    user.ports.append(Pair(user_port, Port(net)))


def load(cells, monkeypatch):
    monkeypatch.delenv("TM_SHELL_LOCK", raising=False)
    monkeypatch.delenv("TM_SHELL_PLACEMENT", raising=False)
    namespace = {"ctx": Context(cells), "STRENGTH_LOCKED": 3}
    with open(LOCK_SCRIPT) as handle:
        exec(compile(handle.read(), LOCK_SCRIPT, "exec"), namespace)
    return namespace


def chain(bels):
    cells = [Cell("u_shell.sum%d" % index, "TRELLIS_COMB", bel) for index, bel in enumerate(bels)]
    for lower, upper in zip(cells, cells[1:]):
        connect(lower, "FCO", upper, "FCI")
    return cells


def test_chain_bound_whole_passes(monkeypatch):
    lock = load(chain(["X4/Y9/SLICEA.K0", "X4/Y9/SLICEA.K1", "X4/Y9/SLICEB.K0"]), monkeypatch)
    groups = lock["clusters"](lock["ctx"])
    assert len(groups) == 1 and len(groups[0]) == 3
    assert lock["partly_bound"](groups) == []


def test_chain_free_passes(monkeypatch):
    lock = load(chain([None, None, None]), monkeypatch)
    assert lock["partly_bound"](lock["clusters"](lock["ctx"])) == []


def test_chain_with_free_feed_cell_fails(monkeypatch):
    lock = load(chain([None, "X4/Y9/SLICEA.K1", "X4/Y9/SLICEB.K0"]), monkeypatch)
    assert len(lock["partly_bound"](lock["clusters"](lock["ctx"]))) == 1


@pytest.mark.parametrize("bound", ["lut", "flop"])
def test_paired_flop_alone_fails(monkeypatch, bound):
    lut = Cell("u_shell.next", "TRELLIS_COMB", "X5/Y9/SLICEA.K0" if bound == "lut" else None)
    flop = Cell("u_shell.state", "TRELLIS_FF", "X5/Y9/SLICEA.FF0" if bound == "flop" else None)
    connect(lut, "F", flop, "DI")
    lock = load([lut, flop], monkeypatch)
    assert len(lock["partly_bound"](lock["clusters"](lock["ctx"]))) == 1


def test_flop_on_general_routing_is_its_own_cell(monkeypatch):
    lut = Cell("u_core.next", "TRELLIS_COMB")
    flop = Cell("u_shell.state", "TRELLIS_FF", "X5/Y9/SLICEA.FF0")
    connect(lut, "F", flop, "M")
    lock = load([lut, flop], monkeypatch)
    assert lock["clusters"](lock["ctx"]) == []


def test_lut_ram_slice_is_one_cluster(monkeypatch):
    ram = Cell("u_shell.table_ram", "TRELLIS_RAMW", "X6/Y9/SLICEC.RAMW")
    low = Cell("u_shell.table_ram$low", "TRELLIS_COMB", "X6/Y9/SLICEA.K0")
    high = Cell("u_shell.table_ram$high", "TRELLIS_COMB")
    connect(ram, "WADO0", low, "WAD0")
    connect(ram, "WDO2", high, "WD")
    lock = load([ram, low, high], monkeypatch)
    assert len(lock["partly_bound"](lock["clusters"](lock["ctx"]))) == 1
