#!/usr/bin/env python3
# --------------------------------------------------------------------------
# e3_table.py   Insertion delay table from the SS and FF sessions
# --------------------------------------------------------------------------

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--ss", required=True)
parser.add_argument("--ff", required=True)
parser.add_argument("--limit", type=float, required=True)
parser.add_argument("--title", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_rows(path):
    try:
        with open(path) as text:
            return {(row["kind"], row["instance"], row["pin"], row["clock"]): row
                    for row in csv.DictReader(text, delimiter="\t")}
    except OSError as error:
        sys.exit(f"INSERTION FAIL: the table can't be built: {error}")


slow = read_rows(args.ss)
fast = read_rows(args.ff)
if not slow or set(slow) != set(fast):
    sys.exit("INSERTION FAIL: the SS and FF sessions did not report the same clock pins")

macros = sorted(key for key in slow if key[0] == "macro")
flops = sorted((key for key in slow if key[0] == "flops"), key=lambda key: key[3])
lines = [args.title, f"Written by scripts/e3_table.py (make e3) from {args.source}", ""]

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

lines += [
    "Clock insertion delay (ps) from the clock port to each macro clock pin and",
    "to the flops, for the rising edge, with propagated clocks, extracted",
    "parasitics, 5% OCV and the macros' 10% derate. SS and FF are each timed in",
    f"a session of their own. The limit is {args.limit:.0f} ps at SS.",
    "",
]
rule = "=" * 42 + "  " + "=" * 17 + "  " + "=" * 5 + "  " + "  ".join(["=" * 7] * 4)
header = f"{'Sink':42s}  {'Master':17s}  {'Pin':5s}  {'SS min':>7s}  {'SS max':>7s}  {'FF min':>7s}  {'FF max':>7s}"
lines += [rule, header, rule]


def figures(key):
    return [float(slow[key]["min_ps"]), float(slow[key]["max_ps"]),
            float(fast[key]["min_ps"]), float(fast[key]["max_ps"])]


for key in macros:
    row = slow[key]
    values = "  ".join(f"{value:7.1f}" for value in figures(key))
    lines.append(f"{row['instance']:42s}  {row['master']:17s}  {row['pin']:5s}  {values}")
for key in flops:
    row = slow[key]
    values = "  ".join(f"{value:7.1f}" for value in figures(key))
    lines.append(f"{'flops on ' + row['clock'] + ' (' + row['count'] + ')':42s}  {'':17s}  {'CLK':5s}  {values}")
lines.append(rule)

# --------------------------------------------------------------------------
# Extremes and verdict
# --------------------------------------------------------------------------

instances = {slow[key]["instance"] for key in macros}
lines += ["", f"{len(instances)} macros with {len(macros)} clock pins, and "
          + ", ".join(f"{slow[key]['count']} flops on {slow[key]['clock']}" for key in flops) + "."]

misses = []
for clock in sorted({key[3] for key in slow}):
    keys = [key for key in slow if key[3] == clock]
    for corner, rows in (("SS", slow), ("FF", fast)):
        early = min(keys, key=lambda key: float(rows[key]["min_ps"]))
        late = max(keys, key=lambda key: float(rows[key]["max_ps"]))
        lines.append(f"{clock} at {corner}: earliest {float(rows[early]['min_ps']):.1f} ps ({rows[early]['min_at']}), "
                     f"latest {float(rows[late]['max_ps']):.1f} ps ({rows[late]['max_at']})")
        if corner == "SS":
            misses += [f"{rows[key]['max_at']}: {float(rows[key]['max_ps']):.1f} ps at SS" for key in keys
                       if float(rows[key]["max_ps"]) > args.limit]

lines.append("")
for key in flops:
    lines.append(f"Mean flop arrival on {key[3]}, midway between early and late: "
                 f"{float(slow[key]['mean_ps']):.1f} ps at SS, {float(fast[key]['mean_ps']):.1f} ps at FF")

lines.append("")
if misses:
    lines += [f"  {miss}" for miss in misses]
    lines.append(f"INSERTION FAIL: {len(misses)} clock pins over {args.limit:.0f} ps at SS")
else:
    lines.append(f"INSERTION PASS: every figure at SS at or below {args.limit:.0f} ps")

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
sys.exit(1 if misses else 0)
