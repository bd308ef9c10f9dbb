import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
number, datatype = (int(field) for field in layer.split("/"))

# One 2 um square at the die centre
centre = top.dbbox().center()
box = pya.DBox(centre.x - 1, centre.y - 1, centre.x + 1, centre.y + 1)
top.shapes(layout.layer(number, datatype)).insert(box)
print(f"added {box} on {layer}")

layout.write(target)
