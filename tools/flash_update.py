#!/usr/bin/env python3
"""Write a configuration image into one slot of the card's flash through the flash controller."""
import argparse
import json
import os
import shutil
import sys
import tempfile
import time
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_flash  # noqa: E402

# Flash controller registers
COMMAND = 0x0060
ADDRESS = 0x0061
LENGTH = 0x0062
STATUS = 0x0063
JEDEC = 0x0064
CRC = 0x0065
UNLOCK = 0x0066
PAGE_BUFFER = 0x0080

OP_READ_ID = 1
OP_READ = 2
OP_PROGRAM = 3
OP_ERASE = 4
OP_CRC = 5
OP_STATUS = 6
OP_NAMES = {OP_READ_ID: "READ_ID", OP_READ: "READ", OP_PROGRAM: "PROGRAM", OP_ERASE: "ERASE", OP_CRC: "CRC",
            OP_STATUS: "STATUS"}

BUSY = 1 << 0
DONE = 1 << 1
REFUSED = 1 << 2
REJECTED = 1 << 3
TIMEOUT = 1 << 4
STICKY = DONE | REFUSED | REJECTED | TIMEOUT
WIP = 1 << 8
UNLOCK_KEY = 0x474F4C44
NO_ANSWER = 0xDEADBEEF

# Flash layout
PAGE = 256
PAD = 256
HEADER_PAGE = 0x100
BLOCK = 0x10000
SLOT_BYTES = 0x400000
SLOTS = {"a": 0x000000, "golden": 0x400000, "b": 0x800000}
GOLDEN = SLOTS["golden"]
BOOT_ADDRESS = {0x000000: 0x800000, 0x400000: 0x000000, 0x800000: 0x000000}
SLOT_KINDS = {0x000000: (0xA, 0xB), 0x400000: (check_flash.GOLDEN,), 0x800000: (0xA, 0xB)}
DEVICE_ID = 0x41113043
FIRST_RELEASE = 0x14

# Waits. Every command ends on its own within 12.9 s, so busy beyond 15 s means the card is
# lost. A part still erasing after a reset takes up to 4.29 s to clear WIP.
BUSY_SECONDS = 15.0
WIP_SECONDS = 4.29
POLL_PAUSE_NS = 2000


class FlashError(Exception):
    pass


class Retry(Exception):
    """A failure that a fresh erase of the block can cure: a time-out, a lost command or a CRC mismatch."""


# Transports
class PipeTransport:
    """Register accesses through a pair of named pipes served by a running simulation.

    Each request is one line: `w ADDR DATA`, `r ADDR` (answered by one line of eight hex
    digits), `p NS` (the simulation waits that long) and `end`. Writes are not answered, so
    they are buffered until the next read, pause or end.
    """

    # Simulated time of one register frame, write and read
    WRITE_NS = 4480
    READ_NS = 5120

    def __init__(self, base):
        self.requests = open(f"{base}.req", "w")
        self.answers = open(f"{base}.ack", "r")
        self.elapsed_ns = 0

    def now(self):
        return self.elapsed_ns * 1e-9

    def write(self, address, value):
        self.elapsed_ns += self.WRITE_NS
        self.requests.write(f"w {address:04x} {value & 0xFFFFFFFF:08x}\n")

    def read(self, address):
        self.elapsed_ns += self.READ_NS
        self.requests.write(f"r {address:04x}\n")
        self.requests.flush()
        line = self.answers.readline()
        if not line:
            raise FlashError("the simulation closed the pipe")
        return int(line, 16)

    def pause(self, nanoseconds):
        self.elapsed_ns += nanoseconds
        self.requests.write(f"p {nanoseconds}\n")

    def close(self):
        try:
            self.requests.write("end\n")
            self.requests.close()
        except OSError:
            pass
        self.answers.close()


