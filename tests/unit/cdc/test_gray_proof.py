import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases" / "cdc"
CHECK = ROOT / "tools" / "cdc" / "cdc_check.py"
PROOF = ROOT / "tools" / "cdc" / "gray_proof.py"


def inventory(netlist, folder, held=None):
    out = folder / "inventory.json"
    command = [sys.executable, str(CHECK), str(netlist), "--clocks", str(CASES / "clocks.csv"),
               "--pins", str(CASES / "pins.csv"), "--json", str(out)]
    if held:
        command += ["--held", str(held)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    return out


def proof(*arguments):
    # The solver answers these small cases in seconds, but a loaded machine can stretch that
    # past the default attempt limit, and a time-out is not the verdict these tests look for.
    result = subprocess.run([sys.executable, str(PROOF), *map(str, arguments), "--timeout", "600"],
                            capture_output=True, text=True, timeout=3000)
    return result.returncode, result.stdout + result.stderr


def test_gray_fifo_pointers_are_proved(netlists, tmp_path):
    netlist = netlists("gray_fifo", "gray_fifo.sv")
    code, text = proof(netlist, inventory(netlist, tmp_path), "--work", tmp_path / "work")
    assert code == 0, text
    assert "PASS     a->b u_fifo.wr_gray_meta" in text
    assert "PASS     b->a u_fifo.rd_gray_meta" in text
    assert "2 of 2 buses proved" in text


def test_binary_counter_declared_gray_is_refuted(netlists, tmp_path):
    netlist = netlists("binary_bus", "binary_bus.sv")
    listed = inventory(netlist, tmp_path, held=CASES / "binary_as_gray.csv")
    assert any(r["kind"] == "gray bus" for r in json.loads(listed.read_text())["crossings"])
    code, text = proof(netlist, listed, "--work", tmp_path / "work")
    assert code == 1, text
    assert "FAIL     a->b g_bit[*].u_sync.chain" in text
    assert "0 of 1 buses proved" in text


def test_inventory_without_gray_bus_fails(netlists, tmp_path):
    netlist = netlists("sync_good", "sync_good.sv")
    code, text = proof(netlist, inventory(netlist, tmp_path), "--work", tmp_path / "work")
    assert code == 2, text
    assert "no gray bus to prove" in text


def test_inventory_of_another_netlist_fails(netlists, tmp_path):
    fifo = netlists("gray_fifo", "gray_fifo.sv")
    other = netlists("sync_good", "sync_good.sv")
    code, text = proof(other, inventory(fifo, tmp_path), "--work", tmp_path / "work")
    assert code == 2, text
    assert "is not a flip-flop of the netlist" in text


def test_unreadable_inventory_fails(netlists, tmp_path):
    broken = tmp_path / "inventory.json"
    broken.write_text("{")
    code, text = proof(netlists("gray_fifo", "gray_fifo.sv"), broken, "--work", tmp_path / "work")
    assert code == 2, text
    assert "is not JSON" in text
