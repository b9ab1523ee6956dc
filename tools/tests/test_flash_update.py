# Host flash update tool against a register-level stand-in of the flash controller and flash
import functools
import os
import subprocess
import threading
import zlib
from pathlib import Path

import pytest

import sys

TOOLS = Path(__file__).resolve().parent.parent
ROOT = TOOLS.parent
sys.path.insert(0, str(TOOLS))
import flash_update as tool  # noqa: E402

CASES = ROOT / "tests" / "cases" / "flash"


class Card:
    """Controller registers as the specification gives them, over a 16 MB flash.

    Commands take `steps` pauses to finish. Faults: `corrupt` flips a bit of the next page
    programs in the list, `hang` times out the next commands of an op, `lose` drops the next
    commands of an op as a controller reset would, and `wip_until` keeps the part erasing
    until that time, so that it answers only the status read.
    """

    def __init__(self, steps=2, flash=None):
        self.flash = bytearray(flash or b"\xff" * (1 << 24))
        self.time_ns = 0
        self.wip_until = 0
        self.events = []
        self.buffer = [0xFFFFFFFF] * 64
        self.registers = {tool.COMMAND: 0, tool.ADDRESS: 0, tool.LENGTH: 0, tool.JEDEC: 0, tool.CRC: 0}
        self.status = 0
        self.armed = False
        self.pending = None
        self.steps = steps
        self.corrupt = []
        self.hang = {}
        self.lose = {}
        self.writes = []
        self.commands = []

    def now(self):
        return self.time_ns * 1e-9

    def write(self, address, value):
        self.time_ns += 4480
        self.writes.append((address, value))
        if address == tool.STATUS:
            self.status &= ~(value & 0x1E)
        elif tool.PAGE_BUFFER <= address < tool.PAGE_BUFFER + 64:
            if self.status & tool.BUSY:
                self.status |= tool.REJECTED
            else:
                self.buffer[address - tool.PAGE_BUFFER] = value
        elif address == tool.UNLOCK:
            self.armed = value == tool.UNLOCK_KEY
        elif address == tool.COMMAND:
            self.start(value & 7)
        else:
            self.registers[address] = value

    def read(self, address):
        self.time_ns += 5120
        if tool.PAGE_BUFFER <= address < tool.PAGE_BUFFER + 64:
            return self.buffer[address - tool.PAGE_BUFFER]
        if address == tool.STATUS:
            return self.status | (int(self.armed) << 16)
        if address == tool.UNLOCK:
            return int(self.armed)
        if address == tool.COMMAND:
            return self.registers[tool.COMMAND]
        return self.registers.get(address, 0)

    def pause(self, nanoseconds):
        self.time_ns += nanoseconds
        if self.pending:
            self.pending[1] -= 1
            if self.pending[1] <= 0:
                op, _, outcome = self.pending
                self.pending = None
                self.status &= ~tool.BUSY
                if outcome == "done":
                    self.carry_out(op)
                    self.status |= tool.DONE
                elif outcome == "timeout":
                    self.status |= tool.TIMEOUT | tool.DONE

    def close(self):
        pass

    def protected(self, low, high):
        return (low < 0x800000 and high > 0x400000) or high > 0xFF0000

    def start(self, op):
        self.registers[tool.COMMAND] = op
        address = self.registers[tool.ADDRESS] & 0xFFFFFF
        if self.status & tool.BUSY or op in (0, 7) or (op == 3 and address % 256) or (op == 4 and address % 0x10000):
            self.status |= tool.REJECTED
            return
        self.status &= ~tool.DONE
        armed, self.armed = self.armed, False
        if op in (3, 4):
            size = 256 if op == 3 else 0x10000
            if self.protected(address, address + size) and not armed:
                self.status |= tool.REFUSED | tool.DONE
                return
        self.commands.append((op, address))
        outcome = "done"
        if self.hang.get(op):
            self.hang[op] -= 1
            outcome = "timeout"
        if self.lose.get(op):
            self.lose[op] -= 1
            self.status &= ~tool.BUSY
            self.armed = False
            return
        self.status |= tool.BUSY
        self.pending = [op, self.steps, outcome]

    def carry_out(self, op):
        address = self.registers[tool.ADDRESS] & 0xFFFFFF
        erasing = self.time_ns < self.wip_until
        self.events.append((op, address, bytes(self.flash[0x100:0x200])))
        if op == 6:
            self.status = self.status & ~0xFF00 | (int(erasing) << 8)
            return
        if op == 1:
            self.registers[tool.JEDEC] = 0xFFFFFF if erasing else 0xEF4018
            return
        # Every other command waits for the part in its first poll
        self.time_ns = max(self.time_ns, self.wip_until)
        if op == 2:
            self.buffer = [int.from_bytes(self.flash[address + 4 * word:address + 4 * word + 4], "big")
                           for word in range(64)]
        elif op == 3:
            page = b"".join(word.to_bytes(4, "big") for word in self.buffer)
            if self.corrupt and self.corrupt[0] == address:
                self.corrupt.pop(0)
                first = next(index for index, byte in enumerate(page) if byte != 0xFF)
                page = page[:first] + bytes([page[first] | 0x01]) + page[first + 1:]
            for index, byte in enumerate(page):
                self.flash[address + index] &= byte
        elif op == 4:
            self.flash[address:address + 0x10000] = b"\xff" * 0x10000
        elif op == 5:
            length = self.registers[tool.LENGTH]
            self.registers[tool.CRC] = zlib.crc32(self.flash[address:address + length])


