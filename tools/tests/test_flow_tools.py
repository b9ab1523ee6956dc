# Flow helpers on small hand-made inputs, each check also seen to fail
import copy
import json
import os
import subprocess
import sys
import zlib

import pytest

TOOLS = os.path.join(os.path.dirname(__file__), "..")
sys.path.insert(0, TOOLS)
import check_shell_identity  # noqa: E402
import check_shell_placement  # noqa: E402
import placement_png  # noqa: E402
import router_churn  # noqa: E402
import pnr_report  # noqa: E402
import stage  # noqa: E402

TIMING_LPF = os.path.join(TOOLS, "..", "constraints", "tm_timing.lpf")


# Content-hash stages
def run_stage(tmp_path, source, extra=()):
    stamp = tmp_path / "stamp"
    out = tmp_path / "out"
    counter = tmp_path / "count"
    command = [sys.executable, "-c",
               "import sys; open(sys.argv[1], 'a').write('x'); open(sys.argv[2], 'w').write('y')",
               str(counter), str(out)]
    status = stage.main([str(stamp), "--in", str(source), "--out", str(out), *extra, "--", *command])
    return status, counter.read_text() if counter.exists() else ""


def test_stage_skips_unchanged_content(tmp_path):
    source = tmp_path / "a.sv"
    source.write_text("module a; endmodule\n")
    assert run_stage(tmp_path, source) == (0, "x")
    os.utime(source, (1, 1))
    assert run_stage(tmp_path, source) == (0, "x")


def test_stage_reruns_on_new_content(tmp_path):
    source = tmp_path / "a.sv"
    source.write_text("module a; endmodule\n")
    run_stage(tmp_path, source)
    source.write_text("module b; endmodule\n")
    assert run_stage(tmp_path, source) == (0, "xx")


def test_stage_reruns_when_output_missing(tmp_path):
    source = tmp_path / "a.sv"
    source.write_text("module a; endmodule\n")
    run_stage(tmp_path, source)
    (tmp_path / "out").unlink()
    assert run_stage(tmp_path, source) == (0, "xx")


def test_stage_missing_input_fails(tmp_path):
    with pytest.raises(SystemExit):
        run_stage(tmp_path, tmp_path / "none.sv")


def test_stage_failed_command_leaves_no_stamp(tmp_path):
    source = tmp_path / "a.sv"
    source.write_text("x")
    status = stage.main([str(tmp_path / "stamp"), "--in", str(source), "--",
                         sys.executable, "-c", "raise SystemExit(3)"])
    assert status == 3
    assert not (tmp_path / "stamp").exists()


# Routed report
def good_report():
    clocks = {"$glbnet$sys_clk": 125, "$glbnet$sched_clk": 90, "$glbnet$core_egress_clk": 125,
              "$glbnet$rgmii0_rxc$TRELLIS_IO_IN": 125, "$glbnet$rgmii1_rxc$TRELLIS_IO_IN": 125,
              "$glbnet$credit_clk$TRELLIS_IO_IN": 62.5}
    usage = {cell: {"used": 10, "available": 100} for _, cell in pnr_report.RESOURCES}
    step = {"delay": 1.0, "from": {"cell": "a"}, "to": {"cell": "b"}}
    return {
        "utilization": usage,
        "fmax": {name: {"achieved": target + 5, "constraint": target} for name, target in clocks.items()},
        "critical_paths": [{"from": "posedge $glbnet$sys_clk",
                            "to": "posedge $glbnet$sys_clk", "path": [step]}],
    }


TIMING_LOG = "Info: Max frequency for clock '$glbnet$sys_clk': 130.00 MHz (PASS at 125.00 MHz)\n"


def analyse(report, log=""):
    return pnr_report.analyse(report, TIMING_LOG + log, pnr_report.targets([TIMING_LPF]))


def test_report_good():
    resources, rows, hold, worst, problems = analyse(good_report())
    assert problems == []
    assert resources["LUT"] == (10, 100)
    assert {row[0] for row in rows} >= set(pnr_report.REQUIRED_CLOCKS)


@pytest.mark.parametrize("section", ["utilization", "fmax", "critical_paths"])
def test_report_missing_section_fails(section):
    report = good_report()
    del report[section]
    with pytest.raises(pnr_report.ReportError):
        analyse(report)


