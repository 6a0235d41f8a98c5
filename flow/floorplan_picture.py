# Erinite floorplan picture

import argparse
import glob
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# Spare flops take their domain from the spare list's clock trace
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts"))
import write_spare_list as spare_list

# Unit instances of the top
UNIT_PREFIXES = [
    ("u_ingress_write.", "ingress"),
    ("u_ingress_read.", "ingress"),
    ("u_config_registers.", "config"),
    ("u_address_generator.", "config"),
    ("u_scatter.", "scatter"),
    ("u_tile_tracker.", "tracker"),
    ("u_dispatcher.", "tracker"),
    ("u_read_crossbar.", "crossbar"),
    ("u_merger.", "merger"),
    ("u_clock_in_controller.", "clocks"),
    ("u_clock_core_controller.", "clocks"),
    ("u_reset_in_sync.", "clocks"),
    ("u_reset_core_sync.", "clocks"),
    ("u_reset_core_at_in.", "clocks"),
    ("u_reset_in_at_core.", "clocks"),
]
LANE_NAME = re.compile(r"gen_lane\[(\d+)\]\.")

# Cells that the layout flow adds under names of its own
FLOW_REPAIR = re.compile(
    r"(clkbuf|clkload|cts|delaybuf|hold|rebuffer|split|place|wire|max_length|fanout|load_slew|remap|input|output"
    r"|scan_out_gate|scan_out_buffer|ANTENNA)")
FLOW_TAPS = re.compile(r"(TAP_|PHY_EDGE_ROW|WELLTAP|ENDCAP)")
SPARE_CLUSTER = re.compile(r"(spare_c\d+)_")

# Synthesized cells that lost their hierarchy when the netlist was flattened
ANONYMOUS = re.compile(r"_\d+_")

# Classes in legend order
UNIT_CLASSES = [
    ("ingress", "input capture and FIFO", 0x1f5fbf),
    ("config", "configuration and address generator", 0x22b5c9),
    ("scatter", "scatter", 0x8a3fd1),
    ("tracker", "tracker and dispatcher", 0x2e9e3a),
    ("crossbar", "read crossbar", 0xf28c1b),
    ("lanes", "lanes", 0xd42a2a),
    ("merger", "merger", 0xe0c21b),
    ("clocks", "clock and reset controllers", 0xff00c8),
]
OTHER_CLASSES = [
    ("repair", "clock tree and repair buffers", 0xc4c4c4),
    ("taps", "taps and end caps", 0xe3dcc8),
    ("unassigned", "unassigned", 0xa9b8d6),
    ("spares", "spare cells", 0x505050),
]
OTHER_KEYS = {key for key, _, _ in OTHER_CLASSES}
LANE_COLOURS = [0xd42a2a, 0x8e4a1e, 0xf59a9a, 0x6b0f1a, 0xc77a3a, 0xe35d8a, 0x9a6f6f, 0x5a5a1e]

# RAMs
BANK_NAME = re.compile(r"gen_bank\[(\d+)\]")
STATISTICS_NAME = re.compile(r"gen_lane\[(\d+)\]\.u_lane\.u_stats")
BANK_COLOUR = 0xb4b4b4
STATISTICS_COLOUR = 0xd9c092

# Spare cluster markers by the domain of the cluster's flop
SPARE_MARKERS = [
    ("clk_in", "spare clusters on clk_in", 0x000000),
    ("clk_core", "spare clusters on clk_core", 0xffffff),
]

# Pin groups
PIN_GROUPS = [
    ("pixel bus pins", 0x1f5fbf, re.compile(r"pix_")),
    ("code stream pins", 0xd42a2a, re.compile(r"code_")),
    ("clock and reset pins", 0x000000, re.compile(r"(clk_core|clk_in|rst_)")),
    ("test and scan pins", 0x2e9e3a, re.compile(r"(clk_scan|scan_|test_)")),
]

