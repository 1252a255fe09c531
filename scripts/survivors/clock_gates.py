#!/usr/bin/env python3
"""Turns the flops behind each ICG cell of a flattened Yosys JSON netlist into enable flops."""

import json
import sys

ICG_CELLS = {"ICGx1_ASAP7_75t_R"}
ONE = "1".rjust(32, "0")


def all_bits(module):
    """Every bit list of the module: names, ports and cell pins, so that new bits never collide."""
    for net in module["netnames"].values():
        yield net["bits"]
    for port in module["ports"].values():
        yield port["bits"]
    for cell in module["cells"].values():
        yield from cell["connections"].values()


def main(source, target, top):
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    cells = module["cells"]
    next_bit = 1 + max(bit for bits in all_bits(module) for bit in bits if isinstance(bit, int))

    # The ICG latch holds ENA | SE while CLK is low, so the flop behind it
    # loads at a rising edge exactly when that OR is 1 before the edge.
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] not in ICG_CELLS:
            continue
        connections = cell["connections"]
        enable = next_bit
        next_bit += 1
        cells[name + "_enable"] = {
            "hide_name": 1, "type": "$or",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": ONE, "B_WIDTH": ONE, "Y_WIDTH": ONE},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["ENA"], "B": connections["SE"], "Y": [enable]},
        }
        gates[connections["GCLK"][0]] = (connections["CLK"], enable)
        del cells[name]

    converted = 0
    for name, cell in cells.items():
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] not in gates:
            continue
        if cell["type"] != "$dff":
            sys.exit("clock_gates: %s of type %s behind a clock gate" % (name, cell["type"]))
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            sys.exit("clock_gates: %s takes the falling edge of a gated clock" % name)
        source_clock, enable = gates[clock[0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = ONE
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = source_clock
        cell["connections"]["EN"] = [enable]
        converted += 1

    # Any other use of a gated clock would now be undriven
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if any(bit in gates for bit in bits):
                sys.exit("clock_gates: gated clock still reaches %s.%s" % (name, port))
    for name, net in module["ports"].items():
        if any(bit in gates for bit in net["bits"]):
            sys.exit("clock_gates: gated clock reaches port %s" % name)

    with open(target, "w") as handle:
        json.dump(design, handle)
    print("clock_gates: %d gates, %d flops turned into enable flops" % (len(gates), converted))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: clock_gates.py IN.json OUT.json TOP")
    main(*sys.argv[1:])
