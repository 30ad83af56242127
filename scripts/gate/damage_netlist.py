#!/usr/bin/env python3
"""Copy of a layout netlist with scan chain faults, for the bad-input run of the scan shift bench.

Case file lines:
  bypass CHAIN POSITION    the next flip-flop takes its scan input from ahead of POSITION
  swap CHAIN FIRST SECOND  the two flip-flops trade instance names
"""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from scan_table import read_table  # noqa: E402


def instance_span(text, name):
    """Start and end of the instance statement of name."""
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(", text, re.M)
    if match is None:
        sys.exit(f"instance {name} not found in the netlist")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\((.*?)\)\s*[,)]", statement, re.S)
    if match is None:
        sys.exit(f"no pin {pin} in '{statement[:80]}'")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    chains = read_table(arguments.table)
    with open(arguments.netlist) as netlist:
        text = netlist.read()

    with open(arguments.case) as case:
        for number, line in enumerate(case, start=1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if fields[0] == "bypass" and len(fields) == 3:
                chain, position = int(fields[1]), int(fields[2])
                skipped = chains[chain][position]
                following = chains[chain][position + 1]
                start, end = instance_span(text, skipped)
                source = pin_net(text[start:end], "SI").group(1)
                start, end = instance_span(text, following)
                statement = text[start:end]
                target = pin_net(statement, "SI")
                statement = statement[:target.start(1)] + source + statement[target.end(1):]
                text = text[:start] + statement + text[end:]
                print(f"chain {chain}: {following} now shifts from ahead of {skipped}")
            elif fields[0] == "swap" and len(fields) == 4:
                chain, first, second = int(fields[1]), int(fields[2]), int(fields[3])
                first_name = chains[chain][first]
                second_name = chains[chain][second]
                placeholder = "xchg_swap_placeholder"
                for old, new in ((first_name, placeholder), (second_name, first_name), (placeholder, second_name)):
                    start, end = instance_span(text, old)
                    statement = text[start:end].replace(old, new, 1)
                    text = text[:start] + statement + text[end:]
                print(f"chain {chain}: {first_name} and {second_name} trade names")
            else:
                sys.exit(f"{arguments.case}:{number}: cannot parse '{line.rstrip()}'")

    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
