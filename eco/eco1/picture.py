import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram7_2048x39.lef"),
    os.path.join(platform, "lef", "fakeram7_256x32.lef"),
    os.environ["TOP_PARTITION_LEF"],
]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.special_routing_suffix = ".SPNET"
options.lefdef_config.special_routing_datatype = 5
options.lefdef_config.instance_property_name = "name"
design = pya.Layout()
design.read(os.environ["ECO_DEF"], options)
top = design.top_cell()
outline = design.find_layer(pya.LayerInfo("OUTLINE"))
if outline is None:
    # KLayout exits with 0 on a SystemExit that carries a message, so errors are raised as RuntimeError.
    raise RuntimeError(f"{os.environ['ECO_DEF']}: no die outline")

# NEW CELLS
# The ECO's change report names every cell that it added.
added = set()
with open(os.environ["ECO_CHANGES"]) as report:
    for line in report:
        match = re.match(r"cell added: (\S+) ", line)
        if match:
            added.add(match.group(1).replace("\\", ""))
if not added:
    raise RuntimeError(f"{os.environ['ECO_CHANGES']} lists no added cell")

# INSTANCES BY KIND
picture = pya.Layout()
picture.dbu = design.dbu
cell = picture.create_cell("ravine_psc_eco1")
names = ("die", "cells", "macros", "partitions", "added", "M2", "M3", "M4")
kinds = {kind: picture.layer(pya.LayerInfo(number, 0, kind)) for number, kind in enumerate(names, 1)}
start_cells = pya.Region()
new_cells = pya.Region()
found = 0
for instance in top.each_inst():
    master = instance.cell.name
    box = instance.bbox_per_layer(outline) if instance.cell.bbox_per_layer(outline).area() else instance.bbox()
    name = instance.property("name") if instance.has_prop_id() else None
    if master == "psc_quadrant":
        cell.shapes(kinds["partitions"]).insert(box)
    elif master.startswith("fakeram"):
        cell.shapes(kinds["macros"]).insert(box)
    elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    elif name is not None and str(name).replace("\\", "") in added:
        new_cells.insert(box)
        found += 1
    else:
        start_cells.insert(box)
if found != len(added):
    raise RuntimeError(f"the DEF places {found} of the {len(added)} added cells")
cell.shapes(kinds["cells"]).insert(start_cells.merged())
cell.shapes(kinds["added"]).insert(new_cells)
cell.shapes(kinds["die"]).insert(top.bbox_per_layer(outline) if top.bbox_per_layer(outline).area() else top.bbox())

# LOWER ROUTING
# The new cells' nets run mostly on M2 to M4, so those layers are drawn in the window.
window = new_cells.bbox().enlarged(int(10 / design.dbu), int(10 / design.dbu))
for layer in ("M2", "M3", "M4"):
    index = design.find_layer(pya.LayerInfo(layer))
    if index is not None:
        shapes = pya.Region(top.begin_shapes_rec_touching(index, window))
        cell.shapes(kinds[layer]).insert(shapes & pya.Region(window))
print("added cells", found, "window", window.to_dtype(design.dbu))

# DRAWING
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
styles = (
    ("die", "#ffffff", "#404040", 1, 1),
    ("M2", "#9fb8d8", "#9fb8d8", 0, 0),
    ("M3", "#b8d8a8", "#b8d8a8", 0, 0),
    ("M4", "#d8c0a0", "#d8c0a0", 0, 0),
    ("cells", "#a8a8a8", "#808080", 0, 0),
    ("partitions", "#dfe8f2", "#1f3f66", 0, 2),
    ("macros", "#e8b86b", "#8a5a12", 0, 1),
    ("added", "#d62728", "#8b0000", 0, 1),
)
for kind, fill, frame, dither, width in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{names.index(kind) + 1}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = width
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(window.to_dtype(design.dbu))
view.save_image(os.environ["ECO_IMAGE"], 800, 800)
print("wrote", os.environ["ECO_IMAGE"])
