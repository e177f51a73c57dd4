#!/usr/bin/env python3
"""Clock arrival figures for doc/integration.rst, one flat OpenSTA session a corner.

Reads the same netlists, parasitics, Liberty and constraints as scripts/flat_timing.py in functional
mode, and writes for each corner the least and most early and late arrival at the register clock pins
of each clock, the latest SRAM clock pin and the lite_clk_out port edges. It judges nothing; a session
that fails or leaves a figure out stops it with an error.
"""
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

import flat_timing

HERE = os.path.dirname(os.path.abspath(__file__))


def session(args, corner, vts, macros):
    folder = os.path.join(args.out, corner)
    os.makedirs(folder, exist_ok=True)
    libs = flat_timing.liberty(args.kit, corner, vts, macros, os.path.join(folder, "liberty"))
    arrivals = os.path.join(folder, "arrivals.txt")
    if os.path.exists(arrivals):
        os.remove(arrivals)
    shutil.copy(os.path.join(HERE, "flat_timing.tcl"), folder)
    script = shutil.copy(os.path.join(HERE, "integration_clocks.tcl"), folder)
    environment = dict(os.environ, SIGNOFF_MODE="func", SIGNOFF_CORNER=corner, FLAT_LIBS=" ".join(libs),
                       SLICE_NETLIST=args.slice_netlist, ENGINE_NETLIST=args.engine_netlist,
                       SLICE_SPEF=args.slice_spef.format(corner=corner),
                       ENGINE_SPEF=args.engine_spef.format(corner=corner), FLAT_SDC=args.sdc,
                       FLAT_RESULTS=os.path.join(folder, "results.txt"), FLAT_REPORTS=folder, ARRIVALS=arrivals)
    log = os.path.join(folder, "sta.log")
    with open(log, "w") as stream:
        code = subprocess.run(["sta", "-no_init", "-exit", script], env=environment,
                              stdout=stream, stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.exists(arrivals):
        sys.exit(f"integration_clocks: {corner} session exited with {code} and wrote no arrivals; see {log}")
    return corner, summarize(arrivals)


def summarize(path):
    groups, ports = {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words[:1] == ["pin"] and len(words) == 6:
                kind, clock, early, late, name = words[1], words[2], float(words[3]), float(words[4]), words[5]
                groups.setdefault((kind, clock), []).append((early, late, name))
            elif words[:2] == ["port", "lite_clk_out"] and len(words) == 5:
                ports[words[2]] = (float(words[3]), float(words[4]))
            else:
                sys.exit(f"integration_clocks: {path}:{number}: unparsed line: {line.rstrip()}")
    if ("flops", "core_clk") not in groups or ("flops", "lite_clk") not in groups or set(ports) != {"rise", "fall"}:
        sys.exit(f"integration_clocks: {path} lacks core_clk or lite_clk flops or a lite_clk_out edge")
    return groups, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--slice-spef", required=True, help="path, {corner} is replaced by SS, TT or FF")
    parser.add_argument("--engine-spef", required=True, help="path, {corner} is replaced by SS, TT or FF")
    parser.add_argument("--sdc", default="constraints/spmv_engine.sdc")
    parser.add_argument("--kit", default="build/kit/asap7")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    for path in (args.slice_netlist, args.engine_netlist, args.sdc):
        if not os.path.exists(path):
            sys.exit(f"integration_clocks: missing {path}")
    vts, macros = flat_timing.netlist_facts([args.slice_netlist, args.engine_netlist])
    corners = ("SS", "TT", "FF")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = dict(pool.map(lambda corner: session(args, corner, vts, macros), corners))

    lines = ["corner clock registers late_least late_most early_least early_most"]
    for corner in corners:
        groups, ports = results[corner]
        for (kind, clock), entries in sorted(groups.items()):
            early = [entry[0] for entry in entries]
            late = [entry[1] for entry in entries]
            lines.append(f"{corner} {clock}:{kind} {len(entries)} {min(late):.1f} {max(late):.1f} "
                         f"{min(early):.1f} {max(early):.1f}")
        for edge in ("rise", "fall"):
            early, late = ports[edge]
            lines.append(f"{corner} lite_clk_out:{edge} 1 {late:.1f} {late:.1f} {early:.1f} {early:.1f}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "arrivals_summary.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
