#!/usr/bin/env python3
"""Cuts registers out of a flattened Yosys JSON netlist: each named flop output becomes an input port."""

import json
import sys


def all_bits(module):
    """Every bit list of the module: names, ports and cell pins, so that new bits never collide."""
    for net in module["netnames"].values():
        yield net["bits"]
    for port in module["ports"].values():
        yield port["bits"]
    for cell in module["cells"].values():
        yield from cell["connections"].values()


def main(source, target, top, names):
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    next_bit = 1 + max(bit for bits in all_bits(module) for bit in bits if isinstance(bit, int))

    for name in names:
        if name not in module["netnames"]:
            sys.exit("cut_registers: no net %s in %s" % (name, top))
        bits = module["netnames"][name]["bits"]
        wanted = set(bits)

        # Every bit must come from a flop, and that flop's output is moved to
        # new bits that nothing reads, so the port drives all the net's names
        found = set()
        for cell_name, cell in module["cells"].items():
            for port, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                driven = [bit for bit in cell["connections"][port] if bit in wanted]
                if not driven:
                    continue
                if not cell["type"].startswith("$") or "dff" not in cell["type"] or port != "Q":
                    sys.exit("cut_registers: %s is driven by %s (%s), not a flop" % (name, cell_name, cell["type"]))
                fresh = []
                for bit in cell["connections"][port]:
                    if bit in wanted:
                        found.add(bit)
                        fresh.append(next_bit)
                        next_bit += 1
                    else:
                        fresh.append(bit)
                cell["connections"][port] = fresh
        if found != wanted:
            sys.exit("cut_registers: %d bits of %s have no flop driver" % (len(wanted - found), name))
        module["ports"][name] = {"direction": "input", "bits": bits}
        print("cut_registers: %s (%d bits) is an input" % (name, len(bits)))

    with open(target, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: cut_registers.py IN.json OUT.json TOP NET...")
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
