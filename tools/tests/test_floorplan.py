# Core regions of the floorplan against the BELs of the shell lock
import os

import pytest

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
FLOORPLAN_SCRIPT = os.path.join(ROOT, "flow", "floorplan.py")


class Cell:
    def __init__(self, name):
        self.name = name
        self.bel = None
        self.ports = []


class Context:
    def __init__(self, cells):
        self.cells = [(cell.name, cell) for cell in cells]
        self.regions = {}
        self.constrained = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        self.constrained[cell] = region


def run(monkeypatch, floorplan, lock=None, cells=()):
    monkeypatch.chdir(ROOT)
    monkeypatch.setenv("TM_FLOORPLAN", str(floorplan))
    if lock is None:
        monkeypatch.delenv("TM_SHELL_LOCK", raising=False)
    else:
        monkeypatch.setenv("TM_SHELL_LOCK", str(lock))
    context = Context([Cell(name) for name in cells])
    with open(FLOORPLAN_SCRIPT) as handle:
        exec(compile(handle.read(), FLOORPLAN_SCRIPT, "exec"), {"ctx": context})
    return context


def write(path, lines):
    path.write_text("".join(line + "\n" for line in lines))
    return path


def test_committed_floorplan_against_committed_lock(monkeypatch):
    context = run(monkeypatch, os.path.join(ROOT, "constraints", "tm_floorplan.txt"),
                  os.path.join(ROOT, "flow", "tm_shell.lock"),
                  ["u_core.u_sched.wb_state_TRELLIS_FF_Q", "u_core.u_egress.free"])
    assert "sched_engine" in context.regions
    assert context.constrained == {"u_core.u_sched.wb_state_TRELLIS_FF_Q": "sched_engine"}


def test_core_region_over_many_locked_bels_fails(monkeypatch, tmp_path):
    # 21 by 21 tiles give 3,528 sites, so 70 locked BELs pass and 71 fail
    bels = ["u_shell.a%d_TRELLIS_FF_Q X%d/Y%d/SLICEA.FF0" % (i, 20 + i % 21, 40 + i // 21) for i in range(71)]
    plan = write(tmp_path / "plan", ["engine 20 40 40 60 u_core.u_sched."])
    lock = write(tmp_path / "lock", ["# shell netlist 0"] + bels)
    with pytest.raises(SystemExit, match="core region engine holds 71 BELs"):
        run(monkeypatch, plan, lock)
    lock = write(tmp_path / "lock", ["# shell netlist 0"] + bels[:70])
    assert "engine" in run(monkeypatch, plan, lock).regions


def test_core_region_over_a_shell_region_fails(monkeypatch, tmp_path):
    plan = write(tmp_path / "plan", ["unit 40 60 50 70 u_shell.a", "engine 20 40 40 60 u_core.u_sched."])
    with pytest.raises(SystemExit, match="core region engine overlaps shell region unit"):
        run(monkeypatch, plan)


def test_core_region_beside_the_lock_passes(monkeypatch, tmp_path):
    lock = write(tmp_path / "lock", ["u_shell.a_TRELLIS_FF_Q X41/Y50/SLICEA.FF0"])
    plan = write(tmp_path / "plan", ["engine 20 40 40 60 u_core.u_sched."])
    assert run(monkeypatch, plan, lock).regions == {"engine": (20, 40, 40, 60)}


def test_shell_region_may_hold_its_own_bels(monkeypatch, tmp_path):
    lock = write(tmp_path / "lock", ["u_shell.a_TRELLIS_FF_Q X30/Y50/SLICEA.FF0"])
    plan = write(tmp_path / "plan", ["unit 20 40 40 60 u_shell.a"])
    assert "unit" in run(monkeypatch, plan, lock).regions


def test_unparsed_lock_line_fails(monkeypatch, tmp_path):
    lock = write(tmp_path / "lock", ["u_shell.a_TRELLIS_FF_Q somewhere"])
    plan = write(tmp_path / "plan", ["engine 20 40 40 60 u_core.u_sched."])
    with pytest.raises(SystemExit, match="unparsed line"):
        run(monkeypatch, plan, lock)
