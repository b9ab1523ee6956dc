# Flash image of three small LFE5U-25 images, and the check seen to fail on each planted fault
import subprocess
import sys
from pathlib import Path

import pytest

TOOLS = Path(__file__).resolve().parent.parent
ROOT = TOOLS.parent
CASES = ROOT / "tests" / "cases" / "flash"
sys.path.insert(0, str(TOOLS))
import check_flash  # noqa: E402

FLASH_MBIT = 32
FREQ = "38.8"
GOLDEN = 0x100000
VARIANT_B = 0x200000
RELEASE = "14"
JTAG_CODES = {"a": 0x544D14AF, "b": 0x544D14BF, "golden": 0x544D14FF}


@pytest.fixture(scope="module")
def built(tmp_path_factory):
    work = tmp_path_factory.mktemp("flash")
    for image, code in JTAG_CODES.items():
        subprocess.run(["ecppack", "--compress", "--usercode", str(code), str(CASES / f"{image}.config"),
                        str(work / f"{image}.build.bit")], check=True, capture_output=True)
    flash(work / "flash", "a", "b")
    return work


def flash(out, first, second):
    subprocess.run([str(ROOT / "flow" / "flash.sh"), str(out), str(FLASH_MBIT), FREQ, hex(GOLDEN), hex(VARIANT_B),
                    RELEASE, str(CASES / f"{first}.config"), str(CASES / f"{second}.config"), str(CASES / "golden.config")],
                   check=True, capture_output=True)
    return out / "tm_flash.bin"


def check(built, flash, tmp_path, extra=()):
    images = [f"a:0:{VARIANT_B:#x}:{built / 'a.build.bit'}", f"golden:{GOLDEN:#x}:0:{built / 'golden.build.bit'}",
              f"b:{VARIANT_B:#x}:0:{built / 'b.build.bit'}"]
    arguments = [str(flash), "--flash-mbit", str(FLASH_MBIT), "--freq", FREQ, "--jump", hex(GOLDEN), "--release", "1.4",
                 "--work", str(tmp_path / "check"), "--jobs", "2", "--out", str(tmp_path / "flash.md")]
    for image in images:
        arguments += ["--image", image]
    status = check_flash.main(arguments + list(extra))
    report = (tmp_path / "flash.md").read_text()
    return status, report


def planted(built, tmp_path, change):
    data = bytearray((built / "flash" / "tm_flash.bin").read_bytes())
    change(data)
    path = tmp_path / "tm_flash.bin"
    path.write_bytes(bytes(data))
    return path


def test_every_image_matches_its_build(built, tmp_path):
    status, report = check(built, built / "flash" / "tm_flash.bin", tmp_path)
    assert status == 0, report
    assert "| a | 0x000000 | 0x200000 | 0x544d14a0 (variant A, release 1.4, slot 0x000000) |" in report
    assert "| golden | 0x100000 | 0x000000 | 0x544d14f1 (golden, release 1.4, slot 0x100000) |" in report
    assert "| b | 0x200000 | 0x000000 | 0x544d14b2 (variant B, release 1.4, slot 0x200000) |" in report
    assert "| jump command | 0x3fff00 | 0x100000 |" in report


def test_swapped_variants_fail(built, tmp_path):
    status, report = check(built, flash(tmp_path / "swapped", "b", "a"), tmp_path)
    assert status == 1
    assert "- a: configuration differs" in report and "- b: configuration differs" in report
    assert "- golden" not in report


def test_corrupted_golden_frame_fails(built, tmp_path):
    def flip(data):
        data[GOLDEN + 0x8000] ^= 0x10

    status, report = check(built, planted(built, tmp_path, flip), tmp_path)
    assert status == 1
    assert "- golden: ecpunpack" in report and "crc fail" in report


def test_the_golden_image_in_the_boot_chain_fails(built, tmp_path):
    status, report = check(built, built / "flash" / "jump.bin", tmp_path)
    assert status == 1
    assert "- a: boot address 0x100000, expected 0x200000" in report
    assert "- golden: boot address 0x200000, expected 0x000000" in report
    assert "- b" not in report and "- jump" not in report


