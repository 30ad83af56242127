#!/usr/bin/env python3
"""Sign-off's parasitics of one level, taken only when the run read the database handed over."""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

CORNERS = ("SS", "TT", "FF")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the level's sign-off folder")
    parser.add_argument("--db", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    report = os.path.join(arguments.run, "report.json")
    if not os.path.exists(report):
        sys.exit(f"FAIL  no sign-off run in {arguments.run}")
    inputs = json.load(open(report)).get("inputs", {})
    recorded = [digest for path, digest in inputs.items() if path.endswith(".odb")]
    if sha256(arguments.db) not in recorded:
        sys.exit(f"FAIL  the sign-off run in {arguments.run} read another database than {arguments.db}: "
                 "run sign-off on it first")

    os.makedirs(arguments.out, exist_ok=True)
    for corner in CORNERS:
        source = os.path.join(arguments.run, "parasitics", f"{corner}.spef")
        if not os.path.exists(source):
            sys.exit(f"FAIL  no {corner} parasitics in {arguments.run}")
        with open(source) as handle:
            header = handle.read(2000)
        design = re.search(r'\*DESIGN\s+"([^"]*)"', header)
        if not design or design.group(1) != arguments.design:
            sys.exit(f"FAIL  {source} holds {design.group(1) if design else 'no design'}, not {arguments.design}")
        shutil.copyfile(source, os.path.join(arguments.out, f"{arguments.design}_{corner}.spef"))
    print(f"PASS  parasitics of {arguments.design} at {', '.join(CORNERS)} from {arguments.run}")


if __name__ == "__main__":
    main()
