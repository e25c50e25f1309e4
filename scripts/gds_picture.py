"""Picture of a GDS at a given width, for the README (run with $PYTHON_EXE, which has klayout)."""
import sys

import pya

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(png, width, int(width / 1.2))
