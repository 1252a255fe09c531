#!/usr/bin/env python3
"""Power of a routed level by cell class and by unit.

Reads the sign-off's per-instance power table (power/instances.tsv: instance,
cell, internal, switching and leakage in W), the level's routed netlist
(final.v, one flat module) for connectivity, and the LEF files of its cells
for pin directions. Every instance of the table is put in exactly one class:

  macro          SRAMs and hardened partitions
  physical       taps and fillers (the netlist leaves them out)
  flop           flip-flops and lockup latches
  clock gate     ICG cells
  clock tree     buffers and inverters on the clock network, found by
                 tracing every clock port through buffers, inverters and
                 clock gates (CTS buffers, dummy loads and macro clock
                 buffers alike)
  hold buffer    cells named hold<N> anywhere in the instance path, by the
                 path class that flow/common/hold_count.tcl lists for each
  repeater       other buffers and inverters that synthesis did not make
                 (repair, port and scan buffers)
  logic          everything else

A unit is the first level of the instance path (u_writer, iteration[0] ...),
or "(level)" for cells at the level's own scope, or "(clock tree)" for the
cells that the tree builder named.

Usage: power_classes.py INSTANCES.TSV NETLIST.V HOLD_LIST CLOCK_PORTS OUT.TSV LEF...
CLOCK_PORTS is a comma-separated list of the level's clock ports. OUT.TSV
gets one row a class and unit with counts and the three components in mW;
the summary goes to stdout. Any line that cannot be read stops the script.
"""
import collections
import re
import sys



def read_directions(lef_files):
    """Pin directions of every macro of the LEF files: {cell: {pin: dir}}."""
    cells = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    cells[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return cells


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", re.S)
NET = re.compile(r"\\\S+|[^\s,{}()]+")


def connections_of(text, where):
    """Pin to net of one instance's port list. A bus pin's concatenation
    gives its bits from the most significant down."""
    connections = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            break
        match = re.match(r"\.(\w+)\s*\(", text[start:])
        if not match:
            sys.exit(f"{where}: cannot read a connection at: {text[start:start + 60]}")
        depth, index = 1, start + match.end()
        begin = index
        while depth:
            if index >= len(text):
                sys.exit(f"{where}: unbalanced connection of .{match.group(1)}")
            if text[index] == "(" and text[index - 1] != "\\":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        value = text[begin:index - 1].strip()
        pin = match.group(1)
        if value.startswith("{"):
            nets = NET.findall(value.strip("{} "))
            for bit, net in enumerate(reversed(nets)):
                connections[f"{pin}[{bit}]"] = unescape(net)
        elif value:
            connections[pin] = unescape(value)
        position = index
    return connections


def read_netlist(path):
    """Instances of a flat netlist: {name: (cell, {pin: net})}."""
    text = open(path).read()
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        sys.exit(f"{path}: {len(modules)} modules, expected one flat module")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"{path}: cannot read statement: {statement[:120]}")
        cell, name, pins = match.groups()
        instances[unescape(name)] = (cell, connections_of(pins, f"{path}: {unescape(name)}"))
    return instances


def leaf(name):
    return name.rsplit("/", 1)[-1]


def unit_of(name):
    # The tree builder names its cells after the net they drive, which may
    # hold a module's path
    if re.match(r"^(clkbuf|clkload)", name):
        return "(clock tree)"
    return name.split("/", 1)[0] if "/" in name else "(level)"


def is_buffer(cell):
    return re.match(r"^(BUF|INV|HB|CKINV)", cell) is not None


def synthesized(name):
    return re.match(r"^_\d+_$", leaf(name)) is not None or "$" in name


