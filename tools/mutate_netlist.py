#!/usr/bin/env python3
"""Copy a shell netlist with one LUT function changed, to show the identity check fails."""

import json
import os
import sys


def main(argv):
    if len(argv) != 2:
        print("usage: mutate_netlist.py IN_JSON OUT_JSON", file=sys.stderr)
        return 1
    with open(argv[0]) as handle:
        netlist = json.load(handle)
    module = netlist["modules"]["tm_shell"]
    for name in sorted(module["cells"]):
        cell = module["cells"][name]
        if cell["type"] == "LUT4":
            init = cell["parameters"]["INIT"]
            cell["parameters"]["INIT"] = init[:-1] + ("0" if init[-1] == "1" else "1")
            print("mutate_netlist: flipped the last INIT bit of %s" % name)
            break
    else:
        print("mutate_netlist: no LUT4 in the shell", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(argv[1]) or ".", exist_ok=True)
    with open(argv[1], "w") as handle:
        json.dump(netlist, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
