import os
import sys
import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
stage_dir = os.environ["STAGE_DIR"]
design = os.environ["DESIGN"]
vts = os.environ["CELL_VTS"].split()
# Named in full, since the reader counts a relative LEF path from the DEF's folder: without
# the engine's LEF it knows no size for the engine, and places the mirrored copies one
# engine width off.
engine_lef = os.path.abspath(os.environ["ENGINE_LEF"])
engine_gds = os.environ["ENGINE_GDS"]
empty_cells = set(os.environ["EMPTY_CELLS"].split())
source = os.environ.get("SOURCE_DEF", "final")

# LAYER MAP AND LEF FILES
# The platform's .lyt gives the layer map. Its LEF paths count from the DEF's folder, so
# every LEF is named here in full: a via whose LEF is missing would be dropped with only a
# warning.
tech = db.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
    + [engine_lef]
)
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(f"{stage_dir}/{source}.def", options)
top = layout.cell(design)

# CELL LAYOUTS
# The DEF reader draws each cell from its LEF. Those drawings are cleared and the cells
# marked as placeholders, the vias kept. The engine's GDS is read first, then the kit's cell
# layouts: each fills only the placeholders that are still empty, so a cell that both hold
# is drawn once, and a via of the same name (named by its geometry) is not drawn twice.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
fill = db.LoadLayoutOptions()
fill.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
layout.read(engine_gds, fill)
for vt in vts:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds", fill)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# CHECKS
errors = []
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name not in empty_cells:
        errors.append(f"{cell.name} has no layout")
    if cell.name != design and cell.parent_cells() == 0:
        errors.append(f"{cell.name} is not placed in {design}")
engine = streamed.cell(os.environ["ENGINE"])
if engine is None or engine.child_cells() == 0:
    errors.append(f"{os.environ['ENGINE']} came without its layout")
for error in errors:
    print(f"ERROR: {error}")
if errors:
    sys.exit(1)
for name in sorted(empty_cells):
    if streamed.cell(name) is not None:
        print(f"{name}: no layout in the kit, streamed as an empty cell")
print(f"{design}: {streamed.cells()} cells, engine {engine.name} with {engine.child_cells()} child cells")

save = db.SaveLayoutOptions()
save.format = "GDS2"
streamed.write(f"{stage_dir}/final.gds.tmp", save)
os.replace(f"{stage_dir}/final.gds.tmp", f"{stage_dir}/final.gds")
