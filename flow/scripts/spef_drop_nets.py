#!/usr/bin/env python3
"""Copy a SPEF file without the named nets' sections.

Usage: spef_drop_nets.py IN.spef OUT.spef NETS.txt

NETS.txt holds one net name a line, as the database names it. Names are
compared with their backslashes taken out, on both sides, so that an
escaped hierarchy divider or bus bracket in either form matches. The
ECO step reads the copy, so that a net whose pins it changed keeps its
placement estimate instead of an extraction of pins that it no longer has.
Prints how many sections were left out and how many names had none; exits
1 on a file that ends inside a section.
"""
import sys


def plain(name):
    return name.strip().replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, listing = sys.argv[1:]
    with open(listing) as handle:
        wanted = {plain(line) for line in handle if line.strip()}
    name_map = {}
    in_map = False
    skipping = False
    inside = False
    found = set()
    sections = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*END"):
                inside = False
            if skipping:
                if not inside:
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    index, _, name = line.partition(" ")
                    name_map[index] = plain(name)
                elif line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                if inside:
                    sys.exit(f"spef_drop_nets: {source} opens a net section inside another")
                inside = True
                sections += 1
                token = line.split()[1]
                name = name_map.get(token, plain(token))
                if name in wanted:
                    found.add(name)
                    skipping = True
                    continue
            out.write(line)
    if inside:
        sys.exit(f"spef_drop_nets: {source} ends inside a net section")
    print(f"spef_drop_nets: {len(found)} of {sections} net sections left out, "
          f"{len(wanted) - len(found)} of {len(wanted)} names without a section")


if __name__ == "__main__":
    main()
