#!/usr/bin/env python3
# Placement coloured by unit

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Units by instance name, first match wins
# The core's own registers (operand, bias and scale selects) and clock gates take the sequencer's colour,
# since they belong to no one unit below the core.
RULES = [
    (r"u_loader\.|u_loader_gate\.", "loader"),
    (r"u_core\.(u_tile_window|u_ring1|u_ring2)\.", "window former"),
    (r"u_core\.g_lane\\?\[(\d+)\\?\]\.", "lane {}"),
    (r"u_core\.(g_requant\\?\[\d+\\?\]|u_requant_gate)\.", "requant"),
    (r"u_core\.(u_queue|u_queue_gate)\.", "write queue"),
    (r"u_core\.", "sequencer"),
    (r"u_packer\.|u_packer_gate\.", "packer"),
    (r"u_regs\.|u_csr_port\.|u_reg_gate\.|u_cfg_reset\.", "register port"),
    (r"u_tile_buffer\.|u_weight_store\.", "memory wrappers"),
    (r"u_core_reset\.", "core reset"),
    (r"_\d+_$|clockgate\$_\d+$", "synthesized"),
    (r"(clkbuf|hold|rebuffer|remap|load_slew|scan_en_split|input|output|port_buffer|sram_clock"
     r"|cfg_clk_delay|scan_in_buffer_|scan_out_buffer_|scan_lockup_)\w*$", "flow buffers"),
    (r"(FILLER|TAP|PHY_)\w*$", "fill"),
]
LANE_COLOURS = [
    (60, 180, 75), (255, 225, 25), (70, 240, 240), (145, 30, 180), (210, 245, 60), (0, 128, 128),
    (220, 190, 255), (128, 128, 0), (170, 255, 195), (0, 0, 128),
]
COLOURS = {
    "loader": (230, 25, 75),
    "window former": (245, 130, 48),
    "requant": (240, 50, 230),
    "write queue": (250, 190, 212),
    "sequencer": (170, 110, 40),
    "packer": (255, 255, 255),
    "register port": (0, 130, 200),
    "memory wrappers": (255, 215, 180),
    "core reset": (128, 0, 0),
    "several units": (185, 185, 185),
    "flow buffers": (120, 120, 120),
    "fill": (60, 60, 60),
}
BACKGROUND = (25, 25, 25)
MACRO_LINE = (255, 255, 255)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
MACRO_LABELS = [
    (r"u_tile_buffer\.g_macro\\?\[(\d+)\\?\]", "tile {}"),
    (r"u_loader\.u_row_store\.g_macro\\?\[(\d+)\\?\]", "row store {}"),
    (r"u_core\.u_ring(\d)\.", "ring {}"),
    (r"u_weight_store\.g_macro\\?\[(\d+)\\?\]", "weights {}"),
]


def fail(text):
    print(f"unit_picture: error: {text}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read LEF: {error}")
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    outputs[name].add(pin)
    if not sizes:
        fail("no MACRO with a SIZE in the LEF files")
    return sizes, outputs


def read_def(path):
    scale = None
    die = None
    design = "design"
    components = []
    nets = []
    section = None
    collecting = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the DEF: {error}")
    with handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] == "UNITS" and "MICRONS" in words:
                    scale = float(words[words.index("MICRONS") + 1])
                elif words[0] == "DIEAREA":
                    die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if line.startswith("END "):
                section = None
                collecting = False
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
            else:
                # Take the connections of each net, which stand before its first "+" keyword
                if line.lstrip().startswith("- "):
                    nets.append([])
                    collecting = True
                if collecting:
                    head = line.split("+", 1)[0]
                    nets[-1].extend(pair for pair in CONNECTION.findall(head) if pair[0] != "PIN")
                    if "+" in line or line.rstrip().endswith(";"):
                        collecting = False
    if scale is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not components:
        fail(f"{path} has no placed components")
    if not nets:
        fail(f"{path} has no NETS, so cells without a hierarchical name can't take a unit")
    die = [value / scale for value in die]
    return design, scale, die, components, nets


