#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

SLVT_LIMIT_PCT = 35.0
SLICES = 8
FLAVOR = re.compile(r"_ASAP7_75t_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def census(module):
    counts = collections.Counter()
    for cell, _, _ in module.instances:
        match = FLAVOR.search(cell)
        if match and not PHYSICAL.match(cell):
            counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in the slice, the engine top and the whole engine")
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--engine", required=True, help="engine netlist")
    args = parser.parse_args()

    try:
        modules = gate_netlist.read([args.slice, args.engine])
    except (OSError, ValueError) as error:
        sys.exit(f"check_vt_mix: cannot read the netlists: {error}")
    for name in ("spmv_slice", "spmv_engine"):
        if name not in modules:
            sys.exit(f"check_vt_mix: no module {name} in {args.slice} or {args.engine}")

    slice_cells = census(modules["spmv_slice"])
    top_cells = census(modules["spmv_engine"])
    copies = sum(1 for cell, _, _ in modules["spmv_engine"].instances if cell == "spmv_slice")
    whole = collections.Counter(top_cells)
    for flavor, count in slice_cells.items():
        whole[flavor] += copies * count

    failures = []
    if copies != SLICES:
        failures.append(f"the engine holds {copies} slices, expected {SLICES}")
    flavors = sorted(set(slice_cells) | set(top_cells))
    print(f"{'level':24} {'cells':>8} " + " ".join(f"{flavor:>8}" for flavor in flavors) + f" {'SLVT %':>7}")
    for level, counts in (("spmv_slice", slice_cells), ("spmv_engine top", top_cells),
                          (f"spmv_engine with {copies} slices", whole)):
        total = sum(counts.values())
        if not total:
            failures.append(f"{level}: no standard cell found")
            continue
        share = 100.0 * counts["SL"] / total
        print(f"{level:24} {total:>8} " + " ".join(f"{counts[flavor]:>8}" for flavor in flavors) + f" {share:>7.1f}")
        if share > SLVT_LIMIT_PCT:
            failures.append(f"{level}: SLVT is {share:.1f}% of cells, limit {SLVT_LIMIT_PCT:.0f}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_vt_mix: {'FAIL' if failures else 'PASS'} ({len(failures)} findings)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
