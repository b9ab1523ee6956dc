# Port list of tm_top as the constraint check reads it
import sys
from pathlib import Path

TOOLS = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(TOOLS))
import check_constraints  # noqa: E402


def test_flash_ports_need_pins():
    ports = check_constraints.top_ports(TOOLS.parent / "rtl/top/tm_top.sv")
    for port in ("flash_cs_n", "flash_mosi", "flash_miso", "flash_wp_n", "flash_hold_n"):
        assert port in ports
    assert "flash_clk" not in ports


def test_simulation_port_has_no_pin(tmp_path):
    top = tmp_path / "tm_top.sv"
    top.write_text("module tm_top (\n  input logic a,\n  output logic [1:0] b\n"
                   "`ifdef SIM\n  ,\n  output logic probe\n`endif\n);\nendmodule\n")
    assert check_constraints.top_ports(top) == ["a", "b[0]", "b[1]"]
