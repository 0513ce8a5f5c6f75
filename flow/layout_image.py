#!/usr/bin/env python3
"""Picture of a placed DEF, drawn by KLayout."""
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_floorplan import box_of, read_def, read_lef  # noqa: E402

# Layer, fill colour and stipple of each kind of shape
STYLES = {
    "die": (1, 0x000000, 1),
    "halo": (2, 0xf0a040, 0),
    "cell": (3, 0x3060c0, 0),
    "macro": (4, 0x404040, 0),
    "pin": (5, 0xd02020, 0),
    "spare": (6, 0x10a010, 0),
}


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_image.py DEF PNG LEF...")
    definition, picture, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    design = read_def(definition)
    library = read_lef(lefs)
    dbu = design["dbu"]

    # Spare groups, drawn as their bounding boxes grown by 10 um so that they show at this scale
    groups = {}

    # Draw the outline, halos, cells, macros and pins as boxes
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("acr")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLES.items()}
    left, bottom, right, top_edge = design["die"]
    top.shapes(layers["die"]).insert(db.Box(left, bottom, right, top_edge))
    for x1, y1, x2, y2 in design["blockages"]:
        top.shapes(layers["halo"]).insert(db.Box(x1, y1, x2, y2))
    for name, component in design["components"].items():
        if component["status"] is None or component["master"] not in library:
            continue
        kind = "macro" if library[component["master"]]["class"] == "BLOCK" else "cell"
        x1, y1, x2, y2 = (round(value * dbu) for value in box_of(component, library, dbu))
        top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))
        if name.startswith("spare_"):
            group = name.split("_")[1]
            box = groups.get(group, (x1, y1, x2, y2))
            groups[group] = (min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2))
    grow = round(10 * dbu)
    for x1, y1, x2, y2 in groups.values():
        top.shapes(layers["spare"]).insert(db.Box(x1 - grow, y1 - grow, x2 + grow, y2 + grow))
    size = round(4 * dbu)
    for pin in design["pins"].values():
        if pin["x"] is not None:
            top.shapes(layers["pin"]).insert(db.Box(pin["x"] - size, pin["y"] - size, pin["x"] + size, pin["y"] + size))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for kind, (number, color, stipple) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = stipple
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1000, 640)
    print(f"layout_image.py: wrote {picture}")


if __name__ == "__main__":
    main()