def test_jump_to_the_wrong_image_fails(built, tmp_path):
    def retarget(data):
        jump = data.rindex(bytes([check_flash.JUMP, 0, 0, 0]))
        data[jump + 5] = VARIANT_B >> 16

    status, report = check(built, planted(built, tmp_path, retarget), tmp_path)
    assert status == 1
    assert "names 0x200000, expected 0x100000" in report


def test_clock_not_set_fails(built, tmp_path):
    status, report = check(built, built / "flash" / "tm_flash.bin", tmp_path, ["--freq", "62.0"])
    assert status == 1
    assert "control register 0 is 0x40100038, expected 0x4010003b" in report


def test_truncated_file_fails(built, tmp_path):
    data = (built / "flash" / "tm_flash.bin").read_bytes()
    path = tmp_path / "tm_flash.bin"
    path.write_bytes(data[:VARIANT_B + 0x1000])
    status, report = check(built, path, tmp_path)
    assert status == 1
    assert "- b: ecpunpack" in report and "no jump command" in report
    assert "- b: b in the flash: no USERCODE command after the frames" in report


def test_missing_unpacker_fails(built, tmp_path, monkeypatch):
    monkeypatch.setenv("PATH", str(tmp_path / "empty"))
    status, report = check(built, built / "flash" / "tm_flash.bin", tmp_path)
    assert status == 1
    assert "ecpunpack is not installed" in report


def test_missing_build_bitstream_fails(built, tmp_path):
    arguments = [str(built / "flash" / "tm_flash.bin"), "--flash-mbit", str(FLASH_MBIT), "--freq", FREQ,
                 "--jump", hex(GOLDEN), "--release", "1.4", "--work", str(tmp_path / "check"), "--out", str(tmp_path / "flash.md"),
                 "--image", f"a:0:{VARIANT_B:#x}:{tmp_path / 'none.bit'}",
                 "--image", f"b:{VARIANT_B:#x}:0:{built / 'b.build.bit'}",
                 "--image", f"golden:{GOLDEN:#x}:0:{built / 'golden.build.bit'}"]
    assert check_flash.main(arguments) == 1
    assert "- a: a: no build bitstream" in (tmp_path / "flash.md").read_text()


def test_flash_script_stops_when_the_golden_image_reaches_variant_b(tmp_path):
    result = subprocess.run([str(ROOT / "flow" / "flash.sh"), str(tmp_path), str(FLASH_MBIT), FREQ, hex(GOLDEN),
                             hex(GOLDEN + 0x10000), RELEASE, str(CASES / "a.config"), str(CASES / "b.config"),
                             str(CASES / "golden.config")], capture_output=True, text=True)
    assert result.returncode != 0 and "ecpmulti failed" in result.stderr
    assert not (tmp_path / "tm_flash.bin").exists()


def test_flash_script_stops_on_a_missing_config(tmp_path):
    result = subprocess.run([str(ROOT / "flow" / "flash.sh"), str(tmp_path), str(FLASH_MBIT), FREQ, hex(GOLDEN),
                             hex(VARIANT_B), RELEASE, str(tmp_path / "none.config"), str(CASES / "b.config"),
                             str(CASES / "golden.config")], capture_output=True)
    assert result.returncode != 0
    assert not (tmp_path / "tm_flash.bin").exists()


def one_slot(built, flash, tmp_path, reference):
    arguments = [str(flash), "--flash-mbit", str(FLASH_MBIT), "--freq", FREQ, "--jump", hex(GOLDEN), "--release", "1.4",
                 "--work", str(tmp_path / "check"), "--out", str(tmp_path / "flash.md"),
                 "--slot-bytes", hex(GOLDEN), "--unchanged", str(built / "flash" / "tm_flash.bin"),
                 "--image", f"a:0:{VARIANT_B:#x}:{built / reference}"]
    return check_flash.main(arguments), (tmp_path / "flash.md").read_text()


def rewritten_slot(built, tmp_path, change=None):
    """The first flash with variant B's slot 0 image written into slot 0, as the field update does."""
    slot_image = (built / "flash" / "slot_000000_b.bin").read_bytes()
    data = bytearray((built / "flash" / "tm_flash.bin").read_bytes())
    data[:GOLDEN] = slot_image.ljust(GOLDEN, b"\xff")
    if change:
        change(data)
    path = tmp_path / "updated.bin"
    path.write_bytes(bytes(data))
    return path


