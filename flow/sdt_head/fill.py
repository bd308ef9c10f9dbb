import re
import pya

# LAYERS
FILLER = 22
ACTIV = 1
TRANS = 26
NO_METAL_FILL = 160
TOP_METAL1 = 126
TOP_METAL2 = 134
METALS = {"Metal1": (8, "horizontal"), "Metal2": (10, "vertical"), "Metal3": (30, "horizontal"),
          "Metal4": (50, "vertical"), "Metal5": (67, "horizontal")}

# LEVELS
# The partition fills Metal2 to Metal5, TopMetal2 and Activ. The kit's rules
# ask for fill on those metals, and Metal1, GatPoly and TopMetal1 meet their
# density windows without it. Its SRAMs take no fill below Metal5, where
# their own wiring sets the density, but Metal5 over them is filled.
# The top fills Metal1 to Metal5 and Activ in its own area alone: the east
# column, the channels between the partitions and the margins. The
# partitions and the queue carry their own fill, so their contents are never
# read, and TopMetal1 and TopMetal2 meet their density with the supply
# straps alone.
# Where every shape that fits would take a layer past the kit's global
# maximum of 60% (Mn.k), fill stops at a ceiling: the partition's Metal5 took
# 52% of fill over 9% of straps and wires. The top's own area is too small
# to move the chip's density that far.
LEVELS = {
    "sdt_head": {"metals": ["Metal2", "Metal3", "Metal4", "Metal5"], "over_blocks": ["Metal5"],
                 "top_metal2": True, "ceiling": 0.56},
    "shimla_sdt": {"metals": list(METALS), "over_blocks": [], "top_metal2": False, "ceiling": None},
}

# Fill shapes in um, largest first. Strips follow the layer's routing
# direction, since the free space between the wires runs that way. Squares
# of 4 um at a 6 um pitch had left an 800 um window of Metal2 at 24.7%, under
# the kit's 25% (M2Fil.h).
METAL_SHAPES = [(5.0, 5.0), (2.0, 5.0), (1.0, 5.0), (2.0, 2.0), (1.0, 2.0), (1.0, 1.0)]
TOP_METAL2_SHAPES = [(6.3, 10.0), (5.5, 10.0), (5.0, 10.0), (5.0, 5.0)]
ACTIV_SHAPE = 3.4
FILL_ROUNDS = 4

# Clearances in um, a little over the rules where they bind: fill to fill
# and to drawn metal (MFil.b and MFil.c, 0.42), to TRANS (MFil.d), to a
# block's outline and to the die's edge, where the wires and cells of the
# level above may come close.
METAL_SPACE = 0.45
METAL_TRANS_SPACE = 1.1
METAL_BLOCK_SPACE = 1.0
METAL_EDGE = 1.0
ACTIV_SPACE = 1.6
ACTIV_CELL_SPACE = 1.5
ACTIV_TRANS_SPACE = 1.1
ACTIV_EDGE = 2.0

# TopMetal2 fill keeps 3.1 um (TM2Fil.b and .c, 3.0) from the TopMetal1
# straps, because the top draws its TopMetal2 straps of the same width
# right over them. Two columns of 5.5 um then fit each 22 um gap.
TOP_METAL2_SPACE = 3.1
TOP_METAL2_TRANS_SPACE = 5.0

level = LEVELS[top]
layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


# OUTLINE
# The die from the DEF, so that no shape of the stream widens it.
die_units = None
die_box = None
with open(def_file) as stream:
    for line in stream:
        unit = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if unit:
            die_units = int(unit.group(1))
        corners = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if corners:
            die_box = [int(value) for value in corners.groups()]
            break
if die_units is None or die_box is None:
    raise SystemExit(f"{def_file} gives no units or die area")
die = pya.Region(pya.Box(*(units(value / die_units) for value in die_box)))

# BLOCKS AND CELLS
# Instances wider than 100 um are the SRAMs, and at the top the partitions
# too.
blocks = pya.Region()
cells = pya.Region()
block_names = set()
for instance in top_cell.each_inst():
    cells.insert(instance.bbox())
    if instance.cell.bbox().width() > units(100.0):
        blocks.insert(instance.bbox())
        block_names.add(instance.cell.name)
blocks.merge()
cells.merge()


