#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

try:
    import odb
except ImportError:
    odb = None

EDGE_TOLERANCE = 0.001
# A macro may sit up to one M4 pitch below the north edge, where the floorplan moves it so that its
# pins land on the M4 tracks. No row fits in such a gap, so the macro still counts as flush.
FLUSH_TOLERANCE = 0.048
UTILIZATION_TOLERANCE = 0.01


# FACTS FROM THE DATABASE
# This part runs inside openroad -python, which has the odb module.

def box(shape, dbu):
    return [shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu]


def pin_side(inst, dbu):
    bbox = box(inst.getBBox(), dbu)
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = box(iterm.getBBox(), dbu)
        for side, position, edge in (("west", pin[0], bbox[0]), ("east", pin[2], bbox[2]),
                                     ("south", pin[1], bbox[1]), ("north", pin[3], bbox[3])):
            if abs(position - edge) < EDGE_TOLERANCE:
                sides.add(side)
    return sorted(sides)


def scan_enable_source(iterm):
    net = iterm.getNet()
    inversions = 0
    for _ in range(64):
        if net is None:
            return None, inversions
        if net.getBTerms():
            return net.getBTerms()[0].getName(), inversions
        driver = net.getFirstOutput()
        if driver is None:
            return None, inversions
        master = driver.getInst().getMaster().getName()
        if not re.match(r"(BUF|INV|HB)", master):
            return driver.getInst().getName(), inversions
        if master.startswith("INV"):
            inversions += 1
        inputs = [it for it in driver.getInst().getITerms() if it.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None, inversions


def collect(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    facts = {"die": box(block.getDieArea(), dbu), "core": box(block.getCoreArea(), dbu),
             "macros": [], "blockages": [], "pins": [], "cells": [], "flops": [], "rows": []}

    tech = database.getTech()
    facts["max_routing_layer"] = None
    if block.getMaxRoutingLayer() > 0:
        facts["max_routing_layer"] = tech.findRoutingLayer(block.getMaxRoutingLayer()).getName()

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            facts["macros"].append({"name": inst.getName(), "master": master.getName(),
                                    "orient": inst.getOrient(), "status": inst.getPlacementStatus(),
                                    "box": box(inst.getBBox(), dbu), "pin_sides": pin_side(inst, dbu)})
            continue
        facts["cells"].append({"master": master.getName(), "box": box(inst.getBBox(), dbu),
                               "placed": inst.isPlaced(), "physical": master.getType() in ("CORE_WELLTAP", "ENDCAP")})
        if master.isSequential():
            enable = inst.findITerm("SE")
            source, inversions = scan_enable_source(enable) if enable else (None, 0)
            facts["flops"].append({"name": inst.getName(), "master": master.getName(),
                                   "scan_enable": source, "inversions": inversions})

    for blockage in block.getBlockages():
        facts["blockages"].append(box(blockage.getBBox(), dbu))
    for row in block.getRows():
        facts["rows"].append(box(row.getBBox(), dbu))

    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append({"layer": shape.getTechLayer().getName(), "box": box(shape, dbu)})
        facts["pins"].append({"name": bterm.getName(), "use": bterm.getSigType(),
                              "direction": bterm.getIoType(), "shapes": shapes})

    wire_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    wire_layers.add(wire.getTechLayer().getName())
    facts["supply_wire_layers"] = sorted(wire_layers)
    return facts


# SETTINGS OF THE FLOW

def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# RULES

def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > EDGE_TOLERANCE and
            min(first[3], second[3]) - max(first[1], second[1]) > EDGE_TOLERANCE)


def inside(inner, outer):
    return (inner[0] >= outer[0] - EDGE_TOLERANCE and inner[1] >= outer[1] - EDGE_TOLERANCE and
            inner[2] <= outer[2] + EDGE_TOLERANCE and inner[3] <= outer[3] + EDGE_TOLERANCE)


def center_inside(cell, region):
    x = (cell[0] + cell[2]) / 2
    y = (cell[1] + cell[3]) / 2
    return region[0] < x < region[2] and region[1] < y < region[3]


def channel_of(macro, side, width):
    x0, y0, x1, y1 = macro["box"]
    return {"west": [x0 - width, y0, x0, y1], "east": [x1, y0, x1 + width, y1],
            "south": [x0, y0 - width, x1, y0], "north": [x0, y1, x1, y1 + width]}[side]


def judge(placed, start, settings):
    failures = []
    die = placed["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    fail = failures.append

    # outline
    spine = float(settings["spine_width"][0])
    column_channel = float(settings["column_channel"][0])
    excess = (2 * spine - 3 * column_channel) / 4
    if abs(width - height - excess) > 0.054:
        fail(f"outline {width:.3f} x {height:.3f} um: width must be height + {excess:.3f} um to keep the engine 2:1")
    core = placed["core"]
    if any(abs(core[index] - die[index]) > EDGE_TOLERANCE for index in (0, 2, 3)):
        fail("core and die differ on the west, north or east edge, so macros cannot stand flush with the slice edge")

    # utilization at the start
    target = float(settings["utilization"][0])
    if abs(target - 0.53) > 1e-9:
        fail(f"flow starts at {target:.2f} utilization, not 0.53")
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in start["macros"])
    cell_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in start["cells"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start_utilization = (macro_area + cell_area) / core_area
    if abs(start_utilization - 0.53) > UTILIZATION_TOLERANCE:
        fail(f"synthesized cells and macros fill {start_utilization:.3f} of the core, not 0.53")

    # macros
    pin_channel = float(settings["pin_channel"][0])
    masters = settings["macro_masters"]
    if len(placed["macros"]) != 10:
        fail(f"{len(placed['macros'])} macros, expected 10")
    for macro in placed["macros"]:
        name = macro["name"]
        if macro["master"] not in masters:
            fail(f"{name}: {macro['master']} is not an allowed macro")
        if "256x64" in macro["master"]:
            fail(f"{name}: the 256x64 shape is withdrawn")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name}: placement status {macro['status']}, macros must be fixed by the floorplan")
        if not inside(macro["box"], die):
            fail(f"{name}: outside the die")
        touching = {side for side, gap in (("west", macro["box"][0] - die[0]), ("east", die[2] - macro["box"][2]),
                                           ("south", macro["box"][1] - die[1]), ("north", die[3] - macro["box"][3]))
                    if -EDGE_TOLERANCE < gap < FLUSH_TOLERANCE}
        if not touching & {"west", "north", "east"}:
            fail(f"{name}: not flush with the west, north or east edge")
        if "south" in touching:
            fail(f"{name}: stands on the port edge")
        if len(macro["pin_sides"]) != 1:
            fail(f"{name}: signal pins on sides {macro['pin_sides']}, expected one")
            continue
        side = macro["pin_sides"][0]
        if side in touching:
            fail(f"{name}: pins face the {side} slice edge")
        expected = "MY" if macro["master"] == "fakeram7_128x64" else "R0"
        if macro["orient"] != expected:
            fail(f"{name}: orientation {macro['orient']}, expected {expected}")
        channel = channel_of(macro, side, pin_channel)
        for other in placed["macros"]:
            if other is not macro and overlap(channel, other["box"]):
                fail(f"{name}: pin channel blocked by {other['name']}")
        if not any(inside(channel, blockage) for blockage in placed["blockages"]):
            fail(f"{name}: no placement blockage keeps its {side} pin channel clear")
        for cell in placed["cells"]:
            if center_inside(cell["box"], channel):
                fail(f"{name}: {cell['master']} placed in its pin channel")
                break
    for index, first in enumerate(placed["macros"]):
        for second in placed["macros"][index + 1:]:
            if overlap(first["box"], second["box"]):
                fail(f"{first['name']} overlaps {second['name']}")

    # keep-outs
    logic = [cell for cell in placed["cells"] if not cell["physical"]]
    placed_logic = [cell for cell in logic if cell["placed"]]
    if placed_logic and len(placed_logic) < len(logic):
        fail(f"{len(logic) - len(placed_logic)} cells are not placed")
    if not placed_logic:
        print("check_floorplan: note: no cell is placed yet, so only macros, taps and blockages are judged")
    for blockage in placed["blockages"]:
        for cell in placed["cells"]:
            if center_inside(cell["box"], blockage):
                fail(f"{cell['master']} placed inside blockage {blockage}")
                break
    for macro in placed["macros"]:
        for cell in placed["cells"]:
            if center_inside(cell["box"], macro["box"]):
                fail(f"{cell['master']} placed over {macro['name']}")
                break

    # pins and layers
    top = layer_number(settings["max_routing_layer"][0])
    if top is None or top > 6:
        fail(f"flow routes up to {settings['max_routing_layer'][0]}, slices stop at M6")
    if layer_number(placed["max_routing_layer"]) and layer_number(placed["max_routing_layer"]) > 6:
        fail(f"database routes up to {placed['max_routing_layer']}")
    for layer in placed["supply_wire_layers"]:
        if layer_number(layer) is None or layer_number(layer) > 6:
            fail(f"supply wires on {layer}")
    names = set()
    for pin in placed["pins"]:
        names.add(pin["name"])
        if not pin["shapes"]:
            fail(f"pin {pin['name']} is not placed")
            continue
        for shape in pin["shapes"]:
            number = layer_number(shape["layer"])
            if pin["use"] in ("POWER", "GROUND"):
                if shape["layer"] != "M6":
                    fail(f"supply pin {pin['name']} on {shape['layer']}, expected M6")
                continue
            if number is None or number > 6:
                fail(f"pin {pin['name']} on {shape['layer']}")
            if abs(shape["box"][1] - die[1]) > EDGE_TOLERANCE:
                fail(f"pin {pin['name']} is not on the south edge")
    for supply in ("VDD", "VSS"):
        if supply not in names:
            fail(f"no {supply} pin")

    # scan
    for port in ["scan_en", "test_mode"] + [f"scan_in[{bit}]" for bit in range(4)] + [f"scan_out[{bit}]" for bit in range(4)]:
        if port not in names:
            fail(f"scan port {port} is missing")
    enable = settings["scan_enable_port"][0]
    if not placed["flops"]:
        fail("no flops found")
    for flop in placed["flops"]:
        if not flop["master"].startswith("SDFH"):
            fail(f"{flop['name']} is a {flop['master']}, not a scan flop")
        elif flop["scan_enable"] != enable or flop["inversions"] % 2:
            fail(f"{flop['name']}: SE comes from {flop['scan_enable']}, not from {enable}")
    return failures


def dump(path):
    with tempfile.TemporaryDirectory() as scratch:
        output = os.path.join(scratch, "facts.json")
        result = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__), "--dump", path, output],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if not os.path.exists(output):
            sys.exit(f"check_floorplan: openroad could not read {path}\n{result.stdout[-2000:]}")
        with open(output) as stream:
            return json.load(stream)


def main():
    if "--dump" in sys.argv:
        source, output = sys.argv[sys.argv.index("--dump") + 1:][:2]
        with open(output, "w") as stream:
            json.dump(collect(source), stream)
        return

    parser = argparse.ArgumentParser(description="hold a placed slice to its floorplan and scan targets")
    parser.add_argument("placed", help="placed database")
    parser.add_argument("--start", required=True, help="synthesized database, for the starting utilization")
    parser.add_argument("--setup", required=True, help="the block's setup.tcl")
    args = parser.parse_args()

    failures = judge(dump(args.placed), dump(args.start), read_settings(args.setup))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {args.placed}: {'FAIL' if failures else 'PASS'} ({len(failures)} findings)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