# Connections left out of the net vote
# Scan pins join flops of different units along the chains, and wide nets are clocks, resets and broadcasts.
SCAN_PINS = {"SI", "SE"}
VOTE_NET_LIMIT = 64
VOTE_ROUNDS = 40


def report(message):
    print(f"Floorplan picture: {message}", flush=True)


def read_lefs(paths):
    sizes = {}
    blocks = set()
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                    if macro is not None:
                        sizes[macro] = size
                    elif site is not None:
                        sites[site] = size
                elif words[0] == "CLASS" and macro is not None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                    macro = None
                    site = None
    return sizes, blocks, sites


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = []
        self.fillers = 0
        self.unplaced = 0
        self.pins = []
        self.nets = []


def read_def(path):
    design = Design()
    section = None
    component = None
    net_members = None
    net_open = False
    pin_name = None
    pin_special = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    placement = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")

    with open(path, encoding="ascii", errors="replace") as def_file:
        for line in def_file:
            text = line.lstrip()
            first = text[:1]

            # Nets, most lines of which are routing
            if section == "NETS":
                if first == "N":
                    continue
                if first == "-" or (first == "(" and net_open):
                    if first == "-":
                        net_members = []
                        design.nets.append(net_members)
                        text = text[2:]
                    head, plus, tail = text.partition("+")
                    for instance, pin in connection.findall(head):
                        if instance != "PIN" and pin not in SCAN_PINS:
                            net_members.append(instance)
                    net_open = not plus
                    if "USE CLOCK" in tail:
                        net_members.clear()
                elif first == "+":
                    net_open = False
                    if text.startswith("+ USE CLOCK"):
                        net_members.clear()
                elif text.startswith("END NETS"):
                    section = None
                continue

            # Placed cells, whose placement can follow on a later line
            if section == "COMPONENTS":
                if first == "-":
                    words = text.split(None, 3)
                    master = words[2]
                    if master.startswith("FILLER") or master.startswith("DECAP"):
                        design.fillers += 1
                        component = None
                        continue
                    component = (words[1], master)
                    design.unplaced += 1
                elif text.startswith("END COMPONENTS"):
                    section = None
                    continue
                found = placement.search(text) if component else None
                if found:
                    design.components.append(component + (int(found.group(1)), int(found.group(2)), found.group(3)))
                    design.unplaced -= 1
                    component = None
                continue

            # Block pins, leaving out the supply
            if section == "PINS":
                if first == "-":
                    pin_name = text.split()[1]
                    pin_special = False
                if "+ SPECIAL" in text:
                    pin_special = True
                found = placement.search(text)
                if found and pin_name is not None:
                    if not pin_special:
                        design.pins.append((pin_name, int(found.group(1)), int(found.group(2))))
                    pin_name = None
                if text.startswith("END PINS"):
                    section = None
                continue

            words = text.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "DESIGN":
                design.name = words[1]
            elif words[0] == "UNITS":
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design.die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                design.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                    int(words[11]), int(words[12])))
    return design


def classify_by_name(name):
    plain = name.replace("\\", "")
    lane = LANE_NAME.match(plain)
    if lane:
        return f"lane {lane.group(1)}"
    for prefix, unit in UNIT_PREFIXES:
        if plain.startswith(prefix):
            return unit
    if FLOW_TAPS.match(plain):
        return "taps"
    if SPARE_CLUSTER.match(plain):
        return "spares"
    if FLOW_REPAIR.match(plain):
        return "repair"
    if ANONYMOUS.fullmatch(plain):
        return None
    return "unassigned"


