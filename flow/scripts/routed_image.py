import pya

# names come from klayout -rd
width = 1200
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().bbox()
height = int(width * box.height() / box.width())
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(image, width, height)
