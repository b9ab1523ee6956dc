# Host flash update tool against a register-level stand-in of the flash controller and flash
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
    commands of an op as a controller reset would.
    """

    def __init__(self, steps=2):
        self.flash = bytearray(b"\xff" * (1 << 24))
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

    def write(self, address, value):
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
        if address == tool.STATUS:
            return self.status | (int(self.armed) << 16)
        if address == tool.UNLOCK:
            return int(self.armed)
        if address == tool.COMMAND:
            return self.registers[tool.COMMAND]
        return self.registers.get(address, 0)

    def pause(self, nanoseconds):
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
                    self.status |= tool.TIMEOUT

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
                self.status |= tool.REFUSED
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
        if op == 1:
            self.registers[tool.JEDEC] = 0xEF4018
        elif op == 3:
            page = b"".join(word.to_bytes(4, "big") for word in self.buffer)
            if self.corrupt and self.corrupt[0] == address:
                self.corrupt.pop(0)
                page = bytes([page[0] | 0x01]) + page[1:]
            for index, byte in enumerate(page):
                self.flash[address + index] &= byte
        elif op == 4:
            self.flash[address:address + 0x10000] = b"\xff" * 0x10000
        elif op == 5:
            length = self.registers[tool.LENGTH]
            self.registers[tool.CRC] = zlib.crc32(self.flash[address:address + length])


@pytest.fixture(scope="module")
def image(tmp_path_factory):
    """A compressed bitstream of a small LFE5U-85F design."""
    work = tmp_path_factory.mktemp("image")
    subprocess.run(["ecppack", "--compress", str(CASES / "small85.config"), str(work / "small85.bit")],
                   check=True, capture_output=True)
    return (work / "small85.bit").read_bytes()


def update(card, data, slot=0, unlock=False, ranges=None, retries=3):
    tool.check_image(data, slot, unlock)
    updater = tool.Updater(card, slot, unlock, retries, log=lambda text: None)
    return updater.run(data, ranges or [(0, len(data))])


def test_image_is_written_and_checked(image):
    card = Card()
    report = update(card, image)
    assert card.flash[:len(image)] == image
    assert card.flash[len(image):0x400000] == b"\xff" * (0x400000 - len(image))
    assert report["result"] == "pass" and not report["retries"]
    blocks = (len(image) + 0xFFFF) // 0x10000
    assert [op for op, _ in card.commands].count(4) == blocks
    assert sum(block["checked"] for block in report["blocks"]) == len(image)
    assert card.commands[-1] == (5, 0) and card.registers[tool.LENGTH] == len(image)


def test_final_crc_mismatch_fails(image):
    card = Card()
    original = card.carry_out

    def late_change(op):
        original(op)
        if op == 5 and card.registers[tool.LENGTH] == len(image):
            card.registers[tool.CRC] ^= 1

    card.carry_out = late_change
    with pytest.raises(tool.FlashError, match="final CRC of 0x000000"):
        update(card, image)


def test_variant_b_slot(image):
    card = Card()
    update(card, image, slot=0x800000)
    assert card.flash[0x800000:0x800000 + len(image)] == image
    assert card.flash[:0x800000] == b"\xff" * 0x800000


def test_wrong_device_id_is_refused(image):
    data = bytearray(image)
    position = data.index(bytes([tool.check_flash.VERIFY_ID, 0, 0, 0]))
    data[position + 4:position + 8] = (0x01111043).to_bytes(4, "big")
    with pytest.raises(tool.FlashError, match="device ID 0x01111043"):
        tool.check_image(bytes(data), 0, False)


def test_image_without_bitstream_is_refused():
    with pytest.raises(tool.FlashError, match="no bitstream preamble"):
        tool.check_image(b"\xff" * 1024, 0, False)


def test_image_larger_than_its_slot_is_refused(image):
    with pytest.raises(tool.FlashError, match="more than the 4,194,304 of a slot"):
        tool.check_image(image + bytes(0x400001 - len(image)), 0, False)
    tool.check_image(image + bytes(0x400000 - len(image)), 0, False)


def test_golden_slot_needs_the_unlock(image):
    with pytest.raises(tool.FlashError, match="only with --unlock-golden"):
        tool.check_image(image, tool.GOLDEN, False)
    card = Card()
    update(card, image, slot=tool.GOLDEN, unlock=True)
    assert card.flash[tool.GOLDEN:tool.GOLDEN + len(image)] == image
    unlocks = [index for index, (address, value) in enumerate(card.writes) if address == tool.UNLOCK]
    assert len(unlocks) == len([op for op, _ in card.commands if op in (3, 4)])


def test_address_that_is_no_slot_is_refused(image):
    with pytest.raises(tool.FlashError, match="is not a slot"):
        tool.check_image(image, 0xFF0000, True)


def test_refused_command_stops_the_update(image):
    # The tool's own check bypassed: the controller must still refuse, and the tool must stop
    card = Card()
    updater = tool.Updater(card, tool.GOLDEN, False, log=lambda text: None)
    with pytest.raises(tool.FlashError, match="refused"):
        updater.run(image, [(0, len(image))])
    assert card.flash[tool.GOLDEN:tool.GOLDEN + 0x10000] == b"\xff" * 0x10000


def test_corrupted_page_is_erased_again(image):
    card = Card()
    card.corrupt = [0x10100]
    report = update(card, image)
    assert card.flash[:len(image)] == image
    assert [retry["block"] for retry in report["retries"]] == [0x10000]
    assert "CRC of 0x010000" in report["retries"][0]["reason"]


def test_corruption_that_persists_fails(image):
    card = Card()
    card.corrupt = [0x20000] * 3
    with pytest.raises(tool.FlashError, match="block 0x020000 failed 3 times"):
        update(card, image, retries=2)


def test_time_out_is_erased_again(image):
    card = Card()
    card.hang = {4: 1, 3: 1}
    report = update(card, image)
    assert card.flash[:len(image)] == image
    assert len(report["retries"]) == 2 and all("timed out" in r["reason"] for r in report["retries"])


def test_lost_command_is_erased_again(image):
    card = Card()
    card.lose = {3: 1}
    report = update(card, image)
    assert card.flash[:len(image)] == image
    assert "lost" in report["retries"][0]["reason"]


def test_rejected_command_stops_the_update(image):
    card = Card()
    original = card.start

    def misaligned(op):
        if op == 3:
            card.registers[tool.ADDRESS] += 4
        original(op)

    card.start = misaligned
    with pytest.raises(tool.FlashError, match="rejected"):
        update(card, image)


def test_no_flash_is_reported(image):
    card = Card()
    card.carry_out = lambda op: None
    with pytest.raises(tool.FlashError, match="no flash on the bus"):
        update(card, image)


def test_ranges_write_only_their_pages(image):
    card = Card()
    ranges = [(0xFF00, 0x200), (0x20000, 0x100)]
    report = update(card, image, ranges=[(low, low + length) for low, length in ranges])
    for low, length in ranges:
        assert card.flash[low:low + length] == image[low:low + length]
    assert card.flash[0x10100:0x20000] == b"\xff" * 0xFF00
    assert [block["block"] for block in report["blocks"]] == [0, 0x10000, 0x20000]
    with pytest.raises(tool.FlashError, match="not page-aligned"):
        tool.parse_ranges(["0x80:0x100"], len(image))


def test_pipe_transport_talks_to_a_server(tmp_path, image):
    base = tmp_path / "flash"
    os.mkfifo(f"{base}.req")
    os.mkfifo(f"{base}.ack")
    card = Card()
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
    path.write_bytes(image[:0x1000])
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
