# I/O budget on a hand-made routed design, each failure also seen
import json
import os
import sys
from pathlib import Path

import pytest

TOOLS = os.path.join(os.path.dirname(__file__), "..")
sys.path.insert(0, TOOLS)
import io_budget  # noqa: E402

CASE = Path(__file__).resolve().parents[2] / "tests" / "cases" / "io_budget"
SDF = CASE / "small.sdf"
LPF = CASE / "small.lpf"
CELLS = CASE / "cells.json"
ROUTED = CASE / "small_routed.json"
PADS = CASE / "pads.json"


def run(tmp_path, sdf=SDF, lpf=LPF, cells=CELLS, routed=ROUTED, extra=("--netlist", str(PADS))):
    out = tmp_path / "io.json"
    arguments = ["--sdf", str(sdf), "--lpf", str(lpf), "--timing", str(cells),
                 "--out", str(tmp_path / "io.md"), "--json", str(out), *extra]
    if routed is not None:
        arguments += ["--routed", str(routed)]
    status = io_budget.main(arguments)
    return status, json.loads(out.read_text()) if out.exists() else None


def rows(report, interface, pin):
    return {row["direction"]: row for row in report[interface]["pins"] if row["pin"] == pin}


def edited(tmp_path, source, old, new, name):
    text = source.read_text()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


def margins(report, pin):
    return {row["direction"]: row for row in report["SDRAM A"]["sdram"] if row["pin"] == pin}


def test_small_case_figures(tmp_path, capsys):
    # dq[0] is driven from fabric flops with long routes, dq[2] from its own IOLOGIC
    status, report = run(tmp_path)
    assert status == 1
    errors = capsys.readouterr().err
    assert "sdram_a_dq[0] out: setup margin -0.200" in errors
    assert "sdram_a_dq[2]" not in errors
    dq = rows(report, "SDRAM A", "sdram_a_dq[0]")
    assert dq["out"]["total"] == pytest.approx([4.4, 5.5])
    assert dq["enable"]["total"] == pytest.approx([4.5, 5.1])
    assert rows(report, "SDRAM A", "sdram_a_clk")["clock out"]["total"] == pytest.approx([2.9, 3.0])
    assert rows(report, "SDRAM A", "sdram_a_addr[0]")["out"]["register"] == "OREG"
    rxd = rows(report, "RGMII0 receive", "rgmii0_rxd[0]")["in"]
    assert rxd["register"] == "IDDRX1F"
    assert rxd["arrival"] == pytest.approx([1.05, 1.15])
    assert rxd["taps"] == 46
    assert rxd["total"] == pytest.approx([0.85, 1.05])
    assert rows(report, "SPI", "spi_sck")["in"]["hold"] == pytest.approx(0.2)
    assert rows(report, "board", "led[0]")["constant"]["clock"] is None
    summary = {(s["direction"], s["via"]): s for s in report["SDRAM A"]["summary"]}
    assert summary[("out", "fabric flop")]["relative"] == pytest.approx([1.4, 2.6])


def test_iologic_data_pin(tmp_path):
    _, report = run(tmp_path)
    dq = rows(report, "SDRAM A", "sdram_a_dq[2]")
    assert {dq[d]["register"] for d in ("out", "enable", "in")} == {"OREG", "TSREG", "IREG"}
    assert dq["out"]["total"] == pytest.approx([3.2, 3.2])
    assert dq["enable"]["total"] == pytest.approx([3.7, 3.7])
    assert dq["in"]["total"] == pytest.approx([0.95, 0.95])
    checked = margins(report, "sdram_a_dq[2]")
    assert (checked["out"]["setup"], checked["out"]["hold"]) == pytest.approx((2.1, 3.3))
    assert (checked["enable"]["setup"], checked["enable"]["hold"]) == pytest.approx((1.6, 3.8))
    assert (checked["in"]["setup"], checked["in"]["hold"]) == pytest.approx((1.25, 2.65))
    assert margins(report, "sdram_a_addr[0]")["out"]["verdict"] == "met"


def test_raised_margin_fails_read_capture(tmp_path, capsys):
    status, _ = run(tmp_path, extra=("--netlist", str(PADS), "--sdram-margin", "1.3"))
    assert status == 1
    assert "sdram_a_dq[2] in: setup margin 1.250" in capsys.readouterr().err


def test_rtl_pad_without_netlist_fails(tmp_path, capsys):
    status, _ = run(tmp_path, routed=None, extra=())
    assert status == 1
    assert "sdram_a_dq[2] of the constraints is not in the routed design" in capsys.readouterr().err


def test_pin_missing_from_design_fails(tmp_path, capsys):
    lpf = tmp_path / "extra.lpf"
    lpf.write_text(LPF.read_text() + 'LOCATE COMP "sdram_a_dq[1]" SITE "A4";\n'
                   'IOBUF PORT "sdram_a_dq[1]" IO_TYPE=LVCMOS33;\n')
    status, _ = run(tmp_path, lpf=lpf)
    assert status == 1
    assert "sdram_a_dq[1] of the constraints is not in the routed design" in capsys.readouterr().err


