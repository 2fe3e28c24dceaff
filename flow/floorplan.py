#!/usr/bin/env python3
# --------------------------------------------------------------------------
# floorplan.py   Outline, macro slots and regions of gaida_dnc
# --------------------------------------------------------------------------

import argparse
import json
import math
import sys

from units import read_lef

SITE = 0.054
ROW = 0.270

# Units and the region that holds them
REGIONS = {
    "north":  ["u_mesh_rx", "u_mesh_tx", "u_dispatch", "u_ahb", "u_bridge", "u_cfg", "u_rst"],
    "stripe": ["u_issue", "u_ctx", "u_send", "u_xbar"],
    "south":  ["u_lbuf", "u_mc"],
}
MACROS = {
    "way":  "fakeram_256x64",
    "code": "fakeram_256x128",
    "jump": "fakeram7_256x32",
    "line": "fakeregfile_64x64",
}


def up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value, step):
    return round(value / step) * step


def read_units(path):
    table = {}
    lines = open(path).read().split("\n")
    columns = lines[0].split("\t")
    for line in lines[1:]:
        if line:
            words = line.split("\t")
            table[words[0]] = {c: float(w) for c, w in zip(columns[1:], words[1:])}
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", required=True, help="units.tsv of the synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--banks", type=int, default=16)
    parser.add_argument("--core-width", type=float, required=True)
    parser.add_argument("--core-height", type=float, required=True)
    parser.add_argument("--utilization", type=float, default=0.62, help="utilization at the freeze, for the report")
    parser.add_argument("--density", type=float, default=0.65)
    parser.add_argument("--aspect", type=float, default=1.2)
    parser.add_argument("--channel", type=float, default=20.0, help="least bank channel, macro to macro")
    parser.add_argument("--line-channel", type=float, default=14.0, help="least line-buffer pin channel")
    parser.add_argument("--tap-share", type=float, default=0.01, help="density taken by taps and end caps")
    parser.add_argument("--macro-gap", type=float, default=0.1, help="least gap between macros side by side")
    parser.add_argument("--halo", type=float, default=1.08)
    parser.add_argument("--margin", type=float, default=2.16, help="die edge to core edge")
    parser.add_argument("--strap-pitch", type=float, default=10.8, help="M9 strap pitch of each net")
    parser.add_argument("--strap-offset", type=float, default=2.7, help="first M9 strap centre from the core edge")
    parser.add_argument("--strap-width", type=float, default=1.6)
    parser.add_argument("--scan-growth", type=float, default=0.0729, help="area added per flop by the scan swap")
    parser.add_argument("--out", required=True, help="folder for plan.json, plan.tcl and density.txt")
    args = parser.parse_args()

    units = read_units(args.units)
    masters = read_lef(args.lef)

    def unit_area(name):
        row = units.get(name)
        return 0.0 if row is None else row["area"] + row["flops"] * args.scan_growth

    # Macros that stand side by side keep a gap, as their M4 obstructions
    # would otherwise break the spacing rule between them.
    def slot(kind):
        width, height, _ = masters[MACROS[kind]]
        return up(width + args.macro_gap, SITE), up(height + args.macro_gap, ROW)

    way_w, way_h = slot("way")
    code_w, code_h = slot("code")
    jump_w, jump_h = slot("jump")
    line_w, line_h = slot("line")
    halo = args.halo
    # Taps and end caps take about one point of every region's density.
    rho = args.density - args.tap_share
    # Four tiles stack in each column pair, as high as the two microcode
    # macros. Column pairs go west and east of the stripe in turn.
    rows_per_column = 4
    if args.banks % rows_per_column or args.banks < 8:
        sys.exit("floorplan.py: the bank array needs 8, 12 or 16 banks")
    pairs = args.banks // rows_per_column
    west_pairs = (pairs + 1) // 2

    # ----------------------------------------------------------------------
    # Bank channels and the centre stripe
    # ----------------------------------------------------------------------

    array_h = rows_per_column * way_h
    bank_area = max(unit_area(f"g_bank[{b}]") for b in range(args.banks))
    channel = up(max(args.channel, bank_area / (rho * way_h) + 2 * halo), SITE)
    tile_w = 2 * way_w + channel

    # The stripe's region starts one halo east of the microcode macros.
    code_stack = 2 * code_h
    stripe_area = sum(unit_area(u) for u in REGIONS["stripe"])
    stripe_logic = up(stripe_area / (rho * array_h) + 2 * halo, SITE)
    while stripe_area / ((stripe_logic - 2 * halo) * array_h) > rho:
        stripe_logic += SITE
    stripe_least = code_w + stripe_logic
    if code_stack > array_h + 1e-6:
        sys.exit("floorplan.py: the microcode stack is taller than the bank array")

    # The outline is fixed, so the stripe takes the width that the column
    # pairs leave, and the bands share the height above and below the array.
    core_w = args.core_width
    core_h = args.core_height
    stripe_w = core_w - pairs * tile_w
    if stripe_w < stripe_least - 1e-6:
        sys.exit(f"floorplan.py: the centre stripe needs {stripe_least:.2f} um and the outline leaves {stripe_w:.2f}")

    # ----------------------------------------------------------------------
    # Bands
    # ----------------------------------------------------------------------

    cell_area = sum(unit_area(u) for u in units if u != "total")
    counts = {"way": 2 * args.banks, "code": 2, "jump": 1, "line": 8}
    macro_area = sum(counts[k] * masters[m][0] * masters[m][1] for k, m in MACROS.items())
    north_area = sum(unit_area(u) for u in REGIONS["north"]) + unit_area("top")
    south_area = sum(unit_area(u) for u in REGIONS["south"])
    line_row_w = 4 * (2 * line_w + args.line_channel)
    if line_row_w > core_w:
        sys.exit("floorplan.py: the line-buffer row is wider than the core")

    jump_keep = (jump_w + 2 * halo) * (jump_h + 2 * halo)
    line_keep = 8 * (line_w + 2 * halo) * (line_h + 2 * halo)
    north_least = max(jump_h + 2 * halo, (north_area / rho + jump_keep) / core_w)
    south_least = max(line_h + 2 * halo, (south_area / rho + line_keep) / core_w)
    bands = core_h - array_h
    if bands < north_least + south_least - 1e-6:
        sys.exit(f"floorplan.py: the bands need {north_least + south_least:.2f} um and the outline leaves {bands:.2f}")
    north_h = max(up(bands * north_least / (north_least + south_least), ROW), up(north_least, ROW))
    south_h = snap(bands - north_h, ROW)
    if south_h < south_least - 1e-6:
        sys.exit(f"floorplan.py: the south band needs {south_least:.2f} um and the outline leaves {south_h:.2f}")
    aspect = max(core_w / core_h, core_h / core_w)
    if aspect > args.aspect + 0.005:
        sys.exit(f"floorplan.py: aspect ratio {aspect:.3f} over {args.aspect}")

    margin = args.margin
    x0, y0 = margin, margin
    x1, y1 = x0 + core_w, y0 + core_h
    die = [0.0, 0.0, x1 + margin, y1 + margin]
    core = [x0, y0, x1, y1]
    array_y0 = y0 + south_h
    array_y1 = array_y0 + array_h

    # ----------------------------------------------------------------------
    # Macro slots
    # ----------------------------------------------------------------------

    macros = []
    regions = []

    def pair_x(pair):
        return x0 + pair * tile_w + (stripe_w if pair >= west_pairs else 0.0)

    for bank in range(args.banks):
        pair, row = divmod(bank, rows_per_column)
        left = pair_x(pair)
        bottom = array_y0 + row * way_h
        macros.append({"role": f"bank {bank} way 0", "pattern": f"^g_bank\\[{bank}\\]\\..*way\\[?0(\\]|\\.|$)",
                       "master": MACROS["way"], "x": left, "y": bottom, "orient": "MY"})
        macros.append({"role": f"bank {bank} way 1", "pattern": f"^g_bank\\[{bank}\\]\\..*way\\[?1(\\]|\\.|$)",
                       "master": MACROS["way"], "x": left + way_w + channel, "y": bottom, "orient": "R0"})
        regions.append({"name": f"bank{bank}", "units": [f"g_bank[{bank}]"],
                        "box": [left + way_w + halo, bottom, left + way_w + channel - halo, bottom + way_h]})

    stripe_x = x0 + west_pairs * tile_w
    clock_x = snap(stripe_x + stripe_w / 2, SITE)
    for index in range(2):
        macros.append({"role": f"microcode {index}", "pattern": f"^u_issue\\..*store\\[?{index}(\\]|\\.|$)",
                       "master": MACROS["code"], "x": stripe_x, "y": array_y0 + index * code_h, "orient": "MY"})
    regions.append({"name": "stripe", "units": REGIONS["stripe"],
                    "box": [stripe_x + code_w + halo, array_y0, stripe_x + stripe_w - halo, array_y1]})

    regions.append({"name": "north", "units": REGIONS["north"], "box": [x0, array_y1, x1, y1]})

    # A narrow macro takes its supply from the M9 straps that cross it, so it
    # is placed where it holds two whole neighbouring straps, one of each net.
    step = args.strap_pitch / 2
    first = x0 + args.strap_offset - args.strap_width / 2

    def fed_spans(width, start, apart):
        """x ranges in which a macro of this width holds two whole straps."""
        spans = []
        for k in range(int(core_w / apart) + 2):
            left = start + k * apart
            low = up(left + apart + args.strap_width - width - x0, SITE) + x0
            high = math.floor((left - x0) / SITE + 1e-9) * SITE + x0
            if low <= high:
                spans.append((low, high))
        return spans

    def fed_before(x, width, start=first, apart=step):
        for low, high in reversed(fed_spans(width, start, apart)):
            if low <= x + 1e-9:
                return min(high, math.floor((x - x0) / SITE + 1e-9) * SITE + x0)
        sys.exit("floorplan.py: no strap-fed place for a narrow macro")

    jump_x = fed_before(stripe_x - jump_w, jump_w)
    macros.append({"role": "jump table", "pattern": "^u_dispatch\\..*jump", "master": MACROS["jump"],
                   "x": jump_x, "y": y1 - jump_h, "orient": "R0"})

    # The row is laid from the east edge, each pair's pins facing a shared
    # channel. Line buffers that stand back to back keep two halos apart,
    # because the grid generator joins no bar to a strap that lies in the
    # neighbour's halo. Every line buffer holds two whole VSS straps and so
    # one VDD strap, so that all eight are fed alike.
    lines = []
    for index in reversed(range(8)):
        if index == 7:
            end = x1
        elif index % 2:
            end = lines[0] - 2 * halo
        else:
            end = lines[0] - args.line_channel
        lines.insert(0, fed_before(end - line_w, line_w, first + step, args.strap_pitch))
    if lines[0] < x0 + args.line_channel:
        sys.exit("floorplan.py: the line-buffer row does not fit the south band")
    for index, left in enumerate(lines):
        macros.append({"role": f"line buffer {index}", "pattern": f"^u_lbuf\\..*g_ram\\[{index}\\]",
                       "master": MACROS["line"], "x": left, "y": y0,
                       "orient": "MY" if index % 2 == 0 else "R0"})
    regions.append({"name": "south", "units": REGIONS["south"], "box": [x0, y0, x1, array_y0]})

    for macro in macros:
        width, height, _ = masters[macro["master"]]
        macro["x"], macro["y"] = snap(macro["x"], SITE), snap(macro["y"], ROW)
        macro["box"] = [macro["x"], macro["y"], macro["x"] + width, macro["y"] + height]
    for region in regions:
        region["box"] = [snap(region["box"][0], SITE), snap(region["box"][1], ROW),
                         snap(region["box"][2], SITE), snap(region["box"][3], ROW)]

    # ----------------------------------------------------------------------
    # Region density
    # ----------------------------------------------------------------------

    def free_area(box):
        area = (box[2] - box[0]) * (box[3] - box[1])
        for macro in macros:
            kept = [macro["box"][0] - halo, macro["box"][1] - halo, macro["box"][2] + halo, macro["box"][3] + halo]
            dx = min(box[2], kept[2]) - max(box[0], kept[0])
            dy = min(box[3], kept[3]) - max(box[1], kept[1])
            if dx > 0 and dy > 0:
                area -= dx * dy
        return area

    for region in regions:
        region["cell_area"] = sum(unit_area(u) for u in region["units"]) + (unit_area("top") if region["name"] == "north" else 0.0)
        region["free_area"] = free_area(region["box"])
        region["density"] = region["cell_area"] / region["free_area"]

    core_area = core_w * core_h
    plan = {
        "die": die, "core": core, "site": SITE, "row": ROW, "halo": halo,
        "core_width": core_w, "core_height": core_h, "aspect": aspect,
        "cell_area": cell_area, "macro_area": macro_area, "utilization": (cell_area + macro_area) / core_area,
        "target_utilization": args.utilization, "target_density": args.density,
        "channel": channel, "stripe_width": stripe_w, "north_height": north_h, "south_height": south_h,
        "array": [x0, array_y0, x1, array_y1], "stripe_x": stripe_x,
        "clock_x": clock_x,
        "macros": macros, "regions": regions,
    }
    json.dump(plan, open(f"{args.out}/plan.json", "w"), indent=1)

    with open(f"{args.out}/plan.tcl", "w") as out:
        out.write("# Generated by flow/floorplan.py from the synthesized unit areas. Do not edit.\n\n")
        out.write(f"set die_area  {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        out.write(f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
        out.write(f"set macro_halo {halo:.3f}\n\n")
        out.write("# role, name pattern, x, y, orientation\n")
        out.write("set macro_slots {\n")
        for macro in macros:
            out.write(f"    {{{{{macro['role']}}} {{{macro['pattern']}}} {macro['x']:.3f} {macro['y']:.3f} {macro['orient']}}}\n")
        out.write("}\n\n# region, units, box\n")
        out.write("set regions {\n")
        for region in regions:
            box = " ".join(f"{v:.3f}" for v in region["box"])
            out.write(f"    {{{region['name']} {{{' '.join(region['units'])}}} {{{box}}}}}\n")
        out.write("}\n")

    with open(f"{args.out}/density.txt", "w") as out:
        out.write(f"core {core_w:.2f} x {core_h:.2f} um, aspect {aspect:.3f}, die {die[2]:.2f} x {die[3]:.2f} um\n")
        out.write(f"standard cells {cell_area:.0f} um2 (scan flops counted), macros {macro_area:.0f} um2, "
                  f"utilization {100 * plan['utilization']:.1f}% ({100 * args.utilization:.0f}% at the freeze)\n")
        out.write(f"bank channel {channel:.2f} um, centre stripe {stripe_w:.2f} um, "
                  f"north band {north_h:.2f} um, south band {south_h:.2f} um\n\n")
        out.write(f"{'region':<10}{'cells um2':>11}{'free um2':>11}{'density':>9}\n")
        for region in regions:
            out.write(f"{region['name']:<10}{region['cell_area']:>11.1f}{region['free_area']:>11.1f}"
                      f"{100 * region['density']:>8.1f}%\n")
    worst = max(r["density"] for r in regions)
    print(f"floorplan.py: core {core_w:.1f} x {core_h:.1f} um, utilization {100 * plan['utilization']:.1f}%, "
          f"densest region {100 * worst:.1f}%")
    if worst > rho + 1e-6:
        sys.exit(f"floorplan.py: a region is over {100 * rho:.0f}% density before taps")


if __name__ == "__main__":
    main()