def test_report_missing_clock_fails():
    report = good_report()
    del report["fmax"]["$glbnet$sched_clk"]
    with pytest.raises(pnr_report.ReportError, match="sched_clk"):
        analyse(report)


def test_report_slow_clock_fails():
    report = good_report()
    report["fmax"]["$glbnet$core_egress_clk"]["achieved"] = 120.0
    assert any("egress_clk" in p for p in analyse(report)[4])


def test_report_wrong_constraint_fails():
    report = good_report()
    report["fmax"]["$glbnet$sched_clk"]["constraint"] = 50.0
    assert any("timed at 50.00" in p for p in analyse(report)[4])


def test_report_empty_critical_paths_fails():
    report = good_report()
    report["critical_paths"] = []
    with pytest.raises(pnr_report.ReportError, match="critical paths"):
        analyse(report)


def test_report_ignored_constraint_fails():
    log = "Warning: net 'u_shell.u_clocking.sys_clk' does not exist in design, ignoring clock constraint\n"
    assert any("does not exist" in p for p in analyse(good_report(), log)[4])


def test_report_hold_violations_fail():
    log = ("Info: 3 Hold/min time violations (showing 10 worst paths):\n"
           "ERROR: Hold/min time violation for clock '$glbnet$sys_clk':\n")
    problems = analyse(good_report(), log)[4]
    assert problems == ["3 hold violations"]


def test_report_log_without_timing_fails():
    with pytest.raises(pnr_report.ReportError, match="timing report"):
        pnr_report.analyse(good_report(), "Info: Program finished normally.\n",
                           pnr_report.targets([TIMING_LPF]))


def test_report_other_error_fails():
    assert any("Failed to route" in p for p in analyse(good_report(), "ERROR: Failed to route arc\n")[4])


def test_report_lut_cap():
    report = good_report()
    report["utilization"]["TRELLIS_COMB"]["used"] = 52901
    problems = pnr_report.analyse(report, TIMING_LOG, pnr_report.targets([TIMING_LPF]), 52900)[4]
    assert any("over the cap" in p for p in problems)


# Placement picture
def test_placement_png(tmp_path):
    routed = {"modules": {"tm_top": {"attributes": {"top": "1"}, "cells": {
        "u_shell.a": {"attributes": {"NEXTPNR_BEL": "X3/Y4/SLICEA"}},
        "u_core.b": {"attributes": {"NEXTPNR_BEL": "X10/Y20/SLICEB"}},
        "clk$tr_io": {"attributes": {"NEXTPNR_BEL": "X0/Y47/PIOA"}},
    }}}}
    source = tmp_path / "routed.json"
    source.write_text(json.dumps(routed))
    picture = tmp_path / "p.png"
    assert placement_png.main([str(source), str(picture), "--scale", "2"]) == 0
    data = picture.read_bytes()
    assert data.startswith(b"\x89PNG\r\n\x1a\n")
    start = data.index(b"IDAT") + 4
    length = int.from_bytes(data[start - 8:start - 4], "big")
    rows = zlib.decompress(data[start:start + length])
    width = placement_png.COLUMNS * 2
    assert len(rows) == placement_png.ROWS * 2 * (1 + 3 * width)
    row = 4 * 2
    pixel = rows[row * (1 + 3 * width) + 1 + 3 * 3 * 2: row * (1 + 3 * width) + 1 + 3 * 3 * 2 + 3]
    assert tuple(pixel) != placement_png.BACKGROUND


def test_placement_png_highlight(tmp_path):
    routed = {"modules": {"tm_top": {"attributes": {"top": "1"}, "cells": {
        "u_core.u_sched.a": {"attributes": {"NEXTPNR_BEL": "X3/Y4/SLICEA"}},
        "u_core.u_egress.b": {"attributes": {"NEXTPNR_BEL": "X10/Y20/SLICEB"}},
    }}}}
    source = tmp_path / "routed.json"
    source.write_text(json.dumps(routed))
    counts = placement_png.tiles(routed, highlight="u_core.u_sched.")
    width, height, pixels = placement_png.render(counts, 1)
    assert pixels[4][3][1] > pixels[4][3][0]
    assert pixels[20][10][0] > pixels[20][10][1]
    assert placement_png.main([str(source), str(tmp_path / "p.png"), "--highlight", "u_core.u_sched."]) == 0
    assert placement_png.main([str(source), str(tmp_path / "q.png"), "--highlight", "u_core.u_stats."]) == 1


