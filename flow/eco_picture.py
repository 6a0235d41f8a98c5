# Erinite ECO picture

import argparse
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts"))
from write_spare_list import read_used_spares  # noqa: E402

# LEFs of the kit when none are given
KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
]

# Drawn kinds, bottom first: key, legend label, fill, outline, outline width in each panel, hollow
# Thicker outlines keep the used spares in sight on the smaller scales.
KINDS = [
    ("rows", "standard-cell rows", 0xededed, 0xededed, (0, 0, 0), False),
    ("rams", "RAM macros", 0xcdcdcd, 0xa3a3a3, (1, 1, 1), False),
    ("cells", "other standard cells", 0xdadada, 0xbdbdbd, (1, 1, 1), False),
    ("clusters", "other spare clusters", 0xb08a5a, 0xb08a5a, (1, 1, 1), True),
    ("spares", "other spares of the used clusters", 0xf5c48a, 0xc98a3a, (1, 1, 1), False),
    ("linked", "cells on changed nets", 0x7fb8e0, 0x2f6f9f, (1, 1, 1), False),
    ("low", "changed wires on M1 to M3", 0x1f5fbf, 0x1f5fbf, (1, 1, 1), False),
    ("middle", "changed wires on M4 and M5", 0x1f9e4a, 0x1f9e4a, (1, 1, 1), False),
    ("high", "changed wires on M6 to M9", 0x8a3fd1, 0x8a3fd1, (1, 1, 1), False),
    ("used", "used spares", 0xd42a2a, 0x8c1010, (3, 2, 1), False),
    ("home", "used clusters", 0x000000, 0x000000, (2, 2, 2), True),
    ("window", "zoomed windows", 0x303030, 0x303030, (1, 1, 1), True),
    ("frame", "", 0x8a8a8a, 0x8a8a8a, (1, 1, 1), True),
]
KIND_NAMES = [key for key, *_ in KINDS]
LEGEND = ["used", "home", "spares", "clusters", "linked", "low", "middle", "high", "cells", "rows", "rams", "window"]
WIRE_KINDS = {"M1": "low", "M2": "low", "M3": "low", "M4": "middle", "M5": "middle",
              "M6": "high", "M7": "high", "M8": "high", "M9": "high"}
SPARE_CLUSTER = re.compile(r"(spare_c\d+)_")

# Picture units
# The picture is built as a layout of its own, in which a pixel is this many database units.
PIXEL = 100

# Fewest pixels per micron at which the other standard cells are drawn
CELL_SCALE = 20


def report(message):
    print(f"ECO picture: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    sizes = {}
    blocks = set()
    sites = {}
    widths = {}
    for path in paths:
        macro = None
        site = None
        layer = None
        routing = False
        with open(path) as lef:
            for line in lef:
                words = line.partition("#")[0].split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                    layer = words[1]
                    routing = False
                elif words[0] == "TYPE" and layer is not None:
                    routing = words[1] == "ROUTING"
                elif words[0] == "WIDTH" and len(words) == 3 and routing and layer not in widths:
                    widths[layer] = round(float(words[1]) * 1000)
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                    if macro is not None:
                        sizes[macro] = size
                    elif site is not None:
                        sites[site] = size
                elif words[0] == "CLASS" and macro is not None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site, layer):
                    macro = None
                    site = None
                    layer = None
                    routing = False
    return sizes, blocks, sites, widths


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.cells = {}
        self.nets = {}


def read_def(path, changed):
    design = Design()
    section = None
    component = None
    net_name = None
    placement = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")

    with open(path, encoding="ascii", errors="replace") as def_file:
        for line in def_file:
            text = line.lstrip()
            first = text[:1]

            # Nets: the changed ones whole
            if section == "NETS":
                if first == "-":
                    name = text.split(None, 2)[1]
                    net_name = name if plain(name) in changed else None
                    if net_name is not None:
                        design.nets[net_name] = []
                elif text.startswith("END NETS"):
                    break
                if net_name is not None:
                    design.nets[net_name].append(text)
                continue

            # Placed cells, whose placement can follow on a later line
            if section == "COMPONENTS":
                if first == "-":
                    words = text.split(None, 3)
                    master = words[2]
                    component = None if master.startswith(("FILLER", "DECAP")) else (words[1], master)
                elif text.startswith("END COMPONENTS"):
                    section = None
                    continue
                found = placement.search(text) if component else None
                if found:
                    design.cells[component[0]] = (component[1], int(found.group(1)), int(found.group(2)),
                                                  found.group(3))
                    component = None
                continue

            words = text.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "UNITS":
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design.die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                design.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                    int(words[11]), int(words[12])))
    return design