@pytest.fixture(scope="module")
def images(tmp_path_factory):
    """The flash file and per-slot images that make flash writes, from small LFE5U-85F designs."""
    work = tmp_path_factory.mktemp("images")
    subprocess.run(["sh", "tests/unit/flash/make_images.sh", str(work)], cwd=ROOT, check=True, capture_output=True)
    found = {name: (work / "after" / f"slot_{name}.bin").read_bytes()
             for name in ("000000_a", "000000_b", "800000_a", "800000_b", "400000_golden")}
    found["flash"] = (work / "initial.bin").read_bytes()
    found["jtag"] = (work / "new_a.bit").read_bytes()
    found["work"] = work
    return found


@pytest.fixture(autouse=True)
def unpack_once(monkeypatch):
    """ecpunpack takes seconds for each image, so its answer is kept for the same bytes."""
    monkeypatch.setattr(tool, "boot_address", cached_boot_address)


@functools.lru_cache(maxsize=16)
def cached_boot_address(body, work=None):
    return ORIGINAL_BOOT_ADDRESS(body, work)


ORIGINAL_BOOT_ADDRESS = tool.boot_address


@pytest.fixture
def image(images):
    return images["000000_a"]


def card_with(images, **options):
    return Card(flash=images["flash"], **options)


def update(card, data, slot=0, unlock=False, ranges=None, retries=3):
    tool.check_image(data, slot, unlock)
    updater = tool.Updater(card, slot, unlock, retries, log=lambda text: None)
    return updater.run(data, ranges or [(0, len(data))])


def test_image_is_written_and_checked(images, image):
    card = card_with(images)
    report = update(card, image)
    assert card.flash[:len(image)] == image
    assert card.flash[len(image):0x400000] == b"\xff" * (0x400000 - len(image))
    assert card.flash[0x400000:] == images["flash"][0x400000:]
    assert report["result"] == "pass" and not report["retries"]
    blocks = (len(image) + 0xFFFF) // 0x10000
    assert [op for op, _ in card.commands].count(4) == blocks
    assert card.commands[-1] == (5, 0) and card.registers[tool.LENGTH] == len(image)
    assert card.writes[-1] == (tool.UNLOCK, 0)


def test_final_crc_mismatch_fails(images, image):
    card = card_with(images)
    original = card.carry_out

    def late_change(op):
        original(op)
        if op == 5 and card.registers[tool.LENGTH] == len(image):
            card.registers[tool.CRC] ^= 1

    card.carry_out = late_change
    with pytest.raises(tool.FlashError, match="final CRC of 0x000000"):
        update(card, image)


