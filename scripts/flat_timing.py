#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

# Insertion caps from the core_clk pin and skew over every flop of both levels, in ps
INSERTION_LIMIT = {"core_clk": 595.0, "lite_clk": 714.0}
SKEW_LIMIT = 100.0
SLEW_LIMIT = 320.0
SCAN_ENABLE = ("scan_enable_pins", "scan_enable_slew_ps", "scan_enable_setup_ps", "scan_enable_hold_ps")

# Outputs that each reset closes without a clock edge, timed in func mode from the reset port. The
# constraints bound core_rst_n with the stream budgets counted in, and the slack is judged. The
# AXI4-Lite master is held in the same lite reset, so lite_rst_n's arrival at the pins is judged
# against the period.
RESET_GATED = {"core_rst_n": ("fr_tready", "tl_tready", "nf_tvalid"),
               "lite_rst_n": ("axil_awready", "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid")}
RESET_ARRIVAL_LIMIT = {"lite_rst_n": 943.0}

# ASAP7's clock gate gives its falling arc a condition on ENA and SE. With either held at 1 by case
# analysis, OpenSTA then passes no rising edge and the gated flops lose their clock, so the session
# reads a copy of the sequential Liberty without that condition.
GATE_CONDITION = re.compile(r'(timing_type\s*:\s*combinational_fall;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";')


def fail(message):
    sys.exit(f"flat_timing: {message}")


def netlist_facts(paths):
    vts, macros = set(), set()
    for path in paths:
        with open(path, errors="replace") as stream:
            text = stream.read()
        vts.update(re.findall(r"\b\w+_ASAP7_75t_(SL|L|R)\b", text))
        macros.update(re.findall(r"^\s*(fakeram7_\w+)\s", text, re.M))
    return sorted(vts), sorted(macros)


def mended_copy(path, folder):
    with open(path, errors="replace") as stream:
        text = stream.read()
    text, count = GATE_CONDITION.subn(r"\1", text)
    if not count:
        return path
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as stream:
        stream.write(text)
    return copy


