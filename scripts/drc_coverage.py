import glob
import json
import os
import sys

import klayout.db as db

DBU = 0.001  # um, this script's grid
USAGE = "usage: drc_coverage.py FINAL_GDS FOLDER..."


# WINDOWS
# A window's extent is the box of the cells that its GDS holds (layer 100/0). Windows of different
# draws overlap, so the area counted is that of their union.


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"drc_coverage: {path}: {len(tops)} top cells")
    cell = tops[0]
    die = cell.dbbox_per_layer(layout.layer(235, 0))
    box = cell.dbbox_per_layer(layout.layer(100, 0))
    if die.empty() or box.empty():
        raise SystemExit(f"drc_coverage: {path}: no die box (235/0) or no cells (100/0)")
    return die, box


def to_box(dbox):
    return db.Box(round(dbox.left / DBU), round(dbox.bottom / DBU), round(dbox.right / DBU), round(dbox.top / DBU))


# ROWS
# The merged boundaries of every cell of the final GDS, fill included. They leave out the SRAMs,
# which are black boxes without layout, and the die's margin.
def rows_region(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"drc_coverage: {path}: {len(tops)} top cells")
    layer = layout.find_layer(100, 0)
    if layer is None:
        raise SystemExit(f"drc_coverage: {path}: no cells (100/0)")
    rows = db.Region(tops[0].begin_shapes_rec(layer))
    if rows.is_empty():
        raise SystemExit(f"drc_coverage: {path}: no cells (100/0)")
    # onto this script's grid of DBU
    return rows.transformed(db.ICplxTrans(layout.dbu / DBU)).merged()


def main():
    if len(sys.argv) < 3:
        raise SystemExit(USAGE)
    rows = rows_region(sys.argv[1])
    union = db.Region()
    die = None
    for folder in sys.argv[2:]:
        report = os.path.join(folder, "report.json")
        with open(report) as fh:
            checks = json.load(fh)["checks"]
        if "drc" not in checks:
            raise SystemExit(f"drc_coverage: {report}: the drc group did not run")
        status = checks["drc"]["status"]
        if status != "pass":
            raise SystemExit(f"drc_coverage: {report}: drc {status}")
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            raise SystemExit(f"drc_coverage: {folder}: no windows")
        run = db.Region()
        for path in files:
            window_die, box = window_box(path)
            if die is None:
                die = window_die
            elif window_die != die:
                raise SystemExit(f"drc_coverage: {path}: another die box {window_die}")
            run.insert(to_box(box))
        run.merge()
        before = union.area()
        union = (union + run).merged()
        print(f"{folder}: {len(files)} windows, {run.area() * DBU * DBU:.0f} um2, "
              f"{(union.area() - before) * DBU * DBU:.0f} um2 not seen before, drc {status}")
    die_area = to_box(die).area()
    share = 100.0 * union.area() / die_area
    seen_rows = (union & rows).area()
    print(f"drc_coverage: {union.area() * DBU * DBU:.0f} of {die_area * DBU * DBU:.0f} um2 of the die "
          f"({share:.1f}%) lie in windows that these runs checked")
    print(f"drc_coverage: {seen_rows * DBU * DBU:.0f} of {rows.area() * DBU * DBU:.0f} um2 of the rows "
          f"({100.0 * seen_rows / rows.area():.1f}%) lie in windows that these runs checked")


if __name__ == "__main__":
    main()
