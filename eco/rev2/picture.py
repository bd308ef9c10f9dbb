import re
import pya

# LAYERS
# Metal1 to Metal5 and their vias, drawn shapes only (datatype 0), so that
# the refilled metal fill does not hide the change.
WIRES = [8, 19, 10, 29, 30, 49, 50, 66, 67]
BACKGROUND = [10, 30, 50, 67]
DRAWING = 0

window_um = [float(value) for value in window.split()]


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def shapes(layout, number):
    """Drawn shapes of one layer inside the window, flattened, blocks left out."""
    top_cell = layout.cell(top)
    box = pya.Box(*(int(round(value / layout.dbu)) for value in window_um))
    region = pya.Region()
    index = layout.find_layer(number, DRAWING)
    if index is None:
        return region
    iterator = pya.RecursiveShapeIterator(layout, top_cell, index, box)
    for instance in top_cell.each_inst():
        if instance.cell.bbox().width() > int(100.0 / layout.dbu):
            iterator.unselect_cells(instance.cell.name)
    region.insert(iterator)
    return region.merged() & pya.Region(box)


released = read(before)
changed = read(after)

# CHANGES
added = pya.Region()
removed = pya.Region()
background = pya.Region()
for number in WIRES:
    old = shapes(released, number)
    new = shapes(changed, number)
    added += new - old
    removed += old - new
    if number in BACKGROUND:
        background += new

# CELLS TAKEN UP
# Their places from the ECO's DEF, named as in the connection list.
names = set(re.findall(r"\b(spare_\d+_[a-z]+|_\d+_)\b", open(connections).read().split("# CONNECTIONS")[0]))
cells = pya.Region()
units = None
with open(def_file) as stream:
    for line in stream:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match and match.group(1) in names:
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            cells.insert(pya.Box(*(int(round(value / changed.dbu)) for value in (x, y, x + 4.0, y + 3.78))))
if cells.count() != len(names):
    raise SystemExit(f"found {cells.count()} of the {len(names)} cells taken up in {def_file}")

# PICTURE
picture = pya.Layout()
picture.dbu = changed.dbu
cell = picture.create_cell(top)
styles = [(background, 0x505050, 1), (removed, 0x3060ff, 1), (added, 0xff3030, 2), (cells, 0xffd000, 2)]
for layer, (region, colour, width) in enumerate(styles, start=1):
    cell.shapes(picture.layer(layer, 0)).insert(region)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell(top).cell_index(), index)
for layer, (region, colour, width) in enumerate(styles, start=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.width = width
    properties.dither_pattern = 1 if layer == 1 else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.zoom_box(pya.DBox(*window_um))
view.max_hier()
view.save_image(output, int(width_px), int(height_px))
print(f"{added.count()} shapes added and {removed.count()} removed on Metal1 to Metal5 and their vias; "
      f"{cells.count()} cells taken up")
