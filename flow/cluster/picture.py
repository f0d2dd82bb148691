# Cluster layout picture
#
# Usage: klayout -z -r picture.py -rd gds=IN.gds -rd png=OUT.png -rd memory_lef=fakeregfile_128x64.lef

import re

import pya

# Read the memory's outline from its LEF
# The kit's memory has no layout of its own, so its cell in the GDS is empty.
with open(memory_lef) as handle:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.M)
if not size:
    raise RuntimeError("%s gives no SIZE" % memory_lef)

placed = pya.Layout()
placed.read(gds)
top = placed.top_cell()
if top.name != "spmv_cluster":
    raise RuntimeError("the layout's top cell is %s, not spmv_cluster" % top.name)

# Collect the partitions, their memories and the top's own cells
# Fill, decap and tap cells are left out, so that the logic stands out.
outline = pya.DBox(0, 0, float(size.group(1)), float(size.group(2))).to_itype(placed.dbu)
partitions = pya.Region()
memories = pya.Region()
cells = pya.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name == "spmv_partition":
        partitions.insert(inst.bbox())
        for inner in inst.cell.each_inst():
            if inner.cell.name.startswith("fakeregfile"):
                memories.insert(outline.transformed(inst.cplx_trans * inner.cplx_trans))
    elif not name.startswith(("VIA", "DECAP", "FILLER", "TAPCELL")):
        cells.insert(inst.bbox())
if partitions.count() != 8 or memories.count() != 72:
    raise RuntimeError("found %d partitions and %d memories, not 8 and 72" % (partitions.count(), memories.count()))

# Collect the top's signal pins
# The M8 and M9 straps are left out, since at this scale they cover the whole
# outline.
def layer_region(number, datatype, grow=0):
    index = placed.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    region = pya.Region(top.shapes(index))
    return region.sized(grow) if grow else region

pin_size = int(0.8 / placed.dbu)
pins = layer_region(40, 251, pin_size) + layer_region(50, 251, pin_size)

# Draw each group on a layer of its own
# Each entry is a region, fill and frame colour and stipple (0 solid, 1 hollow,
# 2 and up dotted). Memories that abut keep their own frames.
styles = [(pya.Region(top.bbox()), 0x000000, 0x000000, 1), (cells.merged(), 0x8fa8c8, 0x8fa8c8, 0),
          (partitions, 0xd8dde6, 0x5d6d7e, 0), (memories, 0x34495e, 0xd8dde6, 0), (pins.merged(), 0x00a000, 0x00a000, 0)]
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("picture")
drawn = []
for region, fill, frame, stipple in styles:
    layer = picture.layer(len(drawn) + 1, 0)
    canvas.shapes(layer).insert(region)
    drawn.append((layer, fill, frame, stipple))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for layer, fill, frame, stipple in drawn:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % picture.get_info(layer).layer
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = stipple
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 420)
print("flow: picture " + png)
