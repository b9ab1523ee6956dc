import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases" / "cdc"
CHECK = ROOT / "tools" / "cdc" / "cdc_check.py"


def run(netlist, *extra, held=None, pins=None, clocks=None):
    command = [sys.executable, str(CHECK), str(netlist),
               "--clocks", str(clocks or CASES / "clocks.csv"),
               "--pins", str(pins or CASES / "pins.csv"),
               "--held", str(held or ROOT / "tools" / "cdc" / "held_data.csv"), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def design(netlists, name, *more):
    return netlists(name, f"{name}.sv", *more)


def test_two_flop_synchronizer_passes(netlists):
    code, text = run(design(netlists, "sync_good"))
    assert code == 0, text
    assert "two-flop synchronizer" in text
    assert "u_sync.chain" in text


def test_missing_synchronizer_fails(netlists):
    code, text = run(design(netlists, "sync_missing"))
    assert code == 1, text
    assert "unsynchronized crossing into level_b" in text


def test_combinational_path_between_domains_fails(netlists):
    code, text = run(design(netlists, "comb_path"))
    assert code == 1, text
    assert "unsynchronized crossing into mixed_b" in text


def test_logic_ahead_of_synchronizer_fails(netlists):
    code, text = run(design(netlists, "comb_before_sync"))
    assert code == 1, text
    assert "logic ahead of synchronizer u_sync.chain" in text


def test_gray_fifo_passes(netlists, tmp_path):
    inventory = tmp_path / "inventory.json"
    code, text = run(design(netlists, "gray_fifo"), "--json", str(inventory))
    assert code == 0, text
    assert "gray bus" in text and "LUT RAM read" in text and "reset synchronizer" in text
    records = json.loads(inventory.read_text())["crossings"]
    buses = {r["bus"] for r in records if r["kind"] == "gray bus"}
    assert buses == {"u_fifo.wr_gray_meta", "u_fifo.rd_gray_meta"}
    assert all(r["from_cell"] and r["to_cell"] for r in records if r["kind"] == "gray bus")


def test_binary_bus_through_bit_synchronizers_fails(netlists):
    code, text = run(design(netlists, "binary_bus"))
    assert code == 1, text
    assert "not known to be gray coded" in text


def test_held_data_under_synchronized_toggle_passes(netlists):
    code, text = run(design(netlists, "held_data"))
    assert code == 0, text
    assert "held data" in text and "u_toggle.chain" in text


def test_held_data_without_qualifier_fails(netlists):
    netlist = netlists("held_unqualified", "held_data.sv", "held_unqualified.sv")
    code, text = run(netlist)
    assert code == 1, text
    assert "unsynchronized crossing into word_b" in text


def test_block_ram_address_from_fifo_passes(netlists):
    netlist = netlists("fifo_to_bram", "fifo_to_bram.sv")
    code, text = run(netlist)
    assert code == 0, text
    assert "LUT RAM read" in text and "u_table.mem" in text


def test_block_ram_address_without_qualifier_fails(netlists):
    netlist = netlists("fifo_to_bram_unqualified", "fifo_to_bram.sv", "fifo_to_bram_unqualified.sv")
    code, text = run(netlist)
    assert code == 1, text
    assert "unsynchronized crossing into u_read.u_table.mem (ADB" in text


def test_held_data_waiver_is_taken_with_its_reason(netlists):
    netlist = netlists("held_unqualified", "held_data.sv", "held_unqualified.sv")
    code, text = run(netlist, held=CASES / "held_waiver.csv")
    assert code == 0, text
    assert "held data, listed" in text and "receiver is stopped" in text


def test_waiver_without_reason_fails(netlists):
    code, text = run(design(netlists, "sync_good"), held=CASES / "bad_waiver.csv")
    assert code == 2, text
    assert "column 'reason' is empty" in text


def test_reset_synchronizer_passes(netlists):
    code, text = run(design(netlists, "reset_crossing"))
    assert code == 0, text
    assert "reset synchronizer" in text


def test_reset_from_other_domain_fails(netlists):
    code, text = run(design(netlists, "foreign_reset"))
    assert code == 1, text
    assert "unsynchronized crossing into data_b (LSR)" in text


def test_reset_from_other_domain_behind_synchronizer_fails(netlists):
    code, text = run(design(netlists, "reset_after_sync"))
    assert code == 1, text
    assert "unsynchronized crossing into level_b (LSR)" in text


def test_reset_level_synchronizers_are_found(netlists):
    code, text = run(design(netlists, "reset_level"))
    assert code == 0, text
    rows = [line.split() for line in text.splitlines()
            if "reset level synchronizer" in line and not line.startswith("cdc_check")]
    found = {(row[0], row[1], row[-1]) for row in rows}
    assert found == {("async", "a", "u_pin_seen.chain"), ("b", "a", "u_domain_seen.chain")}, text


def test_reset_level_rows_match_the_committed_list(netlists, tmp_path):
    table = tmp_path / "clock_crossings.rst"
    code, text = run(design(netlists, "reset_level"), "--rst", str(table))
    assert code == 0, text
    code, text = run(design(netlists, "reset_level"), "--compare", str(table))
    assert code == 0, text


def drop_row(table, instance):
    lines = table.read_text().splitlines()
    at = lines.index(f"     - ``{instance}``")
    del lines[at - 3:at + 3]
    table.write_text("\n".join(lines) + "\n")


def test_reset_level_row_missing_from_the_list_fails(netlists, tmp_path):
    table = tmp_path / "clock_crossings.rst"
    code, text = run(design(netlists, "reset_level"), "--rst", str(table))
    assert code == 0, text
    drop_row(table, "u_pin_seen.chain")
    code, text = run(design(netlists, "reset_level"), "--compare", str(table))
    assert code == 1, text
    assert "the netlist has reset level synchronizer ``u_pin_seen.chain``" in text
    assert "does not list" in text


def test_reset_level_synchronizer_missing_from_the_rtl_fails(netlists, tmp_path):
    table = tmp_path / "clock_crossings.rst"
    code, text = run(design(netlists, "reset_level"), "--rst", str(table))
    assert code == 0, text
    netlist = netlists("reset_level", "reset_level.sv", defines=("NO_PIN_LEVEL_SYNC",))
    code, text = run(netlist, "--compare", str(table))
    assert code == 1, text
    assert "lists reset level synchronizer ``u_pin_seen.chain``" in text
    assert "which the netlist does not have" in text


def test_compare_scope_leaves_other_rows_out(netlists, tmp_path):
    table = tmp_path / "clock_crossings.rst"
    code, text = run(design(netlists, "reset_level"), "--rst", str(table))
    assert code == 0, text
    drop_row(table, "u_pin_seen.chain")
    code, text = run(design(netlists, "reset_level"), "--compare", str(table), "--scope", "u_domain")
    assert code == 0, text


def test_compare_with_a_list_without_its_table_fails(netlists, tmp_path):
    table = tmp_path / "clock_crossings.rst"
    table.write_text("Clock crossings\n===============\n")
    code, text = run(design(netlists, "reset_level"), "--compare", str(table))
    assert code == 2, text
    assert "no table of asynchronous crossings" in text


def test_asynchronous_pin_needs_synchronizer(netlists, tmp_path):
    pins = tmp_path / "pins.csv"
    pins.write_text((CASES / "pins.csv").read_text().replace("data,a,", "data,async,"))
    code, text = run(design(netlists, "related_clocks"), pins=pins)
    assert code == 1, text
    assert "unsynchronized asynchronous input" in text


def test_pin_missing_from_table_fails(netlists, tmp_path):
    pins = tmp_path / "pins.csv"
    pins.write_text("pin,domain,reason\n")
    code, text = run(design(netlists, "sync_good"), pins=pins)
    assert code == 2, text
    assert "no entry in the pin table" in text


def test_related_clocks_are_timed_not_synchronized(netlists):
    code, text = run(design(netlists, "related_clocks"))
    assert code == 0, text
    assert "synchronous, timed" in text


def test_clock_made_in_logic_fails(netlists):
    code, text = run(design(netlists, "gated_clock"))
    assert code == 2, text
    assert "driven by logic" in text


def test_clock_missing_from_table_fails(netlists, tmp_path):
    clocks = tmp_path / "clocks.csv"
    clocks.write_text("domain,net,mhz,group\na,clk_a,100,a\nb,clk_other,75,b\n")
    code, text = run(design(netlists, "sync_good"), clocks=clocks)
    assert code == 2, text
    assert "clk_b is not in the clock table" in text


def test_frequency_disagreeing_with_lpf_fails(netlists, tmp_path):
    lpf = tmp_path / "clocks.lpf"
    lpf.write_text('FREQUENCY PORT "clk_b" 80 MHz;\n')
    code, text = run(design(netlists, "sync_good"), "--lpf", str(lpf))
    assert code == 2, text
    assert "80.0 MHz" in text


@pytest.mark.parametrize("name, message", [
    ("empty.json", "is empty"),
    ("truncated.json", "is not JSON"),
    ("no_flops.json", "no clocked cells"),
    ("unknown_cell.json", "SOMETHING_NEW is not modelled"),
])
def test_bad_netlist_fails(name, message):
    code, text = run(CASES / name)
    assert code == 2, text
    assert message in text


def test_missing_netlist_fails(tmp_path):
    code, text = run(tmp_path / "absent.json")
    assert code == 2, text
    assert "cannot read netlist" in text


def test_generated_table_names_its_generator(netlists, tmp_path):
    table = tmp_path / "clock_crossings.rst"
    code, text = run(design(netlists, "gray_fifo"), "--rst", str(table), "--label", "gray_fifo")
    assert code == 0, text
    lines = table.read_text().splitlines()
    assert lines[0].startswith(".. Generated by tools/cdc/cdc_check.py")
    assert any("``u_fifo.wr_gray_meta``" in line for line in lines)


def test_gray_fifo_without_async_reg_fails(netlists, tmp_path):
    design_json = json.loads(design(netlists, "gray_fifo").read_text())
    for module in design_json["modules"].values():
        for net in module.get("netnames", {}).values():
            net.get("attributes", {}).pop("async_reg", None)
    stripped = tmp_path / "stripped.json"
    stripped.write_text(json.dumps(design_json))
    code, text = run(stripped)
    assert code == 1, text
    assert "unsynchronized crossing into u_fifo.wr_gray_meta" in text


def test_reset_output_forcing_a_constant_passes(netlists):
    code, text = run(design(netlists, "reset_data"))
    assert code == 0, text
    assert "reset level synchronizer" in text and "u_down_sync.chain" in text


def test_reset_output_used_as_data_fails(netlists):
    netlist = netlists("reset_data", "reset_data.sv", defines=("DOWN_AS_DATA",))
    code, text = run(netlist)
    assert code == 1, text
    assert "reset synchronizer output" in text
    assert "(from b) reaches choice" in text and "as data without a synchronizer of its own" in text


def test_listed_reset_output_use_passes_with_its_reason(netlists, tmp_path):
    netlist = netlists("reset_data", "reset_data.sv", defines=("DOWN_AS_DATA",))
    table = tmp_path / "crossings.rst"
    code, text = run(netlist, "--rst", str(table), held=CASES / "reset_data_listed.csv")
    assert code == 0, text
    assert "reset read as data" in text and "test of a listed use" in text
    assert "Reset outputs read as data" in table.read_text()


def test_loads_of_a_cleared_flop_that_are_safe_pass(netlists, tmp_path):
    table = tmp_path / "crossings.rst"
    code, text = run(design(netlists, "cleared_load"), "--rst", str(table))
    assert code == 0, text
    rows = {(line.split()[0], line.split()[1], line.split("  ")[-1].split(" [")[0].strip())
            for line in text.splitlines() if "cleared read as data" in line and "forced" in line}
    assert rows == {("b", "a", "taken"), ("b", "a", "copy")}, text
    assert "Cleared flops read as data" in table.read_text()


def test_cleared_flop_read_as_data_fails(netlists):
    netlist = netlists("cleared_load", "cleared_load.sv", defines=("CLEARED_AS_DATA",))
    code, text = run(netlist)
    assert code == 1, text
    assert "(cleared from b through u_b_down.chain" in text and "reaches copy as data" in text
    assert "mirror" not in text.split("cdc_check: FAIL", 1)[1]


def test_listed_load_of_a_cleared_flop_passes_with_its_reason(netlists):
    netlist = netlists("cleared_load", "cleared_load.sv", defines=("CLEARED_AS_DATA",))
    code, text = run(netlist, held=CASES / "cleared_listed.csv")
    assert code == 0, text
    assert "copy [listed: test of a listed load]" in text
