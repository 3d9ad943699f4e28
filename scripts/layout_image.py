# Layout picture for runs/

# Run with KLayout in batch mode, for example
#   klayout -zz -r scripts/layout_image.py -rd gds=build/flow/results/asap7/guillemot_rpe/base/6_final.gds \
#     -rd image=runs/layout_routed.png
# The picture is 1,500 pixels wide, with the platform's layer colours. Fill
# and the M1 and M2 rails are hidden, because at this scale they cover the
# cells and the signal wires.
import os

import pya

gds = globals().get("gds")
image = globals().get("image")
width = int(globals().get("width", "1500"))
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")

print(f"layout image: reading {gds}")
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Hide fill datatypes and the lowest rails
for layer in view.each_layer():
    name = layer.source
    if "FILL" in name.upper() or name.startswith("M1 ") or name.startswith("M2 "):
        layer.visible = False

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.active_cellview().cell.dbbox()
height = max(200, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(image, width, height)
print(f"layout image: wrote {image} ({width} x {height})")
