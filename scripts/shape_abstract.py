#!/usr/bin/env python3
"""Abstract LEF cut to the level's own outline, where the routed DEF blocks part of the die."""

import argparse
import re
import sys

# Pins stand at most this far inside the outline (dbu), where the pin placer keeps clear of a blockage.
PIN_REACH = 1000


# REGIONS
# A region is a list of (x0, y0, x1, y1) rectangles in dbu.
def intervals(rects, y0, y1):
    """Merged x intervals of the rectangles that span the band from y0 to y1"""
    spans = sorted((r[0], r[2]) for r in rects if r[1] <= y0 and y1 <= r[3] and r[0] < r[2])
    merged = []
    for x0, x1 in spans:
        if merged and x0 <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], x1)
        else:
            merged.append([x0, x1])
    return merged


def subtract(base, cuts):
    ys = sorted({v for r in base + cuts for v in (r[1], r[3])})
    out = []
    for y0, y1 in zip(ys, ys[1:]):
        holes = intervals(cuts, y0, y1)
        for x0, x1 in intervals(base, y0, y1):
            for h0, h1 in holes:
                if h1 <= x0 or h0 >= x1:
                    continue
                if h0 > x0:
                    out.append((x0, y0, h0, y1))
                x0 = max(x0, h1)
            if x0 < x1:
                out.append((x0, y0, x1, y1))
    return merge_rows(out)