class SpidevTransport:
    """Register accesses from a Linux host through spidev and the card's SPI register port.

    The frames are those of the register port (write 0x02, read 0x03 with a dummy byte), in
    SPI mode 0 at no more than 12.5 MHz. This transport needs the card and is not tested here
    beyond the bytes of its frames.
    """

    SPI_IOC_WR_MODE = 0x40016B01
    SPI_IOC_WR_MAX_SPEED_HZ = 0x40046B04
    SPI_IOC_MESSAGE_1 = 0x40206B00

    def __init__(self, device, speed_hz=10_000_000):
        if speed_hz > 12_500_000:
            raise FlashError("the register port takes at most 12.5 MHz")
        import fcntl
        import struct
        self.fcntl, self.struct = fcntl, struct
        self.speed_hz = speed_hz
        self.handle = os.open(device, os.O_RDWR)
        fcntl.ioctl(self.handle, self.SPI_IOC_WR_MODE, struct.pack("B", 0))
        fcntl.ioctl(self.handle, self.SPI_IOC_WR_MAX_SPEED_HZ, struct.pack("I", speed_hz))

    @staticmethod
    def write_frame(address, value):
        return bytes([0x02]) + address.to_bytes(2, "big") + (value & 0xFFFFFFFF).to_bytes(4, "big")

    @staticmethod
    def read_frame(address):
        return bytes([0x03]) + address.to_bytes(2, "big") + bytes(5)

    def transfer(self, frame):
        import ctypes
        sent = ctypes.create_string_buffer(frame, len(frame))
        received = ctypes.create_string_buffer(len(frame))
        message = self.struct.pack("QQIIHBBBBBB", ctypes.addressof(sent), ctypes.addressof(received),
                                   len(frame), self.speed_hz, 0, 8, 0, 0, 0, 0, 0)
        self.fcntl.ioctl(self.handle, self.SPI_IOC_MESSAGE_1, message)
        return received.raw

    def write(self, address, value):
        self.transfer(self.write_frame(address, value))

    def read(self, address):
        return int.from_bytes(self.transfer(self.read_frame(address))[4:8], "big")

    def now(self):
        return time.monotonic()

    def pause(self, nanoseconds):
        time.sleep(nanoseconds * 1e-9)

    def close(self):
        os.close(self.handle)


# Image checks
def refuse(text):
    raise FlashError(f"the image is refused: {text}")


def boot_address(body, work):
    """Boot address word of an image, from ecpunpack's text of its configuration."""
    if shutil.which("ecpunpack") is None:
        raise FlashError("ecpunpack is not installed, so the boot address cannot be checked")
    with tempfile.TemporaryDirectory(dir=work) as folder:
        bitstream = Path(folder) / "image.bit"
        bitstream.write_bytes(body)
        lines = check_flash.unpack(bitstream, Path(folder) / "image.config")
    return check_flash.without_boot_address(lines, "image")[1]


def check_image(image, slot, unlock_golden, work=None):
    """Refuse an image that is not a per-slot image of release 1.4 or later for this slot."""
    if slot not in SLOTS.values():
        raise FlashError(f"0x{slot:06x} is not a slot; the slots are " +
                         ", ".join(f"{name} at 0x{address:06x}" for name, address in SLOTS.items()))
    if slot == GOLDEN and not unlock_golden:
        raise FlashError("the golden slot is written only with --unlock-golden")
    if len(image) > SLOT_BYTES:
        refuse(f"it holds {len(image):,} bytes, more than the {SLOT_BYTES:,} of a slot")
    if len(image) <= PAD or image[:PAD] != b"\xff" * PAD:
        refuse(f"it does not start with {PAD} bytes of 0xFF, so it is no per-slot image of make flash")
    if image[PAD:PAD + 2] != b"\xff\x00":
        refuse(f"no bitstream with a header comment at 0x{PAD:03x}")

    body = image[PAD:]
    try:
        fields = check_flash.header(body, "image")
        if fields["idcode"] != DEVICE_ID:
            refuse(f"device ID 0x{fields['idcode']:08x}, not the LFE5U-85F (0x{DEVICE_ID:08x})")
        if fields["compressed"]:
            refuse("the frames are compressed (command 0xB8), as in a tm.bit for JTAG")
        if not fields["control0"] & check_flash.MULTIBOOT:
            refuse(f"control register 0 is 0x{fields['control0']:08x}, without the multiboot flag")
        code = check_flash.usercode(body, fields, "image")
        comment = check_flash.comment_usercode(body, "image")
    except check_flash.FlashError as error:
        refuse(str(error))

    problems = marker_problems(code, slot)
    if comment != code:
        problems.append(f"the header comment names USERCODE {check_flash.describe_usercode(comment)}, "
                        f"the USERCODE command 0x{code:08x}")
    if problems:
        refuse("; ".join(problems))

    try:
        boot = boot_address(body, work)
    except check_flash.FlashError as error:
        raise FlashError(str(error))
    expected = BOOT_ADDRESS[slot]
    if boot != expected:
        refuse(f"boot address 0x{boot:06x}, slot 0x{slot:06x} needs 0x{expected:06x}")
    return code


