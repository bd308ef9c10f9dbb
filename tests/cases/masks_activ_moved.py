import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
activ = layout.layer(1, 0)


def merged(window):
    region = pya.Region(top.begin_shapes_rec_overlapping(activ, window)) & pya.Region(window)
    region.merge()
    return region


# Flatten one standard cell, then move its largest Activ shape up by 0.5 um.
# A shape that other Activ still covers leaves the mask as it was, so the
# first cell whose merged Activ changes is taken.
for instance in list(top.each_inst()):
    if not instance.cell.name.startswith("sg13g2_") or instance.cell.bbox(activ).empty():
        continue
    own = instance.bbox(activ)
    window = own.enlarged(1000, 1000)
    before = merged(window)
    name = instance.cell.name
    instance.flatten()
    shape = max((item for item in top.shapes(activ).each_overlapping(own) if item.bbox().inside(own)), key=lambda item: item.bbox().area())
    moved = shape.dbox
    shape.transform(pya.DTrans(0, 0.5))
    if not (merged(window) ^ before).is_empty():
        print(f"moved {moved} of {name} by 0.5 um in y")
        break
    shape.transform(pya.DTrans(0, -0.5))
else:
    raise SystemExit("no Activ shape whose move changes the mask")

layout.write(target)
