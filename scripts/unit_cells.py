#!/usr/bin/env python3
import argparse
import json
import re
import sys

KINDS = ("flop", "logic", "buffer", "tie")


def cell_kind(cell_type):
    if cell_type.startswith("$"):
        return None
    if not cell_type.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R", "_ASAP7_75t_SRAM")):
        return "macro"
    if cell_type.startswith("TAPCELL"):
        return "tap"
    if re.match(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)", cell_type):
        return "flop"
    if re.match(r"(BUF|HB|INV)", cell_type):
        return "buffer"
    if cell_type.startswith("TIE"):
        return "tie"
    return "logic"


def unit_name(name):
    return name[1:] if name.startswith("\\") else name


class Unit:
    def __init__(self, name):
        self.name = name
        self.counts = dict.fromkeys(KINDS + ("macro", "tap"), 0)
        self.port_buffers = 0   # buffers that drive an output port of their module
        self.children = []

    def cells(self):
        return sum(self.counts[kind] for kind in KINDS)


def build(modules, module_name, name, unmapped, top=False):
    unit = Unit(name)
    outputs = set()
    if not top:
        for port in modules[module_name]["ports"].values():
            if port["direction"] == "output":
                outputs.update(bit for bit in port["bits"] if isinstance(bit, int))

    for cell_name, cell in sorted(modules[module_name]["cells"].items()):
        cell_type = cell["type"]
        child = modules.get(cell_type)
        if child is not None and not child.get("attributes", {}).get("blackbox"):
            sub = build(modules, cell_type, unit_name(cell_name), unmapped)
            unit.children.append(sub)
            for kind, count in sub.counts.items():
                unit.counts[kind] += count
            unit.port_buffers += sub.port_buffers
            continue
        kind = cell_kind(cell_type)
        if kind is None:
            unmapped.add(cell_type)
            continue
        unit.counts[kind] += 1
        if kind == "buffer" and outputs.intersection(cell["connections"].get("Y", [])):
            unit.port_buffers += 1
    return unit


def stat_total(path):
    # The last cell count of yosys's stat is the one of the whole hierarchy under the top.
    total = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*(\d+)\s+(\S+\s+)?cells\s*$", line)
            if found:
                total = int(found.group(1))
    return total


def flat_total(path):
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) == 2 and fields[0] == "cells":
                    return int(fields[1])
    except OSError:
        return None
    return None


def main():
    parser = argparse.ArgumentParser(description="standard cells per module instance of a hierarchical netlist")
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--stat", help="yosys stat report of the same netlist, for its total")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--flat", help="the flow's flat cell report, for comparison")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        modules = json.load(stream)["modules"]
    if args.top not in modules:
        sys.exit(f"error: top {args.top} not in {args.netlist}")

    unmapped = set()
    top = build(modules, args.top, args.top, unmapped, top=True)
    if unmapped:
        sys.exit(f"error: unmapped cells in {args.netlist}: {', '.join(sorted(unmapped))}")
    total = top.cells()
    if total == 0:
        sys.exit(f"error: no standard cells under {args.top}")

    # CROSS-CHECK
    # Macros and black boxes are cells to stat, so they are added back for the comparison.
    if args.stat:
        stat_cells = stat_total(args.stat)
        walked = total + top.counts["macro"] + top.counts["tap"]
        if stat_cells != walked:
            sys.exit(f"error: {walked} cells counted by instance, but {args.stat} gives {stat_cells}")

    # TABLE
    print(f"{'instance':<34} {'flops':>7} {'logic':>7} {'buffers':>7} {'ties':>5} {'cells':>7} {'share':>6} {'macros':>6}")

    def row(label, counts, cells):
        print(f"{label:<34} {counts['flop']:>7} {counts['logic']:>7} {counts['buffer']:>7} {counts['tie']:>5} "
              f"{cells:>7} {100.0 * cells / total:>5.1f}% {counts['macro']:>6}")

    def walk(unit, depth):
        indent = "  " * (depth - 1)
        for child in sorted(unit.children, key=lambda sub: -sub.cells()):
            row(indent + child.name, child.counts, child.cells())
            if depth < args.depth:
                walk(child, depth + 1)
        own = dict(unit.counts)
        for child in unit.children:
            for kind in own:
                own[kind] -= child.counts[kind]
        own_cells = sum(own[kind] for kind in KINDS)
        if unit.children and (own_cells or depth == 1):
            row(indent + f"({unit.name} own)", own, own_cells)

    walk(top, 1)
    row("total", top.counts, total)
    print(f"buffers driving an output port of their module: {top.port_buffers}")

    # FLAT FLOW
    if args.flat:
        flat = flat_total(args.flat)
        if flat is None:
            print(f"flat count: no report at {args.flat}")
        else:
            print(f"flat count {flat} ({args.flat}), hierarchical {total}, "
                  f"difference {total - flat:+d} ({100.0 * (total - flat) / flat:+.1f}%)")


if __name__ == "__main__":
    main()