def test_slot_images_for_every_slot(images):
    for name, slot in (("800000_b", 0x800000), ("800000_a", 0x800000), ("000000_b", 0)):
        card = card_with(images)
        update(card, images[name], slot=slot)
        assert card.flash[slot:slot + len(images[name])] == images[name]
        assert card.flash[:slot] == images["flash"][:slot]


# Checks of the image file (review rows 2 and the size and device rows)
def refused(data, slot=0, unlock=False):
    with pytest.raises(tool.FlashError) as error:
        tool.check_image(data, slot, unlock)
    return str(error.value)


def test_slot_image_for_another_slot_is_refused(images):
    text = refused(images["800000_b"], 0)
    assert "is not for slot 0x000000" in text
    text = refused(images["000000_a"], 0x800000)
    assert "is not for slot 0x800000" in text
    text = refused(images["400000_golden"], 0)
    assert "does not belong in slot 0x000000" in text
    text = refused(images["000000_b"], tool.GOLDEN, unlock=True)
    assert "is not for slot 0x400000" in text


def test_boot_address_is_checked(images, tmp_path):
    # Variant B packed for slot 0 but placed last by ecpmulti, which gives it boot address 0
    after = images["work"] / "after"
    flash = tmp_path / "flash.bin"
    subprocess.run(["ecpmulti", "--flashsize", "128", "--input", str(after / "a_0.bit"), "--input",
                    str(after / "b_0.bit"), "--address", "0x800000", "--output", str(flash)],
                   check=True, capture_output=True)
    text = refused(flash.read_bytes()[0x800000:].rstrip(b"\xff"), 0)
    assert "boot address 0x000000, slot 0x000000 needs 0x800000" in text


def test_compressed_image_is_refused(images):
    text = refused(b"\xff" * 256 + images["jtag"], 0)
    assert "compressed" in text


def test_image_without_the_marker_is_refused(images, tmp_path):
    unmarked = tmp_path / "unmarked"
    config = tmp_path / "a.config"
    config.write_text((CASES / "a.config").read_text().replace(".device LFE5U-25F", ".device LFE5U-85F"))
    subprocess.run(["ecppack", "--freq", "38.8", str(config), str(tmp_path / "a.bit")], check=True,
                   capture_output=True)
    subprocess.run(["ecpmulti", "--flashsize", "128", "--input", str(tmp_path / "a.bit"), "--input",
                    str(tmp_path / "a.bit"), "--address", "0x800000", "--output", str(unmarked)],
                   check=True, capture_output=True)
    data = unmarked.read_bytes()[:0x800000].rstrip(b"\xff")
    text = refused(data, 0)
    assert "no header comment" in text or "not marked" in text


def test_header_comment_must_equal_the_usercode(images):
    data = bytearray(images["000000_a"])
    position = data.index(b"USERCODE 0x544D14A0")
    data[position:position + 19] = b"USERCODE 0x544D14B0"
    assert "the header comment names USERCODE 0x544d14b0" in refused(bytes(data))


def test_older_release_is_refused(images):
    data = bytearray(images["000000_a"])
    position = data.index(b"USERCODE 0x544D14A0")
    data[position:position + 19] = b"USERCODE 0x544D13A0"
    command = data.index(bytes([0xC2, 0x80, 0, 0]) + (0x544D14A0).to_bytes(4, "big"))
    data[command + 4:command + 8] = (0x544D13A0).to_bytes(4, "big")
    assert "older than release 1.4" in refused(bytes(data))


def test_wrong_device_id_is_refused(image):
    data = bytearray(image)
    position = data.index(bytes([tool.check_flash.VERIFY_ID, 0, 0, 0]))
    data[position + 4:position + 8] = (0x41111043).to_bytes(4, "big")
    assert "device ID 0x41111043" in refused(bytes(data))


def test_image_without_multiboot_is_refused(image):
    data = bytearray(image)
    position = data.index(bytes([tool.check_flash.CONTROL0, 0, 0, 0]))
    data[position + 5] &= ~0x10
    assert "without the multiboot flag" in refused(bytes(data))


