#!/usr/bin/env python3
"""Check that every image of a configuration flash file is the bitstream of its routed build."""
import argparse
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PREAMBLE = bytes.fromhex("ffffbdb3")
PAD = 256
MULTIBOOT = 1 << 20
FREQUENCIES = {"2.4": 0x00, "4.8": 0x01, "9.7": 0x20, "19.4": 0x30, "38.8": 0x38, "62.0": 0x3B}
UNPACK_SECONDS = 600

# Bitstream commands up to the frame data
RESET_CRC = 0x3B
VERIFY_ID = 0xE2
CONTROL0 = 0x22
INIT_ADDRESS = 0x46
SPI_MODE = 0x79
DICTIONARY = 0x02
FRAMES = 0x82
FRAMES_COMPRESSED = 0xB8
JUMP = 0x7E

# Image marker in the USERCODE and in a header comment
USERCODE = 0xC2
TAG = 0x544D
KINDS = {0xA: "variant A", 0xB: "variant B", 0xF: "golden"}
GOLDEN = 0xF
JTAG_SLOT = 0xF

# Bytes of one uncompressed frame with its CRC and dummy byte, by device ID
FRAME_RECORD = {0x41111043: 77, 0x41113043: 145}


class FlashError(Exception):
    pass


def header(data, name):
    """Device ID, control register 0 and frame count from the commands ahead of the frames."""
    start = data.find(PREAMBLE)
    if start < 0:
        raise FlashError(f"{name}: no bitstream preamble")
    position = start + len(PREAMBLE)
    fields = {}
    while position < len(data):
        command = data[position]
        if command == 0xFF:
            position += 1
        elif command in (RESET_CRC, INIT_ADDRESS, SPI_MODE):
            position += 4
        elif command == VERIFY_ID:
            fields["idcode"] = int.from_bytes(data[position + 4:position + 8], "big")
            position += 8
        elif command == CONTROL0:
            fields["control0"] = int.from_bytes(data[position + 4:position + 8], "big")
            position += 8
        elif command == DICTIONARY:
            position += 12 + (2 if data[position + 1] & 0x80 else 0)
        elif command in (FRAMES, FRAMES_COMPRESSED):
            fields["frames"] = int.from_bytes(data[position + 2:position + 4], "big")
            fields["compressed"] = command == FRAMES_COMPRESSED
            fields["frames_at"] = position
            break
        else:
            raise FlashError(f"{name}: unexpected command 0x{command:02x} at 0x{position:x} ahead of the frames")
    missing = {"idcode", "control0", "frames"} - set(fields)
    if missing:
        raise FlashError(f"{name}: no {', '.join(sorted(missing))} ahead of the frames")
    return fields


def usercode(data, fields, name):
    """USERCODE from the command that follows the frames of an uncompressed image."""
    if fields["compressed"]:
        raise FlashError(f"{name}: the frames are compressed, so the USERCODE cannot be found")
    if fields["idcode"] not in FRAME_RECORD:
        raise FlashError(f"{name}: no frame length known for device ID 0x{fields['idcode']:08x}")
    position = fields["frames_at"] + 4 + fields["frames"] * FRAME_RECORD[fields["idcode"]]
    while data[position:position + 1] == b"\xff":
        position += 1
    if data[position:position + 4] != bytes([USERCODE, 0x80, 0, 0]):
        raise FlashError(f"{name}: no USERCODE command after the frames, at 0x{position:x}")
    return int.from_bytes(data[position + 4:position + 8], "big")


def reported_usercode(log, name):
    values = [line.split()[-1] for line in log if line.startswith("bitstream: set USERCODE to ")]
    if len(values) != 1:
        raise FlashError(f"{name}: ecpunpack reported {len(values)} USERCODE commands")
    return int(values[0], 16)


