#!/usr/bin/env python3
# --------------------------------------------------------------------------
# splice.py   ECO 2's routed nets put back into the edited DEF
# --------------------------------------------------------------------------

import argparse
import sys


def net_entries(path):
    """Name -> lines of each entry of the NETS section."""
    entries, section, entry = {}, False, None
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
            entry = [line]
        else:
            entry.append(line)
        if line.rstrip().endswith(";"):
            entries[words[1] if words[:1] == ["-"] else entry[0].split()[1]] = entry
    return entries


def main():
    parser = argparse.ArgumentParser(description="routed ECO nets spliced into the edited DEF")
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routed = net_entries(args.routed)
    edited_names = set()
    spliced = 0
    with open(args.out, "w") as out:
        section, entry = False, None
        for line in open(args.edited):
            words = line.split()
            if words[:1] == ["NETS"]:
                section = True
            elif words[:2] == ["END", "NETS"]:
                section = False
            elif section:
                if words[:1] == ["-"]:
                    entry = [line]
                else:
                    entry.append(line)
                if line.rstrip().endswith(";"):
                    name = entry[0].split()[1]
                    edited_names.add(name)
                    if name in routed:
                        # the pins must be those of the edit
                        old_pins = " ".join(entry[0].split("+")[0].split())
                        new_pins = " ".join(routed[name][0].split("+")[0].split())
                        if old_pins != new_pins:
                            print(f"SPLICE FAIL: {name} has other pins after routing")
                            return 1
                        out.writelines(routed[name])
                        spliced += 1
                    else:
                        out.writelines(entry)
                continue
            out.write(line)
    missing = sorted(set(routed) - edited_names)
    if missing:
        print(f"SPLICE FAIL: routed nets not in the edited DEF: {missing[:5]}")
        return 1
    print(f"splice: {spliced} routed nets put into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
