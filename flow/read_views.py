# Hand-off GDS read back
import os
import re
import sys

import pya

gds_path = gds_file  # noqa: F821, set by klayout -rd
lef_path = lef_file  # noqa: F821
design = "pistoia_ha"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def fail(message):
    print(f"READ VIEWS FAIL: {message}", flush=True)
    sys.exit(1)


# Check the inputs
for path in (gds_path, lef_path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty file {path}")

# Read the stream
layout = pya.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"GDS {gds_path}: {error}")
print(f"read views: GDS {gds_path} read, {layout.cells()} cells, database unit {layout.dbu} um", flush=True)

# Find the one top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, not {design} alone")
top = layout.cell(design)
box = top.dbbox()
print(f"read views: GDS top cell {design}, bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um", flush=True)

# Compare the bounding box with the abstract's size
with open(lef_path) as lef:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.M)
if size is None:
    fail(f"no SIZE in {lef_path}")
width, height = float(size.group(1)), float(size.group(2))
if abs(box.left) > 0.0005 or abs(box.bottom) > 0.0005 or abs(box.width() - width) > 0.0005 or abs(box.height() - height) > 0.0005:
    fail(f"bounding box {box.width():.3f} x {box.height():.3f} um against the LEF size {width} x {height} um")
print(f"read views: GDS bounding box equals the LEF size, {width} x {height} um", flush=True)

# Name the layers by the platform's layer properties, else by its layer map
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as technology:
    names = {(int(layer), int(datatype)): name for name, layer, datatype in
             re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read())}
with open(os.path.join(platform, "KLayout", "asap7.lyp")) as properties:
    names.update({(int(layer), int(datatype)): name for layer, datatype, name in
                  re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", properties.read())})
layers = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not top.bbox_per_layer(index).empty():
        layers.append((info.layer, info.datatype))
print("read views: GDS layers " + ", ".join(
    f"{layer}/{datatype} {names.get((layer, datatype), 'unnamed')}" for layer, datatype in sorted(layers)), flush=True)
drawn = {names.get(layer) for layer in layers}
missing = [f"M{level}" for level in range(1, 10) if f"M{level} drawing" not in drawn]
if missing:
    fail(f"no shapes on {' '.join(missing)}")

# Fail on an empty cell, the SRAM abstracts aside
# The kit ships no layout for the fakeram and fakeregfile macros.
abstracts = []
for cell in layout.each_cell():
    if not cell.is_empty():
        continue
    if re.match(r"fake(ram|regfile)", cell.name):
        abstracts.append(cell.name)
    else:
        fail(f"cell {cell.name} has no layout")
print(f"read views: GDS cells without layout, the SRAM abstracts: {' '.join(sorted(abstracts))}", flush=True)
print("READ VIEWS PASS: GDS", flush=True)
