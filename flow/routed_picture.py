import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# only the routing metals are drawn (met1 to met4 and met5, datatype 20):
# the cells' own layers and the metal fill would cover the whole die
shown = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20)}
it = view.begin_layers()
while not it.at_end():
    props = it.current()
    props.visible = (props.source_layer, props.source_datatype) in shown
    it.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().layout().top_cell().bbox()
height = int(int(width) * box.height() / box.width())
view.save_image(picture, int(width), height)
print(f"{picture}: {width} x {height}")
