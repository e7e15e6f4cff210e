#!/usr/bin/env python3
# Cells of a placed or routed DEF coloured by unit, with a legend

import argparse
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

# Front ends: one hue per path, one shade per stage
PATHS = ("sat0", "sat1", "ofdm")
STAGES = (
    ("port and\ncorrelator", "correlator", r"u_(in_port|marker_corr)_{path}"),
    ("lock", "lock", r"u_marker_lock_{path}"),
    ("quality", "quality", r"u_quality_est_{path}"),
)
PATH_SHADES = {
    "sat0": ("#1b4f9c", "#4f8fdc", "#a9cdf2"),
    "sat1": ("#1d7431", "#4db45f", "#aee0a2"),
    "ofdm": ("#a84a00", "#f08a1c", "#fdd08f"),
}

# Shared units and the rest, with the name on the die of those that form one block
SHARED = (
    ("buffer controllers", None, "#7a3da8", r"u_buf_ctrl_\w+"),
    ("delay tracker", "delay tracker", "#00a5a8", r"u_delay_tracker"),
    ("combiner", "combiner", "#d4232b", r"u_combiner"),
    ("output queue", "output queue", "#d8c200", r"u_out_fifo"),
    ("registers", "registers", "#e35fc0", r"u_reg_(file|port)"),
    ("reset sync and tree", None, "#3c3c3c", r"u_reset_sync_\w+|reset_tree_\w+"),
    ("spare cells", None, "#c4c4c4", r"spare_\w+"),
)
OTHER = ("flow and top-level cells", "#8a8a8a")

MACRO_COLOUR = "#000000"
BLOCKAGE_COLOUR = "#707070"
REGION_COLOUR = "#000000"
PIN_COLOUR = "#000000"
DIE_COLOUR = "#505050"
FONT = "DejaVu-Sans"
BOLD_FONT = "DejaVu-Sans-Bold"

# Sizes in pixels of the image
MARGIN = 18
LEGEND_WIDTH = 300
TITLE_SIZE = 20
TEXT_SIZE = 14
LABEL_SIZE = 13
ROW_PITCH = 22
SWATCH = 14
PIN_LENGTH = 7
PIN_WIDTH = 2

# Units are named on the die in the square of this size (um) where most of their cells are
BIN = 40.0

# Sections read from the DEF, and those passed over
DRAWN = ("COMPONENTS", "PINS", "BLOCKAGES")
SKIPPED = ("NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS",
           "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS")

NUMBER = re.compile(r"-?\d+(\.\d*)?")


def unit_classes():
    """Legend name, name on the die, colour and instance prefix pattern of each class."""
    classes = []
    for path in PATHS:
        for (stage, short, pattern), colour in zip(STAGES, PATH_SHADES[path]):
            classes.append(("%s %s" % (path, stage.replace("\n", " ")), "%s %s" % (path, short), colour,
                            re.compile(pattern.format(path=path))))
    for name, short, colour, pattern in SHARED:
        classes.append((name, short, colour, re.compile(pattern)))
    classes.append((OTHER[0], None, OTHER[1], None))
    return classes


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": ""}
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def read_def(path):
    sections = {"header": []}
    current = "header"
    with open(path) as def_file:
        statements = def_file.read().split(";")
    for statement in statements:
        words = statement.split()
        if words[:1] == ["END"] and len(words) > 1 and current != "header":
            # a section's END line and the next line come as one statement
            current = "header"
            words = words[2:]
        if not words:
            continue
        if current == "header" and words[0] in DRAWN + SKIPPED:
            # the section's first statement holds its count
            current = words[0]
            sections.setdefault(current, []).append(words[1:])
        elif current not in SKIPPED:
            sections[current].append(words)
    return sections


def placement(words):
    for index, word in enumerate(words[:-5]):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            return float(words[index + 2]), float(words[index + 3]), words[index + 5]
    return None


