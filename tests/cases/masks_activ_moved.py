import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
activ = layout.layer(1, 0)

# Flatten one standard cell, then move one of its Activ shapes
instance = next(item for item in top.each_inst()
                if item.cell.name.startswith("sg13g2_") and not item.cell.bbox(activ).empty())
window = instance.bbox(activ)
name = instance.cell.name
instance.flatten()
shape = next(top.shapes(activ).each_overlapping(window))
print(f"moved {shape.dbox} of {name} by 0.5 um in x")
shape.transform(pya.DTrans(0.5, 0))

layout.write(target)
