# klayout -zz -r scripts/layout_image.py -rd def=DEF -rd lefs="LEF ..." -rd image=PNG [-rd size=PIXELS]
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()

# signal wiring and cell outlines stay, the grid's top metals are drawn faintly
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source_name or node.name or ""
    node.visible = not any(part in node.source for part in ("LABEL", "TopMetal2"))
    layers.next()
size = int(globals().get("size", 1200))
view.save_image(image, size, size)