def test_one_rewritten_slot_matches_and_the_rest_is_unchanged(built, tmp_path):
    status, report = one_slot(built, rewritten_slot(built, tmp_path), tmp_path, "b.build.bit")
    assert status == 0, report
    status, report = one_slot(built, rewritten_slot(built, tmp_path), tmp_path, "a.build.bit")
    assert status == 1 and "- a: configuration differs" in report


def test_a_change_outside_the_slot_fails(built, tmp_path):
    def touch_golden(data):
        data[GOLDEN + 0x20000] ^= 0x01

    status, report = one_slot(built, rewritten_slot(built, tmp_path, touch_golden), tmp_path, "b.build.bit")
    assert status == 1
    assert f"0x{GOLDEN + 0x20000:06x} changed outside the checked images" in report

    def touch_jump(data):
        data[-8] ^= 0x80

    status, report = one_slot(built, rewritten_slot(built, tmp_path, touch_jump), tmp_path, "b.build.bit")
    assert status == 1 and "changed outside the checked images" in report


def slots(built):
    out = built / "flash"
    files = {"slot_000000_a": "000000_a", "slot_000000_b": "000000_b", "slot_200000_a": "200000_a",
                      "slot_200000_b": "200000_b", "slot_100000_golden": "100000_golden"}
    boot = {"000000": VARIANT_B, "200000": 0, "100000": 0}
    arguments = []
    for name, file in files.items():
        address, image = file.split("_")
        arguments += ["--slot", f"{name}:0x{address}:{boot[address]:#x}:{built / (image + '.build.bit')}:"
                                f"{out / ('slot_' + file + '.bin')}"]
    return arguments


def test_every_slot_image_matches_its_build(built, tmp_path):
    status, report = check(built, built / "flash" / "tm_flash.bin", tmp_path, slots(built))
    assert status == 0, report
    assert "| slot_000000_b | slot_000000_b.bin | 0x200000 | 0x544d14b0 (variant B, release 1.4, slot 0x000000) |" in report
    assert "| slot_200000_a | slot_200000_a.bin | 0x000000 | 0x544d14a2 (variant A, release 1.4, slot 0x200000) |" in report
    assert "| slot_100000_golden | slot_100000_golden.bin | 0x000000 | 0x544d14f1 (golden" in report


def test_factory_slot_images_are_ranges_of_the_flash(built):
    flash = (built / "flash" / "tm_flash.bin").read_bytes()
    for file, address in (("slot_000000_a.bin", 0), ("slot_100000_golden.bin", GOLDEN), ("slot_200000_b.bin", VARIANT_B)):
        data = (built / "flash" / file).read_bytes()
        assert flash[address:address + len(data)] == data
        assert set(flash[address + len(data):address + 0x10000 * ((len(data) >> 16) + 1)]) <= {0xFF}


def test_slot_image_with_the_wrong_boot_address_fails(built, tmp_path):
    # Variant B's image for slot 0x200000 given as the one for slot 0
    wrong = f"slot_000000_b:0:{VARIANT_B:#x}:{built / 'b.build.bit'}:{built / 'flash' / 'slot_200000_b.bin'}"
    status, report = check(built, built / "flash" / "tm_flash.bin", tmp_path, ["--slot", wrong])
    assert status == 1
    assert "- slot_000000_b: boot address 0x000000, expected 0x200000" in report
    assert "- slot_000000_b: USERCODE 0x544d14b2 (variant B, release 1.4, slot 0x200000), expected 0x544d14b0" in report


def test_slot_image_of_the_other_variant_fails(built, tmp_path):
    wrong = f"slot_000000_a:0:{VARIANT_B:#x}:{built / 'a.build.bit'}:{built / 'flash' / 'slot_000000_b.bin'}"
    status, report = check(built, built / "flash" / "tm_flash.bin", tmp_path, ["--slot", wrong])
    assert status == 1
    assert "- slot_000000_a: configuration differs" in report


