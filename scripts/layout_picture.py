"""Draw a placement table (from flow/cells.tcl) as a small PNG with KLayout.

Usage: $PYTHON_EXE scripts/layout_picture.py CELLS.tsv OUT.png
"""
import sys

import klayout.db as db
import klayout.lay as lay

# Colour of each unit, found by the first part of the instance name
UNITS = [
    ("u_point_engine", 0x3b7dd8),
    ("u_axi", 0xd8883b),
    ("u_coalesce", 0x3bd87a),
    ("u_dispatch", 0xb03bd8),
    ("u_regs", 0xd83b5b),
    ("u_apb", 0xd83b5b),
    ("u_power", 0x8a8a3b),
    ("u_stream", 0x20a0a0),
    ("u_cluster", 0x7a7a7a),
    ("g_column", 0x3b7dd8),
    ("u_tiles", 0x3bd87a),
    ("u_sequencer", 0xb03bd8),
    ("u_requant", 0xd8883b),
    ("u_writeback", 0xd83b5b),
    ("u_intake", 0x20a0a0),
]
OTHER = 0xc0c0c0
MACRO = 0x202020


def unit_colour(name):
    for part in name.replace("\\", "").replace("/", ".").split("."):
        for prefix, colour in UNITS:
            if part.startswith(prefix):
                return colour
    return OTHER


def main():
    table, png_path = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {}

    def layer_for(colour):
        if colour not in layers:
            layers[colour] = layout.layer(len(layers) + 1, 0)
        return layers[colour]

    with open(table) as rows:
        for row in rows:
            kind, name, x0, y0, x1, y1 = row.rstrip("\n").split("\t")
            box = db.Box(int(x0), int(y0), int(x1), int(y1))
            if kind == "die":
                top.shapes(layer_for(0xffffff)).insert(box)
            elif kind == "macro":
                top.shapes(layer_for(MACRO)).insert(box)
            else:
                top.shapes(layer_for(unit_colour(name))).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "placement"
    for colour, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{len([c for c in layers if layers[c] <= layer])}/0@{index + 1}"
        properties.source_layer_index = layer
        properties.fill_color = colour
        properties.frame_color = 0x404040 if colour == 0xffffff else colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 900, 460)


if __name__ == "__main__":
    main()
