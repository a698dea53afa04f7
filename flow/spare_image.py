import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

SPARE_NAME = re.compile(r"^spare_(.+?)_((?:core_|fab_|rx_)?[a-z0-9]+)_\d+$")
CELL, RESERVE, CHANGE, TAKEN, WIRE, MACRO, TEXT, INSET = 1, 2, 3, 4, 5, 100, 101, 102
FRAME = {RESERVE: 12, CHANGE: 13, TAKEN: 14}

boxes_file, image_file = sys.argv[1], sys.argv[2]
counts_file = sys.argv[3] if len(sys.argv) > 3 else None
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
whole = layout.create_cell("whole")
top.insert(db.DCellInstArray(whole.cell_index(), db.DTrans()))
layers = {number: layout.layer(number, 0) for number in (CELL, RESERVE, CHANGE, TAKEN, WIRE, MACRO, TEXT, INSET,
                                                          *FRAME.values())}
die = None
clusters = {}
spares = {}
taken = []
with open(boxes_file) as boxes:
    for line in boxes:
        name, *values = line.split()
        if name == "taken":
            taken.append(values[0])
            continue
        box = db.DBox(*map(float, values))
        if name == "die":
            die = box
        elif name == "macro":
            whole.shapes(layers[MACRO]).insert(box)
        elif name == "cell":
            whole.shapes(layers[CELL]).insert(box)
        elif name == "wire":
            whole.shapes(layers[WIRE]).insert(box)
        else:
            match = SPARE_NAME.match(name)
            if not match:
                raise SystemExit(f"spare_image: {name} is not named as a spare cell")
            region, kind = match.groups()
            clusters.setdefault(region, []).append(box)
            spares[name] = (region, kind, box)
if die is None:
    raise SystemExit("spare_image: the box file has no die")
if not clusters:
    raise SystemExit("spare_image: the box file has no spare cells")
for name in taken:
    if name not in spares:
        raise SystemExit(f"spare_image: the taken cell {name} is no spare of the box file")

# CLUSTERS
# Each cluster is drawn as its cells and a frame around them at least 30 um wide, since a cell is a pixel or two.
# A cell that a change has taken is drawn apart from its cluster, and framed with the cluster's other taken cells.
step = die.height() / 22
taken_by_region = Counter(spares[name][0] for name in taken)


def frame_around(number, cells, least):
    frame = db.DBox()
    for cell in cells:
        frame += cell
    centre = frame.center()
    frame += db.DBox(centre.x - least / 2, centre.y - least / 2, centre.x + least / 2, centre.y + least / 2)
    whole.shapes(layers[FRAME[number]]).insert(db.DPath([frame.p1, db.DPoint(frame.right, frame.bottom), frame.p2,
                                                         db.DPoint(frame.left, frame.top), frame.p1], 4))
    return frame


frames = {}
for region, cells in sorted(clusters.items()):
    frame = frame_around(CHANGE if region.startswith("eco_") else RESERVE, cells, 30)
    whole.shapes(layers[TEXT]).insert(db.DText(f"{region} {len(cells)}", frame.right + 8, frame.bottom))
    frames[region] = frame
    if taken_by_region[region]:
        frame_around(TAKEN, [spares[name][2] for name in taken if spares[name][0] == region], 50)
for name, (region, kind, box) in spares.items():
    layer = layers[CHANGE if region.startswith("eco_") else RESERVE]
    whole.shapes(layers[TAKEN] if name in taken else layer).insert(box)

