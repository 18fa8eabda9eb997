#!/usr/bin/env python3
"""Holds the routed levels to the specification's targets that the sign-off run leaves out."""

import argparse
import os
import re
import sys

PARTITION = "tlc_chan"
PARTITION_COUNT = 8
UTILIZATION = 54.0
# The floorplan check holds the placed partition within 0.3 points of the plan. Here the
# routed DEF is measured, with the tree, hold buffers and repairs, which add 2 to 3 points.
UTILIZATION_BAND = 4.0
ASPECT = 2.0
ASPECT_BAND = 0.01
ARRIVAL_WINDOW = 30.0
SRAM_MARGIN = 47.0
SLVT_SHARE = 32.0
CHANNEL_WIDTH = 12.0
INSERTION_MAX = 540.0
BALANCE_WINDOW = 10.0
BALANCE_CORNERS = ("slow", "fast")
TOP_HOLD_MAX = 8000
PARTITION_HOLD_MAX = 2500
TOP_CELLS_MAX = 34000
HOLD_NAME = re.compile(r"hold\d+$")
ARRIVAL_CORNERS = ("slow", "fast", "typical")
SRAM_CORNERS = ("slow", "fast")
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
# DEF orientations that turn a cell by 90 degrees
TURNED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
                continue
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
                macro = None
    return sizes


def read_def(path):
    """Outline, rows, blockages and placed components; the wiring is not read."""
    layout = {"units": None, "die": None, "rows": [], "layer_blocks": set(), "components": []}
    if not os.path.exists(path):
        raise Unreadable("%s is missing" % path)
    written = os.path.getmtime(path)
    section = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(numbers) != 4:
                        raise Unreadable("%s: the outline is not a rectangle: %s" % (path, text))
                    layout["die"] = numbers
                elif text.startswith("ROW "):
                    found = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text)
                    if not found:
                        raise Unreadable("%s: unparsed row: %s" % (path, text))
                    x, y, count_x, count_y, step_x, step_y = (int(value) for value in found.groups())
                    layout["rows"].append((x, y, x + count_x * max(step_x, 1), count_y))
                elif text.startswith("BLOCKAGES"):
                    section = "BLOCKAGES"
                elif text.startswith("COMPONENTS"):
                    section = "COMPONENTS"
                elif text.startswith(("PINS", "VIAS", "NONDEFAULTRULES")):
                    section = text.split()[0]
                elif text.startswith(("SPECIALNETS", "NETS", "END DESIGN")):
                    break
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if section not in ("BLOCKAGES", "COMPONENTS"):
                continue
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            item, statement = statement.strip(), ""
            if section == "BLOCKAGES":
                found = re.match(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
                if found:
                    layout["layer_blocks"].add(tuple(int(value) for value in found.groups()[1:]))
                elif not item.startswith("- PLACEMENT"):
                    raise Unreadable("%s: unparsed blockage: %s" % (path, item))
            else:
                found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item)
                if not found:
                    raise Unreadable("%s: unparsed component: %s" % (path, item))
                name, master, rest = found.groups()
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
                if place:
                    layout["components"].append((name, master, int(place.group(1)), int(place.group(2)), place.group(3)))
                else:
                    layout["components"].append((name, master, None, None, None))
    if not layout["units"] or not layout["die"] or not layout["components"]:
        raise Unreadable("%s: no units, outline or components" % path)
    if os.path.getmtime(path) != written:
        raise Unreadable("%s changed while it was read" % path)
    return layout


def cell_areas(layout, sizes, path):
    unplaced = [c[0] for c in layout["components"] if c[2] is None]
    if unplaced:
        raise Unreadable("%s: %d instances are not placed, such as %s" % (path, len(unplaced), unplaced[0]))
    unknown = sorted({c[1] for c in layout["components"] if c[1] not in sizes})
    if unknown:
        raise Unreadable("%s: no LEF size for %s" % (path, " ".join(unknown[:5])))
    area = {"cells": 0.0, "macros": 0.0}
    for _, master, _, _, _ in layout["components"]:
        if master.startswith("FILLER"):
            continue
        width, height = sizes[master]
        area["macros" if master.startswith(("fakeram", PARTITION)) else "cells"] += width * height
    return area