def read_net_names(path):
    names = []
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text and not text.startswith("#"):
                names.append(plain(text.split()[0]))
    return names


def cell_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def net_cells(text):
    # Take the cells that a net connects, which come before its first keyword
    head = text.partition(" + ")[0]
    return {cell for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if cell != "PIN"}


def route_boxes(text, widths):
    # Turn a net's routing into boxes by layer
    # Wire ends reach half a width past their points, as DEF has it when no extension is given.
    boxes = []
    length = {}
    routing = text.partition("ROUTED")[2]
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] not in widths:
            continue
        layer = words[0]
        half = widths[layer] // 2
        x = y = None
        index = 1
        while index < len(words):
            if words[index] == "RECT":
                left, bottom, right, top = (int(word) for word in words[index + 2:index + 6])
                boxes.append((layer, db.Box(x + left, y + bottom, x + right, y + top)))
                index += 7
            elif words[index] == "(":
                next_x = x if words[index + 1] == "*" else int(words[index + 1])
                next_y = y if words[index + 2] == "*" else int(words[index + 2])
                if x is not None:
                    boxes.append((layer, db.Box(min(x, next_x) - half, min(y, next_y) - half,
                                                max(x, next_x) + half, max(y, next_y) + half)))
                    length[layer] = length.get(layer, 0) + abs(next_x - x) + abs(next_y - y)
                x, y = next_x, next_y
                index = words.index(")", index) + 1
            else:
                index += 1
    return boxes, length


