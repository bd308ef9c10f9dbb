# BASE-LAYER FILL OF THE RELEASE
# The top's fill script fills Activ outside every instance of the top cell,
# the router's via cells included, so a metal change moves some of its Activ
# squares. A metal-only revision keeps the release's Activ and GatPoly fill:
# this replaces the top cell's own fill shapes on those layers with the
# release's, shape for shape. The metal fill stays as the script drew it.
#
#   klayout -b -r keep_base_fill.py -rd release=1.0.gds -rd eco=filled.gds
#     -rd top=shimla_sdt -rd output=out.gds
import pya

FILL_LAYERS = {"Activ.filler": (1, 22), "GatPoly.filler": (5, 22)}


def top_of(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"cell {top} not found in {path}")
    return layout, cell


release_layout, release_top = top_of(release)
eco_layout, eco_top = top_of(eco)
if release_layout.dbu != eco_layout.dbu:
    raise SystemExit("the two files have different database units")

kept = 0
for name, (number, datatype) in FILL_LAYERS.items():
    source = release_layout.find_layer(number, datatype)
    target = eco_layout.layer(number, datatype)
    drawn = eco_top.shapes(target).size()
    eco_top.shapes(target).clear()
    count = 0
    if source is not None:
        eco_top.shapes(target).insert(release_top.shapes(source))
        count = release_top.shapes(source).size()
    if eco_top.shapes(target).size() != count:
        raise SystemExit(f"{name}: {eco_top.shapes(target).size()} shapes copied of {count}")
    print(f"{name}: {drawn} shapes of the script replaced by {count} of the release")
    kept += count
if kept == 0:
    raise SystemExit("the release holds no base-layer fill in its top cell")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
eco_layout.write(output, options)
