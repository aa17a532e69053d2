# Layout picture of a routed level:
# klayout -zz -rd layout_def=FILE.def -rd out=FILE.png -rd lefs="TECH.lef CELLS.lef ..." -r routed_image.py
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_special_routing = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Routing layers in the usual colours, drawn hollow so that a hardened block's obstructions show as
# its outline; the power grid, cell outlines, vias and pins are left out so that the wires stay readable at this size.
shown = {
    "M2": ("#3060c0", 1),
    "M3": ("#30a030", 1),
    "M4": ("#c06020", 1),
    "M5": ("#a030a0", 1),
    "M6": ("#d0a000", 1),
    "M7": ("#c02020", 1),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    source = str(properties.source).split(" ")[0]
    name = source.split(".")[0].split("/")[0]
    purpose = source.split(".")[1].split("@")[0] if "." in source else ""
    key = name if name in shown and purpose in ("", "NET", "SPNET") else None
    properties.visible = key is not None
    if key is not None:
        properties.fill_color = int(shown[key][0][1:], 16)
        properties.frame_color = properties.fill_color
        properties.dither_pattern = shown[key][1]
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, 1600, 800 if width_ratio == "2" else 1600)
