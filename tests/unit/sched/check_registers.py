#!/usr/bin/env python3
"""Flow status and 0x0340 reads of a unit trace, each checked against the tag model at its place."""
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import tags  # noqa: E402


def check(lines, variant):
    scheduler = tags.Scheduler(variant)
    reads = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:2] == ["#", "status"] and len(words) == 4:
            expected = scheduler.status(int(words[2]))
            if int(words[3], 16) != expected:
                return f"line {number}: status of flow {words[2]} reads {words[3]}, model 0x{expected:08x}", reads
            reads += 1
            continue
        if words[:2] == ["#", "unconfigured"] and len(words) == 3:
            if words[2] == "clear":
                scheduler.clear_unconfigured_report()
                continue
            expected = scheduler.unconfigured_report()
            if int(words[2], 16) != expected:
                return f"line {number}: 0x0340 reads {words[2]}, model 0x{expected:08x}", reads
            reads += 1
            continue
        if line.lstrip().startswith("#"):
            continue
        try:
            op = tags.parse_timed_op(line)
        except ValueError as error:
            return f"line {number}: {error}", reads
        if op is None:
            continue
        kind, fields, scheduler.now = op
        swept = line.partition("#")[2].split() == ["swept"]
        if swept and kind != "W":
            return f"line {number}: only a configuration write can be marked swept", reads
        try:
            if kind == "P":
                scheduler.pick(fields[0])
            elif swept:
                # The sweep after EV_CLEAR owns the queue table, so the write keeps restart
                state = scheduler.flow(fields[0])
                restart = state.restart
                tags.apply_op(scheduler, kind, fields)
                state.restart = restart
            else:
                tags.apply_op(scheduler, kind, fields)
        except tags.TraceError as error:
            return f"line {number}: {error}", reads
    return None, reads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace")
    parser.add_argument("--variant", choices=sorted(tags.VARIANTS), required=True)
    parser.add_argument("--reads", type=int, default=1, help="fewest register reads the trace must hold")
    arguments = parser.parse_args()
    try:
        lines = pathlib.Path(arguments.trace).read_text(encoding="ascii").splitlines()
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL {arguments.trace}: {error}")
        return 1
    problem, reads = check(lines, arguments.variant)
    if problem is None and reads < arguments.reads:
        problem = f"{reads} register reads, expected at least {arguments.reads}"
    if problem:
        print(f"FAIL {arguments.trace}: {problem}")
        return 1
    print(f"PASS {arguments.trace}: {reads} register reads match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