def test_image_without_bitstream_is_refused():
    assert "no bitstream" in refused(b"\xff" * 1024)
    assert "256 bytes of 0xFF" in refused(b"\x00" * 1024)


def test_image_larger_than_its_slot_is_refused(image):
    assert "more than the 4,194,304 of a slot" in refused(image + bytes(0x400001 - len(image)))
    tool.check_image(image + b"\xff" * (0x400000 - len(image)), 0, False)


def test_missing_unpacker_stops(image, monkeypatch):
    monkeypatch.setattr(tool.shutil, "which", lambda name: None)
    with pytest.raises(tool.FlashError, match="ecpunpack is not installed"):
        ORIGINAL_BOOT_ADDRESS(image[256:], None)


def test_golden_slot_needs_the_unlock(images):
    golden = images["400000_golden"]
    with pytest.raises(tool.FlashError, match="only with --unlock-golden"):
        tool.check_image(golden, tool.GOLDEN, False)
    card = card_with(images)
    card.flash[tool.GOLDEN:tool.GOLDEN + 0x400000] = b"\xff" * 0x400000
    update(card, golden, slot=tool.GOLDEN, unlock=True)
    assert card.flash[tool.GOLDEN:tool.GOLDEN + len(golden)] == golden
    unlocks = [index for index, (address, value) in enumerate(card.writes)
               if address == tool.UNLOCK and value == tool.UNLOCK_KEY]
    assert len(unlocks) == len([op for op, _ in card.commands if op in (3, 4)])
    assert all(card.writes[index + 1][0] == tool.COMMAND for index in unlocks)


def test_address_that_is_no_slot_is_refused(image):
    with pytest.raises(tool.FlashError, match="is not a slot"):
        tool.check_image(image, 0xFF0000, True)


# Step 2 (review row 3)
def test_slot_0_needs_a_marked_golden_image(images, image):
    card = card_with(images)
    card.flash[0x400100:0x400200] = b"\xff\x00Part: LFE5U-85F-8CABGA554\x00\xff\xff\xbd\xb3".ljust(256, b"\xff")
    with pytest.raises(tool.FlashError, match="golden image must be of release 1.4"):
        update(card, image)
    assert not [op for op, _ in card.commands if op in (3, 4)]
    assert card.flash[:0x400000] == images["flash"][:0x400000]
    assert (2, 0x400100) in card.commands


def test_slot_0_refuses_a_variant_in_the_golden_slot(images, image):
    card = card_with(images)
    card.flash[0x400100:0x400200] = image[0x100:0x200]
    with pytest.raises(tool.FlashError, match="golden image must be"):
        update(card, image)
    assert not [op for op, _ in card.commands if op in (3, 4)]


def test_other_slots_do_not_read_the_golden_slot(images):
    card = card_with(images)
    card.flash[0x400100:0x400200] = b"\xff" * 256
    update(card, images["800000_b"], slot=0x800000)
    assert not [op for op, _ in card.commands if op == 2]


# Header page last (review row 4)
def test_header_page_is_written_last(images, image):
    card = card_with(images)
    report = update(card, image)
    programs = [(address, header) for op, address, header in card.events if op == 3]
    assert programs[-1][0] == 0x100
    assert all(header == b"\xff" * 256 for _, header in programs)
    last = len(card.events) - 1 - [op for op, _, _ in card.events][::-1].index(3)
    crcs_before = [address for op, address, _ in card.events[:last] if op == 5]
    assert len(crcs_before) == (len(image) + 0xFFFF) // 0x10000
    assert [(op, address) for op, address, _ in card.events[last + 1:]] == [(5, 0), (5, 0)]
    assert report["result"] == "pass"


def test_interrupted_update_leaves_no_preamble(images, image):
    blocks = (len(image) + 0xFFFF) // 0x10000
    for stop_after in range(1, blocks + 1):
        card = card_with(images)
        original = card.carry_out

        def interrupt(op):
            original(op)
            if op == 5 and sum(event[0] == 5 for event in card.events) == stop_after:
                raise KeyboardInterrupt

        card.carry_out = interrupt
        with pytest.raises(KeyboardInterrupt):
            update(card, image)
        assert card.flash[0x100:0x200] == b"\xff" * 256, stop_after
        assert card.writes[-1] == (tool.UNLOCK, 0)