# CLUSTERS OF THE CHANGE
# Each cluster that a change takes from is drawn again beside the die, magnified, two to a row, with its cells
# outlined one by one and the wires on the taken cells' pins.
right = die.right
if taken:
    regions = sorted(taken_by_region)
    size = die.height() / ((len(regions) + 1) // 2) - step
    for index, region in enumerate(regions):
        frame = frames[region]
        side = max(frame.width(), frame.height()) + 16
        window = db.DBox(frame.center().x - side / 2, frame.center().y - side / 2,
                         frame.center().x + side / 2, frame.center().y + side / 2)
        left = right + 60 + (index % 2) * (size + 60)
        bottom = die.top - (index // 2 + 1) * (size + step)
        magnification = size / side
        inset = db.DCplxTrans(magnification, 0, False, left - window.left * magnification,
                              bottom - window.bottom * magnification)
        for number in (CELL, MACRO, RESERVE, CHANGE, TAKEN, WIRE):
            for shape in whole.shapes(layers[number]).each_overlapping(window):
                top.shapes(layers[number]).insert(inset * (shape.dbox & window))
        top.shapes(layers[INSET]).insert(inset * window)
        label = f"{region}: {taken_by_region[region]} taken, {len(clusters[region]) - taken_by_region[region]} left"
        top.shapes(layers[TEXT]).insert(db.DText(label, left, bottom + size + step * 0.2))
    right += 60 + min(len(regions), 2) * (size + 60)

# LEGEND
reserve = sum(len(cells) for region, cells in clusters.items() if not region.startswith("eco_"))
change = sum(len(cells) for region, cells in clusters.items() if region.startswith("eco_"))
entries = [(RESERVE, f"reserve by unit ({reserve})"), (CHANGE, f"clusters for the first change ({change})"),
           (CELL, "design cells"), (MACRO, "SRAM macros")]
rows = []
if taken:
    taken_reserve = sum(1 for name in taken if not spares[name][0].startswith("eco_"))
    entries = [(TAKEN, f"taken by the change ({len(taken)})"),
               (RESERVE, f"reserve by unit, left ({reserve - taken_reserve})"),
               (CHANGE, f"clusters for the first change, left ({change - len(taken) + taken_reserve})"),
               (WIRE, "wires of the taken cells' nets")] + entries[2:]
    kinds_held = Counter(kind for region, kind, box in spares.values())
    kinds_taken = Counter(spares[name][1] for name in taken)
    rows = [f"{'kind':10}{'taken':>6}{'left':>6}"]
    for kind, count in sorted(kinds_taken.items(), key=lambda item: (-item[1], item[0])):
        rows.append(f"{kind:10}{count:6}{kinds_held[kind] - count:6}")
    rows.append(f"{'all':10}{len(taken):6}{len(spares) - len(taken):6}")
for index, (number, label) in enumerate(entries):
    y = die.top - (index + 1) * step
    top.shapes(layers[number]).insert(db.DBox(right + 40, y, right + 40 + step * 0.8, y + step * 0.8))
    top.shapes(layers[TEXT]).insert(db.DText(label, right + 60 + step, y + step * 0.2))
for index, row in enumerate(rows):
    y = die.top - (len(entries) + 1.5 + index * 0.8) * step
    top.shapes(layers[TEXT]).insert(db.DText(row, right + 40, y))
whole.shapes(layers[TEXT]).insert(db.DBox(die))

if counts_file:
    held = Counter((region, kind) for region, kind, box in spares.values())
    used = Counter(spares[name][:2] for name in taken)
    with open(counts_file, "w") as counts:
        counts.write(f"{'region':16}{'kind':11}{'held':>5}{'taken':>6}{'left':>5}\n")
        for region, kind in sorted(held):
            counts.write(f"{region:16}{kind:11}{held[region, kind]:5}{used[region, kind]:6}"
                         f"{held[region, kind] - used[region, kind]:5}\n")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(step * 0.45))
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.max_hier()


def add(number, colour, pattern=0, frame=None):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
add(CELL, 0xd0d0d0)
add(MACRO, 0x606060, 1)
add(RESERVE, 0xe08000)
add(FRAME[RESERVE], 0xe08000)
add(CHANGE, 0xd00000)
add(FRAME[CHANGE], 0xd00000)
add(WIRE, 0x00a0a0)
add(TAKEN, 0x2040ff, 0, 0x000050)
add(FRAME[TAKEN], 0x2040ff)
add(INSET, 0x000000, 1)
add(TEXT, 0x000000, 1)
view.zoom_box(db.DBox(die.left - 20, die.bottom - 20, right + 60 + 14 * step, die.top + 20))
width = 1600 if not taken else 2200
height = int(width * (die.height() + 40) / (right - die.left + 80 + 14 * step))
view.save_image(image_file, width, height)
print(f"spare_image: {reserve + change} spare cells in {len(clusters)} clusters, {len(taken)} taken, {image_file}")
