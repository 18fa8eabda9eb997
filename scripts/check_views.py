#!/usr/bin/env python3
"""The cluster's Liberty views against flat timing, and its abstract against the routed DEF."""

import argparse
import os
import re
import sys

from shape_abstract import PIN_REACH, Index, overlaps, parse_shapes, read_def_layout, read_def_outline, subtract

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
SOURCES = ("views", "flat")
# Groups that are reported but not judged, with the reason
REPORTED = {
    "mode_in": "the mode pins are held by case analysis in every mode, and the flow leaves their paths untimed",
    "reset_in": "the reset bounds ignore clock latency, which a Liberty check arc holds inside",
}


# TIMING
def read_results(path):
    table = {}
    done = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "done" and len(fields) == 2:
            done = True
        elif len(fields) == 8 and not done:
            group, port, corner, check = fields[:4]
            if fields[4] == "none":
                table[port, corner, check] = (group, None)
            else:
                table[port, corner, check] = (group, (float(fields[4]), float(fields[5]), float(fields[6]), fields[7]))
        else:
            raise ValueError("%s:%d: unexpected line: %s" % (path, number, line))
    if not done:
        raise ValueError("%s has no closing line, so the session did not finish" % path)
    return table


def optimism(check, is_input, views, flat):
    """By how much the views read a port's worst path better than flat timing, ps.

    The port budgets count from a register at the mean clock arrival, which the wrapper
    lacks, so its ports start at the clock's own edge. Inputs are compared by their slack net
    of the start, and outputs by their arrival at the port."""
    if is_input:
        if check == "setup":
            return (views[0] + views[1]) - (flat[0] + flat[1])
        return (views[0] - views[1]) - (flat[0] - flat[1])
    if check == "setup":
        return flat[2] - views[2]
    return views[2] - flat[2]


def check_timing(directory, optimistic, pessimistic, failures):
    tables = {}
    for source in SOURCES:
        path = os.path.join(directory, "%s.results" % source)
        if not os.path.exists(path):
            failures.append("%s is missing, so the %s session did not run" % (path, source))
            return
        try:
            tables[source] = read_results(path)
        except ValueError as problem:
            failures.append(str(problem))
            return
    if set(tables["views"]) != set(tables["flat"]):
        failures.append("the sessions time different ports: %d against %d port checks" % (
            len(tables["views"]), len(tables["flat"])))
        return

    summary = {}
    for key in sorted(tables["flat"]):
        port, corner, check = key
        group, flat = tables["flat"][key]
        views = tables["views"][key][1]
        row = summary.setdefault((group, corner, check), {"ports": 0, "views": None, "flat": None,
                                                          "high": None, "low": None, "missing": []})
        row["ports"] += 1
        if (flat is None) != (views is None):
            row["missing"].append("%s (%s)" % (port, "views only" if flat is None else "flat only"))
            continue
        if flat is None:
            continue
        for source, value in (("views", views), ("flat", flat)):
            if row[source] is None or value[0] < row[source]:
                row[source] = value[0]
        difference = optimism(check, group.endswith("_in"), views, flat)
        if row["high"] is None or difference > row["high"][0]:
            row["high"] = (difference, port)
        if row["low"] is None or difference < row["low"][0]:
            row["low"] = (difference, port)

    print("Liberty views against flat timing, worst slack by port group and the range of the views'")
    print("optimism over its ports (ps, positive where the views read better)")
    print("%-12s %-5s %-6s %6s %9s %9s %9s %9s  %s" % ("group", "corner", "check", "ports", "views", "flat",
                                                      "lowest", "highest", "at"))
    for (group, corner, check), row in sorted(summary.items()):
        if row["missing"] and group not in REPORTED:
            failures.append("%s %s %s: %d ports have a path in one session only, such as %s" % (
                group, corner, check, len(row["missing"]), ", ".join(row["missing"][:3])))
        if row["high"] is None:
            print("%-12s %-5s %-6s %6d %9s %9s" % (group, corner, check, row["ports"], "none", "none"))
            continue
        print("%-12s %-5s %-6s %6d %9.2f %9.2f %+9.2f %+9.2f  %s" % (
            group, corner, check, row["ports"], row["views"], row["flat"], row["low"][0], row["high"][0],
            row["high"][1]))
        if group in REPORTED:
            continue
        if row["high"][0] > optimistic:
            failures.append("%s %s %s: the views read %s %.2f ps better than flat timing" % (
                group, corner, check, row["high"][1], row["high"][0]))
        if -row["low"][0] > pessimistic:
            failures.append("%s %s %s: the views read %s %.2f ps worse than flat timing" % (
                group, corner, check, row["low"][1], -row["low"][0]))
    for group, reason in sorted(REPORTED.items()):
        print("%s is not judged, because %s" % (group, reason))


# LAYOUT
def read_lef(path, units):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obs:
        raise ValueError("%s has no SIZE or no OBS" % path)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        use = re.search(r"USE (\S+) ;", match.group(2))
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL",
                                "shapes": parse_shapes(match.group(2), units)}
    obstructions = {}
    for layer, rect in parse_shapes(obs.group(1), units):
        obstructions.setdefault(layer, []).append(rect)
    return (round(float(size.group(1)) * units), round(float(size.group(2)) * units)), pins, obstructions


def area(rects):
    return sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)