def test_placement_png_unplaced_fails(tmp_path):
    source = tmp_path / "routed.json"
    source.write_text(json.dumps({"modules": {"tm_top": {"attributes": {"top": "1"}, "cells": {}}}}))
    assert placement_png.main([str(source), str(tmp_path / "p.png")]) == 1


# Router churn
ROUTER_LOG = """Info: Routing 3000 arcs.
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:       1000 |      100        900 |  100   900 |      2000|       1.00       1.00|
-- 1001 --
Routing arc 3 on net reset (40 arcs total):
  source ... X97/Y11/Q0_SLICE
  sink ..... X33/Y25/LSR3_SLICE
  total number of visited nodes: 5333
    ripup wire X35/Y22/V06S0003
      unbind wire X35/Y22/V06S0003
-- 1002 --
Routing arc 7 on net data (3 arcs total):
  source ... X40/Y40/F0_SLICE
  sink ..... X41/Y40/A0_SLICE
-- 1003 --
Routing arc 4 on net reset (40 arcs total):
  source ... X97/Y11/Q0_SLICE
  sink ..... X34/Y26/LSR2_SLICE
Info:       2000 |      600       1400 |  500   500 |      1900|      30.00      31.00|
Info:       3000 |      650       2350 |   50   950 |         0|       1.00      32.00|
"""


def test_router_churn(tmp_path, capsys):
    log = tmp_path / "pnr.log"
    log.write_text(ROUTER_LOG)
    assert router_churn.main([str(log)]) == 0
    out = capsys.readouterr().out
    assert "Slowest stretch: iterations 1000 to 2000, 30 s of 32 s" in out
    assert "| reset | 2 | 1 | x 32 to 39, y 24 to 31 |" in out
    assert "| x 32 to 39, y 16 to 23 | 1 |" in out


def test_router_churn_needs_router_table(tmp_path):
    log = tmp_path / "pnr.log"
    log.write_text("Info: Running router2...\n")
    assert router_churn.main([str(log)]) == 1
    log.write_text(ROUTER_LOG.replace("-- 100", "== 100"))
    assert router_churn.main([str(log), "--window", "1000", "2000"]) == 1


def test_placement_png_marks_named_core_cells():
    routed = {"modules": {"tm_top": {"attributes": {"top": "1"}, "cells": {
        "u_core.u_sched.ex_state": {"attributes": {"NEXTPNR_BEL": "X10/Y20/SLICEB"}},
        "u_core.u_egress.word": {"attributes": {"NEXTPNR_BEL": "X11/Y20/SLICEA"}},
    }}}}
    counts = placement_png.tiles(routed, ("u_core.u_sched.",))
    assert counts[(10, 20)]["marked"] == 1 and counts[(11, 20)]["core"] == 1
    pixels = placement_png.render(counts, 1)[2]
    assert pixels[20][10] != pixels[20][11]
    assert pixels[20][10][0] > pixels[20][10][1]


# Shell identity
def tiny_joined(init="8000", core_cell="LUT4"):
    return {"modules": {"tm_top": {"attributes": {"top": "1"}, "netnames": {
        "u_shell.a": {"bits": [2]}, "u_shell.y": {"bits": [3]}, "ev": {"bits": [3]},
        "u_core.ev": {"bits": [3]}, "u_core.z": {"bits": [4]},
    }, "cells": {
        "u_shell.lut": {"type": "LUT4", "parameters": {"INIT": init}, "attributes": {"hdlname": "u_shell lut"},
                        "connections": {"A": [2], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [3]}},
        "u_core.cell": {"type": core_cell, "parameters": {}, "attributes": {},
                        "connections": {"A": [3], "Z": [4]}},
    }}}}


