#!/usr/bin/env python3
"""Flip-flops of a synthesized netlist whose outputs reach no output port.

    dead_flops.py NETLIST TOP LEF...

NETLIST is a hierarchical netlist as Yosys writes it, and the LEFs give the
pin directions of its cells. A flop is dead when nothing in the fan-out of
its outputs reaches an output port of TOP or an input of a macro (LEF
CLASS BLOCK), so a register chain that ends unloaded is listed whole.
Exits 1 when a flop is dead and 2 on an unreadable input.
"""

import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(ASYNC_)?S?DFF|^SDF")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_?]+|\d+|\[[^\]]*\]|[{},]")
CONSTANT = re.compile(r"\d+'|\d+$")


class Unreadable(Exception):
    pass


def read_lefs(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions, blocks


def bits_of(expression, widths):
    """Bits of a connection, most significant first: (net, index) or None."""
    bits = []
    tokens = [token for token in TOKEN.findall(expression) if token not in "{},"]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if CONSTANT.match(token):
            size = int(token.split("'")[0]) if "'" in token else 32
            bits.extend([None] * size)
            continue
        name = token[1:] if token.startswith("\\") else token
        high, low = widths.get(name, (0, 0))
        if position < len(tokens) and tokens[position].startswith("["):
            select = tokens[position][1:-1]
            position += 1
            high, low = (int(value) for value in select.split(":")) if ":" in select else (int(select),) * 2
        step = -1 if high >= low else 1
        bits.extend((name, index) for index in range(high, low + step, step))
    return bits


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    modules = {}
    for body in text.split("endmodule"):
        header = re.search(r"\bmodule\s+(\\\S+|\w+)\s*\(", body)
        if not header:
            continue
        name = header.group(1).lstrip("\\")
        module = {"ports": {}, "widths": {}, "assigns": [], "cells": []}
        statements = body[header.end():].split(";")[1:]
        for statement in statements:
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)$", statement)
            if declaration:
                kind, _, high, low, net = declaration.groups()
                net = net.lstrip("\\")
                module["widths"][net] = (int(high), int(low)) if high else (0, 0)
                if kind != "wire":
                    module["ports"][net] = kind
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            if assign:
                module["assigns"].append(assign.groups())
                continue
            instance = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
            if instance:
                kind, label, body_text = instance.groups()
                pins = re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body_text)
                module["cells"].append((kind.lstrip("\\"), label.lstrip("\\"), pins))
        modules[name] = module
    return modules


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while node != root:
            self.parent[node], node = root, self.parent.get(node, node)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def flatten(modules, top, directions):
    nets = Nets()
    leaves = []

    def walk(name, path):
        module = modules[name]
        widths = module["widths"]
        for left, right in module["assigns"]:
            for target, source in zip(bits_of(left, widths), bits_of(right, widths)):
                if target and source:
                    nets.join((path,) + target, (path,) + source)
        for kind, label, pins in module["cells"]:
            child_path = f"{path}/{label}" if path else label
            if kind in modules:
                child_widths = modules[kind]["widths"]
                for pin, expression in pins:
                    high, low = child_widths.get(pin, (0, 0))
                    step = -1 if high >= low else 1
                    inner = [(child_path, pin, index) for index in range(high, low + step, step)]
                    for port, outer in zip(inner, bits_of(expression, widths)):
                        if outer:
                            nets.join(port, (path,) + outer)
                walk(kind, child_path)
            elif kind in directions:
                connections = []
                for pin, expression in pins:
                    for bit in bits_of(expression, widths):
                        if bit:
                            connections.append((pin, directions[kind].get(pin, "input"), (path,) + bit))
                leaves.append((kind, child_path, connections))
            else:
                raise Unreadable(f"{child_path}: no LEF for cell {kind}")

    walk(top, "")
    return nets, leaves


def dead_flops(modules, top, directions, macros):
    nets, leaves = flatten(modules, top, directions)

    drivers = defaultdict(list)
    for position, (kind, _, connections) in enumerate(leaves):
        for pin, direction, node in connections:
            if direction == "output":
                drivers[nets.find(node)].append(position)

    # Backward from the output ports and the macro pins
    live = set()
    pending = []
    module = modules[top]
    for port, kind in module["ports"].items():
        if kind == "output":
            high, low = module["widths"][port]
            for index in range(min(high, low), max(high, low) + 1):
                pending.append(nets.find(("", port, index)))
    macros_used = [leaf for leaf in leaves if leaf[0] in macros]
    for _, _, connections in macros_used:
        pending.extend(nets.find(node) for _, direction, node in connections if direction == "input")
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for position in drivers.get(net, ()):
            if position in live:
                continue
            live.add(position)
            for _, direction, node in leaves[position][2]:
                if direction == "input":
                    pending.append(nets.find(node))

    flops = [leaf for leaf in leaves if FLOP.match(leaf[0])]
    dead = [leaf for position, leaf in enumerate(leaves) if FLOP.match(leaf[0]) and position not in live]
    dead_cells = sum(1 for position, leaf in enumerate(leaves) if position not in live and leaf[0] not in macros)
    return len(leaves) - len(macros_used), len(flops), dead, dead_cells


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip())
        return 2
    netlist, top, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        directions, macros = read_lefs(lefs)
        modules = read_netlist(netlist)
        if top not in modules:
            raise Unreadable(f"{netlist}: no module {top}")
        cells, flops, dead, dead_cells = dead_flops(modules, top, directions, macros)
    except (OSError, Unreadable) as error:
        print(f"dead_flops: {error}")
        return 2

    for kind, path, _ in sorted(dead, key=lambda leaf: leaf[1]):
        print(f"{path}  {kind}")
    print(f"{top}: {cells} standard cells, {flops} flops; {len(dead)} flops and {dead_cells} cells reach no output")
    return 1 if dead else 0


if __name__ == "__main__":
    sys.exit(main())
