import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (201/0)"
config.produce_via_geometry = False
config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(design, options, True)
view.load_layer_props(layers)
view.add_missing_layers()

# The supply grid is not read, and the lower vias would hide the cells.
hidden = {(7, 0), (8, 0), (10, 0), (12, 0), (67, 0), (126, 0)}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if (props.source_layer, props.source_datatype) in hidden:
        props.visible = False
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 2400, 1500)
print("Layout image written to " + image)