def classify(name):
    for pattern, unit in RULES:
        found = re.match(pattern, name)
        if found:
            return unit.format(*found.groups()[:1]) if "{}" in unit else unit
    return None


def attribute(components, nets, outputs, units):
    # Give each synthesized cell the units of the named cells in its fan-out, through buffers and other
    # synthesized cells, so that logic without a hierarchical name takes the unit it feeds.
    master = {name: cell for name, cell, *_ in components}
    loads = defaultdict(list)
    for connections in nets:
        drivers = [instance for instance, pin in connections if pin in outputs.get(master.get(instance), ())]
        sinks = [instance for instance, pin in connections if instance in master and instance not in drivers]
        for driver in drivers:
            loads[driver].extend(sinks)
    passing = {"synthesized", "flow buffers"}
    reached = {}
    for start in master:
        if units[start] not in passing or start in reached:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                found = set()
                for load in loads[name]:
                    found |= reached.get(load, set()) if units[load] in passing else {units[load]}
                reached[name] = found - {"fill"}
                continue
            if name in reached:
                continue
            reached[name] = set()
            stack.append((name, True))
            stack.extend((load, False) for load in loads[name] if units[load] in passing and load not in reached)
    return reached


def main():
    parser = argparse.ArgumentParser(description="Draw the placed standard cells of a DEF coloured by unit.")
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, once a file")
    parser.add_argument("--title", help="title line, by default the DEF's design name")
    parser.add_argument("--width", type=int, default=1100, help="picture width in pixels")
    arguments = parser.parse_args()

    # Read the libraries and the layout
    print(f"unit_picture: reading {arguments.def_path}")
    sizes, outputs = read_lefs(arguments.lef)
    design, scale, die, components, nets = read_def(arguments.def_path)
    print(f"unit_picture: {design}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"{len(components)} components, {len(nets)} nets")
    missing = sorted({master for _, master, *_ in components if master not in sizes})
    if missing:
        fail(f"no LEF size for {len(missing)} masters, such as {missing[0]}")

    # Match each name to a unit
    units = {}
    unmatched = []
    for name, *_ in components:
        unit = classify(name)
        if unit is None:
            unmatched.append(name)
            unit = "flow buffers"
        units[name] = unit
    by_rule = Counter(units.values())
    print(f"unit_picture: by name {sum(by_rule.values()) - by_rule['synthesized'] - by_rule['fill'] - by_rule['flow buffers']}"
          f" cells, synthesized without a prefix {by_rule['synthesized']}, flow buffers {by_rule['flow buffers']},"
          f" fill and taps {by_rule['fill']}")
    print(f"unit_picture: {len(unmatched)} names match no rule" + (f", such as {unmatched[0]}" if unmatched else ""))

    # Colour synthesized cells by the unit they feed
    reached = attribute(components, nets, outputs, units)
    colour_of = {}
    several = 0
    orphans = 0
    for name, *_ in components:
        unit = units[name]
        if unit == "synthesized":
            found = reached.get(name, set()) - {"flow buffers", "synthesized"}
            if len(found) == 1:
                unit = found.pop()
            elif found:
                unit = "several units"
                several += 1
            else:
                unit = "flow buffers"
                orphans += 1
        colour_of[name] = unit
    print(f"unit_picture: synthesized cells feeding several units {several}, feeding no named cell {orphans}")

    # Report where the units landed
    lanes = sorted({unit for unit in colour_of.values() if unit.startswith("lane ")}, key=lambda unit: int(unit.split()[1]))
    names = ["loader", "window former"] + lanes + ["requant", "write queue", "sequencer", "packer", "register port",
                                                    "memory wrappers", "core reset", "several units", "flow buffers",
                                                    "fill"]
    places = defaultdict(list)
    for name, master, x, y, orient in components:
        if master in sizes and not master.startswith("fakeram"):
            width, height = sizes[master]
            places[colour_of[name]].append((x / scale + width / 2, y / scale + height / 2))
    print(f"{'unit':<16} {'cells':>7} {'x centre':>9} {'y centre':>9}  {'x 10%..90%':>15}  {'y 10%..90%':>15}")
    for unit in names:
        points = places.get(unit)
        if not points:
            continue
        xs = sorted(x for x, _ in points)
        ys = sorted(y for _, y in points)
        low, high = len(xs) // 10, len(xs) - 1 - len(xs) // 10
        print(f"{unit:<16} {len(xs):>7} {sum(xs) / len(xs):>9.1f} {sum(ys) / len(ys):>9.1f}  "
              f"{xs[low]:>7.1f}..{xs[high]:<7.1f}  {ys[low]:>7.1f}..{ys[high]:<7.1f}")

    # Draw the cells, the macros and the legend
    draw(arguments, design, scale, die, components, sizes, colour_of, names)


def text(db, string, x, y, size, upright=False):
    label = db.DText(string, db.DTrans(db.DTrans.R90 if upright else db.DTrans.R0, db.DVector(x, y)), size, -1)
    label.halign = db.HAlign.HAlignCenter if upright else db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    return label


def draw(arguments, design, scale, die, components, sizes, colour_of, names):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell(design)
    colours = dict(COLOURS)
    for unit in names:
        if unit.startswith("lane "):
            colours[unit] = LANE_COLOURS[int(unit.split()[1]) % len(LANE_COLOURS)]
    layers = {unit: layout.layer(index + 10, 0) for index, unit in enumerate(names)}
    background = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)

    # Cells, with macros as outlines
    top.shapes(background).insert(db.DBox(*die))
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        box = db.DBox(x / scale, y / scale, x / scale + width, y / scale + height)
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
            label = next((form.format(*found.groups()) for pattern, form in MACRO_LABELS
                          for found in [re.match(pattern, name)] if found), master)
            top.shapes(text_layer).insert(text(db, label, box.center().x, box.center().y, 3.5, box.height() > box.width()))
        else:
            top.shapes(layers[colour_of[name]]).insert(box)

    # Legend east of the die, and the title above it
    left = die[2] + 6
    step = 7.0
    row = die[3] - 4
    for unit in names:
        if top.shapes(layers[unit]).is_empty():
            continue
        top.shapes(layers[unit]).insert(db.DBox(left, row - 2.5, left + 5, row + 2.5))
        top.shapes(text_layer).insert(text(db, unit, left + 8, row, 4.0))
        row -= step
    title = arguments.title or f"{design}: cells by unit"
    top.shapes(text_layer).insert(text(db, title, die[0], die[3] + 6, 5.0))

    view = lay.LayoutView()
    for key, value in (("background-color", "#%02x%02x%02x" % BACKGROUND), ("grid-visible", "false"),
                       ("text-font", "2"), ("apply-text-trans", "true"), ("text-color", "#ffffff")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    # Paint the later layers over the earlier ones, so that fill and buffers lie under the units
    styles = [(background, BACKGROUND, 0)] + [(layers[unit], colours[unit], 0) for unit in reversed(names)]
    styles += [(macro_layer, MACRO_LINE, 1), (text_layer, MACRO_LINE, 1)]
    for layer, colour, hollow in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        value = (colour[0] << 16) | (colour[1] << 8) | colour[2]
        node.fill_color = value
        node.frame_color = value
        node.dither_pattern = 1 if hollow else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    extent = db.DBox(die[0] - 3, die[1] - 3, die[2] + 70, die[3] + 12)
    view.zoom_box(extent)
    height = int(arguments.width * extent.height() / extent.width())
    view.save_image(arguments.png, arguments.width, height)
    print(f"unit_picture: wrote {arguments.png}, {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()
