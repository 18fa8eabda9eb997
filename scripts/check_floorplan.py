#!/usr/bin/env python3
"""Holds a placed partition to its floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import Counter

# DEF orientation of each placement name used by the floorplan script
ORIENTATIONS = {"R0": "N", "MY": "FN", "R180": "S", "MX": "FS"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
                macro = None
    return sizes


def def_sections(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        sections[name] = [item.strip() for item in found.group(1).split(";")] if found else []
    return units, die, sections


def parse_components(items, units):
    components = []
    for item in items:
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if found:
            name, master, _, x, y, orient = found.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
        elif item.startswith("-"):
            components.append((item.split()[1], item.split()[2], None, None, None))
    return components


def parse_pins(items, units):
    pins = []
    for item in items:
        name = re.match(r"-\s+(\S+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if name and layer and place:
            pins.append((name.group(1), layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units))
        elif name:
            pins.append((name.group(1), None, None, None))
    return pins


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=54.0)
    # The band is one step of the site and row grid at this size. On the 194.94 by 97.47 um
    # core at 54%, a row pair (0.54 um) moves the utilization by 0.30 points and a site
    # column (0.054 um) by 0.015, so a 2:1 outline in whole sites and rows can always be set
    # within 0.3 points of the target.
    parser.add_argument("--tolerance", type=float, default=0.3)
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    units, die, sections = def_sections(args.def_file)
    components = parse_components(sections["COMPONENTS"], units)
    pins = parse_pins(sections["PINS"], units)
    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # OUTLINE AND UTILIZATION
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    check(abs(aspect - 2.0) <= 0.05, "core %.2f x %.2f um is a 2:1 rectangle (%.3f)" % (core[2] - core[0], core[3] - core[1], aspect))
    unplaced = [c[0] for c in components if c[2] is None]
    check(not unplaced, "every instance is placed (%d unplaced)" % len(unplaced))
    unknown = sorted({c[1] for c in components if c[1] not in sizes})
    check(not unknown, "every master has a LEF size (%s)" % " ".join(unknown[:5]))
    macros = [c for c in components if c[1].startswith("fakeram")]
    cells = [c for c in components if not c[1].startswith("fakeram") and c[1] in sizes]
    macro_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in macros)
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells)
    utilization = 100.0 * (macro_area + cell_area) / core_area
    check(abs(utilization - args.utilization) <= args.tolerance,
          "utilization %.2f%% (cells %.0f um2, macros %.0f um2) within %.1f points of %g%%"
          % (utilization, cell_area, macro_area, args.tolerance, args.utilization))

    # MACROS
    data = sorted((c for c in macros if c[1] == "fakeram7_64x256"), key=lambda c: c[0])
    tags = sorted((c for c in macros if c[1] == "fakeram_32x46"), key=lambda c: c[0])
    check(len(data) == 2 and len(tags) == 2, "two data and two tag macros (%d, %d)" % (len(data), len(tags)))
    expected = []
    if len(data) == 2 and len(tags) == 2:
        data_width, data_height = sizes["fakeram7_64x256"]
        tag_width, _ = sizes["fakeram_32x46"]
        expected = [
            (data[0], "MY", core[0], core[3] - data_height),
            (data[1], "R0", core[2] - data_width, core[3] - data_height),
            (tags[0], "MY", core[0], core[1]),
            (tags[1], "R0", core[2] - tag_width, core[1]),
        ]
    for macro, orientation, x, y in expected:
        check(macro[4] == ORIENTATIONS[orientation], "%s in %s (found %s)" % (macro[0], orientation, macro[4]))
        check(abs(macro[2] - x) < 0.1 and abs(macro[3] - y) < 0.1,
              "%s flush at (%.2f, %.2f) (found %.2f, %.2f)" % (macro[0], x, y, macro[2], macro[3]))

    # KEEP-OUTS
    intruders = []
    for name, master, x, y, _ in cells:
        width, height = sizes[master]
        for macro in macros:
            macro_width, macro_height = sizes[macro[1]]
            if (x < macro[2] + macro_width + halo - 0.001 and x + width > macro[2] - halo + 0.001
                    and y < macro[3] + macro_height + halo - 0.001 and y + height > macro[3] - halo + 0.001):
                intruders.append(name)
    check(not intruders, "no cell within the %.1f um macro halo (%d inside, e.g. %s)" % (halo, len(intruders), " ".join(intruders[:3])))

    # PINS
    misplaced = []
    top_layer = layer_number(settings["signal_layers"].split("-")[1])
    for name, layer, x, y in pins:
        if name in ("VDD", "VSS"):
            continue
        if layer is None:
            misplaced.append(name + " unplaced")
            continue
        if name.startswith("fab_"):
            side_ok = abs(y - die[3]) < 0.5
        elif name.startswith("ch_"):
            side_ok = abs(y - die[1]) < 0.5
        else:
            side_ok = abs(x - die[0]) < 0.5
        if not side_ok or layer_number(layer) > top_layer:
            misplaced.append("%s (%s at %.2f, %.2f)" % (name, layer, x, y))
    check(not misplaced, "fabric pins north, channel pins south, the rest west, at or below M%d (%d wrong, e.g. %s)"
          % (top_layer, len(misplaced), "; ".join(misplaced[:3])))

    # ROUTING LAYERS
    check(top_layer == 6, "signal routing tops out at M6 (settings: %s)" % settings["signal_layers"])
    supply_layers = set(re.findall(r"\+\s+ROUTED\s+(M\d+)|NEW\s+(M\d+)", " ".join(sections["SPECIALNETS"])))
    supply_top = max((layer_number(a or b) for a, b in supply_layers), default=0)
    check(supply_top == 6, "supply grid tops out at M6 (M%d)" % supply_top)
    supply_pins = {name: layer for name, layer, _, _ in pins if name in ("VDD", "VSS")}
    check(supply_pins.get("VDD") == "M6" and supply_pins.get("VSS") == "M6", "supply pins on M6 (%s)" % supply_pins)

    # SCAN
    chains = Counter()
    chained = set()
    if os.path.exists(args.chains):
        for line in open(args.chains):
            if line.startswith("#") or not line.strip():
                continue
            chain, _, flop = line.split()
            chains[int(chain)] += 1
            chained.add(flop)
    scan_flops = {c[0] for c in cells if c[1].startswith("SDFH")}
    plain_flops = [c[0] for c in cells if re.match(r"DFF|SDFL", c[1])]
    chain_count = int(settings["scan_chains"])
    chain_max = int(settings["scan_chain_max"])
    check(len(chains) == chain_count, "%d scan chains (found %d)" % (chain_count, len(chains)))
    check(chains and max(chains.values()) <= chain_max,
          "no chain over %d flops (longest %d)" % (chain_max, max(chains.values(), default=0)))
    check(not plain_flops, "every flop is a scan flop (%d plain)" % len(plain_flops))
    check(scan_flops == chained, "every scan flop is on a chain (%d flops, %d chained)" % (len(scan_flops), len(chained)))

    # THRESHOLD MIX
    logic = [c[1] for c in cells if not c[1].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100.0 * slvt / max(len(logic), 1)
    check(share <= 32.0, "SLVT %.1f%% of %d cells, at most 32%%" % (share, len(logic)))

    print("%d of the checks failed" % len(failures) if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
