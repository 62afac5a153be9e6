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

# Hide the supply mesh above the signal routing, which would cover it: M8 and M9 with their vias, and at
# the top M6 and M7 too, whose straps stand 5.4 um apart over the partitions since commit 2923313
hidden_from = 60 if level == "kamenz_sched" else 80
for layer in view.each_layer():
    if layer.source_layer >= hidden_from:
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
