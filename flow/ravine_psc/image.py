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

view = pya.LayoutView()
view.load_layout(os.environ["TOP_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYERS SHOWN
# Cell and macro outlines and the pins. The supply grid would hide the placement.
shown = ("OUTLINE", "M5.PIN", "M4.PIN")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = any(node.source.startswith(name) or name in node.name for name in shown)
    layers.next()
view.zoom_fit()
view.save_image(os.environ["TOP_IMAGE"], 800, 780)
print("wrote", os.environ["TOP_IMAGE"])
