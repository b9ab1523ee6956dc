import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
SOURCES = [ROOT / "rtl" / "common" / "tm_reset_sync.sv", ROOT / "rtl" / "common" / "tm_async_fifo.sv"]
VERILATOR = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style"]

# The Verilator bench builds take most of the time, so each one is built once
CASES = ["full", "reset", "random"]


def simulate(folder, top, defines=(), guard=True, parameters=(), arguments=()):
    """Build and run one bench under both simulators and return their outputs."""
    assert shutil.which("verilator") and shutil.which("iverilog"), "Verilator or Icarus is not installed"
    sources = [str(p) for p in SOURCES] + [str(HERE / f"{top}.sv")]
    flags = [f"-D{d}" for d in defines]
    work = folder / "_".join([top, *defines, *parameters]).replace("=", "")
    work.mkdir(parents=True, exist_ok=True)

    command = VERILATOR + (["-Werror-INITIALDLY"] if guard else []) + flags
    command += [f"-G{p}" for p in parameters]
    command += ["--top-module", top, "--Mdir", str(work / "obj"), "-o", "sim"] + sources
    built = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if built.returncode != 0:
        return built.stdout + built.stderr, None

    outputs = {}
    for argument_set in arguments or [()]:
        run = subprocess.run([str(work / "obj" / "sim"), *argument_set], capture_output=True,
                             text=True, timeout=600)
        outputs[argument_set] = run.stdout + run.stderr

    vvp = work / "icarus.vvp"
    icarus = ["iverilog", "-g2012", "-s", top, "-o", str(vvp)] + flags
    icarus += [f"-P{top}.{p}" for p in parameters] + sources
    result = subprocess.run(icarus, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    for argument_set in arguments or [()]:
        run = subprocess.run(["vvp", "-n", str(vvp), *argument_set], capture_output=True, text=True,
                             timeout=600)
        outputs[argument_set] = (outputs[argument_set], run.stdout + run.stderr)
    return None, outputs


def bench_lines(text):
    return [line for line in text.splitlines() if not line.startswith("- ") and "$finish" not in line]


def edges(text):
    return re.findall(r"raised at edge (\d+), taken at edge (\d+)", text)


def test_off_edge_drive_agrees(tmp_path):
    failed, outputs = simulate(tmp_path, "tb_edge_drive")
    assert failed is None, failed
    verilator, icarus = outputs[()]
    assert "PASS edge_drive" in verilator and "PASS edge_drive" in icarus
    assert edges(verilator) == edges(icarus)
    assert all(int(taken) == int(raised) + 1 for raised, taken in edges(verilator)), verilator


def test_edge_drive_splits_the_simulators(tmp_path):
    # Verilator 5.046 runs the nonblocking write of an initial block as a blocking one, so the
    # FIFO takes the push at the edge the task woke on. Icarus takes it one edge later.
    failed, outputs = simulate(tmp_path, "tb_edge_drive", defines=["DRIVE_AT_EDGE"], guard=False)
    assert failed is None, failed
    verilator, icarus = outputs[()]
    assert all(raised == taken for raised, taken in edges(verilator)), verilator
    assert all(int(taken) == int(raised) + 1 for raised, taken in edges(icarus)), icarus


def test_guard_refuses_edge_drive(tmp_path):
    failed, _ = simulate(tmp_path, "tb_edge_drive", defines=["DRIVE_AT_EDGE"])
    assert failed is not None and "%Error-INITIALDLY" in failed, failed


@pytest.mark.parametrize("addr_bits", [3, 4])
def test_fifo_bench_under_verilator(tmp_path, addr_bits):
    arguments = [(f"+case={case}", "+wr_half=4000", "+rd_half=5556") for case in CASES]
    arguments += [("+case=reset", "+side=wr", "+wr_half=5556", "+rd_half=4000")]
    failed, outputs = simulate(tmp_path, "tb_async_fifo", parameters=[f"ADDR_BITS={addr_bits}"],
                               arguments=arguments)
    assert failed is None, failed
    for argument_set, (verilator, icarus) in outputs.items():
        case = argument_set[0].split("=")[1]
        for text in (verilator, icarus):
            assert f"PASS {case}" in text and "FAIL" not in text, text
        # The full case draws no random numbers, so both simulators must print the same lines
        if case == "full":
            assert bench_lines(verilator) == bench_lines(icarus), (verilator, icarus)
