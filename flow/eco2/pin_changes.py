#!/usr/bin/env python3
# --------------------------------------------------------------------------
# pin_changes.py   Nets whose pins differ between two DEFs
# --------------------------------------------------------------------------

import argparse
import re
import sys


def net_pins(path):
    """Net -> sorted (instance, pin) pairs, from the NETS section only."""
    nets, section, name, text = {}, False, None, []
    for line in open(path):
        words = line.split()
        if words[:1] == ["NETS"]:
            section = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if not section:
            continue
        if words[:1] == ["-"]:
            name, text = words[1].replace("\\", ""), []
        text.append(line)
        if line.rstrip().endswith(";"):
            head = " ".join(text).split("+", 1)[0]
            nets[name] = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    if not section:
        raise SystemExit(f"PIN CHANGES FAIL: no NETS section in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description="nets whose pins differ between two DEFs")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--goal", help="a sign-off configuration whose nets_rerouted bound must equal the count")
    args = parser.parse_args()

    start, final = net_pins(args.start), net_pins(args.final)
    groups = {"new": [], "removed": [], "spare ties": [], "lost a freed output": [], "other": []}
    for net in sorted(set(start) | set(final)):
        if start.get(net) == final.get(net):
            continue
        if net not in start:
            groups["new"].append(net)
        elif net not in final:
            groups["removed"].append(net)
        elif re.match(r"spare_.*_lo$", net):
            groups["spare ties"].append(net)
        elif len(final[net]) < len(start[net]) and not set(final[net]) - set(start[net]):
            groups["lost a freed output"].append(net)
        else:
            groups["other"].append(net)
    total = sum(len(nets) for nets in groups.values())
    with open(args.report, "w") as out:
        out.write(f"Nets whose pins differ, written by flow/eco2/pin_changes.py\n")
        out.write(f"start {args.start}\nfinal {args.final}\n\n")
        for group, nets in groups.items():
            out.write(f"{group:<22} {len(nets):5d}\n")
        out.write(f"{'total':<22} {total:5d}\n\n")
        for group, nets in groups.items():
            for net in nets:
                out.write(f"{group}\t{net}\n")
    print(f"pin changes: {total} nets ({', '.join(f'{g} {len(n)}' for g, n in groups.items())})")
    if args.goal:
        text = open(args.goal).read()
        bound = re.search(r'figure\s*=\s*"nets_rerouted"\s*\nmax\s*=\s*(\d+)', text)
        if not bound:
            print(f"PIN CHANGES FAIL: no nets_rerouted bound in {args.goal}")
            return 1
        if int(bound.group(1)) != total:
            print(f"PIN CHANGES FAIL: {args.goal} bounds nets_rerouted at {bound.group(1)}, the DEFs differ in {total}")
            return 1
        print(f"PIN CHANGES PASS: {total} nets, the bound of {args.goal}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
