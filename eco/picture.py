# Layout picture of the ECO's top: the level's picture, with a red mark over
# every cell that the ECO added (marks: a file of x y in um, one cell a line)
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_special_routing = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"

view = pya.LayoutView(True)
view.load_layout(layout, options, True)

cellview = view.cellview(0)
layout_object = cellview.layout()
top = layout_object.top_cell()
for inst in [inst for inst in top.each_inst() if inst.cell.name.startswith("FILLER")]:
    inst.delete()

# A mark of 2.5 um, so that a single cell shows on the whole die
mark_layer = layout_object.layer(2000, 0)
half = int(1.25 / layout_object.dbu)
count = 0
with open(marks) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 2:
            continue
        x, y = (int(float(word) / layout_object.dbu) for word in words)
        top.shapes(mark_layer).insert(pya.Box(x - half, y - half, x + half, y + half))
        count += 1
if count == 0:
    raise RuntimeError("no marks in " + marks)

view.add_missing_layers()
for properties in view.each_layer():
    if properties.source_layer == 2000:
        properties.fill_color = 0xFF2020
        properties.frame_color = 0xFF2020
        properties.dither_pattern = 0
view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 1200)