def test_failing_header_page_repeats_block_0(images, image):
    card = card_with(images)
    card.corrupt = [0x100]
    report = update(card, image)
    assert card.flash[:len(image)] == image
    assert [retry["block"] for retry in report["retries"]] == [0]
    assert "header page" in report["retries"][0]["reason"]
    erases = [address for op, address in card.commands if op == 4]
    assert erases.count(0) == 2 and erases[-1] == 0


def test_header_page_failures_share_the_block_count(images, image):
    card = card_with(images)
    card.corrupt = [0x100] * 4
    with pytest.raises(tool.FlashError, match="block 0x000000 failed 4 times"):
        update(card, image)
    assert card.flash[0x100:0x200] != image[0x100:0x200]


# Step 1 (review row 5)
def test_status_waits_for_the_part_before_read_id(images, image):
    card = card_with(images)
    card.wip_until = 1_000_000_000
    report = update(card, image)
    assert report["result"] == "pass"
    ops = [op for op, _ in card.commands]
    assert ops.index(1) > 0 and set(ops[:ops.index(1)]) == {6}
    assert card.flash[:len(image)] == image


def test_part_that_stays_busy_stops(images, image):
    card = card_with(images)
    card.wip_until = 5_000_000_000
    with pytest.raises(tool.FlashError, match="still busy"):
        update(card, image)
    assert 1 not in [op for op, _ in card.commands]


def test_no_flash_is_reported(images, image):
    card = card_with(images)
    original = card.carry_out

    def no_part(op):
        original(op)
        if op == 1:
            card.registers[tool.JEDEC] = 0
    card.carry_out = no_part
    with pytest.raises(tool.FlashError, match="no flash on the bus"):
        update(card, image)


# Unlock on every way out (review row 6)
def test_rejected_erase_leaves_the_unlock_clear(images):
    golden = images["400000_golden"]
    card = card_with(images)
    original = card.start
    erases = []

    def misaligned(op):
        if op == 4:
            erases.append(op)
            if len(erases) == 2:
                card.registers[tool.ADDRESS] += 0x100
        original(op)

    card.start = misaligned
    with pytest.raises(tool.FlashError, match="ERASE at 0x410000 rejected"):
        update(card, golden, slot=tool.GOLDEN, unlock=True)
    assert not card.read(tool.STATUS) & 1 << 16
    assert card.writes[-1] == (tool.UNLOCK, 0)


def test_interrupt_leaves_the_unlock_clear(images):
    golden = images["400000_golden"]
    card = card_with(images)
    original = card.write

    def interrupted(address, value):
        original(address, value)
        if address == tool.UNLOCK and value == tool.UNLOCK_KEY:
            raise KeyboardInterrupt

    card.write = interrupted
    with pytest.raises(KeyboardInterrupt):
        update(card, golden, slot=tool.GOLDEN, unlock=True)
    assert not card.armed and card.writes[-1] == (tool.UNLOCK, 0)


def test_refused_command_stops_the_update(images):
    # The tool's own check bypassed: the controller must still refuse, and the tool must stop
    golden = images["400000_golden"]
    card = card_with(images)
    updater = tool.Updater(card, tool.GOLDEN, False, log=lambda text: None)
    with pytest.raises(tool.FlashError, match="refused"):
        updater.run(golden, [(0, len(golden))])
    assert card.flash == bytearray(images["flash"])


# Block failures
def test_corrupted_page_is_erased_again(images, image):
    card = card_with(images)
    card.corrupt = [0x10100]
    report = update(card, image)
    assert card.flash[:len(image)] == image
    assert [retry["block"] for retry in report["retries"]] == [0x10000]
    assert "CRC of 0x010000" in report["retries"][0]["reason"]


def test_corruption_that_persists_fails(images, image):
    card = card_with(images)
    card.corrupt = [0x20000] * 3
    with pytest.raises(tool.FlashError, match="block 0x020000 failed 3 times"):
        update(card, image, retries=2)


