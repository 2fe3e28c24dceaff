#!/usr/bin/env python3
# --------------------------------------------------------------------------
# scan_chains.py   Release 2.0: scan chain order by clock family
# --------------------------------------------------------------------------

import argparse
import math
import sys

COLUMN = 5.0

# Leaf order after the tree: leaves looked ahead, and the later arrival in
# ps at FF that a step between leaves may have
LOOKAHEAD = 6
STEP_SKEW = 2.0


def read_flops(path):
    flops, ports = [], {}
    lines = open(path).read().split("\n")
    for line in lines[1:]:
        if not line:
            continue
        kind, name, x, y, domain, crossing, following = line.split("\t")
        if kind == "port":
            ports[name] = (float(x), float(y))
        else:
            flops.append({"name": name, "x": float(x), "y": float(y), "domain": domain,
                          "crossing": crossing == "1", "next": following})
    return flops, ports


def serpentine(flops, eastward):
    """Columns of COLUMN um, walked up and down in turn."""
    def key(flop):
        column = math.floor(flop["x"] / COLUMN)
        rank = column if eastward else -column
        return (rank, flop["y"] if column % 2 == 0 else -flop["y"])
    return sorted(flops, key=key)


def band_chain(flops):
    middle = sorted(f["y"] for f in flops)[len(flops) // 2]
    lower = [f for f in flops if f["y"] < middle]
    upper = [f for f in flops if f["y"] >= middle]
    return serpentine(lower, True) + serpentine(upper, False)


def nearest_chain(flops, start):
    left = list(flops)
    order = []
    x, y = start
    while left:
        best = min(range(len(left)), key=lambda i: abs(left[i]["x"] - x) + abs(left[i]["y"] - y))
        flop = left.pop(best)
        order.append(flop)
        x, y = flop["x"], flop["y"]
    return order


def keep_stages(chain):
    """Puts each crossing flop's follower right after it, and no crossing flop last."""
    # A chain that ends on a synchronizer's first stage breaks the crossing
    # rules, and one that splits its stages lengthens the chain's wire.
    where = {f["name"]: i for i, f in enumerate(chain)}
    for flop in [f for f in chain if f["crossing"] and f["next"] in where]:
        follower = next(f for f in chain if f["name"] == flop["next"])
        chain.remove(follower)
        chain.insert(chain.index(flop) + 1, follower)
    plain = [i for i, f in enumerate(chain) if not f["crossing"]]
    if plain and chain[-1]["crossing"]:
        chain.append(chain.pop(plain[-1]))
    return chain


def read_order(path):
    chains = {}
    for line in open(path).read().split("\n")[1:]:
        if line:
            chain, position, name = line.split("\t")
            chains.setdefault(int(chain), []).append(name)
    return [chains[index] for index in sorted(chains)]


def read_leaves(path):
    leaves, families = {}, {}
    for line in open(path).read().split("\n")[1:]:
        if line:
            name, leaf, x, y, arrival, family = line.split("\t")
            leaves[name] = (leaf, float(x), float(y), float(arrival))
            families[leaf] = family
    return leaves, families


def ahead(keys, arrival):
    """First-met order, where of the next few the first clocked no later goes ahead."""
    waiting = list(keys)
    order = []
    while waiting:
        pick = waiting[0]
        if order:
            for key in waiting[:LOOKAHEAD]:
                if arrival[key] <= arrival[order[-1]] + STEP_SKEW:
                    pick = key
                    break
        waiting.remove(pick)
        order.append(pick)
    return order


def by_leaf(chain, leaves, families):
    """Keeps each chain's flops, and puts the flops of one clock leaf together."""
    # A step between leaves pays the derates on the clock branches that the
    # two leaves do not share. Leaves of one family (the clock gates on one
    # tree leaf, with that leaf's own flops) share all but the last stage,
    # so a family's leaves follow each other. Families and the leaves in
    # each come in the order in which the chain first reached them, with
    # the arrival rule of release 1.0, and each leaf is walked by nearest
    # neighbour.
    groups = {}
    for flop in chain:
        leaf, flop["x"], flop["y"], arrival = leaves[flop["name"]]
        groups.setdefault(leaf, []).append(flop)
    arrival = {leaf: leaves[flops[0]["name"]][3] for leaf, flops in groups.items()}
    clans = {}
    for leaf in groups:
        clans.setdefault(families[leaf], []).append(leaf)
    clan_arrival = {clan: min(arrival[leaf] for leaf in members) for clan, members in clans.items()}
    order = []
    for clan in ahead(clans, clan_arrival):
        for leaf in ahead(clans[clan], arrival):
            group = groups[leaf]
            start = (order[-1]["x"], order[-1]["y"]) if order else (group[0]["x"], group[0]["y"])
            order.extend(nearest_chain(group, start))
    return order


def length(chain, start, end):
    points = [start] + [(f["x"], f["y"]) for f in chain] + [end]
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--order", help="chains to regroup by clock leaf")
    parser.add_argument("--leaves", help="flop, clock leaf net, x, y and the leaf's arrival after the tree")
    args = parser.parse_args()

    flops, ports = read_flops(args.flops)
    domains = sorted({f["domain"] for f in flops})
    if domains != ["clk", "hclk"]:
        sys.exit(f"scan_chains.py: flops in domains {domains}, expected clk and hclk")
    core_chains = args.chains - 1
    core = sorted((f for f in flops if f["domain"] == "clk"), key=lambda f: (f["y"], f["x"]))
    fabric = [f for f in flops if f["domain"] == "hclk"]

    # clk flops go to the chains in horizontal bands of equal count, chain 0
    # lowest as its ports are. Each chain runs east along the lower half of
    # its band and back west along the upper half, so both ends lie near
    # the west edge. The hclk chain is ordered by nearest neighbour.
    chains = []
    start = 0
    for index in range(core_chains):
        size = len(core) // core_chains + (1 if index < len(core) % core_chains else 0)
        chains.append(keep_stages(band_chain(core[start:start + size])))
        start += size
    chains.append(keep_stages(nearest_chain(fabric, ports[f"scan_in[{core_chains}]"])))

    # After the tree the chains keep their flops and are regrouped by leaf.
    if args.order:
        named = {f["name"]: f for f in flops}
        leaves, families = read_leaves(args.leaves)
        chains = [keep_stages(by_leaf([named[name] for name in chain], leaves, families))
                  for chain in read_order(args.order)]

    if any(chain[-1]["crossing"] for chain in chains):
        sys.exit("scan_chains.py: a chain still ends on a crossing flop")

    with open(args.out, "w") as out:
        out.write("chain\tposition\tflop\n")
        for index, chain in enumerate(chains):
            for position, flop in enumerate(chain):
                out.write(f"{index}\t{position}\t{flop['name']}\n")

    with open(args.report, "w") as out:
        out.write(f"{'chain':<7}{'domain':<8}{'flops':>7}{'wire um':>10}\n")
        for index, chain in enumerate(chains):
            wire = length(chain, ports[f"scan_in[{index}]"], ports[f"scan_out[{index}]"])
            out.write(f"{index:<7}{chain[0]['domain']:<8}{len(chain):>7}{wire:>10.0f}\n")
        sizes = [len(c) for c in chains[:core_chains]]
        out.write(f"\nclk chains {min(sizes)} to {max(sizes)} flops, hclk chain {len(chains[-1])}\n")
        if args.order:
            changes = sum(1 for chain in chains for a, b in zip(chain, chain[1:])
                          if leaves[a["name"]][0] != leaves[b["name"]][0])
            late = sum(1 for chain in chains for a, b in zip(chain, chain[1:])
                       if leaves[b["name"]][3] > leaves[a["name"]][3] + STEP_SKEW)
            strangers = sum(1 for chain in chains for a, b in zip(chain, chain[1:])
                            if families[leaves[a["name"]][0]] != families[leaves[b["name"]][0]])
            out.write(f"neighbours on different clock leaves: {changes}, clocked later by over "
                      f"{STEP_SKEW:.0f} ps: {late}, of different families: {strangers}\n")
    print(f"scan_chains.py: {len(flops)} flops in {len(chains)} chains")


if __name__ == "__main__":
    main()