def logic_masters(layout):
    return [c[1] for c in layout["components"]
            if not c[1].startswith(PHYSICAL_ONLY) and not c[1].startswith(("fakeram", PARTITION))]


def slvt_count(masters):
    return sum(1 for master in masters if master.endswith("_SL"))


def check_fresh(path, inputs):
    if not os.path.exists(path):
        raise Unreadable("%s is missing" % path)
    for source in inputs:
        if not os.path.exists(source):
            raise Unreadable("%s is missing" % source)
        if os.path.getmtime(source) > os.path.getmtime(path):
            raise Unreadable("%s is older than %s, so it is stale" % (path, source))


def read_rows(path, kinds, fields=None, closed=True):
    """Rows of a session's results; a closed file must end with the session's closing line."""
    rows = []
    done = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        row = line.split("\t")
        if closed and row[0] == "done":
            done = True
        elif (kinds is None or row[0] in kinds) and (fields is None or len(row) == fields):
            rows.append(row)
        else:
            raise Unreadable("%s:%d: unexpected line: %s" % (path, number, line))
    if closed and not done:
        raise Unreadable("%s has no closing line, so its session did not finish" % path)
    return rows


class Table:
    def __init__(self):
        self.rows = []
        self.misses = []
        self.unreadable = []

    def add(self, target, measured, passed, note=""):
        verdict = "pass" if passed else "MISS"
        self.rows.append((target, measured, verdict, note))
        if not passed:
            self.misses.append(target)

    # A figure that the specification sets no bound for, reported for the outline
    def report(self, target, measured, note=""):
        self.rows.append((target, measured, "figure", note))

    def cannot(self, target, problem):
        self.rows.append((target, "-", "CANNOT RUN", str(problem)))
        self.unreadable.append(target)

    def show(self):
        widths = [max(len(row[i]) for row in self.rows + [("target", "measured", "verdict", "")]) for i in range(3)]
        line = "%%-%ds  %%-%ds  %%-%ds  %%s" % tuple(widths)
        print(line % ("target", "measured", "verdict", "note"))
        print(line % tuple("-" * width for width in widths + [4]))
        for row in self.rows:
            print((line % row).rstrip())


def check_partition(table, layout, sizes, path):
    units = layout["units"]
    rows = layout["rows"]
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        raise Unreadable("%s has fewer than two rows" % path)
    core_width = (max(row[2] for row in rows) - min(row[0] for row in rows)) / units
    core_height = (heights[-1] + heights[1] - 2 * heights[0]) / units
    die = layout["die"]
    outline = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    area = cell_areas(layout, sizes, path)
    utilization = 100.0 * (area["cells"] + area["macros"]) / (core_width * core_height)
    table.add("partition utilization %.0f%% +/- %.0f" % (UTILIZATION, UTILIZATION_BAND),
              "%.1f%%" % utilization, abs(utilization - UTILIZATION) <= UTILIZATION_BAND,
              "cells %.0f and SRAMs %.0f um2 over the %.2f x %.2f um core"
              % (area["cells"], area["macros"], core_width, core_height))
    aspect = core_width / core_height
    table.add("partition core 2:1", "%.3f : 1" % aspect, abs(aspect - ASPECT) <= ASPECT_BAND,
              "outline %.2f x %.2f um (%.3f : 1) with the core margin"
              % (outline[0], outline[1], outline[0] / outline[1]))