def comment_usercode(data, name):
    """USERCODE named by the header comment ahead of the preamble, or None."""
    start = data.find(PREAMBLE)
    if data[:2] != b"\xff\x00" or start < 0:
        raise FlashError(f"{name}: no header comment ahead of the preamble")
    values = []
    for text in data[2:start].rstrip(b"\xff").split(b"\x00"):
        words = text.decode("ascii", "replace").split()
        if len(words) == 2 and words[0] == "USERCODE":
            try:
                values.append(int(words[1], 16))
            except ValueError:
                raise FlashError(f"{name}: header comment '{text[:40]!r}' names no USERCODE")
    if len(values) > 1:
        raise FlashError(f"{name}: {len(values)} USERCODE comments")
    return values[0] if values else None


def describe_usercode(code):
    if code is None:
        return "none"
    if code >> 16 != TAG:
        return f"0x{code:08x} (not marked)"
    kind = KINDS.get(code >> 4 & 0xF, f"image {code >> 4 & 0xF:x}")
    slot = "JTAG" if code & 0xF == JTAG_SLOT else f"slot 0x{(code & 0xF) << 20:06x}"
    return f"0x{code:08x} ({kind}, release {code >> 12 & 0xF}.{code >> 8 & 0xF}, {slot})"


def marker_problems(code, comment, build_code, slot, release, golden_slot):
    """Problems of an image's marker, which must repeat its build's with the slot filled in."""
    problems = []
    if (build_code >> 4 & 0xF == GOLDEN) != (slot == golden_slot):
        problems.append(f"the build is {KINDS.get(build_code >> 4 & 0xF, 'not marked')} for slot 0x{slot:06x}, "
                        f"and the golden slot is 0x{golden_slot:06x}")
    if build_code >> 16 != TAG or build_code >> 8 & 0xFF != release or build_code & 0xF != JTAG_SLOT or \
            build_code >> 4 & 0xF not in KINDS:
        problems.append(f"the build's USERCODE is {describe_usercode(build_code)}, expected release "
                        f"{release >> 4}.{release & 0xF}, variant A, B or the golden image, for JTAG")
    expected = build_code & ~0xF | slot >> 20
    if code != expected:
        problems.append(f"USERCODE {describe_usercode(code)}, expected {describe_usercode(expected)}")
    if comment != code:
        problems.append(f"the header comment names USERCODE {describe_usercode(comment)}, the USERCODE "
                        f"command 0x{code:08x}")
    return problems


def unpack(bitstream, text, log=None):
    """Text configuration of a bitstream, every frame and block RAM decoded by ecpunpack."""
    try:
        result = subprocess.run(["ecpunpack", str(bitstream), str(text)], capture_output=True, text=True,
                                timeout=UNPACK_SECONDS)
    except subprocess.TimeoutExpired:
        raise FlashError(f"ecpunpack {bitstream}: no result within {UNPACK_SECONDS} s")
    if result.returncode != 0 or not text.exists():
        last = (result.stderr.strip().splitlines() or ["no message"])[-1]
        raise FlashError(f"ecpunpack {bitstream} failed ({result.returncode}): {last}")
    if log is not None:
        log.extend((result.stdout + result.stderr).splitlines())
    return text.read_text().splitlines()


def without_marker_comment(lines):
    return [line for line in lines if not line.startswith(".comment USERCODE ")]


def boot_address_line(address):
    return f"word: BOOTADDR {address >> 16:08b}"


def without_boot_address(lines, name):
    """The lines without the boot address word, and the word's value (0 when absent)."""
    kept, values, tile = [], [], ""
    for line in lines:
        if line.startswith(".tile "):
            tile = line
        if line.startswith("word: BOOTADDR "):
            if not tile.endswith(":EFB1_PICB1"):
                raise FlashError(f"{name}: boot address word in tile {tile}")
            values.append(int(line.split()[2], 2) << 16)
        else:
            kept.append(line)
    if len(values) > 1:
        raise FlashError(f"{name}: {len(values)} boot address words")
    return kept, (values[0] if values else 0)


