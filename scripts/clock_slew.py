#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    sys.exit(f"clock_slew: {message}")


def run_session(args, mode, corner, libs):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    results = os.path.join(folder, "results.txt")
    if os.path.exists(results):
        os.remove(results)
    environment = dict(os.environ, SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, SLEW_LIBS=" ".join(libs),
                       SLEW_TOP=args.top, SLEW_NETLIST=args.netlist, SLEW_SPEF=args.spef.format(corner=corner),
                       SLEW_SDC=args.sdc, SLEW_RESULTS=results)
    # sta reads its command file as it runs, so each session gets a copy that a later edit cannot change.
    script = shutil.copy(os.path.join(HERE, "clock_slew.tcl"), folder)
    log = os.path.join(folder, "sta.log")
    with open(log, "w") as stream:
        code = subprocess.run(["sta", "-no_init", "-exit", script],
                              env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    figures = {}
    if os.path.exists(results):
        with open(results) as stream:
            for line in stream:
                words = line.split()
                figures[words[0]] = words[1:]
    return mode, corner, code, log, figures


def main():
    parser = argparse.ArgumentParser(description="slew at every clock-tree pin against the SDC's clock-path limit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="path, {corner} is replaced by SS, FF or TT")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--block-lib", help="Liberty of a hardened block in the netlist, {corner} as above")
    parser.add_argument("--kit", default="build/kit/asap7")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF", "TT"])
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    args = parser.parse_args()

    if not os.path.isfile(args.sdc):
        fail(f"missing {args.sdc}")
    with open(args.sdc) as stream:
        text = stream.read()
    if not re.search(r"^\s*set_max_transition\b", text, re.M):
        print(f"clock_slew: {args.sdc} sets no set_max_transition, so no clock-path slew limit applies to {args.top}")
        return

    needed = [args.netlist] + [args.spef.format(corner=corner) for corner in args.corners]
    if args.block_lib:
        needed += [args.block_lib.format(corner=corner) for corner in args.corners]
    absent = [path for path in dict.fromkeys(needed) if not os.path.isfile(path)]
    if absent:
        fail("missing " + ", ".join(absent))

    vts, macros = flat_timing.netlist_facts([args.netlist])
    sessions = []
    for corner in args.corners:
        libs = flat_timing.liberty(args.kit, corner, vts, macros, os.path.join(args.out, "liberty", corner))
        if args.block_lib:
            libs.append(args.block_lib.format(corner=corner))
        sessions += [(mode, corner, libs) for mode in args.modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda session: run_session(args, *session), sessions))

    problems = []
    limited = False
    print(f"{'mode':6} {'corner':6} {'pins':>8} {'over':>6} {'worst ps':>9} {'limit ps':>9}  worst pin")
    for mode, corner, code, log, figures in outcomes:
        if code != 0 or "over" not in figures:
            problems.append(f"{mode} {corner}: sta exited with {code} before the slews were read; see {log}")
            continue
        if not int(figures["limits"][0]):
            print(f"{mode:6} {corner:6} no set_max_transition -clock_path in this mode")
            continue
        limited = True
        pins, over = int(figures["pins"][0]), int(figures["over"][0])
        slew, limit, pin = figures.get("worst", ["-", "-", "-"])
        print(f"{mode:6} {corner:6} {pins:>8} {over:>6} {slew:>9} {limit:>9}  {pin}")
        if not pins:
            problems.append(f"{mode} {corner}: the clock-path limit covers no pin")
        if over:
            problems.append(f"{mode} {corner}: {over} clock-tree pins over the limit, worst {pin} at {slew} ps against {limit}")

    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS" if limited else "no clock-path limit set"
    print(f"clock_slew: {args.top}: {verdict} ({len(problems)} findings)")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
