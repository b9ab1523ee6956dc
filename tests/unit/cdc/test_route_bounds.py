import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases" / "cdc"
CHECK = ROOT / "tools" / "cdc" / "cdc_check.py"
BOUNDS = ROOT / "tools" / "cdc" / "route_bounds.py"


@pytest.fixture(scope="session")
def routed_fifo(netlists, tmp_path_factory):
    folder = tmp_path_factory.mktemp("routed_fifo")
    netlist = netlists("gray_fifo", "gray_fifo.sv")
    inventory = folder / "inventory.json"
    result = subprocess.run([sys.executable, str(CHECK), str(netlist), "--clocks", str(CASES / "clocks_fifo.csv"),
                             "--pins", str(CASES / "pins.csv"), "--json", str(inventory)],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    assert shutil.which("nextpnr-ecp5"), "nextpnr-ecp5 is not installed"

    # The test design has no pin plan, so its pins are placed freely.
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                             "--json", str(netlist), "--lpf", str(CASES / "gray_fifo.lpf"),
                             "--lpf-allow-unconstrained", "--seed", "1",
                             "--write", str(folder / "routed.json"), "--report", str(folder / "report.json"),
                             "--sdf", str(folder / "routed.sdf"), "-q", "-l", str(folder / "pnr.log")],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stderr[-2000:]
    return folder


def bounds(*arguments):
    result = subprocess.run([sys.executable, str(BOUNDS), *map(str, arguments)],
                            capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def test_gray_fifo_bounds_pass(routed_fifo):
    folder = routed_fifo
    code, text = bounds(folder / "inventory.json", "--sdf", folder / "routed.sdf",
                        "--report", folder / "report.json", "--out", folder / "bounds.md")
    assert code == 0, text
    assert "| a | b | gray bus | u_fifo.wr_gray_meta | 4 |" in text
    assert "| b | a | gray bus | u_fifo.rd_gray_meta | 4 |" in text
    assert "and 0 a smaller one." in text
    assert (folder / "bounds.md").read_text().startswith("| From |")


def test_reloaded_routed_design_gives_the_same_figures(routed_fifo, tmp_path):
    routed = tmp_path / "routed.json"
    shutil.copy(routed_fifo / "routed.json", routed)
    first = bounds(routed_fifo / "inventory.json", "--sdf", routed_fifo / "routed.sdf")
    second = bounds(routed_fifo / "inventory.json", "--routed", routed, "--lpf", CASES / "gray_fifo.lpf",
                    "--work", tmp_path / "reload")
    assert first[0] == 0 and second[0] == 0, second[1]
    assert first[1] == second[1]


def test_bound_exceeded_fails(routed_fifo, tmp_path):
    inventory = json.loads((routed_fifo / "inventory.json").read_text())
    for clock in inventory["clocks"].values():
        clock["mhz"] = 5000
    tight = tmp_path / "inventory.json"
    tight.write_text(json.dumps(inventory))
    code, text = bounds(tight, "--sdf", routed_fifo / "routed.sdf")
    assert code == 1, text
    assert "FAIL (skew" in text and "bound 0.200 ns" in text


def test_path_missing_from_routed_design_fails(routed_fifo, tmp_path):
    inventory = json.loads((routed_fifo / "inventory.json").read_text())
    record = next(r for r in inventory["crossings"] if r["kind"] == "gray bus")
    record["to_cell"] = "u_fifo.not_there"
    broken = tmp_path / "inventory.json"
    broken.write_text(json.dumps(inventory))
    code, text = bounds(broken, "--sdf", routed_fifo / "routed.sdf")
    assert code == 1, text
    assert "u_fifo.not_there" in text and "has no routed input" in text


def test_sdf_disagreeing_with_report_fails(routed_fifo, tmp_path):
    report = json.loads((routed_fifo / "report.json").read_text())
    segment = next(s for p in report["critical_paths"] for s in p["path"] if s["type"] == "routing")
    segment["delay"] += 0.5
    changed = tmp_path / "report.json"
    changed.write_text(json.dumps(report))
    code, text = bounds(routed_fifo / "inventory.json", "--sdf", routed_fifo / "routed.sdf", "--report", changed)
    assert code == 1, text
    assert "and 1 a smaller one." in text


@pytest.mark.parametrize("content, message", [
    ("", "not an SDF file"),
    ("(DELAYFILE\n  (INTERCONNECT a/Q b\n)\n", "interconnect line not understood"),
    ("(DELAYFILE\n)\n", "holds no interconnect"),
])
def test_bad_sdf_fails(routed_fifo, tmp_path, content, message):
    sdf = tmp_path / "bad.sdf"
    sdf.write_text(content)
    code, text = bounds(routed_fifo / "inventory.json", "--sdf", sdf)
    assert code == 2, text
    assert message in text


def test_report_without_paths_fails(routed_fifo, tmp_path):
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"fmax": {}}))
    code, text = bounds(routed_fifo / "inventory.json", "--sdf", routed_fifo / "routed.sdf", "--report", report)
    assert code == 2, text
    assert "no 'critical_paths' section" in text


def test_empty_inventory_fails(routed_fifo, tmp_path):
    inventory = tmp_path / "inventory.json"
    inventory.write_text(json.dumps({"clocks": {}, "crossings": []}))
    code, text = bounds(inventory, "--sdf", routed_fifo / "routed.sdf")
    assert code == 2, text
    assert "lists no crossings" in text


def test_missing_inputs_fail(routed_fifo, tmp_path):
    code, text = bounds(routed_fifo / "inventory.json")
    assert code == 2 and "give --sdf" in text, text
    code, text = bounds(routed_fifo / "inventory.json", "--routed", routed_fifo / "routed.json")
    assert code == 2 and "--work" in text, text
    code, text = bounds(tmp_path / "absent.json", "--sdf", routed_fifo / "routed.sdf")
    assert code == 2 and "cannot read crossing inventory" in text, text
