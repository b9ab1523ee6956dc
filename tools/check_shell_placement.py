#!/usr/bin/env python3
"""Check that every routed image placed the shell cells on the same BELs."""

import re
import sys


def read(path):
    placement = {}
    unkeyed = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                match = re.search(r"without a key (\d+)", line)
                if match:
                    unkeyed = int(match.group(1))
                continue
            fields = line.rsplit(" ", 1)
            if len(fields) != 2 or not fields[1]:
                raise ValueError("%s: line not understood: %s" % (path, line))
            placement[fields[0]] = fields[1]
    if not placement:
        raise ValueError("%s holds no placements" % path)
    if unkeyed is None:
        raise ValueError("%s has no count of shell cells without a key" % path)
    # A shell cell without a key cannot be compared, so it must not exist
    if unkeyed:
        raise ValueError("%s: %d shell cells have no key" % (path, unkeyed))
    return placement


def main(argv):
    if len(argv) < 2:
        print("usage: check_shell_placement.py PLACEMENT PLACEMENT...", file=sys.stderr)
        return 1
    try:
        images = [(path, read(path)) for path in argv]
    except (OSError, ValueError) as error:
        print("check_shell_placement: %s" % error, file=sys.stderr)
        return 1
    reference_path, reference = images[0]
    failed = False
    for path, placement in images[1:]:
        missing = sorted(set(reference) - set(placement))
        extra = sorted(set(placement) - set(reference))
        moved = sorted(key for key in set(reference) & set(placement) if reference[key] != placement[key])
        if missing or extra or moved:
            failed = True
            print("check_shell_placement: %s against %s: %d missing, %d extra, %d moved"
                  % (path, reference_path, len(missing), len(extra), len(moved)), file=sys.stderr)
            for key in (moved + missing + extra)[:5]:
                print("  %s: %s / %s" % (key, reference.get(key), placement.get(key)), file=sys.stderr)
        else:
            print("%s: %d shell cells on the same BELs as %s" % (path, len(placement), reference_path))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
