#!/usr/bin/env python3
# Counts the DRC windows that several sign-off draws checked, each from its own run of
# 'signoff run CONFIG --only drc --seed N --out DIR'. Needs the KLayout Python module.
# A window GDS holds the die boundary (235/0) and every shape that touches its window, so each window
# is placed on the grid of 10 um windows by the median centre of the layers that span about one window.
import glob, math, statistics, sys, klayout.db as db
seen = {}
grid = None
for folder in sys.argv[1:]:
    cells = set()
    files = sorted(glob.glob(folder + "/drc/window*.gds"))
    if not files:
        sys.exit(f"no window GDS in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = db.Region(top.begin_shapes_rec(layout.layer(235, 0))).bbox().to_dtype(layout.dbu)
        columns, rows = math.ceil(die.width() / 10 - 1e-6), math.ceil(die.height() / 10 - 1e-6)
        step_x, step_y = die.width() / columns, die.height() / rows
        grid = (columns, rows)
        boxes = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == (235, 0):
                continue
            box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
            if not box.empty():
                boxes.append(box)
        fitting = [box for box in boxes if 0.8 * step_x <= box.width() <= 1.25 * step_x
                   and 0.8 * step_y <= box.height() <= 1.25 * step_y]
        if not fitting:
            fitting = [box for box in boxes if box.width() <= 1.25 * step_x and box.height() <= 1.25 * step_y]
        xs = [box.center().x for box in fitting]
        ys = [box.center().y for box in fitting]
        if not xs:
            sys.exit(f"no local layer in {path}")
        cells.add((int(statistics.median(xs) // step_x), int(statistics.median(ys) // step_y)))
    seen[folder] = cells
    print(folder, len(files), "files", len(cells), "windows")
union = set().union(*seen.values())
print("union", len(union), "of", grid[0] * grid[1])
