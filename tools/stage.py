#!/usr/bin/env python3
"""Run one flow stage unless its inputs are unchanged since the last good run.

The stamp holds a hash of the command, the tool versions and the content of every
input, so a touched file with the same content does not rebuild and a reverted one
does not keep a stale result.

    stage.py STAMP --in FILE... [--out FILE...] [--tool CMD...] -- COMMAND...
"""

import hashlib
import os
import subprocess
import sys


def parse(argv):
    if "--" not in argv:
        raise SystemExit("stage.py: missing -- before the command")
    split = argv.index("--")
    head, command = argv[:split], argv[split + 1:]
    if not head or not command:
        raise SystemExit("stage.py: need a stamp and a command")
    stamp = head[0]
    lists = {"--in": [], "--out": [], "--tool": []}
    current = None
    for item in head[1:]:
        if item in lists:
            current = lists[item]
        elif current is None:
            raise SystemExit("stage.py: unexpected argument %s" % item)
        else:
            current.append(item)
    return stamp, lists["--in"], lists["--out"], lists["--tool"], command


def tool_version(tool):
    try:
        result = subprocess.run([tool, "--version"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SystemExit("stage.py: cannot run %s: %s" % (tool, error))
    return (result.stdout + result.stderr).strip()


def digest(inputs, tools, command):
    hasher = hashlib.sha256()
    hasher.update(("\0".join(command) + "\n").encode())
    for tool in tools:
        hasher.update(("tool %s %s\n" % (tool, tool_version(tool))).encode())
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            raise SystemExit("stage.py: missing input %s" % path)
        hasher.update(("file %s\n" % path).encode())
        with open(path, "rb") as handle:
            hasher.update(hashlib.sha256(handle.read()).digest())
    return hasher.hexdigest()


def main(argv):
    stamp, inputs, outputs, tools, command = parse(argv)
    key = digest(inputs, tools, command)
    name = os.path.basename(stamp)

    if os.path.exists(stamp) and all(os.path.exists(path) for path in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print("%s: up to date" % name)
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    print("%s: running %s" % (name, " ".join(command[:2])), flush=True)
    status = subprocess.call(command)
    if status != 0:
        print("%s: failed with status %d" % (name, status), file=sys.stderr)
        return status
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        print("%s: command left no %s" % (name, ", ".join(missing)), file=sys.stderr)
        return 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