def test_pin_outside_every_interface_fails(tmp_path, capsys):
    lpf = edited(tmp_path, LPF, '"led[0]"', '"lamp"', "renamed.lpf")
    status, _ = run(tmp_path, lpf=lpf)
    assert status == 1
    assert "lamp belongs to no interface" in capsys.readouterr().err


def test_pin_without_standard_fails(tmp_path):
    lpf = edited(tmp_path, LPF, 'IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;', "", "bare.lpf")
    assert run(tmp_path, lpf=lpf)[0] == 2


def test_standard_missing_from_database_fails(tmp_path, capsys):
    lpf = edited(tmp_path, LPF, 'IOBUF PORT "rgmii0_rxd[0]" IO_TYPE=LVCMOS25',
                 'IOBUF PORT "rgmii0_rxd[0]" IO_TYPE=LVCMOS18', "other.lpf")
    status, _ = run(tmp_path, lpf=lpf)
    assert status == 1
    assert "PIO:IOTYPE=LVCMOS18" in capsys.readouterr().err


def test_clock_from_fabric_fails(tmp_path, capsys):
    sdf = edited(tmp_path, SDF, r"\$gbuf\$sys_clk/CLKO sdram_a_clk\$tr_io\$IOL/CLK",
                 r"u_io.addr_q/Q sdram_a_clk\$tr_io\$IOL/CLK", "gated.sdf")
    status, _ = run(tmp_path, sdf=sdf)
    assert status == 1
    assert "neither a PLL nor a pad" in capsys.readouterr().err


def test_output_without_driver_fails(tmp_path, capsys):
    sdf = edited(tmp_path, SDF, r"(INTERCONNECT \$PACKER_GND/F led\[0\]\$tr_io/I (800:900:1000) (800:900:1000))",
                 "", "open.sdf")
    status, _ = run(tmp_path, sdf=sdf)
    assert status == 1
    assert "pin led[0] has no input or output path" in capsys.readouterr().err


def test_truncated_sdf_fails(tmp_path):
    sdf = tmp_path / "cut.sdf"
    sdf.write_text("\n".join(SDF.read_text().splitlines()[:14]).replace("(100:100:100) (100:100:100))",
                                                                     "(100:100:100)"))
    assert run(tmp_path, sdf=sdf)[0] == 2


def test_missing_database_fails(tmp_path):
    assert run(tmp_path, cells=tmp_path / "none.json")[0] == 2


def test_receive_margins_at_both_tree_ends(tmp_path, capsys):
    # The hand-made SDRAM data pin misses its setup on purpose, so only the receive side is judged
    status, report = run(tmp_path)
    assert "RGMII" not in capsys.readouterr().err
    margins = {(m["tree"], round(m["tap"] * 1000)): m for m in report["RGMII0 receive"]["margins"]}
    assert len(margins) == 4
    assert margins[(0.5, 20)]["setup"] == pytest.approx(0.48)
    assert margins[(0.5, 30)]["setup"] == pytest.approx(0.02)
    assert margins[(0.5, 30)]["hold"] == pytest.approx(1.48)
    assert margins[(1.5, 20)]["hold"] == pytest.approx(0.02)
    assert margins[(1.5, 30)]["hold"] == pytest.approx(0.48)
    assert margins[(1.5, 20)]["setup"] == pytest.approx(1.48)
    assert "| RGMII0 receive | 46 | 20 | 1.50 | 1.480 | rgmii0_rxd[0] | 0.020 |" in (tmp_path / "io.md").read_text()


def test_receive_with_too_many_taps_fails(tmp_path, capsys):
    routed = edited(tmp_path, ROUTED, "00000000000000000000000000101110", "00000000000000000000000000110000",
                    "long.json")
    status, _ = run(tmp_path, routed=routed)
    assert status == 1
    assert "clock tree delay of 0.50 ns and 30 ps a tap the setup margin is -0.040 ns" in capsys.readouterr().err


def test_receive_without_delay_fails(tmp_path, capsys):
    routed = edited(tmp_path, ROUTED, "00000000000000000000000000101110", "0000000", "nodelay.json")
    status, report = run(tmp_path, routed=routed)
    assert status == 1
    assert report["RGMII0 receive"]["margins"][3]["hold"] == pytest.approx(-0.9)
    assert "hold margin -0.900 ns" in capsys.readouterr().err


def test_receive_without_routed_design_fails(tmp_path, capsys):
    status, _ = run(tmp_path, routed=None)
    assert status == 1
    assert "give --routed for the input delay" in capsys.readouterr().err


def test_delay_value_not_understood_fails(tmp_path):
    routed = edited(tmp_path, ROUTED, "00000000000000000000000000101110", "DELAY0", "named.json")
    assert run(tmp_path, routed=routed)[0] == 2