def first_difference(ours, theirs):
    tile = "(header)"
    for index in range(max(len(ours), len(theirs))):
        left = ours[index] if index < len(ours) else "(end)"
        right = theirs[index] if index < len(theirs) else "(end)"
        if left.startswith((".tile ", ".bram_init")):
            tile = left
        if left != right:
            return f"line {index + 1} in {tile}: flash has '{left[:60]}', build has '{right[:60]}'"
    return ""


def check_image(flash, image, end, control0_bits, release, golden_slot, work):
    name, address, expected_next, reference = image["name"], image["address"], image["boot"], image["reference"]
    row = {"name": name, "address": address, "next": expected_next, "bytes": 0, "tiles": 0, "brams": 0,
           "frames": 0, "usercode": None, "result": "fail", "problems": []}
    try:
        if not reference.is_file():
            raise FlashError(f"{name}: no build bitstream {reference}")
        slot = flash[address:end]
        if len(slot) <= PAD or slot[:PAD] != b"\xff" * PAD:
            raise FlashError(f"{name}: the {PAD} bytes at 0x{address:06x} are not blank")
        if slot[PAD:PAD + 2] != b"\xff\x00":
            raise FlashError(f"{name}: no bitstream at 0x{address + PAD:06x}")
        body = slot[PAD:].rstrip(b"\xff")
        row["bytes"] = len(body)

        ours = header(body, f"{name} in the flash")
        build = reference.read_bytes()
        theirs = header(build, f"{name} build")
        row["frames"] = ours["frames"]
        if ours["compressed"]:
            row["problems"].append("the image is compressed")
        try:
            row["usercode"] = usercode(body, ours, f"{name} in the flash")
        except FlashError as error:
            row["problems"].append(str(error))
        if ours["idcode"] != theirs["idcode"]:
            row["problems"].append(f"device ID 0x{ours['idcode']:08x}, build has 0x{theirs['idcode']:08x}")
        expected = theirs["control0"] | control0_bits
        if ours["control0"] != expected:
            row["problems"].append(f"control register 0 is 0x{ours['control0']:08x}, expected 0x{expected:08x}")

        extracted = work / f"{name}.bit"
        extracted.write_bytes(slot[PAD:])
        flash_log, build_log = [], []
        flash_lines = without_marker_comment(unpack(extracted, work / f"{name}.flash.config", flash_log))
        build_lines = without_marker_comment(unpack(reference, work / f"{name}.build.config", build_log))
        if row["usercode"] is not None:
            unpacked = reported_usercode(flash_log, f"{name} in the flash")
            if unpacked != row["usercode"]:
                row["problems"].append(f"ecpunpack reports USERCODE 0x{unpacked:08x}")
            row["problems"] += marker_problems(row["usercode"], comment_usercode(body, f"{name} in the flash"),
                                               reported_usercode(build_log, f"{name} build"), image["slot"],
                                               release, golden_slot)

        flash_lines, boot = without_boot_address(flash_lines, f"{name} in the flash")
        build_lines, build_boot = without_boot_address(build_lines, f"{name} build")
        if build_boot:
            row["problems"].append(f"the build bitstream carries boot address 0x{build_boot:06x}")
        if boot != expected_next:
            row["problems"].append(f"boot address 0x{boot:06x}, expected 0x{expected_next:06x}")
        difference = first_difference(flash_lines, build_lines)
        if difference:
            row["problems"].append(f"configuration differs from the build, first at {difference}")
        row["tiles"] = sum(line.startswith(".tile ") for line in flash_lines)
        row["brams"] = sum(line.startswith(".bram_init") for line in flash_lines)
    except (FlashError, OSError) as error:
        row["problems"].append(str(error))
    if not row["problems"]:
        row["result"] = "pass"
    return row


def check_jump(flash, jump_address, target):
    table = flash[jump_address:]
    start = table.find(PREAMBLE)
    if start < 0:
        return [f"no jump command at 0x{jump_address:06x}"]
    position = start + len(PREAMBLE)
    while position < len(table) and table[position] == 0xFF:
        position += 1
    if table[position:position + 1] == bytes([CONTROL0]):
        position += 8
    command = table[position:position + 8]
    if len(command) < 8 or command[0] != JUMP:
        return [f"no jump command at 0x{jump_address:06x}"]
    address = int.from_bytes(command[5:8], "big")
    if address != target:
        return [f"the jump command at 0x{jump_address:06x} names 0x{address:06x}, expected 0x{target:06x}"]
    return []


