# Erinite layout picture

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS of the block as a PNG.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--height", type=int, default=1200)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

    # Load the stream with the platform's layer colours
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier()

    # Show the signal metals in plain colours
    # Device layers, cell outlines and fill would grey out the rows at this scale, and M8 and M9
    # carry only the supply grid, which would cover the routing below it.
    colours = {20: 0x8fb8de, 30: 0xf2b36b, 40: 0x6cc46c, 50: 0xe06666, 60: 0x9c7fc9, 70: 0x444444}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        node.visible = node.source_datatype == 0 and node.source_layer in colours
        if node.visible:
            node.fill_color = colours[node.source_layer]
            node.frame_color = colours[node.source_layer]
            node.dither_pattern = 0
        view.set_layer_properties(layers, node)
        layers.next()

    # Draw the whole die
    view.zoom_fit()
    view.save_image(args.out, args.width, args.height)
    print(f"Picture: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
