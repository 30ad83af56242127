#!/usr/bin/env python3
"""Copies of the top's abstract with one fault each, for the read-back check."""

import argparse
import re
import sys


def move_pin(text, pin, dy):
    block = re.search(rf"(  PIN {re.escape(pin)}\n.*?  END {re.escape(pin)}\n)", text, re.S)
    if not block:
        sys.exit(f"no pin {pin}")

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        return f"{match.group(1)}RECT  {x0:.3f} {y0 + dy:.3f} {x1:.3f} {y1 + dy:.3f} ;"

    moved = re.sub(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shift, block.group(1))
    return text.replace(block.group(1), moved)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    text = open(arguments.lef).read()
    side = float(re.search(r"SIZE\s+(\S+)\s+BY", text).group(1))
    q = side / 2

    # egress pin pushed 10 um up into the DMA's quadrant
    with open(f"{arguments.folder}/pin_in_notch.lef", "w") as out:
        out.write(move_pin(text, "m_axis_tvalid", 10.0))

    # obstruction on M4 over the notch's southwest corner
    rect = f"     RECT  {q - 5:.3f} {q - 5:.3f} {q + 5:.3f} {q + 5:.3f} ;\n"
    start = text.find("\n  OBS\n")
    layer = re.compile(r"\n\s*LAYER M4 ;\n").search(text, start)
    if start < 0 or not layer:
        sys.exit("no M4 obstruction")
    damaged = text[:layer.end()] + rect + text[layer.end():]
    with open(f"{arguments.folder}/obstruction_in_notch.lef", "w") as out:
        out.write(damaged)

    # TAP clock moved from the south edge onto the notch's north-facing edge
    tck = re.search(r"  PIN tck\n.*?RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.S)
    dy = q - float(tck.group(4))
    moved = move_pin(text, "tck", dy)
    moved = re.sub(r"(  PIN tck\n.*?RECT\s+)(\S+)(\s+\S+\s+)(\S+)",
                   lambda m: f"{m.group(1)}{float(m.group(2)) + q:.3f}{m.group(3)}{float(m.group(4)) + q:.3f}",
                   moved, count=1, flags=re.S)
    with open(f"{arguments.folder}/tap_pin_on_notch.lef", "w") as out:
        out.write(moved)


if __name__ == "__main__":
    main()