def merge_rows(rects):
    """Stacks rectangles of equal x span into one."""
    rects = sorted(rects, key=lambda r: (r[0], r[2], r[1]))
    merged = []
    for r in rects:
        if merged and merged[-1][0] == r[0] and merged[-1][2] == r[2] and merged[-1][3] == r[1]:
            merged[-1] = (r[0], merged[-1][1], r[2], r[3])
        else:
            merged.append(r)
    return sorted(merged, key=lambda r: (r[1], r[0]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# DEF
def read_def_outline(path):
    """Die area, units and the rectangles blocked on every routing layer."""
    die = None
    units = None
    track_layers = set()
    blocked = {}
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ValueError("%s: the die area is not a rectangle" % path)
                die = tuple(numbers)
            elif words[0] == "TRACKS":
                track_layers.add(words[-2])
            elif words[0] == "BLOCKAGES":
                section = "blockages"
            elif words[0] == "END":
                section = None
            elif section == "blockages" and words[:2] == ["-", "LAYER"]:
                numbers = tuple(int(v) for v in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for v in v)
                if len(numbers) != 4:
                    raise ValueError("%s: unread blockage: %s" % (path, line.strip()))
                blocked.setdefault(numbers, set()).add(words[2])
    if die is None or units is None or not track_layers:
        raise ValueError("%s has no die area, units or tracks" % path)
    notch = [rect for rect, layers in blocked.items() if track_layers <= layers]
    return die, units, notch


ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def place(rect, origin, orientation):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turned = []
    for x, y in corners:
        if orientation == "N":
            point = (x, y)
        elif orientation == "S":
            point = (-x, -y)
        elif orientation == "E":
            point = (-y, x)
        elif orientation == "W":
            point = (y, -x)
        elif orientation == "FN":
            point = (-x, y)
        elif orientation == "FS":
            point = (x, -y)
        elif orientation == "FE":
            point = (y, x)
        else:
            point = (-y, -x)
        turned.append((point[0] + origin[0], point[1] + origin[1]))
    return (min(turned[0][0], turned[1][0]), min(turned[0][1], turned[1][1]),
            max(turned[0][0], turned[1][0]), max(turned[0][1], turned[1][1]))


def read_def_layout(path):
    """Pins with their shapes, wire centre lines with their nets by layer, and the origins of the
    components"""
    pins = {}
    segments = {}
    origins = []
    section = None
    pin = None
    port_shapes = []
    wire_layer = None
    net = None
    last = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "NETS", "SPECIALNETS", "COMPONENTS") and len(words) >= 2:
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                    pins[words[1]] = pin
                    port_shapes = []
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    numbers = [int(v) for v in re.findall(r"-?\d+", line.split("LAYER", 1)[1].split(None, 1)[1])]
                    port_shapes.append((words[words.index("LAYER") + 1], tuple(numbers[-4:])))
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in words:
                        at = words.index(keyword)
                        origin = (int(words[at + 2]), int(words[at + 3]))
                        orientation = words[at + 5]
                        if orientation not in ORIENTATIONS:
                            raise ValueError("%s: pin %s has orientation %s" % (path, pin["name"], orientation))
                        pin["shapes"] += [(layer, place(rect, origin, orientation)) for layer, rect in port_shapes]
                        port_shapes = []
            elif section in ("NETS", "SPECIALNETS"):
                found = re.search(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", line)
                if words[0] == "-":
                    net = words[1]
                if found:
                    wire_layer = found.group(1)
                    last = None
                    line = line[found.end():]
                elif words[0] == "-":
                    wire_layer = None
                    continue
                if wire_layer is None:
                    continue
                line = re.sub(r"RECT\s*\([^)]*\)", "", line)
                for x, y in point.findall(line):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    here = (x, y)
                    start = last if last else here
                    segments.setdefault(wire_layer, []).append(
                        ((min(start[0], x), min(start[1], y), max(start[0], x) + 1, max(start[1], y) + 1), net))
                    last = here
            elif section == "COMPONENTS":
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words:
                        at = words.index(keyword)
                        origins.append((int(words[at + 2]), int(words[at + 3])))
    return pins, segments, origins


class Index:
    """Rectangles bucketed by x, for overlap queries"""

    def __init__(self, rects, step=20000):
        self.step = step
        self.buckets = {}
        for rect in rects:
            for bucket in range(rect[0] // step, rect[2] // step + 1):
                self.buckets.setdefault(bucket, []).append(rect)

    def all_hits(self, rect):
        found = set()
        for bucket in range(rect[0] // self.step, rect[2] // self.step + 1):
            found.update(other for other in self.buckets.get(bucket, ()) if overlaps(rect, other))
        return found

    def hits(self, rect):
        for bucket in range(rect[0] // self.step, rect[2] // self.step + 1):
            for other in self.buckets.get(bucket, ()):
                if overlaps(rect, other):
                    return other
        return None


# LEF
def layer_pitches(path):
    pitches = {}
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer:
            pitches.setdefault(layer, float(words[1]))
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return pitches


def micron(value, units):
    text = "%.6f" % (value / units)
    return text.rstrip("0").rstrip(".") if "." in text else text


def parse_shapes(body, units):
    """(layer, rect) of each RECT line in a PIN or OBS body"""
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(round(float(v) * units) for v in words[1:5])))
        elif words[:1] == ["POLYGON"]:
            raise ValueError("polygons are not read: %s" % line.strip())
    return shapes


def edge_gap(rect, outline, die):
    """The distance and direction from a pin to the free area nearest to it, or None where the
    pin touches the die edge"""
    if rect[0] <= die[0] or rect[1] <= die[1] or rect[2] >= die[2] or rect[3] >= die[3]:
        return None
    best = None
    edges_y = sorted({v for part in outline for v in (part[1], part[3])})
    edges_x = sorted({v for part in outline for v in (part[0], part[2])})
    probes = [("north", y - rect[3], (rect[0], y, rect[2], y + 1)) for y in edges_y if y >= rect[3]]
    probes += [("south", rect[1] - y, (rect[0], y - 1, rect[2], y)) for y in edges_y if y <= rect[1]]
    probes += [("east", x - rect[2], (x, rect[1], x + 1, rect[3])) for x in edges_x if x >= rect[2]]
    probes += [("west", rect[0] - x, (x - 1, rect[1], x, rect[3])) for x in edges_x if x <= rect[0]]
    for direction, reach, probe in sorted(probes, key=lambda p: p[1]):
        if not any(overlaps(probe, part) for part in outline):
            best = (reach, direction)
            break
    if best is None or best[0] > PIN_REACH:
        raise ValueError("a pin at %s stands more than %d dbu from the outline" % (rect, PIN_REACH))
    return best


def access_strip(rect, reach, direction, margin):
    if reach == 0:
        return None
    if direction == "north":
        return (rect[0] - margin, rect[3], rect[2] + margin, rect[3] + reach)
    if direction == "south":
        return (rect[0] - margin, rect[1] - reach, rect[2] + margin, rect[1])
    if direction == "east":
        return (rect[2], rect[1] - margin, rect[2] + reach, rect[3] + margin)
    return (rect[0] - reach, rect[1] - margin, rect[0], rect[3] + margin)


def shape_abstract(text, die, units, notch, pitches, wires):
    macro = re.search(r"^MACRO (\S+)\n", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not macro or not obs:
        raise ValueError("the abstract has no macro or no obstructions")
    changes = []

    # SUPPLY PINS
    # Supply pins keep their top layer only. The rails and rings that end on the die edge below
    # it are no place to connect, but write_abstract_lef lists them as pins.
    def supply(match):
        body = match.group(2)
        if not re.search(r"USE (POWER|GROUND) ;", body):
            return match.group(0)
        ports = re.findall(r"^    PORT\n(.*?)^    END\n", body, re.M | re.S)
        shapes = [shape for port in ports for shape in parse_shapes(port, units)]
        order = [layer for layer, _ in shapes]
        top = max(order, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
        kept = [rect for layer, rect in shapes if layer == top]
        if len(kept) == len(shapes):
            return match.group(0)
        changes.append("%s on %s only, %d of %d shapes" % (match.group(1), top, len(kept), len(shapes)))
        lines = ["    PORT\n", "      LAYER %s ;\n" % top]
        lines += ["        RECT  %s ;\n" % " ".join(micron(v, units) for v in rect) for rect in kept]
        lines.append("    END\n")
        head = body[:body.index("    PORT\n")]
        tail = body[body.rindex("    END\n") + len("    END\n"):]
        return "  PIN %s\n%s%s%s  END %s\n" % (match.group(1), head, "".join(lines), tail, match.group(1))

    text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1\n", supply, text, flags=re.M | re.S)
    if not notch:
        return text, changes

    # OUTLINE
    raw = parse_shapes(obs.group(1), units)
    layers = []
    for layer, rect in raw:
        if layer not in layers:
            layers.append(layer)
    box = (min(r[0] for _, r in raw), min(r[1] for _, r in raw), max(r[2] for _, r in raw), max(r[3] for _, r in raw))
    covered = subtract([box], notch)
    outline = subtract([die], notch)
    changes.append("outline of %d rectangles, %d blocked on every routing layer" % (len(outline), len(notch)))

    # PIN ACCESS
    # A pin that the placer kept clear of the blockage stands inside the outline. Its layer is
    # left open from the pin to the free area, one pitch wider on each side where no wire of
    # another net lies there, else as wide as the pin. A pin with another net's wire in front
    # of it stays closed.
    strips = {}
    closed = []
    indexes = {layer: Index([rect for rect, _ in found]) for layer, found in wires.items()}
    owners = {layer: {rect: net for rect, net in found} for layer, found in wires.items()}
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND) ;", match.group(2)):
            continue
        for layer, rect in parse_shapes(match.group(2), units):
            gap = edge_gap(rect, outline, die)
            if gap is None or gap[0] == 0:
                continue
            for margin in (round(pitches.get(layer, 0) * units), 0):
                strip = access_strip(rect, gap[0], gap[1], margin)
                if not any(owners[layer][wire] != match.group(1)
                           for wire in indexes[layer].all_hits(strip)) if layer in indexes else True:
                    strips.setdefault(layer, []).append(strip)
                    break
            else:
                closed.append(match.group(1))
    if strips:
        changes.append("access left open to %s" % ", ".join(
            "%d pins on %s" % (len(v), k) for k, v in sorted(strips.items())))
    if closed:
        changes.append("%d pins closed by another net's wire, such as %s" % (len(closed), ", ".join(closed[:4])))

    # OBSTRUCTIONS
    # The OVERLAP shape goes last. A reader whose technology has no OVERLAP layer, such as
    # OpenROAD with the kit's LEF, warns and drops the rest of the block after it.
    lines = ["  OBS\n"]
    for layer in layers:
        lines.append("    LAYER %s ;\n" % layer)
        for rect in subtract(covered, strips.get(layer, [])):
            lines.append("     RECT  %s ;\n" % " ".join(micron(v, units) for v in rect))
    lines.append("    LAYER OVERLAP ;\n")
    for rect in outline:
        lines.append("     RECT  %s ;\n" % " ".join(micron(v, units) for v in rect))
    lines.append("  END\n")
    return text[:obs.start()] + "".join(lines) + text[obs.end():], changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="LEF from write_abstract_lef")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layer pitches")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        die, units, notch = read_def_outline(args.def_file)
        wires = read_def_layout(args.def_file)[1] if notch else {}
        text, changes = shape_abstract(open(args.abstract).read(), die, units, notch, layer_pitches(args.tech), wires)
    except (OSError, ValueError) as problem:
        sys.exit("shape_abstract: %s" % problem)
    with open(args.out, "w") as out:
        out.write(text)
    print("shape_abstract: %s, %s" % (args.out, "; ".join(changes) if changes else "as written"))


if __name__ == "__main__":
    main()
