#!/usr/bin/env python3
"""Layers barred from the block's GDS"""

import argparse
import sys

import klayout.db as db

# TopMetal2 drawing, pin, fill, obstruction and text datatypes
BARRED = {"TopMetal2": 134}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="dewberry")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        print(f"check: FAIL no cell {options.top} in {options.gds}")
        sys.exit(1)
    print(f"check: barred layers in {options.gds}, cell {options.top}")

    # Count every shape under the top cell on each barred layer number
    failures = 0
    layers_seen = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers_seen += 1
        for name, number in BARRED.items():
            if info.layer != number:
                continue
            count = 0
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                if count == 0:
                    box = shapes.shape().bbox().transformed(shapes.trans())
                    print(f"check: FAIL {name} ({info.layer}/{info.datatype}) shape at "
                          f"{box.left * layout.dbu:.2f} {box.bottom * layout.dbu:.2f} um")
                count += 1
                shapes.next()
            if count:
                print(f"check: FAIL {count} shapes on {name} ({info.layer}/{info.datatype})")
                failures += 1
    if layers_seen == 0:
        print("check: FAIL the GDS holds no layer")
        sys.exit(1)

    if failures:
        sys.exit(1)
    print(f"check: no shape on {', '.join(BARRED)} among {layers_seen} layers")


if __name__ == "__main__":
    main()
