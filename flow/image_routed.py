# Routed layout picture from the GDS

import os

import klayout.db as db
import klayout.lay as lay

level = os.environ["LEVEL"]
gds = os.path.join(os.environ["OUT_DIR"], "final.gds")

# Load the GDS with every layer shown in its default colour
view = lay.LayoutView()
index = view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.add_missing_layers()
view.zoom_fit()

# Hide the M8 and M9 mesh and its vias, which would cover the routing below
for layer in view.each_layer():
    if layer.source_layer >= 80:
        layer.visible = False
view.set_config("text-visible", "false")

# Keep the picture about 600 pixels wide
die = view.cellview(index).layout().top_cell().dbbox()
width = 600
height = int(width * die.height() / die.width())
os.makedirs("doc/images", exist_ok=True)
target = os.path.join("doc/images", f"{level}_routed.png")
view.save_image(target, width, height)
print(f"image: wrote {target}, {width} x {height} pixels")
