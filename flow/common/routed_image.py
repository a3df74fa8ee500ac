import os
import klayout.lay as lay

stage_dir = os.environ["STAGE_DIR"]
width, height = (int(size) for size in os.environ.get("IMAGE_SIZE", "900 900").split())

# Routing layers only: the cells' own layers would cover the wires. GDS layer numbers are the kit's.
colors = {
    "M2 20/0": 0x9ecae1,
    "M3 30/0": 0xa1d99b,
    "M4 40/0": 0x4292c6,
    "M5 50/0": 0x41ab5d,
    "M6 60/0": 0xfd8d3c,
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(f"{stage_dir}/final.gds", False)
view.clear_layers()
for name, color in colors.items():
    props = lay.LayerPropertiesNode()
    props.source = name.split()[1]
    props.name = name.split()[0]
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(f"{stage_dir}/routed.png", width, height)
