#!/usr/bin/env python3
"""Check that every joined image holds the shell netlist unchanged.

The shell is synthesized once, so its netlist is one file. For each joined
(flattened, unplaced) image we take the cells under u_shell, name every connection
by its shell net instead of the bit number yosys gave it, and compare the result
with the shell netlist on its own. Cell names, types, parameters, attributes and
connections must all match. The one allowed difference is a shell input that the
core drives with a constant or with the same net as another input (the golden core
never dispatches, and its idle link word repeats bits); those tie-offs are listed,
and the images must agree on everything else byte for byte.
"""

import argparse
import hashlib
import json
import sys

PREFIX = "u_shell."
DROPPED_ATTRIBUTES = ("hdlname",)


class IdentityError(Exception):
    pass


def find_module(netlist, name=None):
    for module_name, module in netlist["modules"].items():
        if name is not None and module_name == name:
            return module
        if name is None and module.get("attributes", {}).get("top"):
            return module
    raise IdentityError("no module %s" % (name or "marked top"))


def bit_names(module, rename):
    names = {}
    for net, entry in sorted(module["netnames"].items()):
        local = rename(net)
        if local is None:
            continue
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, str):
                continue
            label = "%s[%d]" % (local, index)
            if bit not in names or label < names[bit]:
                names[bit] = label
    return names


def cells_of(module, rename):
    names = bit_names(module, rename)
    cells = {}
    for name, cell in module["cells"].items():
        local = rename(name)
        if local is None:
            continue
        connections = {}
        for port, bits in cell["connections"].items():
            wired = []
            for bit in bits:
                if isinstance(bit, str):
                    wired.append(bit)
                elif bit in names:
                    wired.append(names[bit])
                else:
                    raise IdentityError("cell %s port %s has an unnamed bit" % (name, port))
            connections[port] = wired
        attributes = {k: v for k, v in cell.get("attributes", {}).items() if k not in DROPPED_ATTRIBUTES}
        cells[local] = {
            "type": cell["type"],
            "parameters": cell.get("parameters", {}),
            "attributes": attributes,
            "connections": connections,
        }
    if not cells:
        raise IdentityError("no shell cells found")
    return cells


def standalone(path):
    with open(path) as handle:
        module = find_module(json.load(handle), "tm_shell")
    inputs = set()
    for port, entry in module["ports"].items():
        if entry["direction"] == "input":
            inputs.update("%s[%d]" % (port, i) for i in range(len(entry["bits"])))
    return cells_of(module, lambda name: name), inputs


def joined(path):
    with open(path) as handle:
        module = find_module(json.load(handle))
    return cells_of(module, lambda name: name[len(PREFIX):] if name.startswith(PREFIX) else None)


def compare(reference, inputs, image):
    """Return the tie-offs of one image, or raise on any other difference."""
    if set(reference) != set(image):
        missing = sorted(set(reference) - set(image))[:3]
        extra = sorted(set(image) - set(reference))[:3]
        raise IdentityError("cell names differ (missing %s, extra %s)" % (missing, extra))
    ties = set()
    for name in sorted(reference):
        expected, found = reference[name], image[name]
        for field in ("type", "parameters", "attributes"):
            if expected[field] != found[field]:
                raise IdentityError("cell %s differs in %s" % (name, field))
        if set(expected["connections"]) != set(found["connections"]):
            raise IdentityError("cell %s has other ports" % name)
        for port, bits in expected["connections"].items():
            for want, got in zip(bits, found["connections"][port]):
                if want == got:
                    continue
                if want in inputs and (got in ("0", "1", "x") or got in inputs):
                    ties.add("%s=%s" % (want, got))
                    continue
                raise IdentityError("cell %s port %s: %s in the shell, %s here" % (name, port, want, got))
    return sorted(ties)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--shell", required=True, help="shell netlist on its own")
    parser.add_argument("--digest", action="store_true", help="print the digest of the shell netlist only")
    parser.add_argument("joined", nargs="*", help="joined image netlists")
    args = parser.parse_args(argv)
    if not args.digest and len(args.joined) < 2:
        print("check_shell_identity: need at least two images", file=sys.stderr)
        return 1

    try:
        reference, inputs = standalone(args.shell)
    except (IdentityError, OSError, ValueError, KeyError) as error:
        print("check_shell_identity: %s: %s" % (args.shell, error), file=sys.stderr)
        return 1
    digest = hashlib.sha256(json.dumps(reference, sort_keys=True).encode()).hexdigest()[:16]
    if args.digest:
        print(digest)
        return 0
    print("%s  %d cells  %s" % (digest, len(reference), args.shell))

    failed = False
    for path in args.joined:
        try:
            ties = compare(reference, inputs, joined(path))
        except (IdentityError, OSError, ValueError, KeyError) as error:
            print("check_shell_identity: %s: %s" % (path, error), file=sys.stderr)
            failed = True
            continue
        ports = sorted({tie.split("[")[0] for tie in ties})
        note = ", %d input bits tied by the core (%s)" % (len(ties), " ".join(ports)) if ties else ""
        print("%s  same%s  %s" % (digest, note, path))

    if failed:
        print("check_shell_identity: shell netlists differ", file=sys.stderr)
        return 1
    print("check_shell_identity: %d images hold the shell netlist unchanged" % len(args.joined))
    return 0


if __name__ == "__main__":
    sys.exit(main())
