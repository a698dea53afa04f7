import os
import subprocess
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so a failure prints
# its reason and exits with 1.
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)

# SETTINGS
# The paths come from the flow's own settings, read by tclsh.
names = ["DESIGN_NAME", "TECH_LEF", "SC_LEF", "SRAM_LEF", "CELL_GDS", "SRAM_GDS", "LAYER_TECH"]
script = f"source {settings}\n" + "".join(f"puts \"{name}\\t${name}\"\n" for name in names)
result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
value = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
missing = [name for name in names if name not in value]
if result.returncode != 0 or missing:
    fail(f"cannot read {missing} from {settings}: {result.stderr.strip()}")

# CELL LAYOUTS
cells = pya.Layout()
for path in (value["CELL_GDS"], value["SRAM_GDS"]):
    cells.read(os.path.abspath(path))

# DEF WITH THE KIT'S LAYER MAP
# The LEF files are named in full, because the technology file looks for them
# beside the DEF, and a DEF streamed without them loses its vias.
technology = pya.Technology()
technology.load(value["LAYER_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(value[name]) for name in ("TECH_LEF", "SC_LEF", "SRAM_LEF")]
lefdef.read_lef_with_def = False
lefdef.macro_layouts = [cells]
lefdef.macro_resolution_mode = 2
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cells()
if len(top) != 1 or top[0].name != value["DESIGN_NAME"]:
    fail(f"expected one top cell {value['DESIGN_NAME']}, found {[cell.name for cell in top]}")
top = top[0]

# Every placed master must be its drawn layout, not the LEF abstract: the
# SRAM's LEF names no FOREIGN cell, and without one the abstract would be
# taken silently.
def contents(layout, cell):
    return (cell.child_instances(), sum(cell.shapes(index).size() for index in layout.layer_indexes()))

wrong = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        continue
    source = cells.cell(cell.name)
    if source is None or contents(layout, cell) != contents(cells, source):
        wrong.append(cell.name)
if wrong:
    fail(f"{len(wrong)} cells differ from their drawn layout: {sorted(wrong)[:10]}")

# PIN SHAPES ON DRAWING
# The block's pins are written on datatype 16 only, which the deck does not
# count as metal, so the wires could end short of them. Each pin shape is
# copied to datatype 20 of its layer.
copied = 0
for layer in range(67, 73):
    pin = layout.find_layer(layer, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer, 20)
    for shape in top.shapes(pin).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1

layout.write(gds)
print(f"gds: {gds} top {top.name}, {top.child_instances()} instances, "
      f"{sum(1 for _ in top.each_child_cell())} masters, {copied} pin shapes copied to drawing")
