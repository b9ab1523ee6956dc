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

    def synthesize(top, *sources, defines=()):
        key = (top, *defines)
        if key in made:
            return made[key]
        assert shutil.which("yosys"), "yosys is not installed"
        out = folder / f"{'_'.join(key)}.json"
        files = " ".join(str(path) for path in [*LIBRARY, *[CASES / s for s in sources]])
        options = "".join(f" -D {name}" for name in defines)
        script = f"read_slang{options} {files} --top {top}; synth_ecp5 -nowidelut -top {top}; write_json {out}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                timeout=300)
        assert result.returncode == 0, result.stdout + result.stderr
        made[key] = out
        return out

    return synthesize
