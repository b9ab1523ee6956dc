import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb"))
import run_tests  # noqa: E402

SOURCES = [ROOT / "sim" / "ecp5" / "IDDRX1F.v", ROOT / "tb" / "selftest" / "tb_error_lines.sv"]


@pytest.fixture(scope="module")
def simulators(tmp_path_factory):
    """The error line bench built under both simulators, as the receive timing runs build it."""
    assert shutil.which("iverilog") and shutil.which("verilator"), "Icarus or Verilator is not installed"
    folder = tmp_path_factory.mktemp("error_lines")
    sources = [str(p) for p in SOURCES]
    icarus = folder / "tb.vvp"
    built = subprocess.run(["iverilog", "-g2012", "-DTB_RGMII_TIMING", "-s", "tb_error_lines", "-o",
                            str(icarus)] + sources, capture_output=True, text=True, timeout=120)
    assert built.returncode == 0, built.stderr
    built = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "-Werror-INITIALDLY", "-DTB_RGMII_TIMING", "--top-module", "tb_error_lines",
                            "--Mdir", str(folder / "obj"), "-o", "tb"] + sources,
                           capture_output=True, text=True, timeout=600)
    assert built.returncode == 0, built.stdout + built.stderr

    def run(simulator, case):
        command = (["vvp", "-n", str(icarus)] if simulator == "icarus" else [str(folder / "obj" / "tb")])
        result = subprocess.run(command + [f"+case={case}"], capture_output=True, text=True, timeout=60)
        return result.stdout + result.stderr

    return run


@pytest.mark.parametrize("simulator", ["icarus", "verilator"])
def test_clean_run_passes(simulators, simulator):
    assert run_tests.log_failures(simulators(simulator, "clean")) == ([], False)


@pytest.mark.parametrize("simulator", ["icarus", "verilator"])
@pytest.mark.parametrize("case", ["setup", "model_error", "fatal"])
def test_error_line_fails(simulators, simulator, case):
    # Icarus goes on after $error and the bench still prints TB PASS, so the line alone must fail it
    output = simulators(simulator, case)
    failures, _ = run_tests.log_failures(output)
    assert failures, output


def test_icarus_timing_error_is_read_from_a_v_file(simulators):
    output = simulators("icarus", "setup")
    assert "ERROR: " in output and "IDDRX1F.v:" in output and "TB PASS" in output
    failures, missing = run_tests.log_failures(output)
    assert not missing and "setup violation" in failures[0], failures


@pytest.mark.parametrize("simulator", ["icarus", "verilator"])
def test_missing_summary_fails(simulators, simulator):
    failures, missing = run_tests.log_failures(simulators(simulator, "no_summary"))
    assert missing and failures


def test_two_summaries_fail():
    failures, missing = run_tests.log_failures("TB PASS\nTB FAIL with 2 errors\n")
    assert missing and failures
