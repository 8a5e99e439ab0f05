# ============================================================================
# activ_fill.py : Activ fill in a level's free area, into its GDS
# ============================================================================
import re
import sys

import pya

gds_file = in_gds
def_file = in_def

# Rules of the kit (Activ:filler)
filler_layer = (1, 22)
stripe_height = 4.6
stripe_pitch = 5.6
minimum_width = 1.0
cell_keepout = 1.2
outline_keepout = 1.0
device_layers = [(1, 0), (5, 0), (6, 0), (31, 0), (26, 0), (46, 21)]

# ----------------------------------------------------------------------------
# Outline from the DEF
# ----------------------------------------------------------------------------
units = None
die = None
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) for value in match.groups()]
        if line.startswith("COMPONENTS") or line.startswith("ROWS") or line.startswith("ROW "):
            break
if units is None or die is None:
    sys.exit("activ_fill: no UNITS or rectangular DIEAREA in " + def_file)

layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("activ_fill: %d top cells in %s" % (len(tops), gds_file))
top = tops[0]
dbu = layout.dbu
scale = 1.0 / (units * dbu)


def um(value):
    return int(round(value / dbu))


outline = pya.Box(int(round(die[0] * scale)), int(round(die[1] * scale)),
                  int(round(die[2] * scale)), int(round(die[3] * scale)))

# ----------------------------------------------------------------------------
# Free area
# ----------------------------------------------------------------------------
# Every placed cell, filler cells and blocks included, keeps the fill off its
# whole outline and 1.2 um beyond, which covers the kit's 1.0 um to NWell and
# 1.1 um to GatPoly and Cont of any shape at the cell's edge.
# Via cells of the routing are skipped, so a cell counts only when it holds a
# device layer or a placement boundary.
cell_layers = [layout.find_layer(*pair) for pair in device_layers + [(189, 4)]]
cell_layers = [index for index in cell_layers if index is not None]
device_cells = set()
for cell in layout.each_cell():
    if any(not cell.bbox_per_layer(index).empty() for index in cell_layers):
        device_cells.add(cell.cell_index())

occupied = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in device_cells:
        occupied.insert(instance.bbox())
for layer_number, datatype in device_layers:
    index = layout.find_layer(layer_number, datatype)
    if index is not None:
        occupied.insert(pya.Region(top.shapes(index)))
occupied.merge()
occupied.size(um(cell_keepout))

free = pya.Region(outline.enlarged(-um(outline_keepout), -um(outline_keepout))) - occupied
free.merge()

# ----------------------------------------------------------------------------
# Stripes
# ----------------------------------------------------------------------------
# East-west stripes 4.6 um tall on a 5.6 um pitch, started at the foot of
# each free piece, stay under the kit's 5 um maximum width and keep 1 um of
# space. An opening of 1 um then drops every part under the minimum width.
fill = pya.Region()
for piece in free.each():
    box = piece.bbox()
    stripes = pya.Region()
    bottom = box.bottom
    while bottom + um(stripe_height) <= box.top:
        stripes.insert(pya.Box(box.left, bottom, box.right, bottom + um(stripe_height)))
        bottom += um(stripe_pitch)
    fill += stripes & pya.Region(piece)
half_width = um(minimum_width / 2.0)
fill = fill.sized(-half_width).sized(half_width) & fill
fill.merge()

filler = layout.layer(*filler_layer)
top.shapes(filler).insert(fill)
count = fill.count()
area = fill.area() * dbu * dbu
print("activ fill: %d shapes, %.0f um2, free area %.0f um2, outline %.0f um2"
      % (count, area, free.area() * dbu * dbu, outline.area() * dbu * dbu))
layout.write(gds_file)
