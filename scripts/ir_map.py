#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py  Static drop map of the top as a PNG
# ----------------------------------------------------------------------------
"""Draw the static drop of signoff's ir/NET.voltage.csv files over the die.

usage: ir_map.py DEF BUMPS PNG VOLTAGES... [--lef LEF ...] [--limit MV] [--volts V]

Each voltage file is drawn as one panel, side by side. A 1 um bin takes the
largest drop of the cell pins in it (white none, dark red the limit or more),
bins without pins are grey. A hardened block is one pin in the file, drawn
as a square at its place. Blocks and macros of the LEF files are outlined
from the DEF, and the net's bumps of the TOML file are drawn in blue. The
worst drop of each panel is printed.
"""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 2
GAP = 12


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def read_lef_sizes(paths):
    """Width, height and whether it is a hardened block, by macro name."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), "CLASS BLOCK" in body)
    return sizes


def read_def(path, sizes):
    """Die size in um and the boxes of instances whose master is in sizes."""
    units, die, boxes = 1000.0, None, []
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                fields = line.split()
                if len(fields) < 3 or fields[2] not in sizes:
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not place:
                    continue
                width, height, block = sizes[fields[2]]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(place.group(1)) / units, int(place.group(2)) / units
                boxes.append((fields[1], block, x, y, x + width, y + height))
    if die is None:
        sys.exit(f"ir_map: no DIEAREA in {path}")
    return die, boxes


def read_bumps(path, net):
    text = open(path).read()
    block = re.search(r"sources\.%s\s*=\s*\[(.*?)\n\]" % net, text, re.S)
    if not block:
        return []
    return [(float(x), float(y)) for x, y in re.findall(r'\["\w+",\s*([-\d.]+),\s*([-\d.]+)\]', block.group(1))]


def read_voltages(path):
    """Net name, supply in volts, and the pins: (instance, x, y, volts)."""
    pins = []
    with open(path) as file:
        next(file)
        for line in file:
            fields = line.rstrip("\n").split(",")
            pins.append((fields[0], float(fields[3]), float(fields[4]), float(fields[5])))
    net = re.search(r"(\w+)\.voltage\.csv$", path).group(1)
    highest = max(pin[3] for pin in pins)
    supply = 0.0 if highest < 0.1 else round(highest * 20) / 20
    return net, supply, pins


def colour(fraction):
    ramp = np.array([(255, 255, 255), (255, 230, 120), (245, 140, 40), (200, 30, 20), (90, 0, 0)], float)
    position = np.clip(fraction, 0.0, 1.0) * (len(ramp) - 1)
    low = np.minimum(position.astype(int), len(ramp) - 2)
    part = (position - low)[..., None]
    return (ramp[low] * (1 - part) + ramp[low + 1] * part).astype(np.uint8)


def panel(die, boxes, bumps, pins, supply, limit, blocks):
    columns, rows = int(die[0]) + 1, int(die[1]) + 1
    drop = np.full((rows, columns), -1.0)
    marks = []
    for name, x, y, volts in pins:
        value = abs(supply - volts) * 1000
        if name in blocks:
            marks.append((x, y, value))
            continue
        column, row = min(columns - 1, int(x)), min(rows - 1, int(y))
        drop[row, column] = max(drop[row, column], value)
    image = colour(drop / limit)
    image[drop < 0] = (215, 215, 215)
    image = np.repeat(np.repeat(image, SCALE, axis=0), SCALE, axis=1)[::-1].copy()
    height = image.shape[0]

    def at(x, y):
        return int(x * SCALE), height - 1 - int(y * SCALE)

    def rectangle(x0, y0, x1, y1, rgb, fill=False):
        left, top = at(x0, y1)
        right, bottom = at(x1, y0)
        left, right = max(0, left), min(image.shape[1] - 1, right)
        top, bottom = max(0, top), min(height - 1, bottom)
        if fill:
            image[top:bottom + 1, left:right + 1] = rgb
        else:
            image[top:bottom + 1, [left, right]] = rgb
            image[[top, bottom], left:right + 1] = rgb

    for _, block, x0, y0, x1, y1 in boxes:
        rectangle(x0, y0, x1, y1, (0, 0, 0) if block else (90, 90, 90))
    for x, y in bumps:
        rectangle(x - 1.0, y - 1.0, x + 1.0, y + 1.0, (30, 70, 220), fill=True)
    for x, y, value in marks:
        rectangle(x - 3.0, y - 3.0, x + 3.0, y + 3.0, colour(np.array(value / limit)), fill=True)
        rectangle(x - 3.0, y - 3.0, x + 3.0, y + 3.0, (0, 0, 0))

    # worst pin, ringed
    _, x, y, volts = max(pins, key=lambda pin: abs(supply - pin[3]))
    rectangle(x - 6.0, y - 6.0, x + 6.0, y + 6.0, (0, 0, 0))
    rectangle(x - 7.0, y - 7.0, x + 7.0, y + 7.0, (0, 0, 0))
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("bumps")
    parser.add_argument("png")
    parser.add_argument("voltages", nargs="+")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=float, default=0.0)
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    die, boxes = read_def(args.def_file, read_lef_sizes(args.lef))
    blocks = {name.replace("\\", "") for name, block, *_ in boxes if block}
    nets = [read_voltages(path) for path in args.voltages]
    worst = [max(abs(supply - pin[3]) * 1000 for pin in pins) for _, supply, pins in nets]
    limit = args.limit or max(worst)

    panels = [panel(die, boxes, read_bumps(args.bumps, net), pins, supply, limit, blocks)
              for net, supply, pins in nets]
    height = panels[0].shape[0]
    bar = colour(np.linspace(0, 1, height))[::-1]
    bar = np.repeat(bar[:, None, :], 12, axis=1)
    spacer = np.full((height, GAP, 3), 255, np.uint8)
    parts = []
    for image in panels:
        parts += [image, spacer]
    write_png(args.png, np.concatenate(parts + [bar], axis=1))

    for (net, supply, pins), value in zip(nets, worst):
        name, x, y, volts = max(pins, key=lambda pin: abs(supply - pin[3]))
        print(f"{net}: {value:.2f} mV ({value / args.volts / 10:.2f}%) at {name} ({x:.1f}, {y:.1f}); "
              f"colour scale 0 to {limit:.1f} mV")


if __name__ == "__main__":
    main()
