#!/usr/bin/env python3
"""Compare the strip revision's top pins with the base's.

Reads two pin order files (pin, edge, layer, centre along the edge in um), as
scripts/pin_order.tcl and the hand-off write them. Every pin keeps its name,
edge, layer and centre along its edge. For an east pin the centre is its
height, so it keeps its height while the edge moves. Exits 1 on a
difference, 2 on a file that cannot be read.
"""

import argparse
import sys

TOLERANCE = 0.001
EDGES = ("north", "south", "west", "east")


def read_pins(path):
    pins = {}
    die = ""
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0].startswith("#"):
                    if words[:2] == ["#", "die"]:
                        x0, y0, x1, y1 = (float(value) for value in words[2:6])
                        die = f"{x1 - x0:.3f} x {y1 - y0:.3f} um"
                    continue
                pins[words[0]] = (words[1], words[2], float(words[3]))
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read {path}: {error}")
        sys.exit(2)
    if not pins:
        print(f"FAIL {path} lists no pins")
        sys.exit(2)
    return die, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="pin order of the base's routed top")
    parser.add_argument("strip", help="pin order of the strip revision's top")
    args = parser.parse_args()
    base_die, base = read_pins(args.base)
    strip_die, strip = read_pins(args.strip)
    if base_die or strip_die:
        print(f"dies: base {base_die or 'not given'}, strip {strip_die or 'not given'}")

    results = []
    missing = sorted(set(base) - set(strip))
    extra = sorted(set(strip) - set(base))
    results.append((not missing and not extra,
                    f"names: {len(base)} in the base, {len(strip)} in the strip"
                    + (f", missing {', '.join(missing[:5])}" if missing else "")
                    + (f", new {', '.join(extra[:5])}" if extra else "")))

    for edge in EDGES:
        names = [name for name in base if base[name][0] == edge]
        moved = []
        for name in names:
            if name not in strip:
                continue
            _, layer, centre = base[name]
            now_edge, now_layer, now_centre = strip[name]
            if (now_edge, now_layer) != (edge, layer) or abs(now_centre - centre) > TOLERANCE:
                moved.append(f"{name} {now_edge} {now_layer} {now_centre:.3f}, base {edge} {layer} {centre:.3f}")
        kept = "edge, layer and height" if edge == "east" else "edge, layer and position"
        results.append((bool(names) and not moved, f"{edge}: {len(names)} pins, {len(moved)} off their base {kept}"
                        + (f" ({'; '.join(moved[:5])})" if moved else "")))

    others = sorted(name for name in base if base[name][0] not in EDGES)
    results.append((not others, f"base pins off every edge: {len(others)}" + (f" ({', '.join(others[:5])})" if others else "")))

    for edge in EDGES:
        base_order = sorted((name for name in base if base[name][0] == edge), key=lambda name: base[name][2])
        strip_order = sorted((name for name in strip if strip[name][0] == edge), key=lambda name: strip[name][2])
        results.append((base_order == strip_order, f"{edge} order: {'as in the base' if base_order == strip_order else 'differs'}"))

    failed = 0
    for ok, text in results:
        print(("PASS " if ok else "FAIL ") + text)
        failed += not ok
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
