import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE_NAME = re.compile(r"^spare_(.+?)_((?:core_|fab_|rx_)?[a-z0-9]+_\d+)$")
CELL, RESERVE, CHANGE, MACRO, TEXT = 1, 2, 3, 100, 101

boxes_file, image_file = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {number: layout.layer(number, 0) for number in (CELL, RESERVE, CHANGE, MACRO, TEXT)}
die = None
clusters = {}
with open(boxes_file) as boxes:
    for line in boxes:
        name, *values = line.split()
        box = db.DBox(*map(float, values))
        if name == "die":
            die = box
        elif name == "macro":
            top.shapes(layers[MACRO]).insert(box)
        elif name == "cell":
            top.shapes(layers[CELL]).insert(box)
        else:
            match = SPARE_NAME.match(name)
            if not match:
                raise SystemExit(f"spare_image: {name} is not named as a spare cell")
            region = match.group(1)
            clusters.setdefault(region, []).append(box)
if die is None:
    raise SystemExit("spare_image: the box file has no die")
if not clusters:
    raise SystemExit("spare_image: the box file has no spare cells")

# CLUSTERS
# Each cluster is drawn as its cells and a frame around them at least 30 um wide, since a cell is a pixel or two
step = die.height() / 22
for region, cells in sorted(clusters.items()):
    layer = layers[CHANGE if region.startswith("eco_") else RESERVE]
    frame = db.DBox()
    for cell in cells:
        top.shapes(layer).insert(cell)
        frame += cell
    centre = frame.center()
    frame += db.DBox(centre.x - 15, centre.y - 15, centre.x + 15, centre.y + 15)
    top.shapes(layer).insert(db.DPath([frame.p1, db.DPoint(frame.right, frame.bottom), frame.p2,
                                       db.DPoint(frame.left, frame.top), frame.p1], 4))
    top.shapes(layers[TEXT]).insert(db.DText(f"{region} {len(cells)}", frame.right + 8, frame.bottom))

# LEGEND
reserve = sum(len(cells) for region, cells in clusters.items() if not region.startswith("eco_"))
change = sum(len(cells) for region, cells in clusters.items() if region.startswith("eco_"))
for index, (number, label) in enumerate([(RESERVE, f"reserve by unit ({reserve})"),
                                         (CHANGE, f"clusters for the first change ({change})"),
                                         (CELL, "design cells"), (MACRO, "SRAM macros")]):
    y = die.top - (index + 1) * step
    top.shapes(layers[number]).insert(db.DBox(die.right + 40, y, die.right + 40 + step * 0.8, y + step * 0.8))
    top.shapes(layers[TEXT]).insert(db.DText(label, die.right + 60 + step, y + step * 0.2))
top.shapes(layers[TEXT]).insert(db.DBox(die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(step * 0.45))
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.max_hier()


def add(number, colour, pattern=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
add(CELL, 0xd0d0d0)
add(MACRO, 0x606060, 1)
add(RESERVE, 0xe08000)
add(CHANGE, 0xd00000)
add(TEXT, 0x000000, 1)
view.zoom_box(db.DBox(die.left - 20, die.bottom - 20, die.right + 60 + 14 * step, die.top + 20))
width = 1600
height = int(width * (die.height() + 40) / (die.width() + 80 + 14 * step))
view.save_image(image_file, width, height)
print(f"spare_image: {reserve + change} spare cells in {len(clusters)} clusters, {image_file}")
