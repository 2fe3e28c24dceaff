#!/usr/bin/env python3
# --------------------------------------------------------------------------
# units.py   Cell counts and areas of gaida_dnc by unit
# --------------------------------------------------------------------------

import argparse
import collections
import json
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
THRESHOLDS = {"L": "lvt", "R": "rvt", "SL": "slvt"}


def read_lef(paths):
    """Master name -> (width, height, is_block)."""
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, size, block = words[1], (0.0, 0.0), False
            elif name and words[0] == "CLASS":
                block = words[1] == "BLOCK"
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                masters[name] = (*size, block)
                name = None
    return masters


def netlist_instances(path):
    """(instance, master) pairs of a flat structural Verilog netlist."""
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for line in open(path):
        found = pattern.match(line)
        if found and found.group(1) not in skip:
            yield found.group(2).lstrip("\\"), found.group(1)


def def_instances(path):
    """(instance, master, x, y) of the COMPONENTS of a DEF, in microns."""
    units = 1000.0
    inside = False
    text = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            text += line
            if ";" in line:
                words = text.split()
                text = ""
                x = y = None
                for key in ("PLACED", "FIXED", "COVER"):
                    if key in words:
                        at = words.index(key)
                        x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
                yield words[1].replace("\\", ""), words[2], x, y


def unit_of(name):
    """The top-level instance that holds a cell; top-level glue is 'top'."""
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return "top" if head == name else head


def threshold_of(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return THRESHOLDS[found.group(1)] if found else None


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def count(instances, masters):
    table = collections.OrderedDict()
    for name, master in instances:
        if master.startswith(PHYSICAL):
            continue
        if master not in masters:
            sys.exit(f"units.py: no LEF size for {master} ({name})")
        width, height, block = masters[master]
        row = table.setdefault(unit_of(name), collections.Counter())
        if block:
            row["macros"] += 1
            row["macro_area"] += width * height
            continue
        row["cells"] += 1
        row["area"] += width * height
        row["flops"] += is_flop(master)
        row["icgs"] += master.startswith("ICG")
        vt = threshold_of(master)
        if vt:
            row[vt] += 1
    return table


def order(unit):
    found = re.match(r"(\w+)\[(\d+)\]$", unit)
    return (found.group(1), int(found.group(2))) if found else (unit, -1)


COLUMNS = ("cells", "area", "flops", "icgs", "lvt", "rvt", "slvt", "macros", "macro_area")


def write(table, tsv, text):
    total = collections.Counter()
    for row in table.values():
        total.update(row)
    with open(tsv, "w") as out:
        out.write("unit\t" + "\t".join(COLUMNS) + "\n")
        for unit in sorted(table, key=order) + ["total"]:
            row = total if unit == "total" else table[unit]
            out.write(unit + "\t" + "\t".join(f"{row[c]:.3f}" if "area" in c else str(row[c]) for c in COLUMNS) + "\n")
    with open(text, "w") as out:
        out.write(f"{'unit':<14}{'cells':>9}{'area um2':>11}{'flops':>8}{'ICGs':>6}"
                  f"{'LVT':>8}{'RVT':>8}{'SLVT':>7}{'macros':>8}\n")
        for unit in sorted(table, key=order) + ["total"]:
            row = total if unit == "total" else table[unit]
            out.write(f"{unit:<14}{row['cells']:>9}{row['area']:>11.1f}{row['flops']:>8}{row['icgs']:>6}"
                      f"{row['lvt']:>8}{row['rvt']:>8}{row['slvt']:>7}{row['macros']:>8}\n")
        cells = max(total["cells"], 1)
        out.write(f"\nthreshold share   LVT {100 * total['lvt'] / cells:.1f}%   RVT {100 * total['rvt'] / cells:.1f}%"
                  f"   SLVT {100 * total['slvt'] / cells:.1f}%\n")
        out.write(f"standard cell area {total['area']:.1f} um2, macro area {total['macro_area']:.1f} um2\n")
    return total


def region_density(plan, placed, masters):
    """Cell area over free area for each region of the plan."""
    halo = plan["halo"]
    rows = []
    for region in plan["regions"]:
        x0, y0, x1, y1 = region["box"]
        free = (x1 - x0) * (y1 - y0)
        for macro in plan["macros"]:
            m0, n0, m1, n1 = macro["box"]
            dx = min(x1, m1 + halo) - max(x0, m0 - halo)
            dy = min(y1, n1 + halo) - max(y0, n0 - halo)
            if dx > 0 and dy > 0:
                free -= dx * dy
        area = 0.0
        for name, master, x, y in placed:
            width, height, block = masters[master]
            if block or master.startswith(("FILLER", "DECAP")):
                continue
            if x is None:
                inside = unit_of(name) in region["units"]
            else:
                cx, cy = x + width / 2, y + height / 2
                inside = x0 <= cx < x1 and y0 <= cy < y1
            if inside:
                area += width * height
        rows.append((region["name"], area, free))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--plan", help="plan.json, for region densities")
    parser.add_argument("--max-slvt", type=float, help="largest share of SLVT cells")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--text", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    if args.netlist:
        placed = [(name, master, None, None) for name, master in netlist_instances(args.netlist)]
    else:
        placed = list(def_instances(args.def_file))
    if not placed:
        sys.exit("units.py: no instances found")
    total = write(count([(n, m) for n, m, _, _ in placed], masters), args.tsv, args.text)
    share = total["slvt"] / max(total["cells"], 1)
    print(f"units.py: {total['cells']} cells, {total['area']:.1f} um2, {total['macros']} macros, "
          f"SLVT {100 * share:.1f}%")

    if args.plan:
        plan = json.load(open(args.plan))
        x0, y0, x1, y1 = plan["core"]
        taps = sum(masters[m][0] * masters[m][1] for _, m, _, _ in placed if m.startswith("TAPCELL"))
        core = (x1 - x0) * (y1 - y0)
        with open(args.text, "a") as out:
            out.write(f"utilization {100 * (total['area'] + total['macro_area'] + taps) / core:.1f}% "
                      f"(cells, taps and macros over the core of {core:.0f} um2)\n\n")
            out.write(f"{'region':<10}{'cells um2':>11}{'free um2':>11}{'density':>9}\n")
            for name, area, free in region_density(plan, placed, masters):
                out.write(f"{name:<10}{area:>11.1f}{free:>11.1f}{100 * area / free:>8.1f}%\n")

    if args.max_slvt is not None and share > args.max_slvt:
        sys.exit(f"units.py: SLVT share {100 * share:.1f}% over {100 * args.max_slvt:.0f}%")


if __name__ == "__main__":
    main()
