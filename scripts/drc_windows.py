"""Count the distinct DRC windows that sign-off's draws have covered.

Sign-off's `drc` check runs the kit's deck on a draw of windows of the die,
and leaves one clipped GDS per window (windowN.gds) in its drc folder. Each
shape in such a file lies in or reaches into its window, so along each axis
the layers whose shapes span less than two windows centre on it (straps and
rails that run across the die are left out of that axis). This script takes
the median of those layers' centres on each axis, puts the point on a map of
COLS x ROWS windows over the die,
and prints how many distinct windows the given drc folders have covered,
and a map of the die with the windows not drawn.

It fails when a folder has no window file, when a window has no layer short
enough on an axis, when a folder's deck log says anything but that the deck finished,
or when fewer than --min windows are covered.

Run with a Python that has the klayout module ($PYTHON_EXE):
  $PYTHON_EXE scripts/drc_windows.py --min 249 build/signoff/1g2/drc_s*/drc ...
"""
import argparse
import glob
import os
import sys

import klayout.db as db

BOUNDARY = (235, 0)


def window_centre(path, cols, rows):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"ERROR: {path}: {len(tops)} top cells")
    top = tops[0]
    boxes = []
    die = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if (info.layer, info.datatype) == BOUNDARY:
            die = box
        else:
            boxes.append(box)
    if die is None:
        raise SystemExit(f"ERROR: {path}: no die boundary (layer {BOUNDARY[0]}/{BOUNDARY[1]})")
    pitch_x = die.width() / cols
    pitch_y = die.height() / rows
    xs = sorted(b.center().x for b in boxes if b.width() < 2 * pitch_x)
    ys = sorted(b.center().y for b in boxes if b.height() < 2 * pitch_y)
    if not xs or not ys:
        raise SystemExit(f"ERROR: {path}: no layer spans less than two windows on an axis")
    x = xs[len(xs) // 2]
    y = ys[len(ys) // 2]
    col = min(int(x / pitch_x), cols - 1)
    row = min(int(y / pitch_y), rows - 1)
    return col, row


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--cols", type=int, default=24)
    parser.add_argument("--rows", type=int, default=16)
    parser.add_argument("--min", type=int, default=0, help="fail below this many distinct windows")
    args = parser.parse_args()

    covered = {}
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            raise SystemExit(f"ERROR: {folder}: no window files")
        for path in files:
            log = path[:-len(".gds")] + ".log"
            text = open(log).read().strip() if os.path.exists(log) else ""
            if text != "DECK FINISHED":
                raise SystemExit(f"ERROR: {log}: the deck did not finish cleanly: {text[:200]!r}")
            col, row = window_centre(path, args.cols, args.rows)
            covered.setdefault((col, row), []).append(path)
        print(f"{folder}: {len(files)} windows")

    total = args.cols * args.rows
    print(f"distinct windows: {len(covered)} of {total} ({len(args.folders)} draws)")
    print("map, north at the top ('#' drawn, '.' not drawn):")
    for row in reversed(range(args.rows)):
        print("  " + "".join("#" if (col, row) in covered else "." for col in range(args.cols)))
    missing = [(col, row) for row in range(args.rows) for col in range(args.cols) if (col, row) not in covered]
    south = sum(1 for col, row in missing if row < args.rows // 2)
    print(f"not drawn: {len(missing)} ({south} in the south half)")
    if len(covered) < args.min:
        print(f"FAIL: {len(covered)} distinct windows, fewer than {args.min}")
        return 1
    print(f"PASS: {len(covered)} distinct windows" + (f", at least {args.min}" if args.min else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
