import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().layout().top_cell().bbox()
height = int(int(width) * box.height() / box.width())
view.save_image(picture, int(width), height)
print(f"{picture}: {width} x {height}")
