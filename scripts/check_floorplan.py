#!/usr/bin/env python3
"""Hold a placed block to its floorplan and scan targets.

Reads the placed database and the flow's settings (config.mk and the
floorplan's JSON) and fails unless utilization, macro placement, keep-outs,
orientation, pin side and segment, routing layers and scan chains match.
"""

import argparse
import json
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def is_buffer(inst):
    return re.match(r"^(BUF|HB)", inst.getMaster().getName()) is not None


def scan_successors(net):
    """Scan terminals reached from a net through buffers: SI pins, lockup D pins and ports."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                found.append(("flop", inst))
            elif is_buffer(inst):
                pending.append(inst.findITerm("Y").getNet())
            elif pin == "D" and inst.findITerm("SI") is None and inst.getMaster().getName().startswith("DLL"):
                found.append(("lockup", inst))
    return found


def output_net(inst):
    for name in ("QN", "Q"):
        iterm = inst.findITerm(name)
        if iterm is not None:
            return iterm.getNet()
    return None


def trace_chain(block, index, lockup_cell):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return None, f"scan_in[{index}] is not connected"
    length = 0
    terminals = scan_successors(port.getNet())
    while True:
        if len(terminals) != 1:
            return None, f"chain {index} branches or breaks after {length} flip-flops ({len(terminals)} successors)"
        kind, item = terminals[0]
        if kind == "flop":
            length += 1
            terminals = scan_successors(output_net(item))
        elif kind == "lockup":
            if item.getMaster().getName() != lockup_cell:
                return None, f"chain {index} passes {item.getMaster().getName()} as a lockup latch"
            terminals = scan_successors(item.findITerm("Q").getNet())
            if len(terminals) == 1 and terminals[0][0] == "port":
                name = terminals[0][1].getName()
                if name != f"scan_out[{index}]":
                    return None, f"chain {index} ends on {name}"
                return length, ""
        else:
            return None, f"chain {index} reaches {item.getName()} without a lockup latch"


def check(database, settings_path):
    with open(settings_path) as handle:
        settings = json.load(handle)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    config = read_config(os.path.join(root, settings["config"]))
    report = Report()

    db = odb.dbDatabase.create()
    db = odb.read_db(db, database)
    if db is None or db.getChip() is None:
        report.check("database", False, f"cannot read {database}")
        return report
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea(), dbu)
    core = box_of(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization
    macros = []
    cell_area = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            continue
        if not inst.isPlaced():
            unplaced += 1
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros.append(inst)
        cell_area += area
    utilization = 100.0 * cell_area / core_area
    target = settings["utilization_pct"]
    tolerance = settings["utilization_tolerance_pct"]
    report.check("placement", unplaced == 0, f"{unplaced} unplaced instances")
    report.check("utilization", abs(utilization - target) <= tolerance,
                 f"{utilization:.1f}% of {core_area:.0f} um2, target {target} +/- {tolerance}")

    # Macros inside the core, orientation, pin edge
    report.check("macro count", len(macros) == settings["macro_count"],
                 f"{len(macros)} macros, expected {settings['macro_count']}")
    boxes = {inst.getName(): box_of(inst.getBBox(), dbu) for inst in macros}
    clearance = settings["pin_edge_clearance_um"]
    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        report.check(f"macro {name} inside core", inside, f"box {tuple(round(v, 3) for v in box)}")

        expected = [orient for pattern, orient in settings["macros"].items() if re.fullmatch(pattern, name)]
        orientation = inst.getOrient()
        report.check(f"macro {name} orientation", len(expected) == 1 and orientation == expected[0],
                     f"{orientation}, floorplan says {expected[0] if expected else 'nothing'}")
        report.check(f"macro {name} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     inst.getPlacementStatus())

        pin_x = [iterm.getBBox().xMin() / dbu for iterm in inst.getITerms()
                 if iterm.getSigType() not in ("POWER", "GROUND")]
        facing_east = sum(pin_x) / len(pin_x) > (box[0] + box[2]) / 2
        if facing_east:
            strip = (box[2], box[1], box[2] + clearance, box[3])
        else:
            strip = (box[0] - clearance, box[1], box[0], box[3])
        blocked = [other for other, other_box in boxes.items() if other != name and overlaps(strip, other_box)]
        in_core = strip[0] >= core[0] - 1e-6 and strip[2] <= core[2] + 1e-6
        report.check(f"macro {name} pin edge", in_core and not blocked,
                     f"pins face {'east' if facing_east else 'west'}, "
                     f"{'blocked by ' + ', '.join(blocked) if blocked else 'open'} for {clearance} um"
                     f"{'' if in_core else ', but the core ends there'}")

    # Keep-outs
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_of(inst.getBBox(), dbu)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(inst.getName())
    report.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo_x} x {halo_y} um of a macro"
                 + (f" (first {intruders[0]})" if intruders else ""))

    # Pins
    pins = settings["pins"]
    side = pins["side"]
    misplaced = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        bpins = bterm.getBPins()
        if not bpins:
            misplaced.append(f"{bterm.getName()} has no pin")
            continue
        for bpin in bpins:
            for shape in bpin.getBoxes():
                box = box_of(shape, dbu)
                layer = shape.getTechLayer().getName()
                centre_x = (box[0] + box[2]) / 2
                centre_y = (box[1] + box[3]) / 2
                on_side = {
                    "south": abs(box[1] - die[1]) < 1e-6,
                    "north": abs(box[3] - die[3]) < 1e-6,
                    "west": abs(box[0] - die[0]) < 1e-6,
                    "east": abs(box[2] - die[2]) < 1e-6,
                }[side]
                along = centre_x if side in ("south", "north") else centre_y
                if not on_side or not pins["from_um"] <= along <= pins["to_um"] or layer not in pins["layers"]:
                    misplaced.append(f"{bterm.getName()} at ({centre_x:.2f}, {centre_y:.2f}) on {layer}")
    report.check("pins", not misplaced,
                 f"{count} pins, {len(misplaced)} off the {side} edge segment "
                 f"{pins['from_um']}-{pins['to_um']} um on {'/'.join(pins['layers'])}"
                 + (f" (first: {misplaced[0]})" if misplaced else ""))

    # Routing layers
    cap = tech.findLayer(settings["top_routing_layer"]).getRoutingLevel()
    flow_top = tech.findLayer(config.get("MAX_ROUTING_LAYER", "")) if config.get("MAX_ROUTING_LAYER") else None
    report.check("flow routing layer", flow_top is not None and flow_top.getRoutingLevel() <= cap,
                 f"MAX_ROUTING_LAYER = {config.get('MAX_ROUTING_LAYER')}, cap {settings['top_routing_layer']}")
    above = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > cap:
                    above.add(f"pin {bterm.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if shape.isVia():
                    layer = shape.getTechVia().getTopLayer() if shape.getTechVia() else None
                if layer is not None and layer.getRoutingLevel() > cap:
                    above.add(f"supply {net.getName()} on {layer.getName()}")
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > cap:
                    above.add(f"net {net.getName()} on {layer.getName()}")
    report.check("routing layers", not above,
                 f"{len(above)} shapes above {settings['top_routing_layer']}"
                 + (f" (first: {sorted(above)[0]})" if above else ""))

    # Scan chains
    chain_count = int(config["SCAN_CHAINS"])
    lengths = []
    for index in range(chain_count):
        length, problem = trace_chain(block, index, settings["scan"]["lockup_cell"])
        report.check(f"scan chain {index}", length is not None, problem or f"{length} flip-flops")
        if length is not None:
            lengths.append(length)
    scan_flops = sum(1 for inst in block.getInsts() if inst.findITerm("SI") is not None)
    extra_port = block.findBTerm(f"scan_in[{chain_count}]")
    report.check("scan chain count", extra_port is None and len(lengths) == chain_count,
                 f"{len(lengths)} chains traced, {chain_count} expected")
    report.check("scan coverage", sum(lengths) == scan_flops,
                 f"{sum(lengths)} of {scan_flops} scan flip-flops on chains")
    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        tolerance = settings["scan"]["length_tolerance_pct"]
        report.check("scan chain lengths", spread <= tolerance,
                     f"{min(lengths)} to {max(lengths)} flip-flops, spread {spread:.2f}% (at most {tolerance}%)")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True, help="placed OpenROAD database")
    parser.add_argument("--settings", required=True, help="floorplan targets (JSON)")
    arguments = parser.parse_args()

    if odb is None:
        # The database API lives inside OpenROAD's Python, which does not pass
        # the script's exit status on, so the verdict line decides.
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__),
                   "--db", arguments.db, "--settings", arguments.settings]
        result = subprocess.run(command, stdout=subprocess.PIPE, text=True)
        print(result.stdout, end="")
        return 0 if "check_floorplan: PASS" in result.stdout else 1

    if not os.path.exists(arguments.db):
        print(f"FAIL  database: {arguments.db} does not exist")
        return 1
    report = check(arguments.db, arguments.settings)
    print(f"check_floorplan: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
