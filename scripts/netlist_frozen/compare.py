#!/usr/bin/env python3
"""Compare a revision's logic view with its frozen start (both from dump.tcl).

Exits 1 on any difference in logic cells, their input connections, ports or
scan chains, and 2 when a listing cannot be read.
"""

import argparse
import collections
import sys


def read_listing(path):
    listing = {"cell": {}, "in": collections.defaultdict(list), "port": {}, "out": {}, "chain": {}}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                kind = words[0]
                if kind == "cell":
                    listing["cell"][words[1]] = words[2]
                elif kind == "in":
                    listing["in"][(words[1], words[2])].append((words[3], words[4]))
                elif kind == "port":
                    listing["port"][words[1]] = words[2]
                elif kind == "out":
                    listing["out"][words[1]] = (words[2], words[3])
                elif kind == "chain":
                    listing["chain"][int(words[1])] = words[3:]
                else:
                    raise ValueError(f"unknown line kind {kind}")
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read {path}: {error}")
        sys.exit(2)
    for connections in listing["in"].values():
        connections.sort()
    return listing


def connection_text(connections):
    return ", ".join(driver + (" inverted" if parity == "1" else "") for driver, parity in connections) or "nothing"


def sample(items, count=5):
    items = sorted(items)
    text = ", ".join(str(item) for item in items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="listing of the frozen start netlist")
    parser.add_argument("revision", help="listing of the revision's database")
    args = parser.parse_args()
    start = read_listing(args.start)
    revision = read_listing(args.revision)
    results = []

    # Logic cells by name and function
    removed = set(start["cell"]) - set(revision["cell"])
    added = set(revision["cell"]) - set(start["cell"])
    changed = [f"{name} {start['cell'][name]} now {revision['cell'][name]}"
               for name in set(start["cell"]) & set(revision["cell"])
               if start["cell"][name] != revision["cell"][name]]
    results.append((not removed, f"cells removed: {len(removed)}" + (f" ({sample(removed)})" if removed else "")))
    results.append((not added, f"cells added: {len(added)}" + (f" ({sample(added)})" if added else "")))
    results.append((not changed, f"cells of another function: {len(changed)}" + (f" ({sample(changed)})" if changed else "")))

    # Input connections, looked at through repeaters, alike pins as a set
    rewired = [f"{cell}/{pin} from {connection_text(start['in'][(cell, pin)])}"
               f" now {connection_text(revision['in'].get((cell, pin), []))}"
               for (cell, pin) in start["in"]
               if cell in revision["cell"] and start["in"][(cell, pin)] != revision["in"].get((cell, pin))]
    rewired += [f"{cell}/{pin} is new" for (cell, pin) in revision["in"]
                if cell in start["cell"] and (cell, pin) not in start["in"]]
    results.append((not rewired, f"inputs connected otherwise: {len(rewired)} of {len(start['in'])} pin groups"
                    + (f" ({sample(rewired, 3)})" if rewired else "")))

    # Ports and what drives the outputs
    ports = [name for name in set(start["port"]) | set(revision["port"])
             if start["port"].get(name) != revision["port"].get(name)]
    results.append((not ports, f"ports changed: {len(ports)} of {len(start['port'])}"
                    + (f" ({sample(ports)})" if ports else "")))
    outputs = [f"{name} from {start['out'][name][0]} now {revision['out'].get(name, ('none',))[0]}"
               for name in start["out"] if start["out"][name] != revision["out"].get(name)]
    results.append((not outputs, f"outputs driven otherwise: {len(outputs)}" + (f" ({sample(outputs, 3)})" if outputs else "")))

    # Scan chains, element by element from scan_in to scan_out
    if set(start["chain"]) != set(revision["chain"]):
        results.append((False, f"chains: {len(start['chain'])} in the start, {len(revision['chain'])} here"))
    for index in sorted(start["chain"]):
        expected = start["chain"][index]
        found = revision["chain"].get(index, [])
        if expected == found:
            results.append((True, f"chain {index}: {len(expected) - 1} elements in the start's order"))
            continue
        position = next((k for k, (a, b) in enumerate(zip(expected, found)) if a != b), min(len(expected), len(found)))
        at = expected[position] if position < len(expected) else "the end"
        here = found[position] if position < len(found) else "the end"
        results.append((False, f"chain {index}: differs at element {position}, {at} in the start, {here} here"
                               f" ({len(expected) - 1} and {len(found) - 1} elements)"))

    failed = 0
    for ok, text in results:
        print(("PASS " if ok else "FAIL ") + text)
        failed += not ok
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
