import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases" / "cdc"
LIBRARY = [ROOT / "rtl" / "common" / name for name in
           ("tm_sync_bit.sv", "tm_reset_sync.sv", "tm_async_fifo.sv", "tm_sdpram.sv")]


@pytest.fixture(scope="session")
def netlists(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cdc_netlists")
    made = {}

    def synthesize(top, *sources):
        if top in made:
            return made[top]
        assert shutil.which("yosys"), "yosys is not installed"
        out = folder / f"{top}.json"
        files = " ".join(str(path) for path in [*LIBRARY, *[CASES / s for s in sources]])
        script = f"read_slang {files} --top {top}; synth_ecp5 -nowidelut -top {top}; write_json {out}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                timeout=300)
        assert result.returncode == 0, result.stdout + result.stderr
        made[top] = out
        return out

    return synthesize