def drawn(number, inside_blocks=False):
    """Shapes of a layer number on every datatype, flattened, the blocks' own only if asked."""
    region = pya.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != number:
            continue
        shapes = pya.RecursiveShapeIterator(layout, top_cell, index)
        if not inside_blocks:
            for name in block_names:
                shapes.unselect_cells(name)
        region.insert(shapes)
    return region.merged()


def fill(free, number, shapes, space, label, budget=None):
    """Fills free with shapes of each size in turn, flattened into the top cell.

    Each footprint carries half the spacing round its shape, and no two
    footprints overlap, so free must already be cut back by the other half.
    No round starts once the fill has reached budget, in database units.
    """
    target = layout.layer(number, FILLER)
    half = units(space / 2.0)
    count = 0
    area = 0
    for width, height in shapes:
        if budget is not None and area >= budget:
            break
        shape = layout.create_cell(f"fill_{label}_{width:g}_{height:g}")
        box = pya.Box(0, 0, units(width), units(height))
        shape.shapes(target).insert(box)
        footprint = box.enlarged(half, half)

        # The parts left over take the same shape again on grids of their
        # own, and what stays empty goes on to the next smaller shape.
        for attempt in range(FILL_ROUNDS):
            if budget is not None and area >= budget:
                break
            scratch = layout.create_cell("fill_scratch")
            left = pya.Region()
            unfilled = pya.Region()
            scratch.fill_region(free, shape.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                                pya.Vector(0, footprint.height()), None, left, pya.Vector(0, 0), unfilled)
            scratch.flatten(False)
            placed = pya.Region(scratch.shapes(target))
            layout.delete_cell(scratch.cell_index())
            top_cell.shapes(target).insert(placed)
            count += placed.count()
            area += placed.area()
            free = left + unfilled
            if placed.is_empty():
                break
        layout.delete_cell(shape.cell_index())
    return count, area * dbu * dbu


def oriented(shapes, direction):
    return [(width, height) if direction == "vertical" else (height, width) for width, height in shapes]


# Where a level fills over its blocks, their own keep-outs and top metals
# count too.
report = []
read_blocks = bool(level["over_blocks"])
trans = drawn(TRANS, read_blocks)
no_metal_fill = drawn(NO_METAL_FILL, read_blocks)

# METALS
inset = METAL_SPACE / 2.0
for name in level["metals"]:
    number, direction = METALS[name]
    over_blocks = name in level["over_blocks"]
    keep_out = drawn(number, inside_blocks=over_blocks).sized(units(METAL_SPACE - inset)) \
        + trans.sized(units(METAL_TRANS_SPACE - inset)) + no_metal_fill
    if not over_blocks:
        keep_out += blocks.sized(units(METAL_BLOCK_SPACE - inset))
    free = die.sized(-units(METAL_EDGE - inset)) - keep_out
    budget = None
    if level["ceiling"] is not None:
        budget = level["ceiling"] * die.area() - drawn(number, inside_blocks=True).area()
    report.append((name,) + fill(free, number, oriented(METAL_SHAPES, direction), METAL_SPACE, name, budget))

# TOPMETAL2
if level["top_metal2"]:
    inset = TOP_METAL2_SPACE / 2.0
    keep_out = drawn(TOP_METAL1, read_blocks).sized(units(TOP_METAL2_SPACE - inset)) \
        + drawn(TOP_METAL2, read_blocks).sized(units(TOP_METAL2_SPACE - inset)) \
        + trans.sized(units(TOP_METAL2_TRANS_SPACE - inset)) + no_metal_fill
    free = die.sized(-units(METAL_EDGE + inset)) - keep_out
    report.append(("TopMetal2",) + fill(free, TOP_METAL2, TOP_METAL2_SHAPES, TOP_METAL2_SPACE, "TopMetal2"))

# ACTIV
# Only outside every cell's outline, which leaves the SRAM halos, the
# channels and the margins.
inset = ACTIV_SPACE / 2.0
free = die.sized(-units(ACTIV_EDGE - inset)) - cells.sized(units(ACTIV_CELL_SPACE - inset)) \
    - trans.sized(units(ACTIV_TRANS_SPACE - inset))
report.append(("Activ",) + fill(free, ACTIV, [(ACTIV_SHAPE, ACTIV_SHAPE)], ACTIV_SPACE, "Activ"))

die_area = die.area() * dbu * dbu
for name, count, area in report:
    print(f"{name}: {count} fill shapes, {area:.0f} um2, {100.0 * area / die_area:.2f}% of the die")

# No dates in the library header, so that two builds of one commit give the
# same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