def vote_units(units, anonymous, nets):
    # Give each flattened cell the unit that most of its neighbours belong to
    # A net casts one vote, shared out by the units of its other cells, to keep wide nets from outweighing narrow ones.
    # Each round decides from the units of the round before, which makes the result independent of cell order.
    cell_nets = {index: [] for index in anonymous}
    for members in nets:
        if len(members) <= VOTE_NET_LIMIT:
            for index in members:
                if index in cell_nets:
                    cell_nets[index].append(members)

    pending = set(anonymous)
    for round_number in range(1, VOTE_ROUNDS + 1):
        decided = {}
        for index in pending:
            votes = {}
            for members in cell_nets[index]:
                share = 1.0 / (len(members) - 1)
                for other in members:
                    unit = units[other]
                    if other != index and unit is not None and unit not in OTHER_KEYS:
                        votes[unit] = votes.get(unit, 0.0) + share
            if votes:
                decided[index] = max(sorted(votes), key=votes.get)
        if not decided:
            break
        for index, unit in decided.items():
            units[index] = unit
        pending.difference_update(decided)
        report(f"net vote round {round_number}: {len(decided)} cells placed in units, {len(pending)} left")
    for index in pending:
        units[index] = "unassigned"


def spare_cluster_domains(def_path, lef_paths):
    # Give each spare cluster the clock port that its flop's clock pin reaches
    try:
        masters = spare_list.read_lefs(lef_paths)
        design = spare_list.read_def(def_path)
        domains = {}
        for _, name, master, _, _ in spare_list.spare_rows(design, masters):
            if not masters[master].is_register():
                continue
            ports, _ = spare_list.trace_clock(design, masters, name, masters[master].clock_inputs[0])
            reached = sorted(ports.intersection(spare_list.DOMAIN_PORTS))
            if len(reached) != 1:
                raise spare_list.SpareListError(f"the clock of {name} reaches {len(reached)} clock ports")
            cluster = SPARE_CLUSTER.match(name).group(1)
            if domains.setdefault(cluster, reached[0]) != reached[0]:
                raise spare_list.SpareListError(f"the flops of {cluster} lie in two domains")
    except spare_list.SpareListError as error:
        sys.exit(f"Floorplan picture: {error}")
    return domains


