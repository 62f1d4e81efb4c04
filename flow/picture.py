# Layout picture of a placed level: cell outlines, macros and pins, without the power grid
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_special_routing = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 1200)
