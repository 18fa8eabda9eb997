#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Picture layers, drawn bottom to top: number, fill, frame
KINDS = (
    ("outline", 1, "#eeeeee", "#707070"),
    ("partition", 2, "#cfe0f2", "#3a6ea5"),
    ("partition_clock", 3, "#9ccf9c", "#9ccf9c"),
    ("cell", 4, "#a3a3a3", "#a3a3a3"),
    ("sram", 5, "#6a2c9c", "#4b1d70"),
    ("clock", 6, "#008c00", "#008c00"),
    ("trunk", 7, "#d7191c", "#d7191c"),
)
TRUNK_LINE_WIDTH = 3  # pixels

# DEF orientation as rotation and mirror of klayout.db.Trans
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True),
}


def fail(message):
    print(f"layout_picture: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def open_input(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read {path}")
    return open(path, errors="replace")


# LEF
def read_lefs(paths):
    macros = {}
    widths = {}
    for path in paths:
        macro = layer = None
        with open_input(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"class": None, "size": None}
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] in (macro, layer):
                    macro = layer = None
                elif macro and words[0] == "CLASS" and macros[macro]["class"] is None:
                    macros[macro]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif layer and words[0] == "WIDTH" and len(words) >= 3 and words[2] == ";":
                    widths.setdefault(layer, float(words[1]))
    if not macros:
        fail("no MACRO in the LEF files")
    return macros, widths


