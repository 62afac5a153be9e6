# Layout picture

import os
import klayout.db as db
import klayout.lay as lay

level = os.environ["LEVEL"]
out_dir = os.environ["OUT_DIR"]

# Draw each kind of object on a layer of its own
styles = {
    "cell": ("#7f9fbf", 1),
    "flop": ("#3f5f9f", 7),
    "tap": ("#bfbfbf", 8),
    "macro": ("#d08040", 2),
    "fence": ("#40a040", 3),
    "keepout": ("#d02020", 4),
    "pin": ("#000000", 5),
    "die": ("#000000", 6),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
layers = {kind: layout.layer(number, 0) for kind, (_, number) in styles.items()}
with open(os.path.join(out_dir, "placed_boxes.txt")) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (int(value) for value in corners)
        if kind == "die":
            top.shapes(layers[kind]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y1), db.Point(x2, y2), db.Point(x1, y2), db.Point(x1, y1)], 200))
        else:
            top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
for layer in view.each_layer():
    kind = next(name for name, (_, number) in styles.items() if layer.source_layer == number)
    color = int(styles[kind][0][1:], 16)
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = 0 if kind in ("cell", "flop", "tap", "pin") else 1
    layer.width = 1

# Keep the picture about 1,000 pixels wide
die = view.cellview(index).layout().top_cell().dbbox()
view.max_hier()
view.zoom_box(die)
width = 1000
height = int(width * die.height() / die.width())
os.makedirs("doc/images", exist_ok=True)
target = os.path.join("doc/images", f"{level}_placed.png")
view.save_image(target, width, height)
print(f"image: wrote {target}, {width} x {height} pixels")
