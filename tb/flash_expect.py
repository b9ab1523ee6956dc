#!/usr/bin/env python3
"""Compare a dumped flash with the earlier flash and the bytes that the update tool wrote."""
import argparse
import sys
from pathlib import Path

BLOCK = 0x10000
SIZE = 1 << 24


def parse_ranges(texts, size):
    ranges = []
    for text in texts or [f"0:{size}"]:
        start, length = (int(field, 0) for field in text.split(":"))
        ranges.append((start, start + length))
    return ranges


def expected_flash(before, writes):
    """The flash after updates, each (image, slot, ranges): every block a range touches is
    erased and the ranges of the image are written into it."""
    expected = bytearray(before.ljust(SIZE, b"\xff"))
    for image, slot, ranges in writes:
        for start, end in ranges:
            for block in range(start // BLOCK, (end - 1) // BLOCK + 1):
                low = slot + block * BLOCK
                expected[low:low + BLOCK] = b"\xff" * BLOCK
        for start, end in ranges:
            expected[slot + start:slot + end] = image[start:end]
    return bytes(expected)


def compare(dump, expected):
    """Empty when equal, otherwise the count and first of the differing bytes."""
    if len(dump) != SIZE:
        return f"the dump holds {len(dump)} bytes, not {SIZE}"
    if dump == expected:
        return ""
    first = next(index for index in range(SIZE) if dump[index] != expected[index])
    count = sum(1 for a, b in zip(dump, expected) if a != b)
    return f"{count} bytes differ, the first at 0x{first:06x} (0x{dump[first]:02x}, expected 0x{expected[first]:02x})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", type=Path)
    parser.add_argument("--before", type=Path, required=True)
    parser.add_argument("--image", type=Path, required=True)
    parser.add_argument("--slot", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--range", action="append", dest="ranges", metavar="OFFSET:LENGTH")
    options = parser.parse_args()

    image = options.image.read_bytes()
    ranges = parse_ranges(options.ranges, len(image))
    expected = expected_flash(options.before.read_bytes(), [(image, options.slot, ranges)])
    problem = compare(options.dump.read_bytes(), expected)
    if problem:
        print(f"flash_expect: {problem}")
        return 1
    print(f"flash_expect: the flash holds exactly the {sum(e - s for s, e in ranges)} bytes written "
          f"and is unchanged elsewhere")
    return 0


if __name__ == "__main__":
    sys.exit(main())
