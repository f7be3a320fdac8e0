"""Picture of a finished layout from its GDS, for the run records."""
import os
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# The SRAM cells are empty here, and their drawn names were clipped at the die edge
view.set_config("ghost-cells-visible", "false")
view.load_layout(os.environ["IMAGE_GDS"], True)
view.max_hier()
view.add_missing_layers()

# Upper metals only
# Cells and lower metals turn a picture of this size into a grey field, so only M4 to M9 are shown.
shown = {int(layer) for layer in os.environ.get("IMAGE_LAYERS", "").split()}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = props.source_layer in shown
    view.set_layer_properties(node, props)
    node.next()

view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "900"))
height = int(os.environ.get("IMAGE_HEIGHT", "460"))
view.save_image(os.environ["IMAGE_FILE"], width, height)