def tiny_shell():
    return {"modules": {"tm_shell": {"attributes": {"top": "1"},
        "ports": {"a": {"direction": "input", "bits": [2]}, "y": {"direction": "output", "bits": [3]}},
        "netnames": {"a": {"bits": [2]}, "y": {"bits": [3]}}, "cells": {
        "lut": {"type": "LUT4", "parameters": {"INIT": "8000"}, "attributes": {},
                "connections": {"A": [2], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [3]}}}}}}


def write(tmp_path, name, netlist):
    path = tmp_path / name
    path.write_text(json.dumps(netlist))
    return str(path)


def test_identity_same_shell_other_core(tmp_path):
    shell = write(tmp_path, "shell.json", tiny_shell())
    first = write(tmp_path, "a.json", tiny_joined())
    second = write(tmp_path, "b.json", tiny_joined(core_cell="TRELLIS_FF"))
    assert check_shell_identity.main(["--shell", shell, first, second]) == 0


def test_identity_different_shell_fails(tmp_path):
    shell = write(tmp_path, "shell.json", tiny_shell())
    first = write(tmp_path, "a.json", tiny_joined())
    second = write(tmp_path, "b.json", tiny_joined(init="8001"))
    assert check_shell_identity.main(["--shell", shell, first, second]) == 1


def test_identity_rewired_shell_fails(tmp_path):
    shell = write(tmp_path, "shell.json", tiny_shell())
    rewired = tiny_joined()
    rewired["modules"]["tm_top"]["cells"]["u_shell.lut"]["connections"]["B"] = [2]
    first = write(tmp_path, "a.json", tiny_joined())
    second = write(tmp_path, "b.json", rewired)
    assert check_shell_identity.main(["--shell", shell, first, second]) == 1


def test_identity_core_tie_off_passes(tmp_path, capsys):
    shell = write(tmp_path, "shell.json", tiny_shell())
    tied = tiny_joined()
    tied["modules"]["tm_top"]["cells"]["u_shell.lut"]["connections"]["A"] = ["0"]
    tied["modules"]["tm_top"]["netnames"]["u_shell.a"]["bits"] = ["0"]
    first = write(tmp_path, "a.json", tiny_joined())
    second = write(tmp_path, "b.json", tied)
    assert check_shell_identity.main(["--shell", shell, first, second]) == 0
    assert "1 input bits tied" in capsys.readouterr().out


def test_identity_renamed_cell_fails(tmp_path):
    shell = write(tmp_path, "shell.json", tiny_shell())
    renamed = tiny_joined()
    cells = renamed["modules"]["tm_top"]["cells"]
    cells["u_shell.lut2"] = cells.pop("u_shell.lut")
    first = write(tmp_path, "a.json", tiny_joined())
    second = write(tmp_path, "b.json", renamed)
    assert check_shell_identity.main(["--shell", shell, first, second]) == 1


def test_identity_one_image_fails(tmp_path):
    shell = write(tmp_path, "shell.json", tiny_shell())
    assert check_shell_identity.main(["--shell", shell, write(tmp_path, "a.json", tiny_joined())]) == 1


def test_identity_digest_only(tmp_path, capsys):
    shell = write(tmp_path, "shell.json", tiny_shell())
    assert check_shell_identity.main(["--shell", shell, "--digest"]) == 0
    assert len(capsys.readouterr().out.strip()) == 16


# Shell placement records
def placement(tmp_path, name, rows, unkeyed=0):
    path = tmp_path / name
    text = "# shell cells %d, without a key %d\n" % (len(rows), unkeyed)
    path.write_text(text + "".join("%s %s\n" % row for row in rows))
    return str(path)


PLACED = [("u_shell.a", "X10/Y20/SLICEA.K0"), ("@TRELLIS_COMB:F=u_shell.b", "X11/Y20/SLICEB.K1")]


def test_placement_same_passes(tmp_path):
    first = placement(tmp_path, "a.txt", PLACED)
    second = placement(tmp_path, "b.txt", PLACED)
    assert check_shell_placement.main([first, second, second]) == 0


def test_placement_moved_cell_fails(tmp_path):
    first = placement(tmp_path, "a.txt", PLACED)
    second = placement(tmp_path, "b.txt", [PLACED[0], (PLACED[1][0], "X12/Y20/SLICEB.K1")])
    assert check_shell_placement.main([first, second]) == 1


