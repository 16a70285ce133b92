"""GDS of a level read back by KLayout and held against its LEF abstract."""

import argparse
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        raise ValueError(f"{path}: no SIZE for {macro}")
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="cells that must be placed with shapes of their own")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"layout FAIL {args.gds}: top cells {tops}, expected {args.top}")
    top = layout.cell(args.top)

    # The outline drawn must be the abstract's, within one database unit
    width, height = lef_size(args.lef, args.top)
    box = top.dbbox()
    if abs(box.left) > layout.dbu or abs(box.bottom) > layout.dbu \
            or abs(box.width() - width) > layout.dbu or abs(box.height() - height) > layout.dbu:
        sys.exit(f"layout FAIL {args.gds}: extent {box} against {width} x {height} um in {args.lef}")

    # Every cell placed in the top must hold shapes, or the merge lost its layout
    empty = []
    placed = {}
    for index in top.each_child_cell():
        child = layout.cell(index)
        placed[child.name] = child
        if child.bbox().empty():
            empty.append(child.name)
    if empty:
        sys.exit(f"layout FAIL {args.gds}: {len(empty)} placed cells without shapes, such as {sorted(empty)[:5]}")
    missing = [name for name in args.macros if name not in placed]
    if missing:
        sys.exit(f"layout FAIL {args.gds}: no placed {missing}")

    print(f"layout {args.top}: {box.width():.2f} x {box.height():.2f} um, {len(placed)} cells placed, "
          f"{layout.layers()} layers")


if __name__ == "__main__":
    main()
