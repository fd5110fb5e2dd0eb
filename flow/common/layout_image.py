# ---------------------------------------------------------------------------
# layout_image.py : picture of a placed DEF or a GDS, rendered by KLayout
# ---------------------------------------------------------------------------

import fnmatch
import os

import pya

# nets drawn over the layout in one colour, such as the clock trunk
highlighted = os.environ.get("IMAGE_NETS", "").split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
if highlighted:
    options.lefdef_config.net_property_name = "net"

design = pya.Layout()
design.read(os.environ["IMAGE_DEF"], options)

# The GDS shows the partitions' cells and macros, which the DEF holds as
# abstracts only.
if os.environ.get("IMAGE_GDS"):
    layout = pya.Layout()
    layout.read(os.environ["IMAGE_GDS"])
else:
    layout = design

if highlighted:
    overlay = layout.layer(1000, 0, "HIGHLIGHT")
    target = layout.top_cell()
    top = design.top_cell()
    count = 0
    for index in design.layer_indexes():
        for shape in top.shapes(index).each():
            name = shape.property("net")
            if name is not None and any(fnmatch.fnmatch(str(name), pattern) for pattern in highlighted):
                polygon = shape.polygon.to_dtype(design.dbu).to_itype(layout.dbu)
                target.shapes(overlay).insert(polygon)
                count += 1
    if not count:
        raise SystemExit(f"no shapes of the nets {highlighted}")

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()

# layers left out of the picture, such as the top grid over the partitions
hidden = os.environ.get("IMAGE_HIDE", "").split()
if hidden:
    layer = view.begin_layers()
    while not layer.at_end():
        info = layout.get_info(layer.current().layer_index())
        if info.name in hidden or info.name.split(".")[0] in hidden or info.to_s() in hidden:
            layer.current().visible = False
        layer.next()

if highlighted:
    node = pya.LayerPropertiesNode()
    node.source = "1000/0"
    node.fill_color = 0xff2020
    node.frame_color = 0xff2020
    node.dither_pattern = 0
    node.width = 3
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], int(os.environ["IMAGE_WIDTH"]), int(os.environ["IMAGE_HEIGHT"]))
