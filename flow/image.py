# Layout picture
import glob
import os
import sys

import pya

def_path = def_file  # noqa: F821, set by klayout -rd
png_path = png_file  # noqa: F821
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Read the DEF over the kit's and the macros' LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, name + ".lef") for name in
     ("fakeram_256x128", "fakeram7_64x28", "fakeregfile_64x64", "fakeregfile_128x64")]
config.produce_cell_outlines = True
config.read_lef_with_def = False
config.macro_resolution_mode = 1
print(f"image: reading {def_path}")
view = pya.LayoutView()
view.load_layout(def_path, options, "")
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")
view.zoom_fit()

# Show outlines, macro bodies, pins and the top straps, or the layers given
# A routed picture passes -rd layers=OUTLINE,M2,... to show the signal wires.
shown = {"OUTLINE", "M4", "M8", "M9", "M4.PIN", "M5.PIN", "M9.PIN"}
if "layers" in globals():
    shown = set(globals()["layers"].split(","))
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    name = layer.source.split()[0].split("@")[0]
    layer.visible = name in shown
    if name == "OUTLINE":
        layer.dither_pattern = 1
    iterator.next()
view.save_image(png_path, 2400, 820)
print(f"image: wrote {png_path}")
sys.exit(0)
