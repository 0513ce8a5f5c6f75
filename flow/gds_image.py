#!/usr/bin/env python3
"""Picture of the routed block from its GDS."""
import os
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Wiring layers drawn, as GDS layer and datatype
SHOWN = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0)}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_image.py GDS PNG")
    source, picture = sys.argv[1], sys.argv[2]
    platform = Path(os.environ["PLATFORM_DIR"])

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(source, False)
    view.load_layer_props(str(platform / "sg13g2.lyp"))

    # Show the metals only, and the cells as outlines
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        properties.visible = (properties.source_layer, properties.source_datatype) in SHOWN
        node.next()
    view.max_hier_levels = 1
    view.zoom_fit()
    view.save_image(picture, 1200, 760)
    print(f"gds_image.py: wrote {picture}")


if __name__ == "__main__":
    main()