def test_time_out_is_erased_again(images, image):
    card = card_with(images)
    card.hang = {4: 1, 3: 1}
    report = update(card, image)
    assert card.flash[:len(image)] == image
    assert len(report["retries"]) == 2 and all("timed out" in r["reason"] for r in report["retries"])


def test_lost_command_is_erased_again(images, image):
    card = card_with(images)
    card.lose = {3: 1}
    report = update(card, image)
    assert card.flash[:len(image)] == image
    assert "lost" in report["retries"][0]["reason"]


def test_lost_status_stops_the_update(images, image):
    card = card_with(images)
    card.lose = {6: 1}
    with pytest.raises(tool.FlashError, match="STATUS at 0x000000 lost"):
        update(card, image)


def test_rejected_command_stops_the_update(images, image):
    card = card_with(images)
    original = card.start

    def misaligned(op):
        if op == 3:
            card.registers[tool.ADDRESS] += 4
        original(op)

    card.start = misaligned
    with pytest.raises(tool.FlashError, match="rejected"):
        update(card, image)


def test_controller_that_stays_busy_stops(images, image):
    card = card_with(images)
    card.steps = 10 ** 9
    with pytest.raises(tool.FlashError, match="stays busy for more than 15 s"):
        update(card, image)
    assert card.now() < 16


def test_ranges_write_only_their_pages(images, image):
    card = card_with(images)
    ranges = [(0xFF00, 0x200), (0x20000, 0x100)]
    report = update(card, image, ranges=[(low, low + length) for low, length in ranges])
    for low, length in ranges:
        assert card.flash[low:low + length] == image[low:low + length]
    assert card.flash[0x10100:0x20000] == b"\xff" * 0xFF00
    assert card.flash[0:0xFF00] == b"\xff" * 0xFF00
    assert [block["block"] for block in report["blocks"]] == [0, 0x10000, 0x20000]
    with pytest.raises(tool.FlashError, match="not page-aligned"):
        tool.parse_ranges(["0x80:0x100"], len(image))


def test_pipe_transport_talks_to_a_server(tmp_path, images, image):
    base = tmp_path / "flash"
    os.mkfifo(f"{base}.req")
    os.mkfifo(f"{base}.ack")
    card = card_with(images)
    lines = []

    def serve():
        with open(f"{base}.req") as requests, open(f"{base}.ack", "w") as answers:
            for line in requests:
                lines.append(line.split()[0])
                fields = line.split()
                if fields[0] == "w":
                    card.write(int(fields[1], 16), int(fields[2], 16))
                elif fields[0] == "r":
                    answers.write(f"{card.read(int(fields[1], 16)):08x}\n")
                    answers.flush()
                elif fields[0] == "p":
                    card.pause(int(fields[1]))
                elif fields[0] == "end":
                    return

    server = threading.Thread(target=serve)
    server.start()
    path = tmp_path / "image.bit"
    path.write_bytes(image)
    status = tool.main([str(path), "--slot", "a", "--pipe", str(base), "--report", str(tmp_path / "report.json"),
                        "--range", "0:0x1000"])
    server.join(timeout=30)
    assert status == 0
    assert card.flash[:0x1000] == image[:0x1000]
    assert lines[-1] == "end" and "p" in lines


def test_command_line_refuses_before_touching_the_card(tmp_path, image):
    path = tmp_path / "image.bit"
    path.write_bytes(image)
    report = tmp_path / "report.json"
    status = tool.main([str(path), "--slot", "golden", "--pipe", str(tmp_path / "none"), "--report", str(report)])
    assert status == 1
    assert "--unlock-golden" in report.read_text()
    assert not (tmp_path / "none.req").exists()


def test_spidev_frames():
    assert tool.SpidevTransport.write_frame(0x0080, 0x12345678) == bytes.fromhex("02008012345678")
    assert tool.SpidevTransport.read_frame(0x0063) == bytes.fromhex("0300630000000000")
    with pytest.raises(tool.FlashError, match="12.5 MHz"):
        tool.SpidevTransport("/dev/null", 20_000_000)
