# ============================================================================
# picture.py : layout picture of the top with its placed banks
# ============================================================================
import sys

import klayout.db as db
import klayout.lay as lay

top_txt, bank_txt, png, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

kinds = ["die", "bank", "sram", "cell", "flop"]
colors = {"die": 0x000000, "bank": 0xd8d8e8, "sram": 0x3060c0, "cell": 0x909090, "flop": 0x40a040}

layout = db.Layout()
layout.dbu = 0.001
layer = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds)}


def read_boxes(path):
    boxes = []
    for line in open(path):
        fields = line.split()
        boxes.append((fields[0], db.Box(*map(int, fields[1:5])), fields[6] if len(fields) > 6 else "R0"))
    return boxes


# Bank contents, drawn once and placed in every bank outline
bank_cell = layout.create_cell("BANK")
bank_boxes = read_boxes(bank_txt)
bank_die = next(box for kind, box, _ in bank_boxes if kind == "die")
for kind, box, _ in bank_boxes:
    if kind != "die":
        bank_cell.shapes(layer[kind]).insert(box)

top = layout.create_cell("TOP")
orients = {"R0": db.Trans.R0, "MX": db.Trans.M0, "MY": db.Trans.M90, "R180": db.Trans.R180}
for kind, box, orient in read_boxes(top_txt):
    top.shapes(layer[kind]).insert(box)
    if kind == "bank":
        rotation = orients.get(orient, db.Trans.R0)
        placed = db.Trans(rotation, 0, 0) * bank_die
        shift = db.Trans(box.left - placed.left, box.bottom - placed.bottom)
        top.insert(db.CellInstArray(bank_cell.cell_index(), shift * db.Trans(rotation, 0, 0)))

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
properties = view.begin_layers()
while not properties.at_end():
    entry = properties.current()
    kind = kinds[entry.source_layer]
    entry.fill_color = colors[kind]
    entry.frame_color = colors[kind]
    entry.dither_pattern = 1 if kind == "die" else 0
    entry.transparent = kind == "die"
    view.set_layer_properties(properties, entry)
    properties.next()
view.max_hier()
view.zoom_fit()
height = int(width * top.bbox().height() / top.bbox().width()) + 10
view.save_image(png, width, height)
