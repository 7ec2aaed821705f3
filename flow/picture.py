# Doha-VPE layout picture
import os

import pya

gds = os.environ["GDS"]
image = os.environ["IMAGE"]
layer_properties = os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp")

# Open the layout with the kit's colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layer_properties)
view.max_hier()

# Show the signal metals and the outlines, since the M8 and M9 mesh and the device layers cover the rest
colours = {
    19: 0x3050ff,
    20: 0xff4040,
    30: 0x40c040,
    40: 0xffb000,
    50: 0x00c0c0,
    60: 0xc040ff,
    70: 0xffff60,
    235: 0xffffff,
}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    source = props.source_layer
    props.visible = source in colours
    if props.visible:
        props.fill_color = colours[source]
        props.frame_color = colours[source]
        props.dither_pattern = 0 if source != 235 else 1
    view.set_layer_properties(layer, props)
    layer.next()

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(image, 1000, 760)
print(f"picture: {image}")