def test_placement_missing_cell_fails(tmp_path):
    first = placement(tmp_path, "a.txt", PLACED)
    second = placement(tmp_path, "b.txt", PLACED[:1])
    assert check_shell_placement.main([first, second]) == 1


def test_placement_unkeyed_cells_fail(tmp_path):
    first = placement(tmp_path, "a.txt", PLACED)
    second = placement(tmp_path, "b.txt", PLACED, unkeyed=3)
    assert check_shell_placement.main([first, second]) == 1


def test_placement_without_header_fails(tmp_path):
    first = placement(tmp_path, "a.txt", PLACED)
    second = tmp_path / "b.txt"
    second.write_text("u_shell.a X10/Y20/SLICEA.K0\n")
    assert check_shell_placement.main([first, str(second)]) == 1


def test_report_lists_clocks_without_fabric_paths():
    rows = analyse(good_report())[1]
    listed = {row[0]: row[3] for row in rows}
    for clock in pnr_report.NO_FABRIC_PATH:
        assert listed[clock].startswith("no fabric path")


def test_report_fabric_path_on_edge_clock_fails():
    report = good_report()
    report["fmax"]["$glbnet$u_shell.u_clocking.edge_clk"] = {"achieved": 300.0, "constraint": 250.0}
    assert any("edge_clk has a fabric path" in p for p in analyse(report)[4])


# Seed table
import seed_table  # noqa: E402


def write_seed(tmp_path, seed, report):
    directory = tmp_path / ("seed%d" % seed)
    directory.mkdir()
    (directory / "report.json").write_text(json.dumps(report))
    (directory / "pnr.log").write_text(TIMING_LOG)
    return ["--seed", str(seed), str(directory)]


def run_table(tmp_path, reports):
    args = ["a", "--committed", "1", "--lpf", TIMING_LPF]
    for seed, report in reports.items():
        if report is None:
            args += ["--seed", str(seed), str(tmp_path / ("none%d" % seed))]
        else:
            args += write_seed(tmp_path, seed, report)
    return seed_table.main(args)


def slow_report():
    report = good_report()
    report["fmax"]["$glbnet$sys_clk"]["achieved"] = 110.0
    return report


def test_seed_table_committed_and_one_other(tmp_path):
    assert run_table(tmp_path, {1: good_report(), 2: slow_report(), 3: good_report(), 4: None}) == 0


def test_seed_table_committed_seed_missed(tmp_path):
    assert run_table(tmp_path, {1: slow_report(), 2: good_report(), 3: good_report(), 4: good_report()}) == 1


def test_seed_table_no_other_seed(tmp_path):
    assert run_table(tmp_path, {1: good_report(), 2: slow_report(), 3: None, 4: slow_report()}) == 1


# Floorplan report
import floorplan_report  # noqa: E402


def routed_with(cells, tmp_path):
    routed = {"modules": {"tm_top": {"attributes": {"top": 1}, "cells": {
        name: {"type": cell_type, "attributes": {"NEXTPNR_BEL": bel}} for name, cell_type, bel in cells}}}}
    path = tmp_path / "routed.json"
    path.write_text(json.dumps(routed))
    plan = tmp_path / "plan.txt"
    plan.write_text("ports 10 10 20 20 u_shell.u_port0.\nbuffer 30 10 40 20 u_shell.u_buffer.\n")
    return [str(path), "--floorplan", str(plan)]


def test_floorplan_report_inside(tmp_path):
    cells = [("u_shell.u_port0.a", "TRELLIS_COMB", "X12/Y15/SLICEA.K0"),
             ("u_shell.u_buffer.t", "DP16KD", "X31/Y12/DP16K0"),
             ("u_shell.u_port0.b", "TRELLIS_FF", "X33/Y15/SLICEA.FF0")]
    assert floorplan_report.main(routed_with(cells, tmp_path)) == 0


def test_floorplan_report_names_cells_outside_every_region(tmp_path, capsys):
    cells = [("u_shell.u_port0.a", "TRELLIS_COMB", "X50/Y50/SLICEA.K0")]
    assert floorplan_report.main(routed_with(cells, tmp_path)) == 0
    assert "u_shell.u_port0.a at x 50, y 50" in capsys.readouterr().out
