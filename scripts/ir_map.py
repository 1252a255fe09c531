#!/usr/bin/env python3
"""Drop by layer at the worst terminal, and a drop map of the top, from scripts/ir_trace.tcl."""

import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy as np

LAYERS = ("M9", "M8", "M7", "M6")
BIN_UM = 2.0
SCALE = 3

# Glyphs five rows high, rows top to bottom
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001010010010", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "0000011010101011010110101", "V": "101101101101010", "D": "110101101101110",
    "S": "111100111001111", "%": "101001010100101",
}


def read_map(path):
    with open(path) as handle:
        rows = list(csv.reader(handle))[1:]
    return [(float(x0), float(y0), float(value)) for x0, y0, _x1, _y1, value in rows]


def read_outline(path):
    die, macros, sources = None, [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "die":
                die = (float(fields[1]), float(fields[2]))
            elif fields[0] == "macro":
                macros.append((fields[1], *map(float, fields[2:6])))
            elif fields[0] == "source":
                sources.append((fields[1], float(fields[2]), float(fields[3])))
    return die, macros, sources


def read_worst(path, net):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"{net} worst ([0-9.]+) mV \(([0-9.]+)%\) at (\S+) \(([0-9.]+), ([0-9.]+)\)", line)
            if match:
                return float(match.group(1)), match.group(3), float(match.group(4)), float(match.group(5))
    raise SystemExit(f"no worst terminal for {net} in {path}")


def breakdown(folder, net, macros):
    drop, name, x, y = read_worst(os.path.join(folder, "trace.txt"), net)
    box = next((m[1:] for m in macros if m[0] == name), (x - 10, y - 10, x + 10, y + 10))
    lines = [f"{net}: {drop:.2f} mV at {name} ({x:.3f}, {y:.3f})"]
    previous = 0.0
    for layer in LAYERS[:-1]:
        cells = [v for x0, y0, v in read_map(os.path.join(folder, f"{net}.{layer}.csv"))
                 if box[0] <= x0 <= box[2] and box[1] <= y0 <= box[3]]
        worst = max(cells) if cells else float("nan")
        lines.append(f"  {layer:<10} {worst:7.2f} mV  +{worst - previous:6.2f}")
        previous = worst
    lines.append(f"  {'M6 pins':<10} {drop:7.2f} mV  +{drop - previous:6.2f}  (lane terminal)")
    return "\n".join(lines), drop


def colour(values):
    # Dark blue through green and yellow to red
    stops = np.array([[0.0, 20, 30, 110], [0.35, 30, 150, 160], [0.6, 120, 200, 60],
                      [0.8, 250, 210, 40], [1.0, 210, 30, 30]])
    out = np.zeros(values.shape + (3,), dtype=np.uint8)
    for channel in range(3):
        out[..., channel] = np.interp(values, stops[:, 0], stops[:, channel + 1])
    return out


def text(image, x, y, string, ink=(255, 255, 255), size=2):
    for char in string:
        glyph = FONT.get(char, FONT[" "])
        columns = len(glyph) // 5
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, col = divmod(index, columns)
                image[y + row * size:y + (row + 1) * size, x + col * size:x + (col + 1) * size] = ink
        x += (columns + 1) * size


def panel(folder, net, die, macros, sources, top_mv):
    width, height = int(np.ceil(die[0] / BIN_UM)), int(np.ceil(die[1] / BIN_UM))
    grid = np.full((height, width), np.nan)
    for layer in LAYERS:
        for x0, y0, value in read_map(os.path.join(folder, f"{net}.{layer}.csv")):
            i, j = int(y0 / BIN_UM), int(x0 / BIN_UM)
            if 0 <= i < height and 0 <= j < width:
                grid[i, j] = value if np.isnan(grid[i, j]) else max(grid[i, j], value)
    # Bins between straps take their neighbours' mean
    while np.isnan(grid).any():
        padded = np.pad(grid, 1, constant_values=np.nan)
        stack = np.stack([padded[1 + di:1 + di + height, 1 + dj:1 + dj + width]
                          for di in (-1, 0, 1) for dj in (-1, 0, 1)])
        count = np.sum(~np.isnan(stack), axis=0)
        mean = np.nansum(stack, axis=0) / np.maximum(count, 1)
        grid = np.where(np.isnan(grid) & (count > 0), mean, grid)
    image = colour(np.clip(grid / top_mv, 0, 1))[::-1]
    image = np.repeat(np.repeat(image, SCALE, axis=0), SCALE, axis=1)
    pixel = SCALE / BIN_UM
    rows = image.shape[0]
    for _name, x0, y0, x1, y1 in macros:
        c0, c1 = int(x0 * pixel), min(int(x1 * pixel), image.shape[1] - 1)
        r0, r1 = rows - 1 - int(y1 * pixel), rows - 1 - int(y0 * pixel)
        image[r0, c0:c1] = image[r1, c0:c1] = 255
        image[r0:r1, c0] = image[r0:r1, c1] = 255
    for source_net, x, y in sources:
        if source_net == net:
            c, r = int(x * pixel), rows - 1 - int(y * pixel)
            image[max(r - 3, 0):r + 4, max(c - 3, 0):c + 4] = 0
    label = np.zeros((16, image.shape[1], 3), dtype=np.uint8)
    text(label, 4, 3, net)
    return np.concatenate([label, image])


def colour_bar(width, top_mv):
    bar = np.zeros((34, width, 3), dtype=np.uint8)
    span = np.linspace(0, 1, width - 120)
    bar[4:16, 60:width - 60] = colour(span)[None, :, :]
    text(bar, 4, 20, "0 mV")
    text(bar, width - 110, 20, f"{top_mv:.0f} mV")
    return bar


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="IR_OUT of scripts/ir_trace.tcl")
    parser.add_argument("--png", help="drop map to write")
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale (default: the worst drop)")
    args = parser.parse_args()

    die, macros, sources = read_outline(os.path.join(args.folder, "outline.txt"))
    nets = [net for net in ("VDD", "VSS") if os.path.exists(os.path.join(args.folder, f"{net}.M9.csv"))]
    if not nets:
        print(f"FAIL no drop maps in {args.folder}")
        return 2
    worst = 0.0
    for net in nets:
        report, drop = breakdown(args.folder, net, macros)
        worst = max(worst, drop)
        print(report)
    if args.png:
        top_mv = args.scale_mv or worst
        panels = [panel(args.folder, net, die, macros, sources, top_mv) for net in nets]
        image = np.concatenate(panels + [colour_bar(panels[0].shape[1], top_mv)])
        write_png(args.png, image)
        print(f"{args.png}: {image.shape[1]} x {image.shape[0]} px, {os.path.getsize(args.png) // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
