import os
import re
import sys

import klayout.db as db

views = os.environ["VIEWS"]
tech_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
top_name = "coyote_rdo"


def stop(message):
    print(f"FAIL gds: {message}")
    sys.exit(1)


# LEF OUTLINE AND PINS
with open(os.path.join(views, "coyote_rdo.lef")) as lef:
    text = lef.read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
if not size:
    stop("the LEF gives no SIZE")
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", text, re.M | re.S):
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pins.setdefault(name, []).append((layer, *map(float, words[1:5])))
if not pins:
    stop("the LEF has no pins")

# The outline and the pin labels are on the layers of the kit's LEF/DEF map.
label_layers = {}
boundary = None
with open(os.path.join(tech_dir, "sg13g2.map")) as layer_map:
    for line in layer_map:
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            label_layers[words[1][:-4]] = (int(words[2]), int(words[3]))
        elif len(words) == 4 and words[0] == "DIEAREA":
            boundary = (int(words[2]), int(words[3]))
if boundary is None or not label_layers:
    stop("the kit's layer map gives no outline or label layers")

# GDS
layout = db.Layout()
layout.read(os.path.join(views, "coyote_rdo.gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    stop(f"top cells {tops}, not {top_name} alone")
top = layout.cell(top_name)
failures = []

index = layout.find_layer(*boundary)
outline = db.Box()
if index is not None:
    for shape in top.shapes(index).each():
        outline += shape.bbox()
expected = db.DBox(0, 0, width, height).to_itype(layout.dbu)
if outline != expected:
    failures.append(f"outline {outline.to_dtype(layout.dbu)} on {boundary[0]}/{boundary[1]}, the LEF's is {expected.to_dtype(layout.dbu)}")
if not top.bbox().inside(outline):
    failures.append(f"shapes reach out of the outline to {top.bbox().to_dtype(layout.dbu)}")

labels = {}
for layer, (number, datatype) in label_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            text = shape.dtext
            labels.setdefault(text.string, []).append((layer, text.x, text.y))

# A label counts only on its own pin's layer, inside one of the pin's shapes.
unlabelled = []
for name, rects in pins.items():
    found = any(layer == label[0] and x0 <= label[1] <= x1 and y0 <= label[2] <= y1
                for label in labels.get(name, []) for layer, x0, y0, x1, y1 in rects)
    if not found:
        unlabelled.append(name)
if unlabelled:
    failures.append(f"{len(unlabelled)} of {len(pins)} pins without a label on them ({', '.join(unlabelled[:5])})")
strays = sorted(set(labels) - set(pins))
if strays:
    failures.append(f"{len(strays)} labels of no LEF pin ({', '.join(strays[:5])})")

if failures:
    stop("; ".join(failures))
print(f"PASS gds: top cell {top_name}, outline {width:g} x {height:g} um as in the LEF, "
      f"a label on every one of the {len(pins)} pins")