def check_layout(lef_path, def_path, failures):
    die, units, notch = read_def_outline(def_path)
    size, lef_pins, obstructions = read_lef(lef_path, units)
    def_pins, segments, origins = read_def_layout(def_path)
    outline = subtract([die], notch)
    print("layout: die %.3f by %.3f um, outline of %d rectangles, %d pins, %d wire segments" % (
        die[2] / units, die[3] / units, len(outline), len(def_pins), sum(len(v) for v in segments.values())))

    # OUTLINE
    if size != (die[2] - die[0], die[3] - die[1]):
        failures.append("LEF size %s differs from the die %s" % (size, die))
    overlap = obstructions.get("OVERLAP", [])
    if notch and (area(subtract(outline, overlap)) or area(subtract(overlap, outline))):
        failures.append("the OVERLAP shape differs from the outline %s" % outline)
    for layer, rects in obstructions.items():
        for rect in rects:
            if any(overlaps(rect, part) for part in notch):
                failures.append("an obstruction on %s at %s reaches into the free area" % (layer, rect))

    # PINS
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        failures.append("%d DEF pins are not in the LEF, such as %s" % (len(missing), missing[:3]))
    if extra:
        failures.append("%d LEF pins are not in the DEF, such as %s" % (len(extra), extra[:3]))
    moved = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected = def_pins[name]["shapes"]
        if def_pins[name]["use"] in ("POWER", "GROUND"):
            top = max((layer for layer, _ in expected), key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
            expected = [shape for shape in expected if shape[0] == top]
            if {layer for layer, _ in lef_pins[name]["shapes"]} != {top}:
                failures.append("supply pin %s is not on %s alone" % (name, top))
        if sorted(expected) != sorted(lef_pins[name]["shapes"]):
            moved.append("%s (LEF %s, DEF %s)" % (name, lef_pins[name]["shapes"][:1], expected[:1]))
    if moved:
        failures.append("%d pins differ in layer or position, such as %s" % (len(moved), "; ".join(moved[:3])))

    # Every signal pin touches the die edge or faces the free area across an open strip of its layer.
    blocked = {layer: Index(rects) for layer, rects in obstructions.items()}
    buried = []
    for name, pin in lef_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["shapes"]:
            if rect[0] <= die[0] or rect[1] <= die[1] or rect[2] >= die[2] or rect[3] >= die[3]:
                continue
            reached = False
            for strip in ((rect[0], rect[3], rect[2], rect[3] + PIN_REACH),
                          (rect[0], rect[1] - PIN_REACH, rect[2], rect[1]),
                          (rect[2], rect[1], rect[2] + PIN_REACH, rect[3]),
                          (rect[0] - PIN_REACH, rect[1], rect[0], rect[3])):
                into = [part for part in notch if overlaps(strip, part)]
                if not into:
                    continue
                part = into[0]
                path = (strip[0], strip[1], strip[2], min(strip[3], part[1])) if strip[1] == rect[3] else \
                    (strip[0], max(strip[1], part[3]), strip[2], strip[3]) if strip[3] == rect[1] else \
                    (strip[0], strip[1], min(strip[2], part[0]), strip[3]) if strip[0] == rect[2] else \
                    (max(strip[0], part[2]), strip[1], strip[2], strip[3])
                if path[0] == path[2] or path[1] == path[3] or not blocked.get(layer) or \
                        not blocked[layer].hits(path):
                    reached = True
                    break
            if not reached:
                buried.append(name)
    if buried:
        failures.append("%d signal pins are neither on the edge nor open to the free area, such as %s" % (
            len(buried), buried[:3]))

    # OBSTRUCTIONS
    # Every routed wire of the DEF lies under an obstruction of its layer or on a pin shape, and
    # every component stands inside the outline.
    pin_shapes = {}
    for pin in lef_pins.values():
        for layer, rect in pin["shapes"]:
            pin_shapes.setdefault(layer, []).append(rect)
    for layer, wires in sorted(segments.items()):
        rects = obstructions.get(layer)
        if not rects:
            failures.append("%d wires on %s, which the LEF does not obstruct" % (len(wires), layer))
            continue
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        openings = Index(subtract([box], rects))
        pins_here = Index(pin_shapes.get(layer, []))
        # A pin's own net may reach into the opening in front of it.
        own = {}
        for name, pin in lef_pins.items():
            for shape_layer, rect in pin["shapes"]:
                if shape_layer == layer:
                    own.setdefault(name, []).append((rect[0] - PIN_REACH, rect[1] - PIN_REACH,
                                                     rect[2] + PIN_REACH, rect[3] + PIN_REACH))
        outside = [w for w, _ in wires if w[0] < box[0] or w[1] < box[1] or w[2] > box[2] or w[3] > box[3]]
        exposed = [(w, net) for w, net in wires if openings.hits(w) and not pins_here.hits(w)
                   and not any(overlaps(w, near) for near in own.get(net, ()))]
        if outside or exposed:
            failures.append("%d wires on %s leave its obstruction, such as %s" % (
                len(outside) + len(exposed), layer, (outside + exposed)[:2]))
    strays = [origin for origin in origins
              if not any(p[0] <= origin[0] < p[2] and p[1] <= origin[1] < p[3] for p in outline)]
    if strays:
        failures.append("%d components stand outside the outline, such as %s" % (len(strays), strays[:3]))
    print("layout: %d components inside the outline, obstructions on %d layers" % (len(origins), len(obstructions)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the timing sessions' results")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--optimistic", type=float, default=5.0, help="most that the views may read better, ps")
    parser.add_argument("--pessimistic", type=float, default=20.0, help="most that the views may read worse, ps")
    args = parser.parse_args()

    failures = []
    check_timing(args.dir, args.optimistic, args.pessimistic, failures)
    try:
        check_layout(args.lef, args.def_file, failures)
    except (OSError, ValueError) as problem:
        failures.append(str(problem))
    if failures:
        print("FAIL: %d findings" % len(failures))
        for failure in failures:
            print("  " + failure)
        return 1
    print("PASS: timing within %+.1f and %+.1f ps of flat timing on every port, abstract as routed" % (
        args.optimistic, -args.pessimistic))
    return 0


if __name__ == "__main__":
    sys.exit(main())
