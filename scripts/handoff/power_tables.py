#!/usr/bin/env python3
"""Rail currents, IR drop and bump feed points from the sign-off runs."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import time
import tomllib

RUNS = [
    ("xchg_slice", "slice", "workload"),
    ("xchg_slice_bist", "slice", "BIST"),
    ("xchg_top", "top", "workload"),
    ("xchg_top_bist", "top", "BIST"),
]
RAILS = ("VDD", "VSS")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def supply_volts(folder):
    log = os.path.join(folder, "ir", "VDD.log")
    if not os.path.exists(log):
        return None
    match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", open(log).read())
    return float(match.group(1)) if match else None


def read_run(signoff, name, database):
    """One row per run, or the reason that it has none."""
    folder = os.path.join(signoff, name)
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        return {"run": name, "missing": "no sign-off run"}
    report = json.load(open(report_path))
    checks = report.get("checks", {})
    row = {"run": name, "date": time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(report_path)))}
    power = checks.get("power")
    total = next((item for item in (power or {}).get("items", []) if item["name"] == "total"), None)
    if not power or not total:
        row["missing"] = "no power check in the run"
        return row
    match = re.search(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)", total["text"])
    if not match:
        sys.exit(f"FAIL  cannot read the power line of {name}: {total['text']}")
    row["workload"], row["mode"], row["corner"] = match.group(2, 3, 4)
    row["power_mw"] = power["figures"]["power_mw"]["value"]
    row["macro_mw"] = power["figures"]["macro_power_mw"]["value"]
    volts = supply_volts(folder)
    if volts is None:
        row["missing"] = "no supply voltage in the IR log"
        return row
    row["volts"] = volts
    row["current_ma"] = row["power_mw"] / volts
    ir = checks.get("ir")
    if not ir:
        row["missing"] = "no IR check in the run"
        return row
    row["ir_status"] = ir["status"]
    row["ir_notes"] = ir.get("notes", [])
    for rail in RAILS:
        item = next((item for item in ir["items"] if item["name"] == f"drop/{rail}"), None)
        if item is None:
            row["missing"] = f"no {rail} drop in the run"
            return row
        drop = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if not drop:
            sys.exit(f"FAIL  cannot read the {rail} drop of {name}: {item['text']}")
        row[rail] = {"percent": float(drop.group(1)), "limit": float(drop.group(2)), "mv": float(drop.group(3)),
                     "where": f"{drop.group(4)} ({drop.group(5)}, {drop.group(6)})", "status": item["status"]}
    inputs = report.get("inputs", {})
    recorded = next((digest for path, digest in inputs.items() if path.endswith("6_final.odb")), None)
    row["same_database"] = recorded == database
    return row


def bumps(points, pitch):
    """Feed points grouped by the bump pad above them."""
    pads = []
    for layer, x, y in points:
        for pad in pads:
            if abs(pad["x0"] - x) < pitch / 2 and abs(pad["y0"] - y) < pitch / 2:
                pad["points"].append((x, y))
                break
        else:
            pads.append({"x0": x, "y0": y, "points": [(x, y)], "layer": layer})
    for pad in pads:
        xs = [x for x, _ in pad["points"]]
        ys = [y for _, y in pad["points"]]
        pad["x"] = (min(xs) + max(xs)) / 2
        pad["y"] = (min(ys) + max(ys)) / 2
    return pads


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--bumps", required=True, help="TOML with the top's [power] sources")
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--slice-db", required=True)
    parser.add_argument("--limits", required=True, help="folder of the levels' limits files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    limits = {level: tomllib.load(open(os.path.join(arguments.limits, f"xchg_{level}.limits.toml"), "rb"))
              ["limits"]["ir_drop_pct"] for level in ("slice", "top")}
    os.makedirs(arguments.out, exist_ok=True)
    databases = {"top": sha256(arguments.top_db), "slice": sha256(arguments.slice_db)}

    rows = []
    for name, level, workload in RUNS:
        row = read_run(arguments.signoff, name, databases[level])
        row["level"], row["kind"] = level, workload
        rows.append(row)

    # Currents
    current = [["Run", "Level", "Workload", "Mode", "Power (mW)", "Macros (mW)", "Supply (V)",
                "VDD current (mA)", "VSS current (mA)", "Same database"]]
    drops = [["Run", "Level", "Workload", "Rail", "Drop (%)", "Drop (mV)", "Limit (%)", "Meets it",
              "Worst instance (um)"]]
    for row in rows:
        if "power_mw" not in row:
            current.append([row["run"], row["level"], row["kind"], "missing", "missing", "missing",
                            "missing", "missing", "missing", row["missing"]])
        else:
            volts = row.get("volts")
            amps = f"{row['current_ma']:.1f}" if volts else "missing"
            current.append([row["run"], row["level"], row["kind"], row["mode"], f"{row['power_mw']:.1f}",
                            f"{row['macro_mw']:.1f}", f"{volts:.2f}" if volts else "missing", amps, amps,
                            "yes" if row.get("same_database") else "no, an older layout"])
        for rail in RAILS:
            if rail in row:
                drop = row[rail]
                limit = limits[row["level"]]
                drops.append([row["run"], row["level"], row["kind"], rail, f"{drop['percent']:.2f}",
                              f"{drop['mv']:.2f}", f"{limit:.1f}", "yes" if drop["percent"] <= limit else "no",
                              drop["where"]])
            else:
                drops.append([row["run"], row["level"], row["kind"], rail, "missing", "missing",
                              f"{limits[row['level']]:.1f}", "missing", row.get("missing", "")])

    # Feed points
    sources = tomllib.load(open(arguments.bumps, "rb"))["power"]["sources"]
    pads = {}
    for rail in RAILS:
        points = sources.get(rail, [])
        if not points:
            sys.exit(f"FAIL  no {rail} feed points in {arguments.bumps}")
        pads[rail] = bumps(points, 25.0)
        with open(os.path.join(arguments.out, f"feed_points_{rail}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["# generated by scripts/handoff/power_tables.py from " + os.path.basename(arguments.bumps)])
            writer.writerow(["bump", "layer", "x_um", "y_um"])
            for index, pad in enumerate(pads[rail]):
                for x, y in pad["points"]:
                    writer.writerow([index, pad["layer"], f"{x:.3f}", f"{y:.3f}"])
    feed = [["Rail", "Bumps", "Feed points", "Points per bump", "Layer"]]
    for rail in RAILS:
        counts = sorted({len(pad["points"]) for pad in pads[rail]})
        feed.append([rail, len(pads[rail]), sum(len(pad["points"]) for pad in pads[rail]),
                     " or ".join(str(count) for count in counts), pads[rail][0]["layer"]])

    notes = sorted({note for row in rows for note in row.get("ir_notes", [])})
    with open(os.path.join(arguments.out, "power.rst"), "w") as handle:
        handle.write(".. Generated by scripts/handoff/power_tables.py from the sign-off runs under "
                     f"{os.path.relpath(arguments.signoff)}\n\n")
        handle.write("Rail currents\n=============\n\n")
        handle.write("Each rail carries the whole current of the level at the typical corner, power over supply.\n\n")
        handle.write(table(current) + "\n\n")
        handle.write("Static IR drop\n==============\n\n")
        handle.write("The limits are the levels' present shares of 2.4% at the workload's power, "
                     "which is 3% at 1.25 times that power.\n\n")
        handle.write(table(drops) + "\n\n")
        if notes:
            handle.write("The sign-off runs note:\n\n")
            for note in notes:
                handle.write(f"* {note}\n")
            handle.write("\n")
        handle.write("Bump feed points of the top\n===========================\n\n")
        handle.write(f"From {os.path.basename(arguments.bumps)}, listed in feed_points_VDD.csv and feed_points_VSS.csv.\n\n")
        handle.write(table(feed) + "\n")

    missing = [row["run"] for row in rows if "missing" in row]
    for row in rows:
        state = f"missing ({row['missing']})" if "missing" in row else \
            f"{row['power_mw']:.1f} mW, VDD {row['VDD']['percent']:.2f}%, VSS {row['VSS']['percent']:.2f}%"
        print(f"INFO  {row['run']}: {state}")
    print(f"power_tables: written to {arguments.out}" + (f", missing runs: {' '.join(missing)}" if missing else ""))


if __name__ == "__main__":
    main()