def marker_problems(code, slot):
    kind = code >> 4 & 0xF
    problems = []
    if code >> 16 != check_flash.TAG:
        problems.append(f"USERCODE {check_flash.describe_usercode(code)}, so its shell may have no flash controller")
        return problems
    if code >> 8 & 0xFF < FIRST_RELEASE:
        problems.append(f"USERCODE {check_flash.describe_usercode(code)} is older than release 1.4")
    if code & 0xF != slot >> 20:
        problems.append(f"USERCODE {check_flash.describe_usercode(code)} is not for slot 0x{slot:06x}")
    if kind not in SLOT_KINDS[slot]:
        problems.append(f"USERCODE {check_flash.describe_usercode(code)} does not belong in slot 0x{slot:06x}")
    return problems


def parse_ranges(texts, size):
    """Byte ranges of the image that are written, page-aligned, all of it by default."""
    if not texts:
        return [(0, size)]
    ranges = []
    for text in texts:
        start, _, length = text.partition(":")
        start, length = int(start, 0), int(length, 0)
        if start % PAGE or length <= 0 or start + length > size:
            raise FlashError(f"range {text} is not page-aligned inside the image")
        ranges.append((start, start + length))
    return sorted(ranges)


# Update procedure
class Updater:
    def __init__(self, transport, slot, unlock, retries=3, log=print):
        self.bus = transport
        self.slot = slot
        self.unlock = unlock
        self.retries = retries
        self.log = log
        self.failures = {}
        self.report = {"slot": slot, "blocks": [], "retries": [], "result": "fail"}

    def command(self, op, address=None, length=None):
        """One command as the procedure runs it. A failure that a fresh erase can cure raises Retry."""
        self.bus.write(STATUS, STICKY)
        if address is not None:
            self.bus.write(ADDRESS, address)
        if length is not None:
            self.bus.write(LENGTH, length)
        if op in (OP_PROGRAM, OP_ERASE) and self.slot == GOLDEN and self.unlock:
            self.bus.write(UNLOCK, UNLOCK_KEY)
        self.bus.write(COMMAND, op)

        where = f"{OP_NAMES[op]} at 0x{address or 0:06x}"
        start = self.bus.now()
        while True:
            self.bus.pause(POLL_PAUSE_NS)
            status = self.bus.read(STATUS)
            if status != NO_ANSWER and not status & BUSY:
                break
            if self.bus.now() - start > BUSY_SECONDS:
                raise FlashError(f"{where}: the controller stays busy for more than {BUSY_SECONDS:.0f} s")
        if status & REJECTED:
            raise FlashError(f"{where} rejected (status 0x{status:08x})")
        if status & REFUSED:
            raise FlashError(f"{where} refused (status 0x{status:08x}): a protected range without the unlock")
        if not status & DONE:
            raise Retry(f"{where} lost, the controller was reset (status 0x{status:08x})")
        if status & TIMEOUT:
            raise Retry(f"{where} timed out (status 0x{status:08x})")
        return status

    def fatal(self, op, address=None, length=None):
        """A command of steps 1, 2 and 5, where anything but done alone stops the update."""
        try:
            return self.command(op, address, length)
        except Retry as reason:
            raise FlashError(str(reason))

    # Step 1
    def identify(self):
        start = self.bus.now()
        while self.fatal(OP_STATUS) & WIP:
            if self.bus.now() - start > WIP_SECONDS:
                raise FlashError(f"the flash is still busy (WIP) after {WIP_SECONDS} s")
        self.fatal(OP_READ_ID)
        jedec = self.bus.read(JEDEC) & 0xFFFFFF
        if jedec in (0, 0xFFFFFF):
            raise FlashError(f"the flash answers JEDEC ID 0x{jedec:06x}: no flash on the bus")
        self.report["jedec_id"] = f"0x{jedec:06x}"
        self.log(f"flash JEDEC ID 0x{jedec:06x}")
        return jedec

    # Step 2
    def check_golden(self):
        address = GOLDEN + HEADER_PAGE
        self.fatal(OP_READ, address)
        page = b"".join(self.bus.read(PAGE_BUFFER + word).to_bytes(4, "big") for word in range(PAGE // 4))
        try:
            code = check_flash.comment_usercode(page, f"golden image at 0x{address:06x}")
        except check_flash.FlashError as error:
            code, reason = None, str(error)
        else:
            reason = f"its header comment names USERCODE {check_flash.describe_usercode(code)}"
        if code is None or marker_problems(code, GOLDEN):
            raise FlashError(f"slot 0 is not written: the golden image must be of release 1.4 or later, and "
                             f"{reason}. Load the whole flash file over JTAG instead.")
        self.report["golden"] = f"0x{code:08x}"
        self.log(f"golden image {check_flash.describe_usercode(code)}")

    # Step 3
    def write_block(self, block, data, ranges):
        """Erase one block, program its pages inside the ranges and check them by CRC."""
        base = block - self.slot
        self.command(OP_ERASE, block)
        pages = 0
        for offset in range(0, BLOCK, PAGE):
            start = base + offset
            if start == HEADER_PAGE or not any(low <= start < high for low, high in ranges):
                continue
            if self.program(start, data):
                pages += 1
        return pages, self.check_block(block, data, ranges, header_written=False)

    def program(self, start, data):
        page = data[start:start + PAGE].ljust(PAGE, b"\xff")
        if page == b"\xff" * PAGE:
            return False
        for word in range(PAGE // 4):
            self.bus.write(PAGE_BUFFER + word, int.from_bytes(page[4 * word:4 * word + 4], "big"))
        self.command(OP_PROGRAM, self.slot + start)
        return True

    def check_block(self, block, data, ranges, header_written):
        base = block - self.slot
        expected_data = bytearray(data)
        if base == 0 and not header_written:
            header = expected_data[HEADER_PAGE:HEADER_PAGE + PAGE]
            expected_data[HEADER_PAGE:HEADER_PAGE + PAGE] = b"\xff" * len(header)
        checked = []
        for low, high in ranges:
            low, high = max(low, base), min(high, base + BLOCK, len(data))
            if low >= high:
                continue
            self.command(OP_CRC, self.slot + low, high - low)
            found = self.bus.read(CRC)
            expected = zlib.crc32(expected_data[low:high])
            if found != expected:
                raise Retry(f"CRC of 0x{self.slot + low:06x} to 0x{self.slot + high - 1:06x} is "
                            f"0x{found:08x}, the image gives 0x{expected:08x}")
            checked.append((low, high, expected))
        return checked

    # Step 4
    def write_header(self, data, ranges):
        if any(low <= HEADER_PAGE < high for low, high in ranges):
            self.program(HEADER_PAGE, data)
        return self.check_block(self.slot, data, ranges, header_written=True)

    def failed(self, block, reason):
        count = self.failures.get(block, 0) + 1
        self.failures[block] = count
        self.report["retries"].append({"block": block, "reason": reason})
        if count > self.retries:
            raise FlashError(f"block 0x{block:06x} failed {count} times, last: {reason}")
        self.log(f"block 0x{block:06x}: {reason}; erasing it again")

    def attempt(self, block, step):
        """Run a step on a block until it passes, each failure counted against the block."""
        while True:
            try:
                return step()
            except Retry as reason:
                self.failed(block, str(reason))

    def run(self, data, ranges):
        try:
            return self.update(data, ranges)
        finally:
            # Never leave the unlock armed for another program's command, whatever ended the run
            try:
                self.bus.write(UNLOCK, 0)
            except (OSError, FlashError):
                pass

    def update(self, data, ranges):
        self.identify()
        if self.slot == 0:
            self.check_golden()

        blocks = sorted({self.slot + (offset // BLOCK) * BLOCK for low, high in ranges
                         for offset in range(low - low % BLOCK, high, BLOCK)})
        for block in blocks:
            pages, checked = self.attempt(block, lambda: self.write_block(block, data, ranges))
            bytes_checked = sum(high - low for low, high, _ in checked)
            self.log(f"block 0x{block:06x}: {pages} pages programmed, {bytes_checked} bytes checked by CRC")
            self.report["blocks"].append({"block": block, "pages": pages, "checked": bytes_checked,
                                          "crc": [f"0x{crc:08x}" for _, _, crc in checked]})

        # Step 4. A failure repeats block 0 from its erase, within the same count.
        first = self.slot
        if first in blocks:
            def block_zero_again():
                self.write_block(first, data, ranges)
                return self.write_header(data, ranges)

            try:
                self.write_header(data, ranges)
            except Retry as reason:
                self.failed(first, f"header page: {reason}")
                self.attempt(first, block_zero_again)
            self.log(f"header page at 0x{first + HEADER_PAGE:06x} written, block 0x{first:06x} checked by CRC")

        # Step 5
        for low, high in ranges:
            self.fatal(OP_CRC, self.slot + low, high - low)
            found = self.bus.read(CRC)
            expected = zlib.crc32(data[low:high])
            if found != expected:
                raise FlashError(f"final CRC of 0x{self.slot + low:06x} to 0x{self.slot + high - 1:06x} is "
                                 f"0x{found:08x}, the image gives 0x{expected:08x}")
            self.log(f"final CRC of {high - low} bytes from 0x{self.slot + low:06x}: 0x{found:08x}")
        self.report["result"] = "pass"
        self.report["bytes"] = sum(high - low for low, high in ranges)
        self.report["image_crc"] = f"0x{zlib.crc32(data):08x}"
        return self.report


def slot_address(text):
    if text in SLOTS:
        return SLOTS[text]
    try:
        return int(text, 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"slot {text} is neither a, golden, b nor an address")


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("image", type=Path, help="per-slot image as make flash writes it (slot_*.bin)")
    parser.add_argument("--slot", type=slot_address, required=True, help="a, golden, b or a slot address")
    parser.add_argument("--unlock-golden", action="store_true", help="allow the golden slot")
    transports = parser.add_mutually_exclusive_group(required=True)
    transports.add_argument("--pipe", help="simulation: named pipes BASE.req and BASE.ack")
    transports.add_argument("--spidev", help="card: Linux spidev device of the register port (untested here)")
    parser.add_argument("--speed-hz", type=int, default=10_000_000)
    parser.add_argument("--retries", type=int, default=3, help="fresh erases of a failing block")
    parser.add_argument("--range", action="append", dest="ranges", metavar="OFFSET:LENGTH",
                        help="write only these bytes of the image, for simulations (page-aligned)")
    parser.add_argument("--report", type=Path, help="JSON record of the run")
    options = parser.parse_args(arguments)

    report = {"image": str(options.image), "slot": options.slot, "result": "fail"}
    transport = None
    status = 1
    try:
        data = options.image.read_bytes()
        report["usercode"] = f"0x{check_image(data, options.slot, options.unlock_golden):08x}"
        ranges = parse_ranges(options.ranges, len(data))
        if options.pipe:
            transport = PipeTransport(options.pipe)
        else:
            transport = SpidevTransport(options.spidev, options.speed_hz)
        updater = Updater(transport, options.slot, options.unlock_golden, options.retries)
        try:
            updater.run(data, ranges)
        finally:
            report.update(updater.report)
        print(f"flash_update: {report['bytes']:,} bytes written to slot 0x{options.slot:06x} and "
              f"checked by CRC, {len(report['retries'])} block(s) erased again")
        status = 0
    except (FlashError, OSError) as error:
        report["error"] = str(error)
        print(f"flash_update: {error}", file=sys.stderr)
    finally:
        if transport is not None:
            transport.close()
        if options.report:
            options.report.write_text(json.dumps(report, indent=1) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