def outside_changes(flash, earlier, size, spans):
    """Every byte outside the spans of the checked images must equal the earlier flash file."""
    flash = flash.ljust(size, b"\xff")
    earlier = earlier.ljust(size, b"\xff")
    problems, start = [], 0
    for low, high in sorted(spans) + [(size, size)]:
        if flash[start:low] != earlier[start:low]:
            first = next(index for index in range(start, low) if flash[index] != earlier[index])
            problems.append(f"0x{first:06x} changed outside the checked images "
                            f"(0x{earlier[first]:02x} before, 0x{flash[first]:02x} now)")
        start = high
    return problems


def parse_image(text):
    parts = text.split(":", 3)
    if len(parts) != 4:
        raise argparse.ArgumentTypeError(f"expected NAME:ADDRESS:BOOT_ADDRESS:BITSTREAM, got {text}")
    addresses = []
    for field in parts[1:3]:
        try:
            address = int(field, 0)
        except ValueError:
            raise argparse.ArgumentTypeError(f"bad address {field}")
        if address % 0x10000:
            raise argparse.ArgumentTypeError(f"address {field} is not on a 64 KB boundary")
        addresses.append(address)
    return {"name": parts[0], "address": addresses[0], "slot": addresses[0], "boot": addresses[1],
            "reference": Path(parts[3])}


def parse_slot(text):
    parts = text.split(":", 4)
    if len(parts) != 5:
        raise argparse.ArgumentTypeError(f"expected NAME:SLOT:BOOT_ADDRESS:BITSTREAM:SLOT_FILE, got {text}")
    addresses = []
    for field in parts[1:3]:
        try:
            address = int(field, 0)
        except ValueError:
            raise argparse.ArgumentTypeError(f"bad address {field}")
        if address % 0x10000:
            raise argparse.ArgumentTypeError(f"address {field} is not on a 64 KB boundary")
        addresses.append(address)
    return {"name": parts[0], "address": 0, "slot": addresses[0], "boot": addresses[1], "reference": Path(parts[3]),
            "file": Path(parts[4])}


def parse_release(text):
    major, _, minor = text.partition(".")
    if not (major.isdigit() and minor.isdigit() and len(major) == 1 and len(minor) == 1):
        raise argparse.ArgumentTypeError(f"expected a release such as 1.4, got {text}")
    return int(major) << 4 | int(minor)


