#!/usr/bin/env python3
"""Fillers of an ECO'd top against its released start.

    eco_fillers.py START_DEF FINAL_DEF LEF...

Every released filler that is gone from its place must lie under a cell that
the ECO added or moved, and no released cell other than a filler may be gone.
Exits 1 on a filler removed elsewhere, 2 on a file it cannot read.
"""
import re
import sys

FILLER = re.compile(r"^FILLER")


def unread(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        unread(f"{path}: no units or components")
    scale = float(units.group(1))
    components = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if words[0] != "-" or not place:
            unread(f"{path}: unread component entry: {' '.join(words[:6])}")
        components[words[1]] = (words[2], int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
    if len(components) != int(section.group(1)):
        unread(f"{path}: {len(components)} components read of {section.group(1)}")
    return components


def box(component, sizes):
    master, x, y, orient = component
    if master not in sizes:
        unread(f"no size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    if len(sys.argv) < 4:
        unread(__doc__)
    sizes = read_sizes(sys.argv[3:])
    start = read_components(sys.argv[1])
    final = read_components(sys.argv[2])

    removed_cells = [name for name, cell in start.items() if not FILLER.match(cell[0]) and name not in final]
    eco_cells = [name for name, cell in final.items()
                 if not FILLER.match(cell[0]) and (name not in start or start[name][1:] != cell[1:])]
    removed_fillers = [name for name, cell in start.items()
                       if FILLER.match(cell[0]) and (name not in final or final[name] != cell)]
    added_fillers = [name for name, cell in final.items()
                     if FILLER.match(cell[0]) and (name not in start or start[name] != cell)]

    # Cells by row, for the overlap search
    rows = {}
    for name in eco_cells:
        x0, y0, x1, y1 = box(final[name], sizes)
        rows.setdefault(round(y0, 3), []).append((x0, x1, y1))
    stray = []
    for name in removed_fillers:
        x0, y0, x1, y1 = box(start[name], sizes)
        under = any(cx0 < x1 and cx1 > x0 for cx0, cx1, _ in rows.get(round(y0, 3), []))
        if not under:
            stray.append(name)

    print(f"cells added or moved by the ECO   {len(eco_cells)}")
    print(f"released fillers removed          {len(removed_fillers)}")
    print(f"fillers added in the gaps         {len(added_fillers)}")
    print(f"released cells removed            {len(removed_cells)}")
    print(f"removed fillers under no ECO cell {len(stray)}")
    for name in stray[:10]:
        print(f"  {name} at {start[name][1]:.3f} {start[name][2]:.3f}")
    for name in removed_cells[:10]:
        print(f"  released cell {name} removed")
    if stray or removed_cells:
        print("FAIL fillers outside the ECO's sites or released cells removed")
        sys.exit(1)
    print("PASS every removed filler lies under an ECO cell")


if __name__ == "__main__":
    main()
