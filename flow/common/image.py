import os
import klayout.db as db
import klayout.lay as lay

stage_dir = os.environ["STAGE_DIR"]
colors = {
    "strap": "#d0d0d0",
    "logic": "#c9b67a",
    "buffer": "#7fb24a",
    "tap": "#7a7a7a",
    "flop": "#d95f02",
    "clock_gate": "#e7298a",
    "macro": "#3f6aa8",
    "halo": "#3f6aa8",
    "pin": "#00a5c8",
}
outlined = {"strap", "halo"}

layout = db.Layout()
cell = layout.create_cell("placed")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colors)}
regions = {name: db.Region() for name in colors}
with open(f"{stage_dir}/placed_shapes.txt") as shapes:
    for line in shapes:
        kind, *values = line.split()
        if kind == "dbu":
            layout.dbu = 1.0 / int(values[0])
        elif kind in regions:
            box = db.Box(*map(int, values))
            if kind == "pin":
                box = box.enlarged(300, 20)
            regions[kind].insert(box)
for name, region in regions.items():
    cell.shapes(layers[name]).insert(region.merged())
path = f"{stage_dir}/placed_picture.oas"
layout.write(path)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(path, False)
view.clear_layers()
for index, (name, color) in enumerate(colors.items()):
    props = lay.LayerPropertiesNode()
    props.source = f"{index + 1}/0"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 1 if name in outlined else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(f"{stage_dir}/placed.png", 900, 900)
