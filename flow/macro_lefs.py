#!/usr/bin/env python3
# --------------------------------------------------------------------------
# macro_lefs.py   SRAM abstracts with supply bars clear of pins
# --------------------------------------------------------------------------

import argparse
import os
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def nm(value):
    return round(float(value) * 1000)


def read(lines, layer):
    """Supply-bar rects (line index, box) and signal-pin boxes on one layer."""
    bars, pins = [], []
    pin = use = current = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use, current = words[1], "SIGNAL", None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin, current = None, None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT" and pin and current == layer:
            box = [nm(v) for v in words[1:5]]
            if use in ("POWER", "GROUND"):
                bars.append((index, box))
            else:
                pins.append(box)
    return bars, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--spacing", type=float, default=0.040, help="least horizontal spacing on the layer")
    parser.add_argument("--out", required=True, help="folder for the altered copies")
    args = parser.parse_args()

    spacing = nm(args.spacing)
    os.makedirs(args.out, exist_ok=True)
    for path in args.lef:
        lines = open(path).read().split("\n")
        bars, pins = read(lines, args.layer)

        # A bar is cut back at either end to keep the spacing from every pin
        # on its track. The pins stand at the macro's edge, so a cut never
        # reaches a stack of the grid, which lands inside the halo.
        trimmed, most = 0, 0
        for index, (x0, y0, x1, y1) in bars:
            left, right = x0, x1
            for px0, py0, px1, py1 in pins:
                if py1 <= y0 or py0 >= y1:
                    continue
                if px1 <= x0:
                    left = max(left, px1 + spacing)
                elif px0 >= x1:
                    right = min(right, px0 - spacing)
                else:
                    sys.exit(f"macro_lefs.py: {path}: a pin overlaps the bar at y {y0 / 1000:.3f}")
            if (left, right) == (x0, x1):
                continue
            if right - left < (x1 - x0) / 2:
                sys.exit(f"macro_lefs.py: {path}: the bar at y {y0 / 1000:.3f} would lose half its length")
            head, _, _, _, _, tail = RECT.match(lines[index]).groups()
            lines[index] = f"{head}{left / 1000:.3f} {y0 / 1000:.3f} {right / 1000:.3f} {y1 / 1000:.3f}{tail}"
            trimmed += 1
            most = max(most, left - x0, x1 - right)

        name = os.path.basename(path)
        open(os.path.join(args.out, name), "w").write("\n".join(lines))
        print(f"macro_lefs.py: {name}: {trimmed} of {len(bars)} supply bars cut back, by at most {most} nm")


if __name__ == "__main__":
    main()