def check_slot(slot, control0_bits, release, golden_slot, work):
    """A per-slot image file, checked as a flash that holds only that image at address 0."""
    try:
        data = slot["file"].read_bytes()
    except OSError as error:
        return {"name": slot["name"], "address": 0, "next": slot["boot"], "bytes": 0, "tiles": 0, "brams": 0,
                "frames": 0, "usercode": None, "result": "fail", "problems": [f"{slot['name']}: {error}"]}
    return check_image(data, slot, len(data), control0_bits, release, golden_slot, work)


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flash", type=Path)
    parser.add_argument("--flash-mbit", type=int, required=True)
    parser.add_argument("--freq", required=True, choices=sorted(FREQUENCIES))
    parser.add_argument("--image", type=parse_image, action="append", required=True,
                        help="NAME:ADDRESS:BOOT_ADDRESS:BITSTREAM, the image at address 0 first")
    parser.add_argument("--slot", type=parse_slot, action="append", default=[],
                        help="NAME:SLOT:BOOT_ADDRESS:BITSTREAM:SLOT_FILE, a per-slot image file to check")
    parser.add_argument("--release", type=parse_release, required=True,
                        help="release that every USERCODE must name, such as 1.4")
    parser.add_argument("--jump", type=lambda text: int(text, 0), required=True,
                        help="address that the jump command must name")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=1, help="images checked at once")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--slot-bytes", type=lambda text: int(text, 0),
                        help="size of a slot, which ends an image ahead of the next one")
    parser.add_argument("--unchanged", type=Path, metavar="FLASH",
                        help="earlier flash file that every byte outside the given images must equal")
    options = parser.parse_args(arguments)

    problems = []
    jump_problems = []
    rows = []
    size = options.flash_mbit * 1024 * 1024 // 8
    jump_address = (size - 1) & ~0xFF
    images = sorted(options.image, key=lambda image: image["address"])
    if shutil.which("ecpunpack") is None:
        problems.append("ecpunpack is not installed")
    if not options.flash.is_file():
        problems.append(f"no flash file {options.flash}")
    addresses = [image["address"] for image in images]
    if addresses[0] != 0 and not options.unchanged:
        problems.append("no image at address 0, which loads at power-up")
    if options.unchanged and not options.unchanged.is_file():
        problems.append(f"no earlier flash file {options.unchanged}")
    if len(set(addresses)) != len(addresses) or addresses[-1] >= jump_address:
        problems.append("image addresses must differ and stay below the jump command")

    if not problems:
        flash = options.flash.read_bytes()
        if len(flash) > size:
            problems.append(f"the file holds {len(flash)} bytes, more than the {size} of the flash")
        options.work.mkdir(parents=True, exist_ok=True)
        control0_bits = MULTIBOOT | FREQUENCIES[options.freq]
        ends = addresses[1:] + [jump_address]
        if options.slot_bytes:
            ends = [min(end, address + options.slot_bytes) for address, end in zip(addresses, ends)]
        with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            common = (control0_bits, options.release, options.jump, options.work)
            jobs = [pool.submit(check_image, flash, image, end, *common) for image, end in zip(images, ends)]
            jobs += [pool.submit(check_slot, slot, *common) for slot in options.slot]
            rows = [job.result() for job in jobs]

        jump_problems = check_jump(flash, jump_address, options.jump)
        problems += jump_problems
        if options.unchanged:
            problems += outside_changes(flash, options.unchanged.read_bytes(), size, zip(addresses, ends))
        for row in rows:
            problems += [f"{row['name']}: {problem}" for problem in row["problems"]]

    lines = [f"Configuration flash {options.flash}, {options.flash_mbit} Mbit, {options.freq} MHz.", "",
             "| Image | Address | Boot address | USERCODE | Bytes | Frames | Tiles set | Block RAMs | Result |",
             "|---|---|---|---|---|---|---|---|---|"]
    for row in rows[:len(images)]:
        lines.append(f"| {row['name']} | 0x{row['address']:06x} | 0x{row['next']:06x} | "
                     f"{describe_usercode(row['usercode'])} | {row['bytes']:,} | "
                     f"{row['frames']:,} | {row['tiles']:,} | {row['brams']} | {row['result']} |")
    lines.append(f"| jump command | 0x{jump_address:06x} | 0x{options.jump:06x} | | | | | | "
                 f"{'fail' if jump_problems or not rows else 'pass'} |")
    if options.slot:
        lines += ["", "| Slot image | File | Boot address | USERCODE | Bytes | Frames | Tiles set | Block RAMs | Result |",
                  "|---|---|---|---|---|---|---|---|---|"]
        for slot, row in zip(options.slot, rows[len(images):]):
            lines.append(f"| {row['name']} | {slot['file'].name} | 0x{row['next']:06x} | "
                         f"{describe_usercode(row['usercode'])} | {row['bytes']:,} | "
                         f"{row['frames']:,} | {row['tiles']:,} | {row['brams']} | {row['result']} |")
    lines += [""] + [f"- {problem}" for problem in problems]
    lines.append("" if problems else "Every image matches its build, frame for frame, and carries its USERCODE.")
    text = "\n".join(lines).rstrip() + "\n"
    print(text, end="")
    if options.out:
        options.out.write_text(text)
    if problems:
        print(f"check_flash: {len(problems)} problem(s)", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
