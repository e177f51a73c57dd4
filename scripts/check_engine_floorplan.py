#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

EDGE_TOLERANCE = 0.001
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
CHANNEL_LIMIT = 12.0
START_UTILIZATION = 0.53
SLICES = 8
FILL = re.compile(r"^(FILLER|DECAP)")

WEST_PINS = ("fr_*", "tl_*")
EAST_PINS = ("nf_*",)
SOUTH_PINS = ("axil_*", "core_clk", "lite_clk_out", "core_rst_n", "lite_rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*")


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def edges(shape, die):
    found = set()
    for side, position, edge in (("west", shape[0], die[0]), ("east", shape[2], die[2]),
                                 ("south", shape[1], die[1]), ("north", shape[3], die[3])):
        if abs(position - edge) < EDGE_TOLERANCE:
            found.add(side)
    return found


def expected_edge(name):
    for side, patterns in (("west", WEST_PINS), ("east", EAST_PINS), ("south", SOUTH_PINS)):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


def judge_engine(facts):
    failures = []
    fail = failures.append
    die = facts["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    print(f"engine outline {width:.3f} x {height:.3f} um, aspect {aspect:.4f}")
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        fail(f"outline {width:.3f} x {height:.3f} um is {aspect:.4f}:1, not 2:1 within 1%")

    # slices
    slices = [macro for macro in facts["macros"] if macro["master"] == "spmv_slice"]
    if len(slices) != SLICES:
        fail(f"{len(slices)} spmv_slice instances, expected {SLICES}")
        return failures
    slices.sort(key=lambda macro: (macro["box"][1] + macro["box"][3]) / 2)
    south, north = slices[:SLICES // 2], slices[SLICES // 2:]
    spine_low = max(macro["box"][3] for macro in south)
    spine_high = min(macro["box"][1] for macro in north)
    if spine_low > spine_high + EDGE_TOLERANCE:
        fail("the slices do not stand in two rows")
        return failures
    print(f"spine {spine_high - spine_low:.3f} um between the slice rows")
    for row, orient in ((north, "R0"), (south, "MX")):
        for macro in row:
            if macro["orient"] != orient:
                fail(f"{macro['name']} is placed {macro['orient']}, the {'north' if orient == 'R0' else 'south'} row needs {orient}")
        row.sort(key=lambda macro: macro["box"][0])
        for left, right in zip(row, row[1:]):
            gap = right["box"][0] - left["box"][2]
            if gap < -EDGE_TOLERANCE or gap > CHANNEL_LIMIT + EDGE_TOLERANCE:
                fail(f"channel between {left['name']} and {right['name']} is {gap:.3f} um, limit {CHANNEL_LIMIT:.0f}")
    for upper, lower in zip(north, south):
        if abs(upper["box"][0] - lower["box"][0]) > EDGE_TOLERANCE:
            fail(f"{upper['name']} and {lower['name']} do not share a column")
    channels = [right["box"][0] - left["box"][2] for left, right in zip(north, north[1:])]
    print("channels " + ", ".join(f"{gap:.3f}" for gap in channels) + " um")

    # pins
    counts = {"west": 0, "east": 0, "south": 0}
    for pin in facts["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        side = expected_edge(name)
        if side is None:
            fail(f"pin {name} belongs to no edge")
            continue
        if not pin["shapes"]:
            fail(f"pin {name} is not placed")
            continue
        for shape in pin["shapes"]:
            if side not in edges(shape["box"], die):
                fail(f"pin {name} is not on the {side} edge")
                break
            if side in ("west", "east") and not (spine_low - EDGE_TOLERANCE <= shape["box"][1] and
                                                 shape["box"][3] <= spine_high + EDGE_TOLERANCE):
                fail(f"pin {name} is outside the spine's height ({spine_low:.3f} to {spine_high:.3f} um)")
                break
        else:
            counts[side] += 1
    print("pins " + ", ".join(f"{count} {side}" for side, count in counts.items()))
    return failures


def slice_utilization(facts):
    macros = sum(area(macro["box"]) for macro in facts["macros"])
    cells = sum(area(cell["box"]) for cell in facts["cells"] if not FILL.match(cell["master"]))
    return (macros + cells) / area(facts["core"])


def main():
    parser = argparse.ArgumentParser(description="engine outline, slice placement and pin edges; slice utilization")
    parser.add_argument("engine", help="engine database")
    parser.add_argument("--slice", required=True, help="slice database, for its utilization")
    args = parser.parse_args()

    for path in (args.engine, args.slice):
        if not os.path.isfile(path):
            sys.exit(f"check_engine_floorplan: {path} does not exist")
    failures = judge_engine(check_floorplan.dump(args.engine))

    utilization = slice_utilization(check_floorplan.dump(args.slice))
    print(f"slice utilization {100 * utilization:.1f}% (cells, taps and macros over the core; "
          f"the floorplan starts at {100 * START_UTILIZATION:.0f}%)")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_engine_floorplan: {args.engine}: {'FAIL' if failures else 'PASS'} ({len(failures)} findings)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
