#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def kit_layers(name):
    lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    text = open(lyp).read()
    pairs = re.findall(rf"<name>{name}\.(\w+)</name>\s*<source>(\d+)/(\d+)</source>", text)
    return {purpose: (int(layer), int(datatype)) for purpose, layer, datatype in pairs}


def main():
    parser = argparse.ArgumentParser(description="Fails when a GDS has any shape on TopMetal2.")
    parser.add_argument("gds")
    parser.add_argument("--top", default="burdekin")
    args = parser.parse_args()

    layers = kit_layers("TopMetal2")
    if not layers or len({layer for layer, _ in layers.values()}) != 1:
        sys.exit(f"FAIL the kit's layer properties give no single TopMetal2 layer: {layers}")
    number = next(iter(layers.values()))[0]

    if not os.path.exists(args.gds):
        sys.exit(f"FAIL {args.gds} does not exist")
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        sys.exit(f"FAIL {args.gds} has no cell {args.top}")
    top = layout.cell(args.top)

    # Every datatype of the layer counts, the kit's named purposes and any other.
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            found += 1
            if found <= 5:
                box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                print(f"TopMetal2 {info.layer}/{info.datatype} in {layout.cell(shapes.cell_index()).name} at {box}")
            shapes.next()

    print(f"{args.gds}: {found} shapes on TopMetal2 (layer {number}) under {args.top}")
    print("PASS" if found == 0 else "FAIL")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
