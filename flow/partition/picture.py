# Partition layout picture
#
# Usage: klayout -z -r picture.py -rd def=IN.def -rd png=OUT.png -rd lefs="A.lef B.lef"

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(globals()["def"], options)
top = placed.top_cell()

# Collect cells, memories, straps and pins
# Each entry is a region, colour and stipple (0 solid, 1 hollow, 2 and up dotted).
def layer_region(name, grow=0):
    region = pya.Region()
    for index in placed.layer_indexes():
        if str(placed.get_info(index)).split(" ")[0] == name:
            if name.endswith(".PIN"):
                region += pya.Region(top.shapes(index))
            else:
                region += pya.Region(top.begin_shapes_rec(index))
    return region.sized(grow) if grow else region

cells = pya.Region()
memories = pya.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith("fakeregfile"):
        memories.insert(inst.bbox())
    elif not inst.cell.name.startswith("TAPCELL"):
        cells.insert(inst.bbox())

pin_size = int(0.4 / placed.dbu)
styles = [(pya.Region(top.bbox()), 0x000000, 1), (cells, 0x8fa8c8, 0), (memories, 0x34495e, 0),
          (layer_region("M5"), 0xe0a040, 3), (layer_region("M6"), 0xd06060, 3),
          (layer_region("M4.PIN", pin_size), 0x00a000, 0), (layer_region("M5.PIN", pin_size), 0x00a000, 0)]
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("picture")
drawn = []
for region, colour, stipple in styles:
    layer = picture.layer(len(drawn) + 1, 0)
    canvas.shapes(layer).insert(region.merged())
    drawn.append((layer, colour, stipple))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for layer, colour, stipple in drawn:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % picture.get_info(layer).layer
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = stipple
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 600)
print("flow: picture " + png)