def hold_buffer(name):
    return re.match(r"^hold\d+$", leaf(name)) is not None


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    table, netlist, hold_list, clock_ports, out = sys.argv[1:6]
    directions = read_directions(sys.argv[6:])
    instances = read_netlist(netlist)

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        if cell not in directions:
            sys.exit(f"{netlist}: cell {cell} of {name} is in no LEF given")
        for pin, net in connections.items():
            if not net:
                continue
            direction = directions[cell].get(pin)
            if direction is None:
                sys.exit(f"{netlist}: {cell} has no pin {pin} ({name})")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            elif direction == "INPUT":
                loads[net].append((name, pin))

    # Clock network: from the clock ports through buffers, inverters and
    # clock gates (CLK to GCLK)
    clock_cells = set()
    front = [port for port in clock_ports.split(",") if port]
    seen = set(front)
    while front:
        net = front.pop()
        for name, pin in loads.get(net, []):
            cell, connections = instances[name]
            out_net = None
            if is_buffer(cell) and pin == "A":
                clock_cells.add(name)
                out_net = connections.get("Y")
            elif cell.startswith("ICG") and pin == "CLK":
                out_net = connections.get("GCLK")
            if out_net and out_net not in seen:
                seen.add(out_net)
                front.append(out_net)

    hold_classes = {}
    with open(hold_list) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"{hold_list}:{number}: cannot read line")
            hold_classes[fields[0].replace("\\", "")] = fields[1]

    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    seen = set()
    header = None
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                header = fields
                if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                    sys.exit(f"{table}: unexpected header {header}")
                continue
            if len(fields) != 6:
                sys.exit(f"{table}:{number}: cannot read line")
            name, cell = fields[0], fields[1]
            seen.add(name)
            internal, switching, leakage = (float(value) for value in fields[2:5])
            if name not in instances and re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
                kind = "physical"
            elif name not in instances:
                sys.exit(f"{table}:{number}: {name} is not in {netlist}")
            elif instances[name][0] != cell:
                sys.exit(f"{table}:{number}: {name} is {cell} here and {instances[name][0]} in the netlist")
            elif cell.startswith("fakeram") or cell == "cfr_lane":
                kind = "macro"
            elif re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
                kind = "physical"
            elif re.match(r"^(DFF|SDF|DHL|DLL)", cell):
                kind = "flop"
            elif cell.startswith("ICG"):
                kind = "clock gate"
            elif name in clock_cells:
                kind = "clock tree"
            elif hold_buffer(name):
                if name not in hold_classes:
                    sys.exit(f"{hold_list}: no class for hold buffer {name}")
                kind = "hold buffer, " + hold_classes.pop(name)
            elif is_buffer(cell) and not synthesized(name):
                kind = "repeater"
            else:
                kind = "logic"
            row = rows[(kind, unit_of(name))]
            row[0] += 1
            row[1] += internal * 1e3
            row[2] += switching * 1e3
            row[3] += leakage * 1e3

    if hold_classes:
        sys.exit(f"{hold_list}: {len(hold_classes)} hold buffers are not in {table}, such as {next(iter(hold_classes))}")
    missing = sorted(set(instances) - seen)
    if missing:
        sys.exit(f"{table}: {len(missing)} instances of {netlist} have no power, such as {missing[0]}")

    with open(out, "w") as handle:
        handle.write("class\tunit\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for (kind, unit), (count, internal, switching, leakage) in sorted(rows.items()):
            handle.write(f"{kind}\t{unit}\t{count}\t{internal:.4f}\t{switching:.4f}\t{leakage:.4f}\t"
                         f"{internal + switching + leakage:.4f}\n")

    def summary(key_of, title, keep=lambda key: True):
        totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for key, values in rows.items():
            if not keep(key):
                continue
            target = totals[key_of(key)]
            for index in range(4):
                target[index] += values[index]
        print(f"{title:<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
        for name, (count, internal, switching, leakage) in sorted(totals.items(), key=lambda item: -sum(item[1][1:])):
            print(f"{name:<28} {count:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>8.3f} "
                  f"{internal + switching + leakage:>9.3f}")
        print()

    summary(lambda key: key[0], "class")
    summary(lambda key: key[1], "unit, macros left out", lambda key: key[0] != "macro")
    non_macro = sum(sum(values[1:]) for (kind, _), values in rows.items() if kind != "macro")
    print(f"non-macro total {non_macro:.3f} mW")


if __name__ == "__main__":
    main()
