import os
import sys
import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()

box = view.cellview(0).layout().top_cell().dbbox()
pixels = 800
view.zoom_box(box)
view.save_image(picture, pixels, int(pixels * box.height() / box.width()))