def test_trimmed_range_covers_the_assumed_tree(tmp_path, capsys):
    status, report = run(tmp_path)
    assert "RGMII" not in capsys.readouterr().err
    trims = {round(t["tap"] * 1000): t for t in report["RGMII0 receive"]["trimmed"]}
    assert set(trims) == {20, 25, 30}
    for trim in trims.values():
        assert trim["contiguous"]
        assert trim["low"] <= 0.5 and trim["high"] >= 1.5
    assert "## RGMII receive, trimmed delay" in (tmp_path / "io.md").read_text()


def test_trimmed_range_with_a_gap_fails(tmp_path, capsys, monkeypatch):
    # A valid window this short leaves each setting a window narrower than one tap
    monkeypatch.setattr(io_budget, "PHY_VALID", 0.455)
    status, report = run(tmp_path)
    assert status == 1
    err = capsys.readouterr().err
    assert "the windows of adjacent settings leave a gap" in err
    assert not report["RGMII0 receive"]["trimmed"][0]["contiguous"]


def test_trimmed_range_short_of_the_tree_fails(tmp_path, capsys, monkeypatch):
    monkeypatch.setattr(io_budget, "TRIM_TAPS", 40)
    status, _ = run(tmp_path)
    assert status == 1
    assert "the trimmed delay covers a clock tree delay of 0.000 to" in capsys.readouterr().err


FLASH_SDF = CASE / "flash.sdf"
FLASH_LPF = CASE / "flash.lpf"
FLASH_ROUTED = CASE / "flash_routed.json"


def flash_run(tmp_path, sdf=FLASH_SDF, extra=()):
    # The flash case has no RGMII receive pins, so every run fails on that alone
    return run(tmp_path, sdf=sdf, lpf=FLASH_LPF, routed=FLASH_ROUTED, extra=("--netlist", str(PADS), *extra))


def flash_margins(report):
    return {row["pin"]: (row["setup"], row["hold"]) for row in report["configuration flash"]["flash"]}


def test_flash_figures(tmp_path, capsys):
    status, report = flash_run(tmp_path)
    errors = capsys.readouterr().err
    assert status == 1 and "no RGMII receive interface" in errors
    assert "flash_" not in errors
    clock = report["configuration flash"]["clock"]
    assert clock["register"] == "u_flash.clock_pin"
    assert clock["total"] == pytest.approx([1.9, 6.5])
    assert rows(report, "configuration flash", "flash_mosi")["out"]["total"] == pytest.approx([3.2, 3.2])
    assert rows(report, "configuration flash", "flash_miso")["in"]["total"] == pytest.approx([0.95, 0.95])
    margins = flash_margins(report)
    assert margins["flash_mosi"] == pytest.approx((11.6, 9.6))
    assert margins["flash_cs_n"] == pytest.approx((9.6, 15.6))
    assert margins["flash_miso"] == pytest.approx((7.25, 11.65))


def test_late_flash_clock_fails_miso_setup(tmp_path, capsys):
    sdf = edited(tmp_path, FLASH_SDF, "u_flash.clock_pin/Q u_flash_clock/PADDO (1000:1500:2000) (1000:1500:2000)",
                 "u_flash.clock_pin/Q u_flash_clock/PADDO (9000:9500:10000) (9000:9500:10000)", "late.sdf")
    status, _ = flash_run(tmp_path, sdf=sdf)
    errors = capsys.readouterr().err
    assert status == 1
    assert "flash_miso in: setup margin -0.750" in errors
    assert "flash_mosi" not in errors


def test_raised_flash_margin_fails(tmp_path, capsys):
    status, _ = flash_run(tmp_path, extra=("--flash-margin", "10"))
    errors = capsys.readouterr().err
    assert status == 1
    assert "flash_mosi out: setup margin 11.600, hold margin 9.600" in errors
    assert "flash_cs_n out: setup margin 9.600" in errors


def test_flash_without_usrmclk_fails(tmp_path, capsys):
    sdf = edited(tmp_path, FLASH_SDF, '(CELLTYPE "USRMCLK")', '(CELLTYPE "TRELLIS_COMB")', "no_clock.sdf")
    status, _ = flash_run(tmp_path, sdf=sdf)
    errors = capsys.readouterr().err
    assert status == 1
    assert "expected one USRMCLK in the routed design, found 0" in errors
    assert "the flash clock was not traced" in errors


def test_flash_input_without_register_fails(tmp_path, capsys):
    sdf = edited(tmp_path, FLASH_SDF, "        (INTERCONNECT flash_miso\\$tr_io/O flash_miso\\$tr_io\\$IOL/PADDI "
                 "(50:50:50) (50:50:50))\n", "", "no_capture.sdf")
    status, _ = flash_run(tmp_path, sdf=sdf)
    errors = capsys.readouterr().err
    assert status == 1
    assert "flash_miso has no timed path" in errors
