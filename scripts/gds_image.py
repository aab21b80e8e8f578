# ============================================================================
# gds_image.py                 Picture of a GDS layout with the kit's colours
# ============================================================================
# Usage: klayout -zz -r scripts/gds_image.py -rd gds=LAYOUT.gds -rd image=OUT.png [-rd width=1600]

import os

import pya

LAYER_PROPERTIES = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# Routing and supply metals only, so that the picture shows the wiring
# rather than the transistors below it.
SHOWN = {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}

width = int(globals().get("width", "1600"))
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(LAYER_PROPERTIES)
view.max_hier()

layout = view.cellview(0).layout()
aspect = layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width()

node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = properties.source_name or properties.name or ""
    properties.visible = any(name.startswith(metal) for metal in SHOWN) and "drawing" in name
    view.set_layer_properties(node, properties)
    node.next()

view.zoom_fit()
view.save_image(image, width, int(width * aspect))
