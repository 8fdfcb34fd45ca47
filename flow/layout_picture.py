# routed layout picture from the GDS, run as klayout -zz -r
import os
import pya

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.load_layout(os.environ["PICTURE_GDS"], False)
view.load_layer_props(os.environ["PICTURE_LAYERS"])
view.max_hier()
view.zoom_fit()

layout = view.cellview(index).layout()
box = layout.top_cell().bbox()
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
height = int(width * box.height() / box.width())
view.save_image(os.environ["PICTURE_FILE"], width, height)
