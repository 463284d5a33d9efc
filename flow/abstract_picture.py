#!/usr/bin/env python3
# ==========================================================================
# abstract_picture.py  Picture of the block's LEF abstract
# ==========================================================================

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: abstract_picture.py ABSTRACT.lef PICTURE.png")
lef_file, picture = sys.argv[1:]

abstract = db.Layout()
abstract.read(lef_file)
block = abstract.top_cell()


def region(name):
    for index in abstract.layer_indexes():
        if abstract.get_info(index).name == name:
            return db.Region(block.begin_shapes_rec(index))
    return db.Region()


# --------------------------------------------------------------------------
# Shapes in the keep-out, as the LEF reader sees them
# --------------------------------------------------------------------------

outline = region("OUTLINE")
overlap = region("OVERLAP.OBS")
keepout = outline - overlap
print(f"{lef_file}: cell {block.name}, outline {outline.bbox()}, keep-out {keepout.bbox()}")
for index in abstract.layer_indexes():
    name = abstract.get_info(index).name
    if name in ("OUTLINE", "OVERLAP.OBS") or name.endswith(".LABEL"):
        continue
    inside = db.Region(block.begin_shapes_rec(index)) & keepout
    print(f"  {name:<14} in keep-out: {'nothing' if inside.is_empty() else inside.area() / 1e6}")

# --------------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------------

drawing = db.Layout()
drawing.dbu = abstract.dbu
top = drawing.create_cell("abstract")
um = int(round(1 / abstract.dbu))

# Pins are grown so that they show at this scale
layers = [
    ("L shape (OVERLAP)", overlap, 0xdce4f4, 0x203060, 0),
    ("TopMetal1 supply pins", region("TopMetal1.PIN"), 0xe0b070, 0xe0b070, 0),
    ("Metal2 pins", region("Metal2.PIN").sized(6 * um), 0x109010, 0x109010, 0),
    ("Metal3 pins", region("Metal3.PIN").sized(6 * um), 0xc02020, 0xc02020, 0),
    ("Keep-out", keepout, 0xffffff, 0xc02020, 0),
]
for number, (_, shapes, _, _, _) in enumerate(layers):
    top.shapes(drawing.layer(number + 1, 0)).insert(shapes)

labels = drawing.layer(100, 0)
box = keepout.bbox()
width = box.width() / um
height = box.height() / um
middle = outline.bbox().center()
texts = [
    (f"keep-out {width:g} x {height:g} um", box.left + 60 * um, box.center().y + 30 * um),
    ("free on every layer", box.left + 60 * um, box.center().y - 60 * um),
    ("Metal1 to TopMetal1 obstructed over the L shape", middle.x - 700 * um, middle.y + 300 * um),
    ("TopVia2 and TopMetal2 free over the block", middle.x - 700 * um, middle.y + 210 * um),
    ("signal pins: Metal2 north and south, Metal3 east and west", middle.x - 700 * um, middle.y + 120 * um),
    ("supply pins: TopMetal1 straps of VDD and VSS", middle.x - 700 * um, middle.y + 30 * um),
]
for text, x, y in texts:
    top.shapes(labels).insert(db.Text(text, db.Trans(x, y)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("default-text-size", "45")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
view.show_layout(drawing, False)
for number, (name, _, fill, frame, dither) in enumerate(layers):
    node = lay.LayerProperties()
    node.source = f"{number + 1}/0@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 2 if name in ("Keep-out", "L shape (OVERLAP)") else 1
    view.insert_layer(view.end_layers(), node)
node = lay.LayerProperties()
node.source = "100/0@1"
node.frame_color = 0x000000
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(-60, -60, outline.bbox().right * abstract.dbu + 60, outline.bbox().top * abstract.dbu + 60))
view.save_image(picture, 1000, 780)
print(f"wrote {picture}")