# DEF
def def_records(path, section, required=True):
    """Yield the statements of one DEF section as word lists."""
    declared = None
    count = 0
    words = []
    with open_input(path) as deffile:
        for line in deffile:
            if declared is None:
                if line.startswith(section + " "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END " + section):
                if count != declared:
                    fail(f"{path} declares {declared} {section} but lists {count}")
                return
            words.extend(line.split())
            if words and words[-1] == ";":
                count += words[0] == "-"
                yield words
                words = []
    if declared is not None or required:
        fail(f"{path} has no complete {section} section")


def read_header(path):
    header = {"units": 1000, "die": None, "design": None, "rules": {}}
    rule = None
    with open_input(path) as deffile:
        for line in deffile:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                header["design"] = words[1]
            elif words[0] == "UNITS":
                header["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                header["die"] = db.Box(points[0], points[1], points[2], points[3])
            elif words[0] == "NONDEFAULTRULES":
                rule = ""
            elif rule is not None and words[0] == "-":
                rule = words[1]
                header["rules"][rule] = {}
            elif rule and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                header["rules"][rule][words[2]] = int(words[words.index("WIDTH") + 1])
            elif words[0] in ("END", "COMPONENTS"):
                if words[0] == "COMPONENTS" or words[1:] == ["NONDEFAULTRULES"]:
                    break
    if header["design"] is None or header["die"] is None:
        fail(f"{path} has no DESIGN or DIEAREA")
    return header


def read_components(path):
    components = []
    for words in def_records(path, "COMPONENTS"):
        if words[0] != "-":
            continue
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                x, y = int(words[at + 2]), int(words[at + 3])
                components.append((words[1], words[2], x, y, words[at + 5]))
                break
    return components


def read_blocked(path):
    """Area blocked for placement and on every layer named, such as a notch."""
    layers = {}
    placement = db.Region()
    for words in def_records(path, "BLOCKAGES", required=False):
        boxes = db.Region()
        for at, word in enumerate(words):
            if word == "RECT":
                x1, y1, x2, y2 = (int(words[at + k]) for k in (2, 3, 6, 7))
                boxes.insert(db.Box(x1, y1, x2, y2))
        if "PLACEMENT" in words:
            placement += boxes
        elif "LAYER" in words:
            layer = words[words.index("LAYER") + 1]
            layers[layer] = layers.get(layer, db.Region()) + boxes
    blocked = placement.merged()
    for region in layers.values():
        blocked &= region.merged()
    return blocked if layers else db.Region()


def routed_shapes(words, widths):
    """Wires of one net as klayout.db shapes, without vias."""
    shapes = []
    layer = None
    last = None
    at = 0
    while at < len(words):
        word = words[at]
        if word == "+" and at + 1 < len(words) and words[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer, last = words[at + 2], None
            at += 3
        elif word == "+":
            layer = None
            at += 1
        elif word == "NEW" and layer is not None:
            layer, last = words[at + 1], None
            at += 2
        elif layer is None:
            at += 1
        elif word == "(":
            close = words.index(")", at)
            values = words[at + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
            width = widths.get(layer)
            if last is not None and width and (x, y) != last[:2]:
                start = last[2] if last[2] is not None else width // 2
                end = extension if extension is not None else width // 2
                shapes.append(db.Path([db.Point(*last[:2]), db.Point(x, y)], width, start, end))
            last = (x, y, extension)
            at = close + 1
        elif word == "RECT" and last is not None:
            dx1, dy1, dx2, dy2 = (int(words[at + k]) for k in (2, 3, 4, 5))
            shapes.append(db.Box(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            at += 7
        elif word == "VIRTUAL":
            last = (int(words[at + 2]), int(words[at + 3]), None)
            at += 5
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            at += 2
        else:
            at += 1
    return shapes


def read_clock_nets(path, header, widths, trunk):
    nets = {"clock": [], "trunk": []}
    for words in def_records(path, "NETS"):
        if words[0] != "-" or "CLOCK" not in words:
            continue
        use = words.index("USE") if "USE" in words else -1
        if use < 0 or words[use + 1] != "CLOCK":
            continue
        layer_widths = dict(widths)
        if "NONDEFAULTRULE" in words:
            layer_widths.update(header["rules"].get(words[words.index("NONDEFAULTRULE") + 1], {}))
        kind = "trunk" if trunk and trunk.fullmatch(words[1]) else "clock"
        nets[kind].append((words[1], routed_shapes(words, layer_widths)))
    return nets


# PICTURE LAYOUT
def placement(macro, x, y, orientation, units):
    if macro["size"] is None or orientation not in ORIENTATIONS:
        fail(f"no size or orientation for a component of {macro}")
    width, height = (round(v * units) for v in macro["size"])
    rotation, mirror = ORIENTATIONS[orientation]
    turned = db.Trans(rotation, mirror, 0, 0)
    box = db.Box(0, 0, width, height).transformed(turned)
    return db.Trans(rotation, mirror, x - box.left, y - box.bottom), db.Box(0, 0, width, height)


def draw_level(layout, cell, layers, path, macros, widths, trunk, partition, inner=False):
    header = read_header(path)
    units = header["units"]
    default_widths = {name: round(width * units) for name, width in widths.items()}
    counts = {"cell": 0, "sram": 0, "partition": 0, "clock": 0, "trunk": 0}

    if inner:
        cell.shapes(layers["partition"]).insert(header["die"])
    else:
        cell.shapes(layers["outline"]).insert(db.Region(header["die"]) - read_blocked(path))

    for name, master, x, y, orientation in read_components(path):
        if master not in macros:
            fail(f"{path}: component {name} is of {master}, which no LEF defines")
        macro = macros[master]
        kind = macro["class"] or ""
        if partition and master == partition[0]:
            transform, _ = placement(macro, x, y, orientation, units)
            cell.insert(db.CellInstArray(partition[1].cell_index(), transform))
            counts["partition"] += 1
        elif kind.startswith("BLOCK"):
            transform, box = placement(macro, x, y, orientation, units)
            cell.shapes(layers["sram"]).insert(box.transformed(transform))
            counts["sram"] += 1
        # Logic cells only, since fill, decap and tap cells cover the rows evenly
        elif kind in ("", "CORE", "CORE TIEHIGH", "CORE TIELOW"):
            transform, box = placement(macro, x, y, orientation, units)
            cell.shapes(layers["cell"]).insert(box.transformed(transform))
            counts["cell"] += 1

    nets = read_clock_nets(path, header, default_widths, trunk)
    for kind, wires in nets.items():
        for _, shapes in wires:
            for shape in shapes:
                cell.shapes(layers["partition_clock" if inner else kind]).insert(shape)
        counts[kind] = sum(1 for _, shapes in wires if shapes)
    return header, counts


def render(layout, top, output, width, window):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    for name, number, fill, frame in KINDS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.name = name
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0
        properties.width = TRUNK_LINE_WIDTH if name == "trunk" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = window or top.bbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image_with_options(output, width, height, 0, 2, 0, box.to_dtype(layout.dbu), False)
    return height


def report(path, design, counts):
    print(f"{design}: {counts['cell']} logic cells, {counts['sram']} macros, {counts['partition']} partitions, "
          f"{counts['clock']} clock nets, {counts['trunk']} trunk nets ({path})")


def main():
    parser = argparse.ArgumentParser(description="Picture of a routed level from its DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition-def", help="DEF drawn inside every instance of its design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--trunk", help="regular expression of the clock nets drawn as trunk")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="part of the layout to draw, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros, widths = read_lefs(args.lef)
    for path in [args.def_file] + ([args.partition_def] if args.partition_def else []):
        open_input(path).close()
    trunk = re.compile(args.trunk) if args.trunk else None

    layout = db.Layout()
    layout.dbu = 1.0 / read_header(args.def_file)["units"]
    layers = {name: layout.layer(number, 0) for name, number, _, _ in KINDS}

    partition = None
    if args.partition_def:
        inner_header = read_header(args.partition_def)
        if inner_header["units"] != round(1.0 / layout.dbu):
            fail(f"{args.partition_def} has other DEF units than {args.def_file}")
        inner = layout.create_cell(inner_header["design"])
        _, inner_counts = draw_level(layout, inner, layers, args.partition_def, macros, widths, None, None, True)
        report(args.partition_def, inner_header["design"], inner_counts)
        if not inner_counts["cell"] or not inner_counts["sram"] or not inner_counts["clock"]:
            fail(f"{args.partition_def} lacks standard cells, macros or routed clock nets")
        size = macros.get(inner_header["design"], {}).get("size")
        die = inner_header["die"]
        if size is None or tuple(round(v * inner_header["units"]) for v in size) != (die.width(), die.height()):
            fail(f"{inner_header['design']} has no LEF size equal to its DEF die area")
        partition = (inner_header["design"], inner)

    top = layout.create_cell("picture")
    header, counts = draw_level(layout, top, layers, args.def_file, macros, widths, trunk, partition)
    report(args.def_file, header["design"], counts)
    if not counts["cell"] or not counts["clock"] + counts["trunk"]:
        fail(f"{args.def_file} lacks standard cells or routed clock nets")
    if partition and not counts["partition"]:
        fail(f"{args.def_file} places no {partition[0]}")
    if not partition and not counts["sram"]:
        fail(f"{args.def_file} places no macro")
    if trunk and not counts["trunk"]:
        fail(f"no clock net of {args.def_file} matches the trunk pattern")

    window = db.DBox(*args.window).to_itype(layout.dbu) if args.window else None
    height = render(layout, top, args.out, args.width, window)
    print(f"{args.out}: {args.width} x {height} px")


if __name__ == "__main__":
    main()
