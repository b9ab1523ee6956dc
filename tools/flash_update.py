#!/usr/bin/env python3
"""Write a configuration image into one slot of the card's flash through the flash controller."""
import argparse
import json
import os
import sys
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
OP_PROGRAM = 3
OP_ERASE = 4
OP_CRC = 5

BUSY = 1 << 0
DONE = 1 << 1
REFUSED = 1 << 2
REJECTED = 1 << 3
TIMEOUT = 1 << 4
STICKY = DONE | REFUSED | REJECTED | TIMEOUT
UNLOCK_KEY = 0x474F4C44
NO_ANSWER = 0xDEADBEEF

# Flash layout
PAGE = 256
BLOCK = 0x10000
SLOT_BYTES = 0x400000
SLOTS = {"a": 0x000000, "golden": 0x400000, "b": 0x800000}
GOLDEN = SLOTS["golden"]
DEVICE_ID = 0x41113043

# Polls between two commands' checks. The controller gives up on its own after 2^29 sys_clk
# cycles (4.3 s), and a poll over the register port takes at least 5 us, so this limit is
# reached only when the controller itself hangs.
POLL_LIMIT = 2_000_000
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

    def __init__(self, base):
        self.requests = open(f"{base}.req", "w")
        self.answers = open(f"{base}.ack", "r")

    def write(self, address, value):
        self.requests.write(f"w {address:04x} {value & 0xFFFFFFFF:08x}\n")

    def read(self, address):
        self.requests.write(f"r {address:04x}\n")
        self.requests.flush()
        line = self.answers.readline()
        if not line:
            raise FlashError("the simulation closed the pipe")
        return int(line, 16)

    def pause(self, nanoseconds):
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

    def pause(self, nanoseconds):
        import time
        time.sleep(nanoseconds * 1e-9)

    def close(self):
        os.close(self.handle)


# Image checks
def device_id(image):
    try:
        return check_flash.header(image, "image")["idcode"]
    except check_flash.FlashError as error:
        raise FlashError(str(error))


def check_image(image, slot, unlock_golden):
    if slot not in SLOTS.values():
        raise FlashError(f"0x{slot:06x} is not a slot; the slots are " +
                         ", ".join(f"{name} at 0x{address:06x}" for name, address in SLOTS.items()))
    if slot == GOLDEN and not unlock_golden:
        raise FlashError("the golden slot is written only with --unlock-golden")
    if not image:
        raise FlashError("the image is empty")
    if len(image) > SLOT_BYTES:
        raise FlashError(f"the image holds {len(image):,} bytes, more than the {SLOT_BYTES:,} of a slot")
    found = device_id(image)
    if found != DEVICE_ID:
        raise FlashError(f"the image is for device ID 0x{found:08x}, not the LFE5U-85F (0x{DEVICE_ID:08x})")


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
        self.report = {"slot": slot, "blocks": [], "retries": [], "result": "fail"}

    def command(self, op, address=None, length=None, protected=False):
        self.bus.write(STATUS, STICKY)
        if address is not None:
            self.bus.write(ADDRESS, address)
        if length is not None:
            self.bus.write(LENGTH, length)
        if protected:
            self.bus.write(UNLOCK, UNLOCK_KEY)
        self.bus.write(COMMAND, op)
        return self.finish(op, address)

    def finish(self, op, address):
        for _ in range(POLL_LIMIT):
            self.bus.pause(POLL_PAUSE_NS)
            status = self.bus.read(STATUS)
            if status == NO_ANSWER or status & BUSY:
                continue
            where = f"op {op} at 0x{address or 0:06x}"
            if status & REFUSED:
                raise FlashError(f"{where} refused (status 0x{status:08x}): a protected range without the unlock")
            if status & REJECTED:
                raise FlashError(f"{where} rejected (status 0x{status:08x})")
            if status & TIMEOUT:
                raise Retry(f"{where} timed out (status 0x{status:08x})")
            if not status & DONE:
                raise Retry(f"{where} lost, the controller was reset (status 0x{status:08x})")
            return status
        raise FlashError(f"the controller stays busy after {POLL_LIMIT} polls")

    def read_id(self):
        self.command(OP_READ_ID)
        jedec = self.bus.read(JEDEC) & 0xFFFFFF
        if jedec in (0, 0xFFFFFF):
            raise FlashError(f"the flash answers JEDEC ID 0x{jedec:06x}: no flash on the bus")
        self.report["jedec_id"] = f"0x{jedec:06x}"
        self.log(f"flash JEDEC ID 0x{jedec:06x}")
        return jedec

    def write_block(self, block, data, ranges):
        """Erase one block, program its pages inside the ranges and check them by CRC."""
        protected = self.unlock and self.slot == GOLDEN
        base = block - self.slot
        self.command(OP_ERASE, block, protected=protected)
        pages = 0
        for offset in range(0, BLOCK, PAGE):
            start = base + offset
            if not any(low <= start < high for low, high in ranges):
                continue
            page = data[start:start + PAGE].ljust(PAGE, b"\xff")
            if page == b"\xff" * PAGE:
                continue
            for word in range(PAGE // 4):
                self.bus.write(PAGE_BUFFER + word, int.from_bytes(page[4 * word:4 * word + 4], "big"))
            self.command(OP_PROGRAM, block + offset, protected=protected)
            pages += 1
        checked = []
        for low, high in ranges:
            low, high = max(low, base), min(high, base + BLOCK, len(data))
            if low >= high:
                continue
            self.command(OP_CRC, self.slot + low, high - low)
            found = self.bus.read(CRC)
            expected = zlib.crc32(data[low:high])
            if found != expected:
                raise Retry(f"CRC of 0x{self.slot + low:06x} to 0x{self.slot + high - 1:06x} is "
                            f"0x{found:08x}, the image gives 0x{expected:08x}")
            checked.append((low, high, expected))
        return pages, checked

    def run(self, data, ranges):
        self.read_id()
        first = ranges[0][0] // BLOCK
        last = (ranges[-1][1] - 1) // BLOCK
        blocks = [self.slot + index * BLOCK for index in range(first, last + 1)
                  if any(low < (index + 1) * BLOCK and high > index * BLOCK for low, high in ranges)]
        for block in blocks:
            for attempt in range(self.retries + 1):
                try:
                    pages, checked = self.write_block(block, data, ranges)
                    break
                except Retry as reason:
                    self.log(f"block 0x{block:06x}: {reason}; erasing it again")
                    self.report["retries"].append({"block": block, "reason": str(reason)})
            else:
                raise FlashError(f"block 0x{block:06x} failed {self.retries + 1} times")
            bytes_checked = sum(high - low for low, high, _ in checked)
            self.log(f"block 0x{block:06x}: {pages} pages programmed, {bytes_checked} bytes checked by CRC")
            self.report["blocks"].append({"block": block, "pages": pages, "checked": bytes_checked,
                                          "crc": [f"0x{crc:08x}" for _, _, crc in checked]})
        for low, high in ranges:
            self.command(OP_CRC, self.slot + low, high - low)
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
    parser.add_argument("image", type=Path, help="bitstream or slot image as make flash writes it")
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
        check_image(data, options.slot, options.unlock_golden)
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