def read_regions(path):
    regions = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 5 or not all(NUMBER.fullmatch(word) for word in words[-4:]):
                sys.exit("picture: %s:%d: expected a name and x0 y0 x1 y1 in microns" % (path, number))
            x0, y0, x1, y1 = (float(word) for word in words[-4:])
            regions.append((" ".join(words[:-4]), db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return regions


def main():
    parser = argparse.ArgumentParser(description="Placed cells of a DEF coloured by unit, with a legend.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master's size")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", default="")
    parser.add_argument("--name", help="design name in the subtitle, the DEF's own by default")
    parser.add_argument("--regions", help="text file of regions to outline, one a line: name x0 y0 x1 y1 (um)")
    parser.add_argument("--width", type=int, default=1400, help="image width in pixels")
    args = parser.parse_args()

    macros = read_lef_macros(args.lef)
    sections = read_def(args.def_file)
    regions = read_regions(args.regions) if args.regions else []

    units = 1000.0
    die = None
    design = "top"
    for words in sections["header"]:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if NUMBER.fullmatch(word)]
            die = db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "DESIGN":
            design = words[1]
    if die is None or not sections.get("COMPONENTS"):
        sys.exit("picture: %s has no DIEAREA or no COMPONENTS" % args.def_file)
    declared = int(sections["COMPONENTS"][0][0])
    listed = sum(1 for words in sections["COMPONENTS"] if words[0] == "-")
    if listed != declared:
        sys.exit("picture: %s lists %d of its %d components" % (args.def_file, listed, declared))
    die = die * (1.0 / units)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design)
    classes = unit_classes()
    class_layers = [layout.layer(index, 0) for index in range(len(classes))]

    # Cells by unit, macros aside
    counts = [0] * len(classes)
    missing = set()
    left_out = 0
    unplaced = 0
    blocks = []
    bins = {}
    for words in sections["COMPONENTS"]:
        if words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        where = placement(words)
        if where is None:
            unplaced += 1
            continue
        if macros.get(master, {}).get("size") is None:
            missing.add(master)
            continue
        if macros[master]["class"].startswith("CORE SPACER"):
            left_out += 1
            continue
        width, height = macros[master]["size"]
        x, y, orientation = where
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x / units, y / units, x / units + width, y / units + height)
        if macros[master]["class"].startswith("BLOCK"):
            blocks.append((name, box))
            continue
        prefix = name.split(".", 1)[0]
        index = next(position for position, unit in enumerate(classes)
                     if unit[3] is None or unit[3].fullmatch(prefix))
        counts[index] += 1
        top.shapes(class_layers[index]).insert(box)
        centre = box.center()
        key = (index, int(centre.x // BIN), int(centre.y // BIN))
        bins[key] = bins.get(key, 0) + 1
    if missing:
        sys.exit("picture: no LEF size for " + " ".join(sorted(missing)))
    drawn = sum(counts)
    if drawn == 0:
        sys.exit("picture: no placed cells in %s" % args.def_file)

    # Scale from the die and the legend column
    die_pixels = args.width - LEGEND_WIDTH - 2 * MARGIN
    pixel = die.width() / die_pixels
    labels = []

    def label(string, x, y, size=TEXT_SIZE, gravity="NorthWest", font=FONT, backed=False):
        labels.append((string, x, y, size, gravity, font, backed))

    def rectangle(layer, x, y, width, height):
        top.shapes(layer).insert(db.DBox(x, y, x + width * pixel, y + height * pixel))

    # Macros with their names, in lines broken after the dots where too long
    macro_layer = layout.layer(100, 0)
    for name, box in blocks:
        top.shapes(macro_layer).insert(box)
        text = name
        if len(name) * 0.62 * LABEL_SIZE * pixel > box.width() - 10 * pixel:
            text = name.replace(".", ".\n")
        label(text, box.center().x, box.center().y, LABEL_SIZE, "Center")

    # Placement blockages
    blockage_layer = layout.layer(101, 0)
    blockages = 0
    for words in sections.get("BLOCKAGES", []):
        if words[:2] == ["-", "PLACEMENT"]:
            numbers = [float(word) / units for word in words if NUMBER.fullmatch(word)]
            box = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            top.shapes(blockage_layer).insert(box)
            label("keep-out", box.center().x, box.center().y, TEXT_SIZE, "Center")
            blockages += 1

    # Signal pins as short marks from their edge into the die
    pin_layer = layout.layer(104, 0)
    pins = 0
    for words in sections.get("PINS", []):
        if words[0] != "-" or "POWER" in words or "GROUND" in words:
            continue
        where = placement(words)
        if where is None:
            continue
        x, y = where[0] / units, where[1] / units
        length, half_width = PIN_LENGTH * pixel, PIN_WIDTH * pixel / 2
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(distances, key=distances.get)
        if edge == "west":
            mark = db.DBox(die.left, y - half_width, die.left + length, y + half_width)
        elif edge == "east":
            mark = db.DBox(die.right - length, y - half_width, die.right, y + half_width)
        elif edge == "south":
            mark = db.DBox(x - half_width, die.bottom, x + half_width, die.bottom + length)
        else:
            mark = db.DBox(x - half_width, die.top - length, x + half_width, die.top)
        top.shapes(pin_layer).insert(mark)
        pins += 1

    # Regions, named inside their upper left corner
    region_layer = layout.layer(102, 0)
    line_height = 1.4 * LABEL_SIZE * pixel
    taken = [box.enlarged(10 * pixel, 0) for name, box in blocks]
    for name, box in regions:
        top.shapes(region_layer).insert(box)
        corner = db.DPoint(box.left + 5 * pixel, box.top - 4 * pixel)
        label(name, corner.x, corner.y, LABEL_SIZE, "NorthWest", BOLD_FONT, True)
        width = len(name) * 0.68 * LABEL_SIZE * pixel
        taken.append(db.DBox(corner.x, corner.y - line_height, corner.x + width, corner.y))

    # Unit names where most of their cells are, moved up or down off the names before them
    named = [index for index, (name, short, colour, pattern) in enumerate(classes) if short and counts[index]]
    for index in sorted(named, key=lambda index: -counts[index]):
        cells = {(x, y): count for (unit, x, y), count in bins.items() if unit == index}
        x, y = max(cells, key=lambda cell: sum(cells.get((cell[0] + dx, cell[1] + dy), 0)
                                               for dx in range(-2, 3) for dy in range(-2, 3)))
        name = classes[index][1]
        width = len(name) * 0.68 * LABEL_SIZE * pixel
        centre = db.DPoint((x + 0.5) * BIN, (y + 0.5) * BIN)
        for step in (0, 1, -1, 2, -2, 3, -3, 4, -4):
            shift = step * line_height
            box = db.DBox(centre.x - width / 2, centre.y - line_height / 2 + shift,
                          centre.x + width / 2, centre.y + line_height / 2 + shift)
            if not any(box.overlaps(other) for other in taken):
                break
        taken.append(box)
        label(name, box.center().x, box.center().y, LABEL_SIZE, "Center", BOLD_FONT, True)

    die_layer = layout.layer(105, 0)
    top.shapes(die_layer).insert(die)

    # Title
    title_bottom = die.top + MARGIN * pixel
    subtitle = "%s, die %.2f x %.2f um, %s cells" % (args.name or design, die.width(), die.height(), format(drawn, ","))
    label(subtitle, die.left, title_bottom + (TEXT_SIZE + 2) * pixel, TEXT_SIZE)
    if args.title:
        label(args.title, die.left, title_bottom + (TEXT_SIZE + TITLE_SIZE + 10) * pixel, TITLE_SIZE,
              font=BOLD_FONT)
    canvas_top = title_bottom + (TEXT_SIZE + TITLE_SIZE + 10 + MARGIN) * pixel

    # Legend: the front ends as a table of path by stage
    swatch_layers = {}

    def swatch(x, y, colour, style="solid"):
        if (colour, style) not in swatch_layers:
            swatch_layers[(colour, style)] = layout.layer(200 + len(swatch_layers), 0)
        rectangle(swatch_layers[(colour, style)], x, y - SWATCH * pixel, SWATCH, SWATCH)

    left = die.right + MARGIN * pixel
    right = left + (LEGEND_WIDTH - MARGIN) * pixel
    column = left + 52 * pixel
    column_pitch = 80 * pixel
    y = die.top
    label("Front ends", left, y, TEXT_SIZE, font=BOLD_FONT)
    y -= ROW_PITCH * pixel
    for index, (stage, short, pattern) in enumerate(STAGES):
        label(stage, column + index * column_pitch, y, LABEL_SIZE)
    y -= (ROW_PITCH + LABEL_SIZE + 4) * pixel
    for path_index, path in enumerate(PATHS):
        label(path, left, y, TEXT_SIZE)
        for index, colour in enumerate(PATH_SHADES[path]):
            x = column + index * column_pitch
            swatch(x, y, colour)
            label("%d" % counts[path_index * len(STAGES) + index], x + (SWATCH + 5) * pixel, y, LABEL_SIZE)
        y -= ROW_PITCH * pixel

    # Legend: shared units, then the other shapes
    y -= 0.6 * ROW_PITCH * pixel
    label("Shared units and other cells", left, y, TEXT_SIZE, font=BOLD_FONT)
    y -= ROW_PITCH * pixel
    first = len(PATHS) * len(STAGES)
    for (name, short, colour, pattern), count in zip(classes[first:], counts[first:]):
        swatch(left, y, colour)
        label(name, left + (SWATCH + 8) * pixel, y, TEXT_SIZE)
        label("%d" % count, right, y, LABEL_SIZE, "NorthEast")
        y -= ROW_PITCH * pixel
    y -= 0.6 * ROW_PITCH * pixel
    keys = [("SRAM macro", MACRO_COLOUR, "frame"), ("placement blockage", BLOCKAGE_COLOUR, "hatch")]
    if regions:
        keys.append(("region", REGION_COLOUR, "dashed"))
    for name, colour, style in keys:
        swatch(left, y, colour, style)
        label(name, left + (SWATCH + 8) * pixel, y, TEXT_SIZE)
        y -= ROW_PITCH * pixel
    rectangle(pin_layer, left + 3 * pixel, y - (SWATCH / 2 + 1) * pixel, PIN_LENGTH + 4, PIN_WIDTH)
    label("signal pin", left + (SWATCH + 8) * pixel, y, TEXT_SIZE)
    y -= ROW_PITCH * pixel

    canvas = db.DBox(die.left - MARGIN * pixel, min(die.bottom, y) - MARGIN * pixel,
                     left + LEGEND_WIDTH * pixel, canvas_top)
    height = int(round(canvas.height() / pixel))

    # Shapes: cells filled without frames, macros, regions and the die framed
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def show(layer, colour, style="solid", width=1):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = "%d/%d" % (info.layer, info.datatype)
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.width = width
        properties.dither_pattern = {"solid": 0, "hatch": 9}.get(style, 1)
        if style == "dashed":
            properties.line_style = 2
        view.insert_layer(view.end_layers(), properties)

    for layer, (name, short, colour, pattern) in zip(class_layers, classes):
        show(layer, colour)
    for (colour, style), layer in swatch_layers.items():
        show(layer, colour, style, 2 if style == "dashed" else 1)
    show(blockage_layer, BLOCKAGE_COLOUR, "hatch")
    show(macro_layer, MACRO_COLOUR, "frame", 2)
    show(region_layer, REGION_COLOUR, "dashed", 2)
    show(die_layer, DIE_COLOUR, "frame")
    show(pin_layer, PIN_COLOUR)
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, canvas, False)

    # ImageMagick writes the text, because KLayout's polygon font has capitals only.
    # An offset counts from the image's edge or centre that the gravity names.
    command = ["convert", args.out, "-fill", "black"]
    for string, x, y, size, gravity, font, backed in labels:
        across, down = (x - canvas.left) / pixel, (canvas.top - y) / pixel
        if gravity == "Center":
            offset = "%+d%+d" % (round(across - args.width / 2), round(down - height / 2))
        elif gravity == "NorthEast":
            offset = "%+d%+d" % (round(args.width - across), round(down))
        else:
            offset = "%+d%+d" % (round(across), round(down))
        command += ["-undercolor", "#ffffffd8" if backed else "none", "-font", font, "-pointsize", str(size),
                    "-gravity", gravity, "-annotate", offset, string.replace("%", "%%")]
    command.append(args.out)
    subprocess.run(command, check=True)

    print("picture: %s from %s" % (args.out, args.def_file))
    print("picture: %d x %d pixels, %.3f um a pixel" % (args.width, height, pixel))
    for (name, short, colour, pattern), count in zip(classes, counts):
        print("picture:   %-34s %6d" % (name, count))
    print("picture: %d macros, %d placement blockages, %d signal pins, %d regions" %
          (len(blocks), blockages, pins, len(regions)))
    print("picture: %d fill and decap cells left out, %d components unplaced" % (left_out, unplaced))
    print("picture: %d cells drawn" % drawn)


if __name__ == "__main__":
    main()