# The L is the outline less the notch, which is blocked on every routing and cut layer.
def check_cluster(table, layout, sizes, path):
    units = layout["units"]
    die = layout["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / units ** 2
    notches = sorted(layout["layer_blocks"])
    for first, a in enumerate(notches):
        for b in notches[first + 1:]:
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                raise Unreadable("%s: routing blockages overlap, so the notch is unclear" % path)
    l_area = die_area - sum((b[2] - b[0]) * (b[3] - b[1]) for b in notches) / units ** 2
    area = cell_areas(layout, sizes, path)
    used = area["cells"] + area["macros"]
    table.report("L utilization",
                 "%.1f%%" % (100.0 * used / l_area),
                 "cells %.0f and partitions %.0f um2 over the L of %.0f um2 (%.1f%% of the bounding box)"
                 % (area["cells"], area["macros"], l_area, 100.0 * used / die_area))


def check_channels(table, layout, sizes):
    placed = sorted((c for c in layout["components"] if c[1] == PARTITION), key=lambda c: c[2])
    if len(placed) != PARTITION_COUNT:
        raise Unreadable("%d partitions placed, not %d" % (len(placed), PARTITION_COUNT))
    units = layout["units"]
    heights = {c[3] for c in placed}
    if len(heights) != 1 or any(c[4] in TURNED for c in placed):
        table.add("partitions in one row, unturned", "%d heights, orientations %s"
                  % (len(heights), " ".join(c[4] for c in placed)), False)
    width = round(sizes[PARTITION][0] * units)
    for left, right in zip(placed, placed[1:]):
        gap = right[2] - left[2] - width
        table.add("channel %s to %s <= %.0f um" % (left[0], right[0], CHANNEL_WIDTH), "%.3f um" % (gap / units),
                  0 <= gap <= round(CHANNEL_WIDTH * units), "partitions overlap" if gap < 0 else "")


def check_slvt(table, partition, cluster):
    counts = {}
    for level, layout in (("partition", partition), ("top", cluster)):
        if layout:
            masters = logic_masters(layout)
            counts[level] = (slvt_count(masters), len(masters))
    if partition and cluster:
        copies = sum(1 for c in cluster["components"] if c[1] == PARTITION)
        counts["cluster"] = (counts["top"][0] + copies * counts["partition"][0],
                             counts["top"][1] + copies * counts["partition"][1])
    for level, (slvt, total) in counts.items():
        share = 100.0 * slvt / total
        table.add("SLVT share, %s <= %.0f%%" % (level, SLVT_SHARE), "%.1f%%" % share, share <= SLVT_SHARE,
                  "%d of %d cells" % (slvt, total))


def check_arrival(table, rows):
    for corner in ARRIVAL_CORNERS:
        found = [row for row in rows if row[1] == corner]
        instances = {row[0] for row in found}
        if len(found) != PARTITION_COUNT or len(instances) != PARTITION_COUNT:
            raise Unreadable("%d rows of %d partitions at corner %s" % (len(found), len(instances), corner))
        try:
            figures = [(row[0], int(row[2]), float(row[3]), float(row[4]), float(row[5])) for row in found]
        except ValueError:
            raise Unreadable("unreadable numbers at corner %s" % corner)
        registers = sum(f[1] for f in figures)
        mean = sum(f[1] * f[2] for f in figures) / registers
        above = max(f[4] for f in figures) - mean
        below = mean - min(f[3] for f in figures)
        earliest = min(figures, key=lambda f: f[2])
        latest = max(figures, key=lambda f: f[2])
        table.add("port registers within %.0f ps of their mean, %s" % (ARRIVAL_WINDOW, corner),
                  "+%.1f / -%.1f ps" % (above, below), max(above, below) <= ARRIVAL_WINDOW,
                  "mean %.1f ps over %d registers, partition means %.1f (%s) to %.1f (%s)"
                  % (mean, registers, earliest[2], earliest[0], latest[2], latest[0]))


# The top's own registers are the reference of the port budgets, and the partitions' port
# registers must be clocked with them at each corner.
def check_balance(table, arrival_rows, insertion_rows):
    for corner in BALANCE_CORNERS:
        found = [row for row in arrival_rows if row[1] == corner]
        own = [row for row in insertion_rows if row[0] == "own_registers" and row[1] == corner]
        if len(found) != PARTITION_COUNT or len(own) != 1:
            raise Unreadable("%d partition rows and %d own rows at corner %s" % (len(found), len(own), corner))
        try:
            registers = sum(int(row[2]) for row in found)
            mean = sum(int(row[2]) * float(row[3]) for row in found) / registers
            own_mean = float(own[0][3])
        except ValueError:
            raise Unreadable("unreadable numbers at corner %s" % corner)
        if corner == "slow":
            table.add("clk at the partitions' port registers at most %.0f ps, slow" % INSERTION_MAX,
                      "%.1f ps" % mean, mean <= INSERTION_MAX, "mean over %d port registers" % registers)
        offset = own_mean - mean
        table.add("top's registers within %.0f ps of the port registers, %s" % (BALANCE_WINDOW, corner),
                  "%+.1f ps" % offset, abs(offset) <= BALANCE_WINDOW,
                  "own registers %.1f ps, port registers %.1f ps" % (own_mean, mean))


def check_counts(table, partition, cluster):
    for name, layout, hold_max in (("partition", partition, PARTITION_HOLD_MAX), ("top", cluster, TOP_HOLD_MAX)):
        if layout is None:
            table.cannot("%s hold buffers" % name, "its DEF was not read")
            continue
        holds = sum(1 for c in layout["components"] if HOLD_NAME.match(c[0]))
        table.add("%s hold buffers at most %d" % (name, hold_max), "%d" % holds, holds <= hold_max)
    if cluster is not None:
        cells = sum(1 for c in cluster["components"] if c[1] != PARTITION and not c[1].startswith(PHYSICAL_ONLY))
        table.add("placed top cells at most %d" % TOP_CELLS_MAX, "%d" % cells, cells <= TOP_CELLS_MAX,
                  "without partitions, taps and fill")


def check_sram(table, rows):
    untimed = [row for row in rows if row[0] == "untimed"]
    summary = [row for row in rows if row[0] == "summary"]
    for direction, title in (("to", "to"), ("from", "from")):
        for corner in SRAM_CORNERS:
            found = [row for row in summary if row[1] == corner and row[2] == direction]
            if len(found) != 1 or len(found[0]) != 9:
                raise Unreadable("no summary of the paths %s the SRAMs at corner %s" % (direction, corner))
            _, _, _, pins, missing, worst, below, start, end = found[0]
            worst = float(worst)
            table.add("setup slack %s SRAM pins >= %.0f ps, func %s" % (title, SRAM_MARGIN, corner),
                      "%.2f ps" % worst, worst >= SRAM_MARGIN and int(below) == 0,
                      "%s pins, %s endpoints under the margin, worst %s -> %s" % (pins, below, start, end))
    table.add("SRAM pins without a timed path", "%d" % len(untimed), not untimed,
              " ".join(row[2] for row in untimed[:3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--arrival", required=True)
    parser.add_argument("--insertion", required=True)
    parser.add_argument("--flat-inputs", nargs="+", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--sram-inputs", nargs="+", required=True)
    args = parser.parse_args()

    table = Table()
    sizes = read_lef_sizes(args.lef)
    partition = None
    cluster = None
    if PARTITION not in sizes:
        table.cannot("layout targets", "no LEF size for %s" % PARTITION)
    else:
        try:
            partition = read_def(args.partition_def)
            check_partition(table, partition, sizes, args.partition_def)
        except Unreadable as problem:
            table.cannot("partition utilization and outline", problem)
            partition = None
        try:
            cluster = read_def(args.cluster_def)
            check_cluster(table, cluster, sizes, args.cluster_def)
        except Unreadable as problem:
            table.cannot("L utilization", problem)
            cluster = None
    if cluster:
        try:
            check_channels(table, cluster, sizes)
        except Unreadable as problem:
            table.cannot("channel widths", problem)
    check_slvt(table, partition, cluster)
    check_counts(table, partition, cluster)

    # The arrival file is written before the session's closing line, so a closed results file
    # vouches for it.
    try:
        check_fresh(args.flat, args.flat_inputs)
        check_fresh(args.arrival, args.flat_inputs)
        read_rows(args.flat, ("summary", "path", "crossing"))
        arrival = read_rows(args.arrival, None, fields=8, closed=False)
        check_arrival(table, arrival)
        check_fresh(args.insertion, args.flat_inputs)
        check_balance(table, arrival, read_rows(args.insertion, None, fields=6, closed=False))
    except Unreadable as problem:
        table.cannot("clock arrival at the port registers", problem)

    try:
        check_fresh(args.sram, args.sram_inputs)
        check_sram(table, read_rows(args.sram, ("summary", "untimed")))
    except Unreadable as problem:
        table.cannot("setup slack at the SRAM pins", problem)

    table.show()
    print()
    if table.unreadable:
        print("targets: FAIL, %d could not be measured: %s" % (len(table.unreadable), "; ".join(table.unreadable)))
        return 2
    if table.misses:
        print("targets: FAIL, %d missed: %s" % (len(table.misses), "; ".join(table.misses)))
        return 1
    print("targets: PASS, all %d met" % len(table.rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