def slot_check(built, tmp_path, name, data, slot=0, boot=VARIANT_B, image="a", release="1.4"):
    path = tmp_path / f"{name}.bin"
    path.write_bytes(data)
    spec = f"{name}:{slot:#x}:{boot:#x}:{built / (image + '.build.bit')}:{path}"
    status, report = check(built, built / "flash" / "tm_flash.bin", tmp_path, ["--slot", spec, "--release", release])
    return status, report


def test_unmarked_slot_image_fails(built, tmp_path):
    # Slot 0 image packed as before the marker: no USERCODE and no header comment
    subprocess.run(["ecppack", "--freq", FREQ, str(CASES / "a.config"), str(tmp_path / "a.bit")], check=True)
    subprocess.run(["ecppack", "--freq", FREQ, str(CASES / "b.config"), str(tmp_path / "b.bit")], check=True)
    subprocess.run(["ecpmulti", "--flashsize", str(FLASH_MBIT), "--input", str(tmp_path / "a.bit"), "--input",
                    str(tmp_path / "b.bit"), "--address", hex(VARIANT_B), "--output", str(tmp_path / "old.bin")],
                   check=True, capture_output=True)
    old = (tmp_path / "old.bin").read_bytes()[:VARIANT_B].rstrip(b"\xff")
    status, report = slot_check(built, tmp_path, "unmarked", old)
    assert status == 1
    assert "- unmarked: USERCODE 0x00000000 (not marked), expected 0x544d14a0" in report
    assert "- unmarked: the header comment names USERCODE none" in report
    assert "configuration differs" not in report


def test_header_comment_that_differs_fails(built, tmp_path):
    data = (built / "flash" / "slot_000000_a.bin").read_bytes()
    assert data.count(b"USERCODE 0x544D14A0") == 1
    status, report = slot_check(built, tmp_path, "comment", data.replace(b"USERCODE 0x544D14A0", b"USERCODE 0x544D14A2"))
    assert status == 1
    assert "- comment: the header comment names USERCODE 0x544d14a2" in report


def test_wrong_release_fails(built, tmp_path):
    status, report = slot_check(built, tmp_path, "later", (built / "flash" / "slot_000000_a.bin").read_bytes(),
                                release="1.5")
    assert status == 1
    assert "- later: the build's USERCODE is 0x544d14af (variant A, release 1.4, JTAG), expected release 1.5" in report


def test_golden_image_outside_the_golden_slot_fails(built, tmp_path):
    status, report = slot_check(built, tmp_path, "golden0", (built / "flash" / "slot_100000_golden.bin").read_bytes(),
                                boot=0, image="golden")
    assert status == 1
    assert "- golden0: the build is golden for slot 0x000000, and the golden slot is 0x100000" in report


def test_compressed_image_fails(built, tmp_path):
    status, report = slot_check(built, tmp_path, "compressed", b"\xff" * 256 + (built / "a.build.bit").read_bytes())
    assert status == 1
    assert "- compressed: the image is compressed" in report


def test_usercode_follows_the_frames(built):
    data = (built / "flash" / "slot_000000_a.bin").read_bytes()[256:]
    fields = check_flash.header(data, "a")
    assert check_flash.usercode(data, fields, "a") == 0x544D14A0
    command = data.index(bytes.fromhex("c2800000544d14a0"))
    with pytest.raises(check_flash.FlashError, match="no USERCODE command after the frames"):
        check_flash.usercode(data[:command] + b"\xc3" + data[command + 1:], fields, "other command")
    with pytest.raises(check_flash.FlashError, match="no USERCODE command after the frames"):
        check_flash.usercode(data[:command - 20], fields, "cut")


def test_flash_script_stops_on_a_bad_release(tmp_path):
    result = subprocess.run([str(ROOT / "flow" / "flash.sh"), str(tmp_path), str(FLASH_MBIT), FREQ, hex(GOLDEN),
                             hex(VARIANT_B), "1.4", str(CASES / "a.config"), str(CASES / "b.config"),
                             str(CASES / "golden.config")], capture_output=True, text=True)
    assert result.returncode != 0 and "is not two digits" in result.stderr
    assert not (tmp_path / "tm_flash.bin").exists()
