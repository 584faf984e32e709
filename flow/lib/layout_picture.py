"""Picture of a block's GDS in KLayout's default layer colours, for the run records."""

import sys

import klayout.lay as lay

gds, image, width, height = sys.argv[1:5]

view = lay.LayoutView()
view.set_config("grid-visible", "false")

# Layout alone: no pin labels and no names of the memory cells, which have no shapes of their own
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
print(f"picture: wrote {image}")
