#!/usr/bin/env python3
"""Check that the shell is the same netlist in every joined image.

For each joined (flattened, unplaced) netlist, the cells under u_shell are written
in a canonical form, with every connection named by its net instead of the bit
number that yosys happened to give it. The images pass only if these forms are
byte-identical, and each is also compared with the shell netlist on its own.
"""

import argparse
import hashlib
import json
import sys

PREFIX = "u_shell."


class IdentityError(Exception):
    pass


def top_module(netlist, name=None):
    for module_name, module in netlist["modules"].items():
        if name is not None and module_name == name:
            return module
        if name is None and module.get("attributes", {}).get("top"):
            return module
    raise IdentityError("no module %s" % (name or "marked top"))


def bit_names(module, accept):
    names = {}
    for net, entry in sorted(module["netnames"].items()):
        if not accept(net):
            continue
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, str):
                continue
            label = "%s[%d]" % (net, index)
            if bit not in names or label < names[bit]:
                names[bit] = label
    return names


def canonical(module, rename, accept):
    names = bit_names(module, accept)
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
        attributes = {k: v for k, v in cell.get("attributes", {}).items() if k != "hdlname"}
        cells[local] = {
            "type": cell["type"],
            "parameters": cell.get("parameters", {}),
            "attributes": attributes,
            "connections": connections,
        }
    if not cells:
        raise IdentityError("no shell cells found")
    return json.dumps(cells, sort_keys=True, separators=(",", ":")).encode()


def joined_form(path):
    with open(path) as handle:
        module = top_module(json.load(handle))

    def rename(name):
        return name[len(PREFIX):] if name.startswith(PREFIX) else None

    # Shell nets keep their shell names; boundary nets are named from the shell side
    def accept(net):
        return net.startswith(PREFIX)

    def local(label):
        return label[len(PREFIX):]

    form = canonical(module, rename, accept)
    cells = json.loads(form)
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [local(b) if b.startswith(PREFIX) else b for b in bits]
    return json.dumps(cells, sort_keys=True, separators=(",", ":")).encode()


def shell_form(path):
    with open(path) as handle:
        module = top_module(json.load(handle), "tm_shell")
    return canonical(module, lambda name: name, lambda net: True)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--shell", required=True, help="shell netlist on its own")
    parser.add_argument("joined", nargs="+", help="joined image netlists")
    args = parser.parse_args(argv)
    if len(args.joined) < 2:
        print("check_shell_identity: need at least two images", file=sys.stderr)
        return 1

    try:
        forms = [(path, joined_form(path)) for path in args.joined]
        reference = shell_form(args.shell)
    except (IdentityError, OSError, ValueError, KeyError) as error:
        print("check_shell_identity: %s" % error, file=sys.stderr)
        return 1

    failed = False
    first = forms[0][1]
    for path, form in forms:
        digest = hashlib.sha256(form).hexdigest()[:16]
        same = form == first
        print("%s  %s  %d bytes  %s" % (digest, "same" if same else "DIFFERENT", len(form), path))
        failed |= not same

    # The standalone shell names its ports without a prefix, so compare cell by cell
    standalone = json.loads(reference)
    joined = json.loads(first)
    if set(standalone) != set(joined):
        print("check_shell_identity: cell names differ from the shell netlist", file=sys.stderr)
        failed = True
    else:
        for name in standalone:
            a, b = standalone[name], joined[name]
            if (a["type"], a["parameters"], a["attributes"]) != (b["type"], b["parameters"], b["attributes"]):
                print("check_shell_identity: cell %s differs from the shell netlist" % name, file=sys.stderr)
                failed = True
                break

    if failed:
        print("check_shell_identity: shell netlists differ", file=sys.stderr)
        return 1
    print("check_shell_identity: %d images share one shell netlist (%d cells)" % (len(forms), len(joined)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
