#!/usr/bin/env python3
# --------------------------------------------------------------------------
# bank_drawing.py   Bank placement drawing with request and return slack
# --------------------------------------------------------------------------

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

from layout_db import read_def, read_lef_sizes

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEFs")
parser.add_argument("--slacks", required=True)
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1400)
args = parser.parse_args()

LABELS = [
    (re.compile(r"^g_bank\[(\d+)\]\.u_bank\.g_way\[(\d+)\]\."), "B{0} W{1}", "way"),
    (re.compile(r"^u_issue\.u_store(\d)\."), "ucode {0}", "store"),
    (re.compile(r"^u_dispatch\.u_jump\."), "jump", "store"),
    (re.compile(r"^u_lbuf\.g_ram\[(\d+)\]\."), "LB{0}", "buffer"),
]

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

layout = read_def(args.layout)
SIZES = read_lef_sizes(args.lef)
with open(args.slacks) as text:
    slacks = {int(row["bank"]): row for row in csv.DictReader(text, delimiter="\t")}

macros = []
hub = []
for name, master, place in layout.components:
    if place is None:
        continue
    if master in SIZES:
        for pattern, label, kind in LABELS:
            match = pattern.match(name)
            if match:
                macros.append((label.format(*match.groups()), kind, master, place))
                break
        else:
            sys.exit(f"bank_drawing: macro {name} ({master}) has no label")
    elif name.startswith("u_xbar."):
        hub.append(place)
if len(macros) != 27:
    sys.exit(f"bank_drawing: {len(macros)} macros found, 27 expected")
if not hub:
    sys.exit("bank_drawing: no crossbar cells placed")

# Macros are R0 or MY, so the placed box has the R0 size either way.
drawing = db.Layout()
drawing.dbu = 0.001
top = drawing.create_cell("bank_placement")
numbers = {kind: number for number, kind in enumerate(
    ["outline", "way", "store", "buffer", "hub", "label", "slack", "title"], start=1)}
layers = {kind: drawing.layer(number, 0) for kind, number in numbers.items()}

x0, y0, x1, y1 = layout.die
top.shapes(layers["outline"]).insert(db.DBox(x0, y0, x1, y1))


def text(layer, string, x, y, size, halign=db.HAlign.HAlignCenter):
    label = db.DText(string, db.DTrans(x, y))
    label.size = size
    label.halign = halign
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers[layer]).insert(label)


centres = {}
buffers = []
for label, kind, master, (x, y) in macros:
    width, height = SIZES[master]
    top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    text("label", label.replace(" ", "\n"), x + width / 2, y + height / 2, 3.2 if width > 10 else 2.4)
    if kind == "buffer":
        buffers.append((x, y + height))
    if kind == "way":
        bank = int(label.split()[0][1:])
        centres.setdefault(bank, []).append((x + width / 2, y + height / 2, width))

# The crossbar's region is drawn around the middle 90% of its cells, so
# that a few repair buffers far out do not stretch it.
xs = sorted(x for x, y in hub)
ys = sorted(y for x, y in hub)
cut = len(xs) // 20
hx0, hx1, hy0, hy1 = xs[cut], xs[-cut - 1], ys[cut], ys[-cut - 1]
top.shapes(layers["hub"]).insert(db.DBox(hx0, hy0, hx1, hy1))
text("label", "crossbar", (hx0 + hx1) / 2, (hy0 + hy1) / 2, 3.5)
text("label", "line buffers", sum(x for x, y in buffers) / len(buffers) + 4, max(y for x, y in buffers) + 3, 3.2)

# Each bank's worst request and return slack in the channel between its ways
for bank, points in sorted(centres.items()):
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    row = slacks.get(bank)
    if row is None:
        sys.exit(f"bank_drawing: no slack for bank {bank}")
    label = f"bank {bank}\nreq {float(row['request_ps']):+.0f}\nret {float(row['return_ps']):+.0f}"
    text("slack", label + ("\nfarthest" if row.get("farthest") == "1" else ""), x, y, 3.2)

text("title", args.title, (x0 + x1) / 2, y1 + 10, 4.5)
text("title", "worst request and return slack of each bank (ps, SS, extracted)", (x0 + x1) / 2, y1 + 3, 3.0)

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "3")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "3")
index = view.show_layout(drawing, False)
view.clear_layers()

STYLES = {
    "outline": ("#000000", None, 2),
    "way": ("#1f5fa8", "#9cc3ea", 1),
    "store": ("#7a3d99", "#d2b4e3", 1),
    "buffer": ("#2e7d32", "#b5dfb7", 1),
    "hub": ("#b26a00", "#ffd591", 1),
    "label": ("#000000", None, 1),
    "slack": ("#b00020", None, 1),
    "title": ("#000000", None, 1),
}
for kind, (frame, fill, width) in STYLES.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{numbers[kind]}/0@{index + 1}"
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int((fill or frame)[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = width
    node.name = kind
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_box(db.DBox(x0 - 6, y0 - 6, x1 + 6, y1 + 16))
height = int(args.width * (y1 - y0 + 22) / (x1 - x0 + 12))
view.save_image(args.out, args.width, height)
print(f"bank_drawing: {len(macros)} macros, {len(centres)} banks, picture {args.out}")