def cell_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def add_label(shapes, text, x, y, halign=0):
    label = db.Text(text, db.Trans(db.Point(int(x), int(y))))
    label.halign = halign
    label.valign = 1
    shapes.insert(label)


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed DEF, coloured by unit, as a PNG.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", help="LEF for cell sizes (default: every LEF of the ASAP7 platform)")
    parser.add_argument("--title", help="first line of the legend (default: design name and die size)")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--height", type=int, default=0, help="height in pixels (default: what the legend needs)")
    parser.add_argument("--each-lane", action="store_true", help="give every lane a colour of its own")
    parser.add_argument("--names-only", action="store_true", help="leave the flattened cells unassigned")
    args = parser.parse_args()
    start = time.time()

    # Read the kit's cell sizes
    lef_paths = args.lef
    if not lef_paths:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        lef_paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    sizes, blocks, sites = read_lefs(lef_paths)
    report(f"read {len(sizes)} cell sizes from {len(lef_paths)} LEF files")

    # Read the layout
    design = read_def(args.def_path)
    if design.units != 1000 or design.die is None:
        sys.exit(f"Floorplan picture: {args.def_path} needs a die area and 1000 units per micron")
    report(f"read {len(design.components)} cells, {design.fillers} fillers, {len(design.pins)} pins "
           f"and {len(design.nets)} nets in {time.time() - start:.1f} s")
    spare_domains = spare_cluster_domains(args.def_path, lef_paths)
    report(f"traced the flops of {len(spare_domains)} spare clusters to their clock ports")

    # Split the RAMs from the standard cells
    rams = []
    cells = []
    missing = set()
    for name, master, x, y, orient in design.components:
        if master not in sizes:
            missing.add(master)
        elif master in blocks:
            rams.append((name.replace("\\", ""), cell_box(x, y, orient, sizes[master])))
        else:
            cells.append((name, cell_box(x, y, orient, sizes[master])))
    if missing:
        sys.exit(f"Floorplan picture: no LEF size for {', '.join(sorted(missing))}")

    # Classify by name
    units = [classify_by_name(name) for name, _ in cells]
    named = [unit is not None for unit in units]
    anonymous = [index for index, unit in enumerate(units) if unit is None]
    report(f"{len(cells) - len(anonymous)} cells classified by name, {len(anonymous)} flattened cells without one")

    # Classify the flattened cells by their nets
    if args.names_only:
        for index in anonymous:
            units[index] = "unassigned"
    else:
        cell_index = {name: index for index, (name, _) in enumerate(cells)}
        nets = []
        for members in design.nets:
            indexes = {cell_index[name] for name in members if name in cell_index}
            if len(indexes) >= 2:
                nets.append(list(indexes))
        vote_units(units, anonymous, nets)

    # Choose the classes
    lanes = sorted({int(unit[5:]) for unit in units if unit.startswith("lane ")})
    classes = []
    for key, label, colour in UNIT_CLASSES:
        if key == "lanes" and args.each_lane:
            for lane in lanes:
                classes.append((f"lane {lane}", f"lane {lane}", LANE_COLOURS[lane % len(LANE_COLOURS)]))
        else:
            classes.append((key, label, colour))
    classes += OTHER_CLASSES
    class_index = {key: index for index, (key, _, _) in enumerate(classes)}
    if not args.each_lane:
        for lane in lanes:
            class_index[f"lane {lane}"] = class_index["lanes"]
    cell_classes = [class_index[unit] for unit in units]

    # Tabulate the classes
    counts = [[0, 0, 0.0] for _ in classes]
    for index, (_, box) in enumerate(cells):
        entry = counts[cell_classes[index]]
        entry[0 if named[index] else 1] += 1
        entry[2] += box.area() / 1e6
    area_total = sum(entry[2] for entry in counts)
    print(f"{'Class':38} {'cells':>8} {'by name':>8} {'by net':>8} {'area um2':>10} {'area %':>7}")
    for (_, label, _), (by_name, by_net, area) in zip(classes, counts):
        print(f"{label:38} {by_name + by_net:8d} {by_name:8d} {by_net:8d} {area:10.1f} {100 * area / area_total:7.1f}")
    print(f"{'standard cells':38} {len(cells):8d} {sum(named):8d} {len(cells) - sum(named):8d} {area_total:10.1f}")
    print(f"{'RAMs':38} {len(rams):8d} {'':8} {'':8} {sum(box.area() for _, box in rams) / 1e6:10.1f}")
    print(f"{'fillers, not drawn':38} {design.fillers:8d}")
    print(f"{'unplaced, not drawn':38} {design.unplaced:8d}")
    unassigned = counts[class_index["unassigned"]]
    report(f"{unassigned[0] + unassigned[1]} cells unassigned")

    # Build the picture as a layout
    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell("floorplan")
    class_layers = [layout.layer(index + 1, 0) for index in range(len(classes))]
    bank_layer = layout.layer(100, 0)
    statistics_layer = layout.layer(101, 0)
    die_layer = layout.layer(110, 0)
    core_layer = layout.layer(111, 0)
    pin_layers = [layout.layer(120 + index, 0) for index in range(len(PIN_GROUPS))]
    marker_layers = [layout.layer(140 + index, 0) for index in range(len(SPARE_MARKERS))]
    text_layer = layout.layer(130, 0)
    texts = top.shapes(text_layer)

    # Draw the cells
    for index, (_, box) in enumerate(cells):
        top.shapes(class_layers[cell_classes[index]]).insert(box)

    # Draw the die and the core
    die = design.die
    top.shapes(die_layer).insert(die)
    core = db.Box()
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        site_width, site_height = sites.get(site, (step_x, 0))
        core += db.Box(x, y, x + max(count_x - 1, 0) * step_x + site_width,
                       y + max(count_y - 1, 0) * step_y + site_height)
    top.shapes(core_layer).insert(core)

    # Draw the RAMs with their indexes
    bank_count = 0
    statistics_count = 0
    for name, box in rams:
        bank = BANK_NAME.match(name)
        statistics = STATISTICS_NAME.match(name)
        if statistics:
            top.shapes(statistics_layer).insert(box)
            add_label(texts, f"S{statistics.group(1)}", box.center().x, box.center().y, 1)
            statistics_count += 1
        else:
            top.shapes(bank_layer).insert(box)
            if bank:
                add_label(texts, bank.group(1), box.center().x, box.center().y, 1)
            bank_count += 1

    # Mark the pins outside the die edges
    mark_length = 4000
    mark_width = 500
    ungrouped = []
    for name, x, y in design.pins:
        group = next((index for index, (_, _, pattern) in enumerate(PIN_GROUPS) if pattern.match(name)), None)
        if group is None:
            ungrouped.append(name)
            continue
        distances = [x - die.left, die.right - x, y - die.bottom, die.top - y]
        edge = distances.index(min(distances))
        if edge == 0:
            mark = db.Box(die.left - mark_length, y - mark_width // 2, die.left, y + mark_width // 2)
        elif edge == 1:
            mark = db.Box(die.right, y - mark_width // 2, die.right + mark_length, y + mark_width // 2)
        elif edge == 2:
            mark = db.Box(x - mark_width // 2, die.bottom - mark_length, x + mark_width // 2, die.bottom)
        else:
            mark = db.Box(x - mark_width // 2, die.top, x + mark_width // 2, die.top + mark_length)
        top.shapes(pin_layers[group]).insert(mark)
    if ungrouped:
        report(f"{len(ungrouped)} pins in no group, not drawn: {' '.join(ungrouped[:8])}")

    # Place a marker at each spare cluster
    # A cluster's marker stands at the mean centre of its cells and takes the domain of its flop.
    spare_centres = {}
    for index, (name, box) in enumerate(cells):
        if units[index] == "spares":
            spare_centres.setdefault(SPARE_CLUSTER.match(name).group(1), []).append(box.center())
    if set(spare_centres) != set(spare_domains):
        sys.exit(f"Floorplan picture: {len(spare_centres)} spare clusters hold cells, and {len(spare_domains)} "
                 f"hold a traced flop")
    marker_counts = {domain: 0 for domain, _, _ in SPARE_MARKERS}
    for domain in spare_domains.values():
        marker_counts[domain] += 1
    report(f"{len(spare_centres)} spare clusters, "
           + ", ".join(f"{count} on {domain}" for domain, count in marker_counts.items()))

    # Gather the legend
    entries = []
    for index, (_, label, _) in enumerate(classes):
        entries.append((class_layers[index], f"{label} ({counts[index][0] + counts[index][1]:,})", "box"))
    for index, (domain, label, _) in enumerate(SPARE_MARKERS):
        if marker_counts[domain]:
            entries.append((marker_layers[index], f"{label} ({marker_counts[domain]})", domain))
    entries.append((bank_layer, f"tile banks 0 to {bank_count - 1}", "box"))
    entries.append((statistics_layer, f"statistics RAMs S0 to S{statistics_count - 1}", "box"))
    for index, (label, _, _) in enumerate(PIN_GROUPS):
        entries.append((pin_layers[index], label, "pin"))
    entries.append((die_layer, "die", "box"))
    entries.append((core_layer, "core", "box"))
    title = args.title or f"{design.name}, die {die.width() / 1000:.2f} x {die.height() / 1000:.2f} um"

    # Fit the die to the width and the legend below it
    # The legend text is a bitmap font of a fixed size in pixels, so the legend is laid out in pixels, in as
    # many columns as the width takes, filled top to bottom.
    character_pixels = 11
    line_pixels = 22
    swatch_pixels = 14
    marker_pixels = 10
    for columns in range(len(entries), 0, -1):
        rows = -(-len(entries) // columns)
        column_offsets = [0]
        for first in range(0, len(entries), rows):
            longest = max(len(entry[1]) for entry in entries[first:first + rows])
            column_offsets.append(column_offsets[-1] + swatch_pixels + 10 + character_pixels * longest + 24)
        if column_offsets[-1] - 24 <= args.width - 20:
            break
    margin = 3000
    left = die.left - mark_length - margin
    right = die.right + mark_length + margin
    scale = (right - left) / args.width
    frame_top = die.top + mark_length + margin
    legend_top = die.bottom - mark_length - margin
    height = round((frame_top - legend_top) / scale + (rows + 2) * line_pixels + 10)
    if args.height and args.height < height:
        sys.exit(f"Floorplan picture: the die and the legend need {height} pixels of height at a width of "
                 f"{args.width}")
    height = args.height or height
    frame = db.Box(left, int(frame_top - height * scale), right, frame_top)

    # Draw the spare markers
    half = marker_pixels * scale / 2
    marker_index = {domain: index for index, (domain, _, _) in enumerate(SPARE_MARKERS)}

    def marker(domain, x, y):
        if domain == "clk_in":
            corner = half * 1.3
            points = [db.Point(int(x - corner), int(y)), db.Point(int(x), int(y - corner)),
                      db.Point(int(x + corner), int(y)), db.Point(int(x), int(y + corner))]
            return db.Polygon(points)
        return db.Box(int(x - half), int(y - half), int(x + half), int(y + half))

    for cluster, centres in spare_centres.items():
        x = sum(point.x for point in centres) / len(centres)
        y = sum(point.y for point in centres) / len(centres)
        domain = spare_domains[cluster]
        top.shapes(marker_layers[marker_index[domain]]).insert(marker(domain, x, y))

    # Draw the legend below the die
    line_step = line_pixels * scale
    swatch = swatch_pixels * scale
    legend_x = left + 10 * scale
    legend_y = legend_top - line_step
    add_label(texts, title, legend_x, legend_y + swatch / 2)
    legend_y -= 1.5 * line_step
    for number, (layer, text, shape) in enumerate(entries):
        x = legend_x + column_offsets[number // rows] * scale
        y = legend_y - (number % rows) * line_step
        if shape == "pin":
            top.shapes(layer).insert(db.Box(int(x), int(y + swatch / 2 - mark_width), int(x + swatch),
                                            int(y + swatch / 2 + mark_width)))
        elif shape == "box":
            top.shapes(layer).insert(db.Box(int(x), int(y), int(x + swatch), int(y + swatch)))
        else:
            top.shapes(layer).insert(marker(shape, x + swatch / 2, y + swatch / 2))
        add_label(texts, text, x + swatch + 10 * scale, y + swatch / 2)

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

    def show(layer_index, fill, outline, width=1, hollow=False):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = outline
        node.width = width
        node.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), node)

    # Stack the layers with solid fills
    # Layers further down the list are drawn on top. The text layer gets no outline, which would mark each origin.
    for index, (_, _, colour) in enumerate(classes):
        show(class_layers[index], colour, colour)
    show(bank_layer, BANK_COLOUR, 0x505050)
    show(statistics_layer, STATISTICS_COLOUR, 0x505050)
    for index, (_, colour, _) in enumerate(PIN_GROUPS):
        show(pin_layers[index], colour, colour)
    show(core_layer, 0x808080, 0x808080, 1, True)
    show(die_layer, 0x000000, 0x000000, 2, True)
    for index, (_, _, colour) in enumerate(SPARE_MARKERS):
        show(marker_layers[index], colour, 0x000000, 2)
    show(text_layer, 0x000000, 0x000000, 0)

    # Render
    view.max_hier()
    view.zoom_box(frame.to_dtype(layout.dbu))
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, db.DBox(), False)
    report(f"wrote {args.out} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
