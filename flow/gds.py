# Erinite GDS merge

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def platform_path(*parts):
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", *parts)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the cell layouts into GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flavors", default="R L SL")
    parser.add_argument("--ram", default="fakeregfile_128x64")
    parser.add_argument("--allow-empty", default="fakeregfile_*",
                        help="cells that may have no layout, as a glob pattern")
    args = parser.parse_args()
    flavors = args.flavors.split()

    # Load the platform's layer map
    # The technology file names its LEF relative to the DEF's folder, so the LEF files are given
    # here in full instead; a DEF read without them loses its vias with only a warning.
    technology = db.Technology()
    technology.load(platform_path("KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [platform_path("lef", "asap7_tech_1x_201209.lef")] + \
        [platform_path("lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors] + \
        [platform_path("lef", f"{args.ram}.lef")]

    # Take cell layouts from the kit's GDS
    # The RAM has no layout in the kit, so its cell stays empty and is checked as a black box.
    cell_layouts = []
    for flavor in flavors:
        library = db.Layout()
        library.read(platform_path("gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))
        cell_layouts.append(library)
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts
    options.lefdef_config = config

    # Read the DEF
    print(f"GDS: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Check every placed cell has a layout
    missing = []
    placed = set()
    for instance in top.each_inst():
        placed.add(instance.cell.name)
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.bbox().empty() and not fnmatch.fnmatch(name, args.allow_empty):
            missing.append(name)
    if missing:
        print(f"GDS: {len(missing)} placed cells have no layout: {' '.join(missing[:10])}", file=sys.stderr)
        return 1
    empty = [name for name in placed if layout.cell(name).bbox().empty()]

    # Count the wiring
    shapes = 0
    for layer in layout.layer_indexes():
        shapes += top.shapes(layer).size()
    if shapes == 0:
        print("GDS: the top cell has no wires or vias", file=sys.stderr)
        return 1

    # Write the stream
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print(f"GDS: {top.name}, {len(placed)} cell kinds placed, {len(empty)} left empty ({' '.join(sorted(empty))}), "
          f"{shapes} top-level shapes")
    print(f"GDS: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