def liberty(kit, corner, vts, macros, folder):
    libs = []
    for vt in vts:
        for family in FAMILIES:
            found = sorted(glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_{family}_{vt}VT_{corner}_nldm_*"))
            if not found:
                fail(f"no {family} Liberty for {vt}VT at {corner} in {kit}")
            libs.append(mended_copy(found[0], folder) if family == "SEQ" else found[0])
    for macro in macros:
        path = f"{kit}/lib/NLDM/{macro}.lib"
        if not os.path.exists(path):
            fail(f"no Liberty for {macro} in {kit}")
        libs.append(path)
    return libs


def run_session(args, mode, corner, libs):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    results = os.path.join(folder, "results.txt")
    if os.path.exists(results):
        os.remove(results)
    environment = dict(os.environ, SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, FLAT_LIBS=" ".join(libs),
                       SLICE_NETLIST=args.slice_netlist, ENGINE_NETLIST=args.engine_netlist,
                       SLICE_SPEF=args.slice_spef.format(corner=corner), ENGINE_SPEF=args.engine_spef.format(corner=corner),
                       FLAT_SDC=args.sdc, FLAT_RESULTS=results, FLAT_REPORTS=folder)
    # sta reads its command file as it runs, so each session gets a copy that a later edit cannot change.
    script = shutil.copy(os.path.join(HERE, "flat_timing.tcl"), folder)
    log = os.path.join(folder, "sta.log")
    with open(log, "w") as stream:
        code = subprocess.run(["sta", "-no_init", "-exit", script],
                              env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    figures = {"clocks": {}, "macros": {}, "resets": {}, "ports": {}, "constant_ports": []}
    if os.path.exists(results):
        with open(results) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["reset_path"]:
                    figures["resets"][(words[1], words[2])] = words[3:]
                elif words[:1] == ["port_constant"] and len(words) == 3:
                    figures["constant_ports"].append(f"{words[1]} ({words[2]})")
                elif words[:1] == ["port_path"] and len(words) == 6:
                    figures["ports"][words[1]] = {"setup": words[2:4], "hold": words[4:6]}
                elif words[:1] in (["clock"], ["macros"]):
                    group = "clocks" if words[0] == "clock" else "macros"
                    figures[group][words[1]] = dict(zip(words[2::2], words[3::2]))
                elif len(words) == 2:
                    figures[words[0]] = float(words[1])
                elif len(words) == 3 and words[0].startswith("scan_enable_"):
                    figures[words[0]] = float(words[1])
                    figures[words[0] + "_pin"] = words[2]
    return mode, corner, code, log, figures


def judge(mode, corner, code, log, figures):
    problems = []
    needed = ("unannotated_loaded", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "output_ports", "flops",
              "unclocked_flops")
    missing = [key for key in needed if key not in figures]
    if mode == "shift":
        missing += [key for key in SCAN_ENABLE if key not in figures]
    if code != 0 or missing:
        with open(log, errors="replace") as stream:
            tail = [line.rstrip() for line in stream if re.match(r"(Error|\[ERROR)", line)][-3:]
        problems.append(f"sta exited with {code} and left out {', '.join(missing) or 'nothing'}; see {log}")
        problems.extend(tail)
        return [f"{mode} {corner}: {problem}" for problem in problems]
    if figures["unannotated_loaded"]:
        problems.append(f"{int(figures['unannotated_loaded'])} loaded nets have no parasitics")
    for check in ("setup", "hold"):
        if figures[f"{check}_wns_ps"] < 0:
            problems.append(f"{check} slack {figures[f'{check}_wns_ps']:.1f} ps, TNS {figures[f'{check}_tns_ps']:.1f} ps")
    if not figures["output_ports"]:
        problems.append("no output port found")
    elif len(figures["ports"]) + len(figures["constant_ports"]) != figures["output_ports"]:
        problems.append(f"{len(figures['ports']) + len(figures['constant_ports'])} port results for "
                        f"{int(figures['output_ports'])} output ports")
    for port, checks in sorted(figures["ports"].items()):
        for check, (slack, clock) in checks.items():
            if slack == "none":
                problems.append(f"no timed {check} path from a clock to the output {port}")
            elif float(slack) < 0:
                problems.append(f"{check} slack {float(slack):.1f} ps at the output {port} ({clock})")
    if mode == "shift":
        if not figures["scan_enable_pins"]:
            problems.append("no scan flop SE pin found")
        for check in ("setup", "hold"):
            if figures[f"scan_enable_{check}_ps"] < 0:
                problems.append(f"scan_en {check} slack {figures[f'scan_enable_{check}_ps']:.1f} ps at "
                                f"{figures[f'scan_enable_{check}_ps_pin']}")
        if figures["scan_enable_slew_ps"] > SLEW_LIMIT:
            problems.append(f"scan_en slew {figures['scan_enable_slew_ps']:.1f} ps at "
                            f"{figures['scan_enable_slew_ps_pin']}, limit {SLEW_LIMIT:.0f}")
    if mode == "func":
        for reset, outputs in RESET_GATED.items():
            for output in outputs:
                found = figures["resets"].get((reset, output))
                if not found:
                    problems.append(f"no result for the reset path {reset} to {output}")
                elif found[0] == "none":
                    problems.append(f"no timed path from {reset} to {output}")
                elif reset in RESET_ARRIVAL_LIMIT:
                    if float(found[1]) > RESET_ARRIVAL_LIMIT[reset]:
                        problems.append(f"{reset} to {output} arrives at {float(found[1]):.1f} ps, "
                                        f"limit {RESET_ARRIVAL_LIMIT[reset]:.0f}")
                elif float(found[0]) < 0:
                    problems.append(f"{reset} to {output} slack {float(found[0]):.1f} ps")
    if figures["unclocked_flops"]:
        problems.append(f"{int(figures['unclocked_flops'])} of {int(figures['flops'])} flops have no clock")
    for name in INSERTION_LIMIT:
        if name not in figures["clocks"]:
            problems.append(f"no flop is clocked by {name}")
    for name, fields in figures["clocks"].items():
        latest, earliest = float(fields["max_ps"]), float(fields["min_ps"])
        if name not in INSERTION_LIMIT:
            problems.append(f"{fields['flops']} flops on {name}, which has no insertion limit")
            continue
        if latest > INSERTION_LIMIT[name]:
            problems.append(f"{name} insertion {latest:.1f} ps at {fields['max_pin']}, limit {INSERTION_LIMIT[name]:.0f}")
        if latest - earliest > SKEW_LIMIT:
            problems.append(f"{name} skew {latest - earliest:.1f} ps ({fields['min_pin']} to {fields['max_pin']}), "
                            f"limit {SKEW_LIMIT:.0f}")
    return [f"{mode} {corner}: {problem}" for problem in problems]


def main():
    parser = argparse.ArgumentParser(description="flat timing, insertion delay and skew of the engine with its eight slices")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--slice-spef", required=True, help="path, {corner} is replaced by SS, FF or TT")
    parser.add_argument("--engine-spef", required=True, help="path, {corner} is replaced by SS, FF or TT")
    parser.add_argument("--sdc", default="constraints/spmv_engine.sdc")
    parser.add_argument("--kit", default="build/kit/asap7")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF", "TT"])
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread and about 8 GB each")
    args = parser.parse_args()

    needed = [args.slice_netlist, args.engine_netlist, args.sdc]
    for corner in args.corners:
        needed += [args.slice_spef.format(corner=corner), args.engine_spef.format(corner=corner)]
    absent = [path for path in dict.fromkeys(needed) if not os.path.isfile(path)]
    if absent:
        fail("missing " + ", ".join(absent))

    vts, macros = netlist_facts([args.slice_netlist, args.engine_netlist])
    if not vts:
        fail("no ASAP7 cell found in the netlists")
    sessions = []
    for corner in args.corners:
        libs = liberty(args.kit, corner, vts, macros, os.path.join(args.out, "liberty", corner))
        sessions += [(mode, corner, libs) for mode in args.modes]

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda session: run_session(args, *session), sessions))

    print(f"{'mode':6} {'corner':6} {'setup WNS ps':>14} {'setup TNS ps':>14} {'hold WNS ps':>14} {'hold TNS ps':>14}")
    for mode, corner, _, _, figures in outcomes:
        values = [figures.get(key) for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")]
        print(f"{mode:6} {corner:6} " + " ".join(f"{value:>14.1f}" if value is not None else f"{'-':>14}" for value in values))
    print()
    print(f"{'mode':6} {'corner':6} {'clock':9} {'flops':>7} {'insertion ps':>13} {'earliest ps':>12} {'skew ps':>10} "
          f"{'SRAM clk ps':>12}")
    for mode, corner, _, _, figures in outcomes:
        for name, fields in sorted(figures["clocks"].items()):
            latest, earliest = float(fields["max_ps"]), float(fields["min_ps"])
            sram = figures["macros"].get(name, {}).get("max_ps", "-")
            print(f"{mode:6} {corner:6} {name:9} {fields['flops']:>7} {latest:>13.1f} {earliest:>12.1f} "
                  f"{latest - earliest:>10.1f} {sram:>12}")
    print()
    for mode, corner, _, _, figures in outcomes:
        if mode == "shift" and all(key in figures for key in SCAN_ENABLE):
            print(f"{mode:6} {corner:6} scan_en to {int(figures['scan_enable_pins'])} SE pins: "
                  f"setup {figures['scan_enable_setup_ps']:.1f} ps, hold {figures['scan_enable_hold_ps']:.1f} ps, "
                  f"slew {figures['scan_enable_slew_ps']:.1f} ps at {figures['scan_enable_slew_ps_pin']}")
    print()
    for mode, corner, _, _, figures in outcomes:
        for (reset, output), found in sorted(figures["resets"].items()):
            if found[0] == "none":
                print(f"{mode:6} {corner:6} {reset} to {output}: no path")
            elif reset in RESET_ARRIVAL_LIMIT:
                print(f"{mode:6} {corner:6} {reset} to {output}: arrival {float(found[1]):.1f} ps, "
                      f"limit {RESET_ARRIVAL_LIMIT[reset]:.0f} ps at the pin")
            else:
                print(f"{mode:6} {corner:6} {reset} to {output}: arrival {float(found[1]):.1f} ps, "
                      f"slack {float(found[0]):.1f} ps")
    print()
    print(f"{'mode':6} {'corner':6} {'outputs':18} {'ports':>6} {'setup ps':>10} {'hold ps':>10}")
    for mode, corner, _, _, figures in outcomes:
        groups = {}
        for port, checks in figures["ports"].items():
            groups.setdefault(port.split("_")[0] + "_*", []).append(checks)
        for group, entries in sorted(groups.items()):
            worst = []
            for check in ("setup", "hold"):
                slacks = [entry[check][0] for entry in entries]
                timed = [float(slack) for slack in slacks if slack != "none"]
                untimed = len(slacks) - len(timed)
                worst.append(f"{untimed} untimed" if untimed else f"{min(timed):.1f}")
            print(f"{mode:6} {corner:6} {group:18} {len(entries):>6} {worst[0]:>10} {worst[1]:>10}")
        if figures["constant_ports"]:
            print(f"{mode:6} {corner:6} tied, no path: {' '.join(sorted(figures['constant_ports']))}")
    print()

    problems = [problem for outcome in outcomes for problem in judge(*outcome)]
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"flat_timing: {len(outcomes)} sessions, {'FAIL' if problems else 'PASS'} ({len(problems)} findings)")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
