#!/usr/bin/env python3
"""Usage: port_reference_sdc.py SDC EFFECTIVE.sdc

Gives each referenced port budget in SDC (rewritten in place) the reference
register that sign-off picked for its clock, read from sign-off's effective
constraints of one corner. OpenSTA keeps one reference pin for a port and
clock, the last one given, so -min and -max budgets take the same one.
"""
import re
import sys

BUDGET = re.compile(r"(-clock \[get_clocks \{(\S+)\}\] (-max|-min) -add_delay -reference_pin \[get_pins \{)([^}]*)(\}\])")


def choices(path):
    table = {}
    with open(path) as file:
        for match in BUDGET.finditer(file.read()):
            clock, pin = match.group(2), match.group(4)
            if table.setdefault(clock, pin) != pin:
                sys.exit(f"port_reference_sdc: {path} references {table[clock]} and {pin} for clock {clock}")
    if not table:
        sys.exit(f"port_reference_sdc: {path} has no referenced port budget")
    return table


sdc, effective = sys.argv[1:3]
pins = choices(effective)
counts = {"-max": 0, "-min": 0}


def replace(match):
    clock, side = match.group(2), match.group(3)
    if clock not in pins:
        sys.exit(f"port_reference_sdc: sign-off names no reference register for clock {clock}")
    counts[side] += 1
    return match.group(1) + pins[clock] + match.group(5)


with open(sdc) as file:
    text = BUDGET.sub(replace, file.read())
if counts["-max"] == 0 or counts["-min"] == 0:
    sys.exit(f"port_reference_sdc: {sdc} has no referenced port budget to rewrite")
with open(sdc, "w") as file:
    file.write(text)
print(f"port_reference_sdc: {counts['-max']} -max and {counts['-min']} -min budgets rewritten;",
      "; ".join(f"{clock} from {pin}" for clock, pin in sorted(pins.items())))
