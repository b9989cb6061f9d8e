"""Small PNG of a placed or routed DEF, for the run records."""

import argparse

import klayout.db as db
import klayout.lay as lay

SHOWN = {
    "OUTLINE": 0x5f6368,
    "M5": 0xfbbc04,
    "M6": 0xea4335,
    "M3.PIN": 0x1a73e8,
    "M5.PIN": 0x1a73e8,
}

ROUTED = {
    "M2": 0xc6dafc,
    "M3": 0x81c995,
    "M4": 0xc58af9,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=900)
    parser.add_argument("--routed", action="store_true", help="also draw the M2 to M4 wires")
    args = parser.parse_args()
    shown = {**ROUTED, **SHOWN} if args.routed else SHOWN

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"
    options.lefdef_config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")

    layout = view.cellview(0).layout()
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
        colour = shown.get(name)
        node.visible = colour is not None
        if colour is not None:
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 1 if name == "OUTLINE" else 0
        view.set_layer_properties(layers, node)
        layers.next()

    view.zoom_fit()
    view.save_image(args.out, args.pixels, args.pixels)


if __name__ == "__main__":
    main()
