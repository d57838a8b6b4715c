#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# Drop maps and the drop by layer at the worst place
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

LAYERS = ["M9", "M8", "M7", "M6", "M5", "M2", "M1"]


def read_map(path):
    bins = {}
    with open(path) as stream:
        rows = csv.reader(stream)
        next(rows)
        for row in rows:
            x0, y0, x1, y1 = (float(value) for value in row[:4])
            if row[4] in ("", "nan"):
                continue
            bins[(x0, y0, x1, y1)] = float(row[4])
    return bins


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 190, 230), (40, 200, 60), (250, 220, 0), (220, 20, 20)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(fraction), len(stops) - 2)
    part = fraction - index
    low, high = stops[index], stops[index + 1]
    return tuple(int(a + (b - a) * part) for a, b in zip(low, high))


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--maps", required=True, help="folder that ir_map.tcl wrote")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--png", required=True, help="picture path, NET in it is replaced by the rail")
    parser.add_argument("--scale-mv", type=float, default=25.0, help="drop at the red end")
    arguments = parser.parse_args()
    folder = Path(arguments.maps)

    missing = [name for name in ["die.txt", "partitions.txt"] + [f"{net}_{layer}.csv" for net in ("VDD", "VSS") for layer in LAYERS]
               if not (folder / name).exists()]
    if missing:
        print(f"FAIL ir_map: missing {', '.join(missing)} in {folder}")
        return 1

    die_x, die_y, dbu = (int(value) for value in (folder / "die.txt").read_text().split())
    outlines = []
    for line in (folder / "partitions.txt").read_text().split("\n"):
        if line.strip():
            name, *box = line.split()
            outlines.append((name, [int(value) / dbu for value in box]))

    for net in ("VDD", "VSS"):
        maps = {layer: read_map(folder / f"{net}_{layer}.csv") for layer in LAYERS}
        if not all(maps.values()):
            print(f"FAIL ir_map: an empty map of {net}")
            return 1

        # ---------------------------------------------------------------- worst place
        # The partitions draw their current at their M6 pins and the top's
        # cells at M1, so the lowest drawn layer of a bin is its load.
        places = set().union(*(set(bins) for bins in maps.values()))
        load = {}
        for place in places:
            values = [maps[layer][place] for layer in ("M1", "M6") if place in maps[layer]]
            if values:
                load[place] = max(values)
        worst = max(load, key=load.get)
        print(f"{net}: worst {load[worst]:.2f} mV ({100 * load[worst] / 1000 / arguments.volts:.2f}% of "
              f"{arguments.volts} V) in the bin {worst[0]:.0f}-{worst[2]:.0f} x {worst[1]:.0f}-{worst[3]:.0f} um")
        print(f"  {'Level':<28} {'Drop mV':>8} {'Share':>7}")
        above = 0.0
        steps = [("M9 from the bumps", "M9"), ("V8 and M8", "M8"), ("V7 and M7", "M7"), ("V6 and the partition's M6", "M6")]
        for label, layer in steps:
            value = maps[layer].get(worst)
            if value is None:
                continue
            print(f"  {label:<28} {value - above:8.2f} {100 * (value - above) / load[worst]:6.1f}%")
            above = value
        for layer in ("M9", "M8", "M7", "M6", "M1"):
            bins = maps[layer]
            place = max(bins, key=bins.get)
            print(f"  worst on {layer}: {bins[place]:.2f} mV at {place[0]:.0f}-{place[2]:.0f} x {place[1]:.0f}-{place[3]:.0f} um")

        # ---------------------------------------------------------------- picture
        # Two pixels a micron, north up, a colour bar from 0 to the scale
        # below the die; partition outlines in black.
        scale = 2
        width = int(die_x / dbu * scale) + 1
        bar = 12
        height = int(die_y / dbu * scale) + 1 + bar + 4
        pixels = bytearray([255] * (width * height * 3))

        def put(x, y, rgb):
            if 0 <= x < width and 0 <= y < height:
                offset = (y * width + x) * 3
                pixels[offset:offset + 3] = bytes(rgb)

        map_height = int(die_y / dbu * scale) + 1
        for (x0, y0, x1, y1), value in load.items():
            rgb = colour(value / arguments.scale_mv)
            for x in range(int(x0 * scale), min(int(x1 * scale), width)):
                for y in range(int(y0 * scale), min(int(y1 * scale), map_height)):
                    put(x, map_height - 1 - y, rgb)
        for name, (x0, y0, x1, y1) in outlines:
            for x in range(int(x0 * scale), int(x1 * scale) + 1):
                put(x, map_height - 1 - int(y0 * scale), (0, 0, 0))
                put(x, map_height - 1 - int(y1 * scale), (0, 0, 0))
            for y in range(int(y0 * scale), int(y1 * scale) + 1):
                put(int(x0 * scale), map_height - 1 - y, (0, 0, 0))
                put(int(x1 * scale), map_height - 1 - y, (0, 0, 0))
        for x in range(width):
            rgb = colour(x / (width - 1))
            for y in range(map_height + 4, height):
                put(x, y, rgb)
        path = arguments.png.replace("NET", net)
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        write_png(path, width, height, pixels)
        print(f"  map {path}: 0 to {arguments.scale_mv:.0f} mV, blue to red")
    return 0


if __name__ == "__main__":
    sys.exit(main())
