import sys

import klayout.db as db
import klayout.lay as lay

GROUPS = [
    ("receive FIFO and sequencer", 0x1f77b4, ["u_rx_fifo", "u_seq"]),
    ("burst analyzer", 0xd62728, ["u_burst"]),
    ("tracker and correction NCO", 0xff7f0e, ["u_tracker", "u_corr_nco"]),
    ("rotators", 0x9467bd, ["u_rot_h", "u_rot_v"]),
    ("lanes and previous H", 0x2ca02c, ["u_lane_", "u_prev_h"]),
    ("output stage", 0x17becf, ["u_out"]),
    ("AHB registers and crossings", 0xe377c2, ["u_ahb_regs", "u_cfg_cdc", "u_rst_", "u_clk_"]),
    ("clock, repair and port buffers", 0x9a9a9a, ["other"]),
]


def group_of(unit):
    for index, (_, _, prefixes) in enumerate(GROUPS):
        if any(unit.startswith(prefix) for prefix in prefixes):
            return index
    raise SystemExit(f"unit_image: no group for {unit}")


boxes_file, image_file = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
macro_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
die = None
counts = [0] * len(GROUPS)
with open(boxes_file) as boxes:
    for line in boxes:
        unit, *values = line.split()
        box = db.DBox(*map(float, values))
        if unit == "die":
            die = box
        elif unit == "macro":
            top.shapes(macro_layer).insert(box)
        else:
            index = group_of(unit)
            counts[index] += 1
            top.shapes(layers[index]).insert(box)
if die is None:
    raise SystemExit("unit_image: the box file has no die")

# LEGEND
step = die.height() / 22
for index, (name, _, _) in enumerate(GROUPS):
    y = die.top - (index + 1) * step
    top.shapes(layers[index]).insert(db.DBox(die.right + 40, y, die.right + 40 + step * 0.8, y + step * 0.8))
    top.shapes(text_layer).insert(db.DText(f"{name} ({counts[index]})", die.right + 60 + step, y + step * 0.2))
top.shapes(text_layer).insert(db.DBox(die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(step * 0.6))
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.max_hier()


def add(layer, fill, frame, pattern=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
for index, (_, colour, _) in enumerate(GROUPS):
    add(index + 1, colour, colour)
add(100, 0x303030, 0x303030, 1)
add(101, 0x000000, 0x000000, 1)
view.zoom_box(db.DBox(die.left - 20, die.bottom - 20, die.right + 60 + 14 * step, die.top + 20))
width = 1600
height = int(width * (die.height() + 40) / (die.width() + 80 + 14 * step))
view.save_image(image_file, width, height)
print(f"unit_image: {sum(counts)} cells in {len(GROUPS)} groups, {image_file}")
