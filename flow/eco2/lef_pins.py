#!/usr/bin/env python3
# --------------------------------------------------------------------------
# lef_pins.py   Two LEF abstracts of the block compared pin by pin
# --------------------------------------------------------------------------

import argparse
import sys


def read_pins(path):
    """Pin -> (direction, use, sorted shapes), and the macro's size."""
    pins, size, pin, port, layer = {}, None, None, False, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "PORT":
            port = True
        elif pin and port and words[0] == "LAYER":
            layer = words[1]
        elif pin and port and words[0] in ("RECT", "POLYGON"):
            pins[pin]["shapes"].append((layer, words[0], tuple(words[1:])))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pins[pin]["shapes"].sort()
            pin, port = None, False
        elif pin and words[0] == "END" and len(words) == 1:
            port = False
    if not pins:
        raise SystemExit(f"LEF PINS FAIL: no PIN in {path}")
    return pins, size


def main():
    parser = argparse.ArgumentParser(description="two LEF abstracts compared pin by pin")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    old, old_size = read_pins(args.old)
    new, new_size = read_pins(args.new)
    faults = []
    if old_size != new_size:
        faults.append(f"size {old_size} against {new_size}")
    for pin in sorted(set(old) | set(new)):
        if pin not in new:
            faults.append(f"{pin}: only in {args.old}")
        elif pin not in old:
            faults.append(f"{pin}: only in {args.new}")
        else:
            for field in ("direction", "use", "shapes"):
                if old[pin][field] != new[pin][field]:
                    faults.append(f"{pin}: {field} differs")
    same = sum(1 for pin in old if pin in new and old[pin] == new[pin])
    verdict = "LEF PINS PASS" if not faults else f"LEF PINS FAIL: {len(faults)} differences"
    with open(args.report, "w") as out:
        out.write("LEF pins compared, written by flow/eco2/lef_pins.py\n")
        out.write(f"old {args.old}\nnew {args.new}\n")
        out.write(f"pins {len(old)} and {len(new)}, {same} equal in direction, use and every shape\n")
        out.writelines(line + "\n" for line in faults)
        out.write(verdict + "\n")
    print(f"lef pins: {len(old)} and {len(new)} pins, {same} equal")
    for line in faults[:20]:
        print("  " + line)
    print(verdict)
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
