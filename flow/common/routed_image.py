import os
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
design = pya.Layout()
design.read(os.environ["TOP_DEF"], options)
top = design.top_cell()
outline = design.find_layer(pya.LayerInfo("OUTLINE"))
if outline is None:
    # KLayout exits with 0 on a SystemExit that carries a message, so errors are raised as RuntimeError.
    raise RuntimeError(f"{os.environ['TOP_DEF']}: no die outline")

# INSTANCES BY KIND
# The picture is drawn from a layout of its own, so that cells, macros and partitions take colours of their own.
picture = pya.Layout()
picture.dbu = design.dbu
cell = picture.create_cell("ravine_psc")
names = ("die", "cells", "macros", "partitions", "M5", "M6", "M7")
kinds = {kind: picture.layer(pya.LayerInfo(number, 0, kind)) for number, kind in enumerate(names, 1)}
cells = pya.Region()
counts = {"cells": 0, "macros": 0, "partitions": 0}
for instance in top.each_inst():
    master = instance.cell.name
    box = instance.bbox_per_layer(outline) if instance.cell.bbox_per_layer(outline).area() else instance.bbox()
    if master == "psc_quadrant":
        kind = "partitions"
    elif master.startswith("fakeram"):
        kind = "macros"
    elif "_ASAP7_" in master and not master.startswith(("FILLER", "DECAP", "TAPCELL")):
        kind = "cells"
    else:
        continue
    counts[kind] += 1
    if kind == "cells":
        cells.insert(box)
    else:
        cell.shapes(kinds[kind]).insert(box)
cell.shapes(kinds["cells"]).insert(cells.merged())
cell.shapes(kinds["die"]).insert(top.bbox_per_layer(outline) if top.bbox_per_layer(outline).area() else top.bbox())

# UPPER ROUTING
# The signal routes on M5 to M7. The supply straps would hide the rest.
for layer in ("M5", "M6", "M7"):
    index = design.find_layer(pya.LayerInfo(layer))
    if index is not None:
        cell.shapes(kinds[layer]).insert(top.shapes(index))
print("cells", counts["cells"], "macros", counts["macros"], "partitions", counts["partitions"])
if counts["partitions"] != 4 or counts["macros"] != 6:
    raise RuntimeError(f"the top holds {counts['partitions']} partitions and {counts['macros']} macros, 4 and 6 planned")

# DRAWING
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
styles = (
    ("die", "#ffffff", "#404040", 1, 1),
    ("cells", "#a8a8a8", "#a8a8a8", 0, 0),
    ("partitions", "#dfe8f2", "#1f3f66", 0, 2),
    ("macros", "#e8b86b", "#8a5a12", 0, 1),
    ("M5", "#4f81bd", "#4f81bd", 0, 0),
    ("M6", "#c0504d", "#c0504d", 0, 0),
    ("M7", "#2e8b57", "#2e8b57", 0, 1),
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
view.zoom_fit()
view.save_image(os.environ["TOP_IMAGE"], 800, 800)
print("wrote", os.environ["TOP_IMAGE"])