def fit_window(box, aspect, die):
    # Widen a window to the panel's aspect and keep it on the die
    width = max(box.width(), round(box.height() / aspect))
    height = max(box.height(), round(width * aspect))
    width = round(height / aspect)
    centre = box.center()
    left = min(max(centre.x - width // 2, die.left), die.right - width)
    bottom = min(max(centre.y - height // 2, die.bottom), die.top - height)
    return db.Box(left, bottom, left + width, bottom + height)


def close_up_window(boxes, width, height, clearance, die):
    # Place a window of a given size where it holds the most changed cells, clear of its edges
    # A best window can always be slid until a cell centre touches its left and its bottom edge,
    # so only those places are tried.
    centres = [box.center() for box in boxes]
    inner_width = width - 2 * clearance
    inner_height = height - 2 * clearance
    best = []
    for left in sorted({centre.x for centre in centres}):
        for bottom in sorted({centre.y for centre in centres}):
            inside = [centre for centre in centres
                      if left <= centre.x <= left + inner_width and bottom <= centre.y <= bottom + inner_height]
            if len(inside) > len(best):
                best = inside
    hull = db.Box()
    for centre in best:
        hull += centre
    middle = hull.center()
    window = db.Box(middle.x - width // 2, middle.y - height // 2, middle.x + width // 2, middle.y + height // 2)
    return fit_window(window, height / width, die), len(best)


def add_label(shapes, text, x, y):
    label = db.Text(text, db.Trans(db.Point(int(x), int(y))))
    label.valign = 1
    shapes.insert(label)


def main():
    parser = argparse.ArgumentParser(description="Draw a metal-only ECO on the routed layout as a PNG.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the ECO layout")
    parser.add_argument("--used", required=True, help="the ECO's list of used spares")
    parser.add_argument("--changed-nets", required=True, help="the ECO's list of changed nets, one name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", help="technology and cell LEFs (default: the ASAP7 kit's)")
    parser.add_argument("--close-up", nargs=2, type=float, default=[24.0, 12.0], metavar=("WIDTH", "HEIGHT"),
                        help="size of the close-up window in microns")
    parser.add_argument("--title", default="erinite release 1.3 metal-only ECO")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()
    start = time.time()

    # Check the inputs
    lef_paths = args.lef
    if not lef_paths:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        lef_paths = [os.path.join(platform, "lef", name) for name in KIT_LEFS]
    missing = [path for path in [args.def_path, args.used, args.changed_nets] + lef_paths if not os.path.isfile(path)]
    if missing:
        sys.exit(f"ECO picture: missing input {', '.join(missing)}")

    # Read the kit and the ECO's lists
    sizes, blocks, sites, widths = read_lefs(lef_paths)
    if not widths:
        sys.exit("ECO picture: no routing layer widths in the LEFs, which need the technology LEF")
    report(f"read {len(sizes)} cell sizes and {len(widths)} routing layers from {len(lef_paths)} LEF files")
    try:
        entries = read_used_spares(args.used)
    except ValueError as error:
        sys.exit(f"ECO picture: {error}")
    used = sorted({entry["instance"] for entry in entries})
    changed = set(read_net_names(args.changed_nets))
    if not used or not changed:
        sys.exit(f"ECO picture: {len(used)} used spares in {args.used} and {len(changed)} nets in {args.changed_nets}")
    report(f"{len(used)} used spares and {len(changed)} changed nets listed")

    # Read the layout
    design = read_def(args.def_path, changed)
    if design.units != 1000 or design.die is None:
        sys.exit(f"ECO picture: {args.def_path} needs a die area and 1000 units per micron")
    report(f"read {len(design.cells)} cells and {len(design.nets)} changed nets from {args.def_path} "
           f"in {time.time() - start:.1f} s")
    absent = sorted(changed - {plain(name) for name in design.nets})
    if absent:
        sys.exit(f"ECO picture: {len(absent)} changed nets are not in {args.def_path}, such as {absent[0]}")
    absent = [name for name in used if name not in design.cells]
    if absent:
        sys.exit(f"ECO picture: {len(absent)} used spares are not in {args.def_path}, such as {absent[0]}")
    missing = {master for master, *_ in design.cells.values() if master not in sizes}
    if missing:
        sys.exit(f"ECO picture: no LEF size for {', '.join(sorted(missing))}")

    # Sort out the cells to mark
    # The clusters of the used spares are drawn whole, and the other clusters as outlines.
    home = sorted({SPARE_CLUSTER.match(name).group(1) for name in used if SPARE_CLUSTER.match(name)})
    members = {}
    for name in design.cells:
        found = SPARE_CLUSTER.match(name)
        if found:
            members.setdefault(found.group(1), []).append(name)
    linked = set()
    for lines in design.nets.values():
        linked |= net_cells(" ".join(lines))
    linked = sorted(name for name in linked - set(used) if not SPARE_CLUSTER.match(name))
    counts = {}
    for name in used:
        master = re.sub(r"_ASAP7_75t_\w+$", "", design.cells[name][0])
        counts[master] = counts.get(master, 0) + 1
    tally = ", ".join(f"{counts[master]} {master}" for master in sorted(counts))
    clusters = f"{len(home)} cluster{'s' if len(home) != 1 else ''}"
    report(f"used spares: {tally}, in {clusters}: {' '.join(home)}")
    report(f"{len(linked)} other cells on the changed nets")

    # Gather the boxes to draw
    boxes = {key: [] for key in KIND_NAMES}
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        site_width, site_height = sites.get(site, (step_x, 0))
        boxes["rows"].append(db.Box(x, y, x + max(count_x - 1, 0) * step_x + site_width,
                                    y + max(count_y - 1, 0) * step_y + site_height))
    spares = {name for names in members.values() for name in names}
    marked = set(used) | set(linked) | spares
    for name, (master, x, y, orient) in design.cells.items():
        if name not in marked:
            boxes["rams" if master in blocks else "cells"].append(cell_box(x, y, orient, sizes[master]))
    for key, names in (("used", used), ("linked", linked),
                       ("spares", [name for cluster in home for name in members[cluster] if name not in used])):
        for name in names:
            master, x, y, orient = design.cells[name]
            boxes[key].append(cell_box(x, y, orient, sizes[master]))
    cluster_boxes = {}
    for cluster, names in members.items():
        outline = db.Box()
        for name in names:
            master, x, y, orient = design.cells[name]
            outline += cell_box(x, y, orient, sizes[master])
        cluster_boxes[cluster] = outline
        boxes["home" if cluster in home else "clusters"].append(outline)

    # Turn the changed nets' routing into boxes
    lengths = {}
    unrouted = []
    for name, lines in sorted(design.nets.items()):
        net_boxes, net_length = route_boxes(" ".join(lines), widths)
        if not net_boxes:
            unrouted.append(name)
        for layer, box in net_boxes:
            boxes[WIRE_KINDS.get(layer, "high")].append(box)
        for layer, length in net_length.items():
            lengths[layer] = lengths.get(layer, 0) + length
    layers = " ".join(f"{layer} {lengths[layer] / 1000:.1f}" for layer in sorted(lengths))
    report(f"changed wires in um: {layers or 'none'}")
    if unrouted:
        report(f"{len(unrouted)} changed nets without routing: {' '.join(unrouted[:8])}")

    # Choose the zoomed windows
    die = design.die
    changed_boxes = boxes["used"] + boxes["linked"]
    margin = 4000
    clearance = 1000
    changed_area = db.Box()
    for box in changed_boxes + boxes["home"] + boxes["low"] + boxes["middle"] + boxes["high"]:
        changed_area += box
    changed_area = changed_area.enlarged(margin, margin)
    close_width, close_height = (round(value * 1000) for value in args.close_up)
    close_up, held = close_up_window(boxes["used"], close_width, close_height, clearance, die)
    report(f"close-up of {close_width / 1000:g} x {close_height / 1000:g} um holds {held} of "
           f"{len(boxes['used'])} used spares")

    # Lay out the panels in pixels
    # The die and the legend share the first row, the changed area and the close-up take a row each.
    side = 20
    title_height = 30
    gap = 16
    inner_width = args.width - 2 * side
    die_width = round(inner_width * 0.64)
    die_height = round(die_width * die.height() / die.width())
    area_aspect = min(max(changed_area.height() / changed_area.width(), 0.25), 0.5)
    changed_area = fit_window(changed_area, area_aspect, die)
    area_height = round(inner_width * area_aspect)
    close_height_pixels = round(inner_width * close_up.height() / close_up.width())
    height = 2 * side + 3 * title_height + 2 * gap + die_height + area_height + close_height_pixels
    panel_top = height - side - title_height
    panels = []
    for letter, window, width, panel_height, title in (
            ("A", die, die_width, die_height,
             f"whole die, {die.width() / 1000:.2f} x {die.height() / 1000:.2f} um"),
            ("B", changed_area, inner_width, area_height,
             f"changed area, {changed_area.width() / 1000:.1f} x {changed_area.height() / 1000:.1f} um"),
            ("C", close_up, inner_width, close_height_pixels,
             f"close-up, {close_up.width() / 1000:.1f} x {close_up.height() / 1000:.1f} um")):
        panels.append((letter, window, side, panel_top - panel_height, width, panel_height, title))
        panel_top -= panel_height + gap + title_height

    # Build the picture as a layout
    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell("eco")
    kind_layers = {(key, panel): layout.layer(10 * index + panel + 1, 0)
                   for index, key in enumerate(KIND_NAMES) for panel in range(len(panels))}
    text_layer = layout.layer(200, 0)
    texts = top.shapes(text_layer)

    # Draw each panel's window
    # The other standard cells are left out below a scale at which they would only be a grey haze.
    for index, (letter, window, left, bottom, width, panel_height, title) in enumerate(panels):
        scale = width * PIXEL / window.width()
        trans = db.ICplxTrans(scale, 0, False, left * PIXEL - window.left * scale,
                              bottom * PIXEL - window.bottom * scale)
        for key in KIND_NAMES:
            if key == "cells" and scale * 1000 / PIXEL < CELL_SCALE:
                continue
            shapes = top.shapes(kind_layers[(key, index)])
            for box in boxes[key]:
                if box.overlaps(window):
                    shapes.insert((box & window).transformed(trans))

        # Name the used clusters in the changed area
        if letter == "B":
            for cluster in home:
                outline = cluster_boxes[cluster].transformed(trans)
                add_label(texts, cluster, outline.left, outline.top + 12 * PIXEL)

        # Frame the panel and mark the next one's window in it
        top.shapes(kind_layers[("frame", index)]).insert(window.transformed(trans))
        add_label(texts, f"{letter}   {title}", left * PIXEL, (bottom + panel_height + title_height / 2) * PIXEL)
        if index + 1 < len(panels):
            next_letter, next_window = panels[index + 1][:2]
            marker = (next_window & window).transformed(trans)
            top.shapes(kind_layers[("window", index)]).insert(marker)
            add_label(texts, next_letter, marker.left - 14 * PIXEL, marker.top - 8 * PIXEL)
        report(f"panel {letter}: {window.width() / 1000:.1f} x {window.height() / 1000:.1f} um "
               f"at {scale * 1000 / PIXEL:.1f} pixels per um")

    # Gather the legend
    wire_lengths = {}
    for layer, length in lengths.items():
        key = WIRE_KINDS.get(layer, "high")
        wire_lengths[key] = wire_lengths.get(key, 0) + length
    notes = {"used": len(used), "home": len(home), "spares": len(boxes["spares"]), "clusters": len(boxes["clusters"]),
             "linked": len(linked), "rams": len(boxes["rams"])}
    notes.update({key: f"{length / 1000:.0f} um" for key, length in wire_lengths.items()})
    labels = {key: label for key, label, *_ in KINDS}
    entries = []
    for key in LEGEND:
        if key in notes:
            entries.append((key, f"{labels[key]} ({notes[key]})"))
        elif key not in WIRE_KINDS.values():
            entries.append((key, labels[key]))
    summary = [f"{len(used)} spares connected in {clusters}", f"{len(design.nets)} nets changed"]

    # Draw the legend beside the die
    line_step = 26 * PIXEL
    swatch = 16 * PIXEL
    legend_x = (side + die_width + 40) * PIXEL
    legend_y = (height - side - title_height - 10) * PIXEL
    add_label(texts, args.title, legend_x, legend_y)
    # Wrap the tally three cell types a line, so that it stays inside the picture
    kinds = tally.split(", ")
    lines = summary + ["used: " + ", ".join(kinds[:3])] + ["      " + ", ".join(kinds[index:index + 3])
                                                             for index in range(3, len(kinds), 3)]
    for number, line in enumerate(lines, 1):
        add_label(texts, line, legend_x, legend_y - number * line_step)
    legend_y -= (len(lines) + 2) * line_step
    solid = {key for key, *_, hollow in KINDS if not hollow}
    for key, text in entries:
        box = db.Box(legend_x, legend_y - swatch // 2, legend_x + swatch, legend_y + swatch // 2)
        top.shapes(kind_layers[(key, len(panels) - 1)]).insert(box)
        if key in solid:
            top.shapes(kind_layers[("frame", len(panels) - 1)]).insert(box)
        add_label(texts, text, legend_x + swatch + 10 * PIXEL, legend_y)
        legend_y -= line_step

    # Set up the view
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", "2")
    view.set_config("drawing-workers", "2")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(layer_index, fill, outline, width, hollow):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = outline
        node.width = width
        node.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), node)

    # Stack the layers
    # Layers further down the list are drawn on top. The text layer gets no outline, which would mark each origin.
    for key, _, fill, outline, outline_widths, hollow in KINDS:
        for panel in range(len(panels)):
            show(kind_layers[(key, panel)], fill, outline, outline_widths[panel], hollow)
    show(text_layer, 0x000000, 0x000000, 0, False)

    # Render
    view.max_hier()
    view.zoom_box(db.DBox(0, 0, args.width * PIXEL * layout.dbu, height * PIXEL * layout.dbu))
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, db.DBox(), False)
    report(f"wrote {args.out}, {args.width} x {height} pixels, in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
