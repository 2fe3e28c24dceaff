#!/usr/bin/env python3
# --------------------------------------------------------------------------
# ir_map.py   Static drop map of both supply nets as a PNG
# --------------------------------------------------------------------------

import argparse
import csv
import json
import struct
import zlib

import numpy as np

# 5 x 7 glyphs for the labels, one row of five bits a line
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11001 11010 00010 00100 01000 01011 10011",
    " ": "00000 00000 00000 00000 00000 00000 00000", "-": "00000 00000 00000 11111 00000 00000 00000",
    "V": "10001 10001 10001 10001 10001 01010 00100", "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110", "m": "00000 00000 11010 10101 10101 10101 10101",
    "a": "00000 00000 01110 00001 01111 10001 01111", "x": "00000 00000 10001 01010 00100 01010 10001",
}


def colour(fraction):
    """Dark blue through green and yellow to red."""
    stops = np.array([[20, 30, 120], [30, 140, 200], [60, 190, 90], [240, 220, 40], [220, 40, 30]], float)
    position = np.clip(fraction, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def text(image, x, y, words, scale=2, ink=(255, 255, 255)):
    for index, char in enumerate(words):
        rows = GLYPHS[char].split()
        for r, bits in enumerate(rows):
            for c, bit in enumerate(bits):
                if bit == "1":
                    top, left = y + r * scale, x + (index * 6 + c) * scale
                    image[top:top + scale, left:left + scale] = ink


def write_png(path, image, comment):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_drop(path, supply, ground):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            points.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]), drop))
    return points


def panel(points, plan, scale):
    width, height = plan["die"][2], plan["die"][3]
    columns, rows = int(width) + 1, int(height) + 1
    drop = np.full((rows, columns), np.nan)
    for _, x, y, value in points:
        column, row = int(x), rows - 1 - int(y)
        if not (drop[row, column] >= value):
            drop[row, column] = value

    # A macro draws its current at one node in its centre, so the whole
    # macro is shown in the colour of that node.
    for macro in plan["macros"]:
        x0, y0, x1, y1 = macro["box"]
        inside = [value for _, x, y, value in points if x0 < x < x1 and y0 < y < y1]
        if inside:
            drop[rows - 1 - int(y1):rows - 1 - int(y0), int(x0):int(x1)] = max(inside)
    step = int(scale)
    return np.kron(drop, np.ones((step, step)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True, help="VDD.voltage.csv of the drop analysis")
    parser.add_argument("--vss", required=True, help="VSS.voltage.csv of the drop analysis")
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--scale", type=int, default=3, help="pixels per um")
    parser.add_argument("--run", required=True, help="name of the run that made the analysis")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    nets = [("VDD", read_drop(args.vdd, args.supply, False)), ("VSS", read_drop(args.vss, args.supply, True))]
    panels = [(name, panel(points, plan, args.scale)) for name, points in nets]
    worst = max(np.nanmax(p) for _, p in panels)
    full = max(worst, 0.03 * args.supply)

    # Two panels side by side, a scale bar below
    rows, columns = panels[0][1].shape
    gap, header, footer = 20, 30, 70
    image = np.full((header + rows + footer, 2 * columns + 3 * gap, 3), 40, np.uint8)
    for index, (name, drop) in enumerate(panels):
        left = gap + index * (columns + gap)
        tile = colour(np.nan_to_num(drop, nan=0.0) / full)
        tile[np.isnan(drop)] = (70, 70, 70)
        image[header:header + rows, left:left + columns] = tile
        peak = np.nanmax(drop)
        label = f"{name} max {1000 * peak:.1f} mV {100 * peak / args.supply:.2f}%"
        text(image, left, 8, label)

    bar_top = header + rows + 15
    bar_left, bar_width = gap, 2 * columns + gap
    ramp = colour(np.linspace(0, 1, bar_width))
    image[bar_top:bar_top + 15, bar_left:bar_left + bar_width] = ramp[None, :, :]
    for mv in range(0, int(1000 * full) + 1, 5):
        x = bar_left + int(mv / (1000 * full) * (bar_width - 1))
        image[bar_top + 15:bar_top + 20, x] = (255, 255, 255)
        text(image, min(x, bar_left + bar_width - 30), bar_top + 24, f"{mv}")
    text(image, bar_left + bar_width // 2 - 20, bar_top + 42, "mV")
    write_png(args.out, image, f"Generated by flow/ir_map.py from the static drop analysis of run {args.run}")
    print(f"ir_map.py: worst {1000 * worst:.1f} mV, {args.out}")


if __name__ == "__main__":
    main()
