#!/usr/bin/env python3
# --------------------------------------------------------------------------
# drc_windows.py   Windows covered by several sampled DRC runs
# --------------------------------------------------------------------------
# Run with the layout viewer's Python, which has the pya module:
#   python3 scripts/drc_windows.py --run NAME=FOLDER ... --out FILE

import argparse
import json
import math
import os
import re
import sys

import pya

# The die outline layer, which every window file holds whole
OUTLINE = (235, 0)


def fail(message):
    sys.exit(f"drc_windows: {message}")


def window_of(path):
    """Column and row of the window that one cut file was drawn around, and the die."""
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if (info.layer, info.datatype) == OUTLINE:
            die = box
        else:
            boxes.append(box)
    if die is None or not boxes:
        fail(f"{path}: no outline or no shapes")
    columns = math.ceil(die.width() / 10.0)
    rows = math.ceil(die.height() / 10.0)
    pitch_x, pitch_y = die.width() / columns, die.height() / rows

    # Shapes near the window are written whole, so a layer reaches a little
    # past it and a long wire far past it, and a window over a macro also
    # holds its nearest tap cell. The window is the grid cell that the most
    # layers cover.
    def cover(column, row):
        cell = pya.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                        die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)
        return sum((cell & box).area() / cell.area() for box in boxes if cell.overlaps(box))

    scores = sorted(((cover(c, r), (c, r)) for c in range(columns) for r in range(rows)), reverse=True)
    if scores[0][0] - scores[1][0] < 1.0:
        fail(f"{path}: windows {scores[0][1]} and {scores[1][1]} are covered alike "
             f"({scores[0][0]:.2f}, {scores[1][0]:.2f} layers)")
    column, row = scores[0][1]
    return (column, row), (columns, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs="+", required=True, help="NAME=FOLDER of a run's drc folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    union = set()
    grid = None
    rows = []
    for entry in args.run:
        name, folder = entry.split("=", 1)
        files = sorted(f for f in os.listdir(folder) if re.fullmatch(r"window\d+\.gds", f))
        if not files:
            fail(f"{folder}: no window files")
        report_path = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
        if not os.path.isfile(report_path):
            fail(f"{report_path}: missing")
        report = json.load(open(report_path))
        checks = report.get("checks") or []
        drc = checks.get("drc") if isinstance(checks, dict) else next((c for c in checks if c.get("name") == "drc"), None)
        if drc is None:
            fail(f"{report_path}: no drc check")

        windows = set()
        for file in files:
            window, size = window_of(os.path.join(folder, file))
            if grid is None:
                grid = size
            elif size != grid:
                fail(f"{folder}: a die of {size} windows, {grid} before")
            windows.add(window)
        if len(windows) != len(files):
            fail(f"{folder}: {len(files)} window files, {len(windows)} distinct windows")
        new = len(windows - union)
        union |= windows
        figures = drc.get("figures", {})
        judged = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        if judged is None:
            fail(f"{report_path}: no drc_violations figure")
        rows.append((name, len(windows), new, len(union), drc.get("status"), judged, stock))

    total = grid[0] * grid[1]
    lines.append(f"DRC windows drawn by {len(rows)} sampled runs, die of {grid[0]} x {grid[1]} = {total} windows")
    lines.append("Written by scripts/drc_windows.py from each run's drc folder and report.json")
    lines.append("")
    header = ("run", "windows", "new", "covered", "status", "judged", "stock")
    lines.append(f"{header[0]:<16} {header[1]:>7} {header[2]:>5} {header[3]:>7} {header[4]:>6} {header[5]:>6} {header[6]:>7}")
    for name, count, new, covered, status, judged, stock in rows:
        lines.append(f"{name:<16} {count:>7} {new:>5} {covered:>7} {status:>6} {judged:>6} {stock if stock is not None else '-':>7}")
    lines.append("")
    lines.append(f"{len(union)} distinct windows of {total} ({100.0 * len(union) / total:.1f}%)")
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
