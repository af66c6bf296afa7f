#!/usr/bin/env python3
"""Two GDS files compared cell by cell and shape by shape: gds_compare.py A.gds B.gds

Needs a Python with the klayout module. Exit 0 when the layouts hold the same cells, instances and shapes on
the same layers, 1 when they differ, 2 when one can't be read.
"""
import sys
import time

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py A.gds B.gds")
    started = time.monotonic()
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"gds-compare: can't read {path}: {error}")
            return 2
        layouts.append(layout)
        print(f"{path}: {layout.cells()} cells, {layout.layers()} layers, top {layout.top_cell().name}")
    same = db.LayoutDiff().compare(layouts[0], layouts[1], 0)
    print(f"gds-compare: {'the same' if same else 'different'} ({time.monotonic() - started:.0f} s)")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
