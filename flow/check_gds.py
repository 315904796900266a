# Checks that every port of a DEF is labelled over a pin shape in the GDS top cell.
# python3 flow/check_gds.py --gds FILE.gds --def FILE.def --top burdekin
import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 2
TEXT_DATATYPE = 25
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
if not pins_section:
    sys.exit(f"GDS: no PINS section in {args.def_file}")
ports = {}
for entry in pins_section.group(1).split(";\n"):
    name = re.search(r"^\s*-\s+(\S+)", entry)
    layers = re.findall(r"\+ LAYER (\S+)", entry)
    if name and layers:
        ports[name.group(1).replace("\\", "")] = set(layers)

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"GDS: no cell {args.top} in {args.gds}")

labels = {}
for layer_name, number in LAYERS.items():
    texts = layout.find_layer(number, TEXT_DATATYPE)
    pins = layout.find_layer(number, PIN_DATATYPE)
    if texts is None:
        continue
    pin_region = db.Region(top.shapes(pins)) if pins is not None else db.Region()
    for shape in top.shapes(texts).each(db.Shapes.STexts):
        point = shape.text.trans.disp
        covered = not (pin_region & db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))).is_empty()
        labels.setdefault(shape.text.string, set()).add((layer_name, covered))

missing = sorted(name for name in ports if not any(covered for _, covered in labels.get(name, ())))
wrong_layer = sorted(name for name in ports if name in labels and not {layer for layer, _ in labels[name]} & ports[name])
for name in missing[:20]:
    print(f"GDS: port {name} has no label over a pin shape on datatype {TEXT_DATATYPE}")
for name in wrong_layer[:20]:
    print(f"GDS: port {name} is labelled on {sorted(labels[name])}, its pins are on {sorted(ports[name])}")
if missing or wrong_layer:
    sys.exit(f"GDS: {len(missing)} ports unlabelled, {len(wrong_layer)} on the wrong layer, of {len(ports)}")
print(f"GDS: all {len(ports)} ports labelled on their pin layers")
