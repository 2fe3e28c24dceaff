#!/usr/bin/env python3
# --------------------------------------------------------------------------
# hold_nets.py   Scratch DEF for routing ECO 2's nets alone
# --------------------------------------------------------------------------

# The router rips up and moves neighbouring wires to make room, clock
# trunks included, and takes no fixed or dont_touch flag on a signal net.
# Every net whose pins ECO 2 leaves alone is therefore written as a
# special net with its wires as special wiring, which the router only
# avoids. Only the changed nets stay regular nets, without wires.

import argparse
import re
import sys

WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")


class Unreadable(Exception):
    pass


def special_wiring(name, lines):
    """A regular net's routing as special wiring statements and rectangles."""
    text = " ".join(lines)
    statements = re.split(r"\s(?=\+ ROUTED |\+ FIXED |\+ COVER |NEW )", " " + text)
    wires, rects = [], []
    for statement in statements:
        statement = statement.strip()
        match = re.match(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(.*)$", statement)
        if not match:
            if statement.startswith("+") or not statement:
                continue
            raise Unreadable(f"net {name}: cannot read '{statement[:80]}'")
        layer, rest = match.groups()
        if layer not in WIDTH:
            raise Unreadable(f"net {name}: layer {layer}")
        tokens = re.findall(r"\([^)]*\)|\S+", rest)
        points, via, last = [], None, None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token[1:-1].split()
                if len(values) == 4 and index > 0 and tokens[index - 1] == "RECT":
                    dx1, dy1, dx2, dy2 = map(int, values)
                    rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                elif len(values) in (2, 3):
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y)
                    points.append(last)
                else:
                    raise Unreadable(f"net {name}: point {token}")
            elif token in ("RECT", "TAPER"):
                pass
            elif token in ("VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
                raise Unreadable(f"net {name}: {token} is not handled")
            else:
                via = token
            index += 1
        if not points:
            raise Unreadable(f"net {name}: statement without a point")
        width = WIDTH[layer]
        body = " ".join(f"( {x} {y} )" for x, y in points)
        if via:
            wires.append(f"{layer} {width} {body} {via}")
        elif len(points) > 1:
            wires.append(f"{layer} {width} {body}")
    return wires, rects


def main():
    parser = argparse.ArgumentParser(description="scratch DEF with the unchanged nets held as special nets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changed", required=True, help="changed_nets.txt of the mapping")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = set()
    for line in open(args.changed):
        if line.strip() and not line.startswith("#"):
            changed.add(line.split("\t")[0])

    regular, held, special_lines = [], [], []
    header, footer = [], []
    section, entry = "head", None
    for line in open(args.def_file):
        words = line.split()
        if section == "head":
            if words[:1] == ["SPECIALNETS"]:
                section = "special"
                continue
            header.append(line)
        elif section == "special":
            if words[:2] == ["END", "SPECIALNETS"]:
                section = "between"
                continue
            special_lines.append(line)
        elif section == "between":
            if words[:1] == ["NETS"]:
                section = "nets"
                continue
            header.append(line)
        elif section == "nets":
            if words[:2] == ["END", "NETS"]:
                section = "tail"
                continue
            if words[:1] == ["-"]:
                entry = [line]
            else:
                entry.append(line)
            if line.rstrip().endswith(";"):
                name = entry[0].split()[1].replace("\\", "")
                (regular if name in changed else held).append(entry)
                entry = None
        else:
            footer.append(line)
    if section != "tail":
        raise Unreadable("no END NETS")

    with open(args.out, "w") as out:
        out.writelines(header)
        converted = []
        for entry in held:
            head = entry[0].rstrip()
            lines = [line.strip() for line in entry]
            text = " ".join(lines)
            # connections and attributes up to the first routing statement
            cut = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
            connections = text[:cut.start()] if cut else text.rstrip(" ;")
            connections = re.sub(r"\+ NONDEFAULTRULE \S+", "", connections)
            wires, rects = special_wiring(head.split()[1], [text[cut.start():].rstrip(" ;")]) if cut else ([], [])
            parts = [connections.rstrip()]
            if wires:
                parts.append("  + ROUTED " + wires[0])
                parts += [f"    NEW {wire}" for wire in wires[1:]]
            for layer, x1, y1, x2, y2 in rects:
                parts.append(f"  + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
            converted.append("\n".join(parts) + " ;\n")
        count = sum(1 for line in special_lines if line.lstrip().startswith("- ")) + len(converted)
        out.write(f"SPECIALNETS {count} ;\n")
        out.writelines(special_lines)
        out.writelines(converted)
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(regular)} ;\n")
        for entry in regular:
            text = " ".join(line.strip() for line in entry)
            cut = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
            text = text[:cut.start()].rstrip() + " ;" if cut else text
            out.write("    " + text + "\n")
        out.write("END NETS\n")
        out.writelines(footer)
    print(f"hold_nets: {len(held)} nets held as special nets, {len(regular)} changed nets to route")
    missing = changed - {e[0].split()[1].replace('\\', '') for e in regular}
    if missing:
        raise Unreadable(f"changed nets not in the DEF: {sorted(missing)[:5]}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"HOLD NETS FAIL: {error}")
        sys.exit(1)
