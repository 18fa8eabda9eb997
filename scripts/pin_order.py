#!/usr/bin/env python3

import argparse
import csv
import io
import os
import re
import subprocess
import sys
from collections import defaultdict

SCRIPT = "scripts/pin_order.py"

# Interface groups, first match wins
GROUPS = (
    ("fabric", r"fab\d*_"),
    ("channel", r"ch\d*_"),
    ("APB", r"(pclk|presetn|apb_\w+)$"),
    ("clock, reset and mode", r"(clk|rst_n|test_mode|mbist_mode|bist_mode)$"),
    ("scan", r"scan_(en|in|out)$"),
    ("BIST", r"bist_\w+$"),
    ("error and configuration", r"(err|cfg)_\w+$"),
)
GROUP_ORDER = [name for name, _ in GROUPS]

# Offsets of a pin shape under each DEF orientation
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

# Pins on a notch edge stand 0.5 um clear of the notch blockage, because the pin
# placer needs that, so they are accepted up to that far inside the edge.
NOTCH_CLEARANCE = 0.5
NOTCH_SIDES = ("notch", "arm east", "arm west")

SIDE_ORDER = ("west", "north", "arm west", "arm east", "notch", "east", "south")


class PinError(Exception):
    pass


def read_def(path):
    design = None
    units = None
    die = None
    pins = []
    blockages = []
    section = None
    pin = None
    pin_count = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise PinError("%s:%d: the die is not a rectangle: %s" % (path, number, line.strip()))
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    section = "PINS"
                    pin_count = int(words[1])
                elif words[0] == "BLOCKAGES":
                    section = "BLOCKAGES"
                elif words[0] in ("SPECIALNETS", "NETS") and pin_count is not None:
                    break
                continue

            if words[:2] == ["END", section]:
                if pin is not None:
                    pins.append(pin)
                    pin = None
                section = None
                continue

            if section == "PINS":
                if words[0] == "-":
                    if pin is not None:
                        pins.append(pin)
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "special": False,
                           "shapes": [], "placements": [], "line": number}
                    layer = None
                if pin is None:
                    raise PinError("%s:%d: pin statement outside a pin: %s" % (path, number, line.strip()))
                for keyword, value in zip(words, words[1:]):
                    if keyword == "DIRECTION":
                        pin["direction"] = value
                    elif keyword == "USE":
                        pin["use"] = value
                if "SPECIAL" in words:
                    pin["special"] = True
                if words[:2] == ["+", "LAYER"]:
                    numbers = [int(word) for word in words[3:] if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise PinError("%s:%d: unreadable pin shape: %s" % (path, number, line.strip()))
                    layer = words[2]
                    pin["shapes"].append((layer, numbers))
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED", "COVER"):
                    pin["placements"].append((int(words[3]), int(words[4]), words[6]))
                elif words[:2] == ["+", "POLYGON"]:
                    raise PinError("%s:%d: polygon pin shapes are not handled: %s" % (path, number, line.strip()))

            elif section == "BLOCKAGES":
                if words[:2] == ["-", "LAYER"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) == 4:
                        blockages.append((words[2], tuple(numbers)))

    if design is None or units is None or die is None or pin_count is None:
        raise PinError("%s: DESIGN, UNITS, DIEAREA or PINS is missing" % path)
    if len(pins) != pin_count:
        raise PinError("%s: PINS says %d, %d were read" % (path, pin_count, len(pins)))
    return design, units, die, pins, blockages


def notch_of(die, blockages):
    # The L is a bounding box whose notch is blocked on every metal layer, so the
    # notch is the blocked rectangle that sits in a corner of the die.
    x0, y0, x1, y1 = die
    metals = {name for name, _ in blockages if re.fullmatch(r"M\d+", name)}
    candidates = defaultdict(set)
    for name, rect in blockages:
        if name in metals:
            candidates[rect].add(name)
    notches = []
    for rect, layers in candidates.items():
        if layers != metals:
            continue
        bx0, by0, bx1, by1 = rect
        at_x = bx0 == x0 or bx1 == x1
        at_y = by0 == y0 or by1 == y1
        whole = (bx0, bx1) == (x0, x1) or (by0, by1) == (y0, y1)
        if at_x and at_y and not whole:
            notches.append(rect)
    if len(notches) > 1:
        raise PinError("more than one blocked corner: %s" % notches)
    return notches[0] if notches else None


def edges_of(die, notch):
    # Each edge: name, axis it runs along, fixed coordinate, span, outward normal
    x0, y0, x1, y1 = die
    if notch is None:
        return [
            ("south", "x", y0, (x0, x1), (0, -1)),
            ("north", "x", y1, (x0, x1), (0, 1)),
            ("west", "y", x0, (y0, y1), (-1, 0)),
            ("east", "y", x1, (y0, y1), (1, 0)),
        ]
    nx0, ny0, nx1, ny1 = notch
    top = ny1 == y1
    right = nx1 == x1
    notch_y = ny0 if top else ny1
    arm_x = nx0 if right else nx1
    edges = [
        ("notch", "x", notch_y, (nx0, nx1), (0, 1 if top else -1)),
        ("arm east" if right else "arm west", "y", arm_x, (ny0, ny1), (1 if right else -1, 0)),
    ]
    south_span = (x0, x1) if top else ((x0, nx0) if right else (nx1, x1))
    north_span = ((x0, nx0) if right else (nx1, x1)) if top else (x0, x1)
    west_span = (y0, y1) if right else ((y0, ny0) if top else (ny1, y1))
    east_span = ((y0, ny0) if top else (ny1, y1)) if right else (y0, y1)
    edges += [
        ("south", "x", y0, south_span, (0, -1)),
        ("north", "x", y1, north_span, (0, 1)),
        ("west", "y", x0, west_span, (-1, 0)),
        ("east", "y", x1, east_span, (1, 0)),
    ]
    return edges


def inside(point, die, notch):
    x, y = point
    x0, y0, x1, y1 = die
    if not (x0 <= x <= x1 and y0 <= y <= y1):
        return False
    if notch is None:
        return True
    nx0, ny0, nx1, ny1 = notch
    return not (nx0 < x < nx1 and ny0 < y < ny1)


def group_of(name):
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    return None


def place_pins(path):
    design, units, die, pins, blockages = read_def(path)
    notch = notch_of(die, blockages)
    edges = edges_of(die, notch)
    rows = []
    problems = []
    supplies = []
    for pin in pins:
        name = pin["name"]
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        group = group_of(bus_of(name))
        if group is None:
            problems.append("%s: no interface group for its name" % name)
        if len(pin["shapes"]) != 1 or len(pin["placements"]) != 1:
            problems.append("%s: %d shapes and %d placements, one of each expected"
                            % (name, len(pin["shapes"]), len(pin["placements"])))
            continue
        layer, (sx0, sy0, sx1, sy1) = pin["shapes"][0]
        px, py, orientation = pin["placements"][0]
        if orientation not in TRANSFORMS:
            problems.append("%s: unknown orientation %s" % (name, orientation))
            continue
        corners = [TRANSFORMS[orientation](x, y) for x, y in ((sx0, sy0), (sx1, sy1))]
        bx0, bx1 = sorted(px + x for x, _ in corners)
        by0, by1 = sorted(py + y for _, y in corners)
        centre = ((bx0 + bx1) / 2, (by0 + by1) / 2)
        if not inside(centre, die, notch):
            problems.append("%s: centre (%.3f, %.3f) um lies outside the outline"
                            % (name, centre[0] / units, centre[1] / units))
            continue
        touched = []
        for edge, axis, fixed, (low, high), normal in edges:
            outward = {(0, 1): by1, (0, -1): by0, (1, 0): bx1, (-1, 0): bx0}[normal]
            slack = int(round(NOTCH_CLEARANCE * units)) if edge in NOTCH_SIDES else 0
            reach = (fixed - outward) * (normal[0] + normal[1])
            along = centre[0] if axis == "x" else centre[1]
            if 0 <= reach <= slack and low <= along <= high:
                touched.append((edge, axis))
        if len(touched) != 1:
            where = "no edge" if not touched else "%s at once" % " and ".join(edge for edge, _ in touched)
            problems.append("%s: shape (%d %d) (%d %d) on %s touches %s"
                            % (name, bx0, by0, bx1, by1, layer, where))
            continue
        edge, axis = touched[0]
        rows.append({
            "port": name,
            "direction": (pin["direction"] or "").lower(),
            "group": group,
            "side": edge,
            "layer": layer,
            "x": centre[0] / units,
            "y": centre[1] / units,
            "along": centre[0] if axis == "x" else centre[1],
        })
        if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            problems.append("%s: direction %s" % (name, pin["direction"]))

    if problems:
        shown = problems[:20] + (["and %d more" % (len(problems) - 20)] if len(problems) > 20 else [])
        raise PinError("%s: %d ports cannot be placed or grouped:\n  %s"
                       % (path, len(problems), "\n  ".join(shown)))

    by_side = defaultdict(list)
    for row in rows:
        by_side[row["side"]].append(row)
    for side_rows in by_side.values():
        side_rows.sort(key=lambda row: (row["along"], row["port"]))
        for index, row in enumerate(side_rows, 1):
            row["order"] = index
    rows.sort(key=lambda row: (GROUP_ORDER.index(row["group"]), SIDE_ORDER.index(row["side"]), row["order"]))
    return design, units, die, notch, edges, rows, supplies


def commit_of(name):
    try:
        full = subprocess.run(["git", "rev-parse", "--verify", "--quiet", name + "^{commit}"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise PinError("commit %s is not in this repository" % name)
    return full[:7]


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def pin_key(row):
    return (row["port"], row["direction"], row["side"], row["layer"], round(row["x"], 3), round(row["y"], 3), row["order"])


def compare_orders(design, rows, other_path, other_rows):
    """Every signal pin of the other layout on the same side, layer and place, in the same order."""
    ours = {row["port"]: pin_key(row) for row in rows}
    theirs = {row["port"]: pin_key(row) for row in other_rows}
    missing = sorted(set(ours) - set(theirs))
    extra = sorted(set(theirs) - set(ours))
    moved = sorted(port for port in set(ours) & set(theirs) if ours[port] != theirs[port])
    if missing or extra or moved:
        shown = ["missing %s" % port for port in missing[:3]] + ["extra %s" % port for port in extra[:3]]
        shown += ["%s at %s, was %s" % (port, theirs[port][2:], ours[port][2:]) for port in moved[:3]]
        raise PinError("%s: the pin order of %s differs from its base layout in %d pins (%s)"
                       % (design, other_path, len(missing) + len(extra) + len(moved), "; ".join(shown)))
    return len(ours)


def same_note(same):
    if not same:
        return ""
    return " ".join("The layout %s of commit %s has the same pin order: its %d signal pins were compared with "
                    "these by this generator, port by port, in side, layer, place and order, and none differs."
                    % (path, commit, count) for path, commit, count in same)


def write_csv(path, design, source, commit, rows, same=()):
    with open(path, "w") as out:
        out.write("# Generated by %s from %s (layout of commit %s). Do not edit.\n" % (SCRIPT, source, commit))
        if same:
            out.write("# %s\n" % same_note(same))
        out.write("port,direction,group,side,layer,x_um,y_um,order\n")
        for row in rows:
            out.write("%s,%s,%s,%s,%s,%.3f,%.3f,%d\n" % (
                row["port"], row["direction"], '"%s"' % row["group"] if "," in row["group"] else row["group"],
                row["side"], row["layer"], row["x"], row["y"], row["order"]))


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    return text


def spread(members, side):
    orders = [row["order"] for row in members]
    along = [row["x"] if side in ("north", "south", "notch") else row["y"] for row in members]
    return ("%d to %d" % (min(orders), max(orders)), "%.3f to %.3f" % (min(along), max(along)))


def summary_lines(design, source, commit, units, die, notch, edges, rows, supplies):
    lines = []
    title = "%s" % design
    lines += [title, "=" * len(title), ""]
    x0, y0, x1, y1 = die
    outline = "a %.3f by %.3f um rectangle" % ((x1 - x0) / units, (y1 - y0) / units)
    if notch is not None:
        nx0, ny0, nx1, ny1 = notch
        outline = ("an L in a %.3f by %.3f um box, with the notch from (%.3f, %.3f) to (%.3f, %.3f) um"
                   % ((x1 - x0) / units, (y1 - y0) / units, nx0 / units, ny0 / units, nx1 / units, ny1 / units))
    lines.append("Read from ``%s``, the layout of commit %s. The outline is %s. "
                 "The signal pins are listed in ``%s.csv``, and the supply pins (%s) are left out. "
                 "Order counts along each side from its west or south end."
                 % (source, commit, outline, design, ", ".join(sorted(supplies)) or "none"))
    lines.append("")
    spans = []
    for edge, axis, fixed, (low, high), _ in edges:
        if axis == "x":
            spans.append((edge, "y = %.3f" % (fixed / units), "x = %.3f to %.3f" % (low / units, high / units)))
        else:
            spans.append((edge, "x = %.3f" % (fixed / units), "y = %.3f to %.3f" % (low / units, high / units)))
    lines += table(("Side", "Line (um)", "Extent (um)"), sorted(spans, key=lambda item: SIDE_ORDER.index(item[0])))
    lines.append("")

    counts = defaultdict(list)
    for row in rows:
        counts[(row["group"], row["side"], row["layer"])].append(row)
    group_lines = []
    for group, side, layer in sorted(counts, key=lambda key: (GROUP_ORDER.index(key[0]),
                                                              SIDE_ORDER.index(key[1]), key[2])):
        members = counts[(group, side, layer)]
        group_lines.append((group, side, layer, len(members)) + spread(members, side))
    lines += table(("Group", "Side", "Layer", "Pins", "Order", "Along (um)"), group_lines)
    lines.append("")

    buses = defaultdict(list)
    for row in rows:
        buses[(row["group"], row["side"], bus_of(row["port"]))].append(row)
    bus_lines = []
    for group, side, bus in sorted(buses, key=lambda key: (GROUP_ORDER.index(key[0]), SIDE_ORDER.index(key[1]),
                                                           min(row["order"] for row in buses[key]))):
        members = buses[(group, side, bus)]
        layers = ", ".join(sorted({row["layer"] for row in members}))
        directions = ", ".join(sorted({row["direction"] for row in members}))
        bus_lines.append((bus, directions, len(members), group, side, layers) + spread(members, side))
    heading = "Buses of %s" % design
    lines += [heading, "-" * len(heading), ""]
    lines += table(("Port", "Dir", "Bits", "Group", "Side", "Layer", "Order", "Along (um)"), bus_lines)
    lines.append("")
    return lines


def earlier_rows(commit, design):
    """The signal pins of a level as an earlier commit's generated list gives them."""
    path = "doc/pins/%s.csv" % design
    try:
        text = subprocess.run(["git", "show", "%s:%s" % (commit, path)], capture_output=True, text=True,
                              check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        raise PinError("%s is not in commit %s" % (path, commit))
    lines = [line for line in text.splitlines() if not line.startswith("#")]
    reader = csv.DictReader(io.StringIO("\n".join(lines)))
    wanted = {"port", "side", "layer", "x_um", "y_um", "order"}
    if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
        raise PinError("%s of commit %s has no columns %s" % (path, commit, ", ".join(sorted(wanted))))
    rows = {}
    for number, row in enumerate(reader, 2):
        try:
            rows[row["port"]] = (row["side"], row["layer"], float(row["x_um"]), float(row["y_um"]), int(row["order"]))
        except (TypeError, ValueError):
            raise PinError("%s of commit %s, line %d: unreadable row" % (path, commit, number))
    if not rows:
        raise PinError("%s of commit %s lists no pin" % (path, commit))
    return rows


def change_lines(design, rows, since, before):
    """What moved against an earlier layout of the same level, by interface group and side."""
    now = {row["port"]: row for row in rows}
    added = sorted(set(now) - set(before))
    removed = sorted(set(before) - set(now))
    groups = defaultdict(lambda: [0, 0, 0, 0, 0.0])
    for port in sorted(set(now) & set(before)):
        row = now[port]
        side, layer, x, y, order = before[port]
        entry = groups[(row["group"], row["side"])]
        entry[0] += 1
        entry[1] += side != row["side"]
        entry[2] += layer != row["layer"]
        entry[3] += order != row["order"]
        entry[4] = max(entry[4], abs(x - row["x"]), abs(y - row["y"]))
    heading = "Changes since commit %s" % since
    lines = [heading, "-" * len(heading), ""]
    lines.append("Each pin of %s is compared with the list of commit %s by name. A pin on another side, "
                 "on another layer or at another place in its side's order has moved for the chip's "
                 "pin assignment. Shift is the largest distance of a pin's centre in x or y." % (design, since))
    lines.append("")
    if added or removed:
        lines.append("Pins added: %s. Pins removed: %s." % (", ".join(added) or "none", ", ".join(removed) or "none"))
        lines.append("")
    body = []
    for group, side in sorted(groups, key=lambda key: (GROUP_ORDER.index(key[0]), SIDE_ORDER.index(key[1]))):
        pins, sides, layers, orders, shift = groups[(group, side)]
        body.append((group, side, pins, sides, layers, orders, "%.3f" % shift))
    lines += table(("Group", "Side now", "Pins", "Other side", "Other layer", "Other order", "Shift (um)"), body)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin order of a routed level, from its DEF")
    parser.add_argument("--def", dest="defs", nargs=2, action="append", required=True, metavar=("DEF", "COMMIT"),
                        help="routed DEF and the commit of its layout, once per level")
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("DEF", "COMMIT"),
                        help="a later layout of one of the levels, such as an ECO, whose pin order must equal "
                             "that level's; the run fails where any pin differs")
    parser.add_argument("--since", metavar="COMMIT",
                        help="an earlier commit whose lists in doc/pins the new ones are compared with, pin by pin")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    results = []
    same = defaultdict(list)
    try:
        for path, commit in args.defs:
            results.append((path, commit_of(commit)) + place_pins(path))
        by_design = {result[2]: result for result in results}
        for path, commit in args.same:
            other = place_pins(path)
            if other[0] not in by_design:
                raise PinError("%s holds %s, which no --def gives" % (path, other[0]))
            count = compare_orders(other[0], by_design[other[0]][7], path, other[5])
            same[other[0]].append((path, commit_of(commit), count))
            print("pin order: %s, %s has the same %d signal pins in the same places" % (other[0], path, count))
        earlier = {}
        if args.since:
            for result in results:
                earlier[result[2]] = earlier_rows(args.since, result[2])
    except (OSError, ValueError, PinError) as problem:
        print("pin order: FAIL, %s" % problem, file=sys.stderr)
        return 1

    os.makedirs(args.out_dir, exist_ok=True)
    for path, commit, design, units, die, notch, edges, rows, supplies in results:
        write_csv(os.path.join(args.out_dir, design + ".csv"), design, path, commit, rows, same[design])
        summary = [".. Generated by %s from %s. Do not edit." % (SCRIPT, path), ""]
        summary += summary_lines(design, path, commit, units, die, notch, edges, rows, supplies)
        if same[design]:
            summary[7:7] = [same_note(same[design]), ""]
        if design in earlier:
            summary += change_lines(design, rows, commit_of(args.since), earlier[design])
        with open(os.path.join(args.out_dir, design + ".rst"), "w") as out:
            out.write("\n".join(summary).rstrip() + "\n")
        print("pin order: %s, %d signal pins on %d sides, from %s" % (
            design, len(rows), len({row["side"] for row in rows}), path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
