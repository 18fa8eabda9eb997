#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_census import read_components  # noqa: E402

# KINDS
# Buffers are told apart by the names that each step gives them: the tree builder's clkbuf_*
# and clkload*, the top's trunk, tree and delay cells (clk_trunk_*, clk_tree*), the SRAM clock
# buffers (*_clk_buffer), the repair's hold*, rebuffer* (setup), split* (load splitting),
# load_slew* (slew and capacitance), max_length* and wire* (long wires), buffer_ports' input*
# and output*, and the stitch's scan port buffers. Repair also rebuilds cones of logic into
# remap* cells, which are gates, not buffers.
BUFFERS = r"(BUF|HB|INV|CKINV)\w+"
NAMED_KINDS = [
    ("clock tree", r"clkbuf_\S+|clkload\S*|clk_trunk_\S+|clk_tree\S*|\S+_clk_buffer"),
    ("hold buffers", r"hold\d+"),
    ("port buffers", r"input\d+|output\d+|scan_(in|out)_buffer_\d+|\w+_mode_buffer\d*"),
    ("repair buffers", r"rebuffer\d+|split\d+|load_slew\d+|max_length\d+|wire\d+"),
]
NAMED_KINDS = [(kind, re.compile(name)) for kind, name in NAMED_KINDS]

KINDS = ["flops with an enable", "flops without an enable, behind a clock gate",
         "flops without an enable, free clock", "clock gates", "clock tree", "hold buffers", "port buffers",
         "repair buffers", "logic rebuilt by repair", "tie cells", "other combinational", "SRAM macros",
         "partitions", "fill and taps"]
FLOP_KINDS = KINDS[:3]
MACRO_KINDS = ("SRAM macros", "partitions")

# Sign-off's groups: registers, cells that drive a clock, macros, and the rest
GROUP_OF_KIND = {kind: "sequential" for kind in FLOP_KINDS} | {
    "clock gates": "clock", "clock tree": "clock", "SRAM macros": "macro", "partitions": "macro"}

FLOP_MASTER = re.compile(r"(SDF|DFF)\w+")
FLOP_TYPE = re.compile(r".+\$_(S?DFFE?)_\w+")
UNASSIGNED = ["several units", "output ports only", "no load"]


def fail(message):
    sys.exit("power_breakdown: FAIL, " + message)


def read_file(path, what):
    try:
        return open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (what, error))


# INPUTS
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_file(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = masters.setdefault(words[1], {"class": "", "area": None, "pins": {}})
            elif master is None:
                continue
            elif words[0] == "CLASS":
                master["class"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        fail("no MACRO in the LEF files")
    return masters


def read_table(path):
    rows = {}
    lines = read_file(path, "the power table").splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("%s has not the header of sign-off's instance power table" % path)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail("%s:%d: unparsed row: %s" % (path, number, line[:120]))
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail("%s:%d: the parts do not add to the total" % (path, number))
        if fields[0] in rows:
            fail("%s:%d: instance %s listed twice" % (path, number, fields[0]))
        rows[fields[0]] = (fields[1], values)
    if not rows:
        fail("%s lists no instance" % path)
    return rows


def read_ladder(path):
    """Cell type of each kept register, by instance name and by register name."""
    types = {}
    for number, line in enumerate(read_file(path, "the synthesis ladder").splitlines(), 1):
        fields = line.split("\t")
        if line.startswith("#") or fields[0] in ("stage", "array"):
            continue
        if len(fields) != 6:
            fail("%s:%d: unparsed line" % (path, number))
        if fields[1] == "kept":
            found = FLOP_TYPE.fullmatch(fields[2])
            if not found:
                fail("%s:%d: kept register %s has no cell type in its name" % (path, number, fields[2]))
            types[fields[2]] = types[fields[0]] = found.group(1)
    if not types:
        fail("%s names no kept register" % path)
    return types


def read_netlist(path, masters):
    """Each cell's pins and nets, and the output ports, of a flat netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_file(path, "the netlist"), flags=re.S)
    cells = {}
    outputs = set()
    instance = re.compile(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("FILLER", "TAPCELL", "wire ", "input ", "inout ", "endmodule")):
            if statement.startswith("endmodule") and statement[9:].strip().startswith("module"):
                fail("%s holds more than one module; a flat netlist is needed" % path)
            continue
        if statement.startswith("module"):
            modules += 1
            continue
        if statement.startswith("output "):
            outputs.add(statement.split()[-1].lstrip("\\"))
            continue
        found = instance.fullmatch(statement)
        if not found or found.group(1) not in masters:
            fail("%s: unparsed statement or cell without LEF: %s" % (path, statement[:120]))
        name = found.group(2).lstrip("\\")
        pins = []
        for connection in pin.finditer(found.group(3)):
            nets = [net.strip().lstrip("\\").strip() for net in connection.group(2).strip("{}").split(",")]
            direction = masters[found.group(1)]["pins"].get(connection.group(1))
            if direction is None:
                fail("%s: pin %s of %s is not in its LEF" % (path, connection.group(1), found.group(1)))
            pins.append((connection.group(1), direction, [net for net in nets if net]))
        cells[name] = (found.group(1), pins)
    if modules != 1:
        fail("%s holds %d modules; a flat netlist is needed" % (path, modules))
    return cells, outputs


def macro_additions(args, masters):
    """mW that sign-off adds to each instance of a macro master."""
    added = {}
    if args.limits:
        try:
            limits = tomllib.loads(read_file(args.limits, "the limits"))
        except tomllib.TOMLDecodeError as error:
            fail("%s: %s" % (args.limits, error))
        added |= limits.get("power", {}).get("macro_mw", {})
    for item in args.block:
        master, _, path = item.partition("=")
        try:
            added[master] = json.loads(read_file(path, "the block's report"))["figures"]["power_mw"]
        except (ValueError, KeyError):
            fail("%s has no figure power_mw" % path)
    for master, milliwatts in added.items():
        if master not in masters or masters[master]["class"] != "BLOCK":
            fail("macro power is given for %s, which is no macro of the LEF files" % master)
    return added


# KIND AND UNIT
def kind_of(name, master, lef, types):
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        return "fill and taps"
    if lef["class"] == "BLOCK":
        return "SRAM macros" if master.startswith("fakeram") else "partitions"
    if FLOP_MASTER.fullmatch(master):
        found = FLOP_TYPE.fullmatch(name)
        kind = types.get(name) or types.get(name.split("$")[0]) or (found and found.group(1))
        if not kind:
            fail("flop %s carries no cell type of synthesis" % name)
        return "flops with an enable" if kind.endswith("E") else "flops without an enable"
    if master.startswith("ICG"):
        return "clock gates"
    if re.fullmatch(BUFFERS, master):
        for kind, pattern in NAMED_KINDS:
            if pattern.fullmatch(name):
                return kind
    if re.fullmatch(r"remap\d+", name):
        return "logic rebuilt by repair"
    if master.startswith("TIE"):
        return "tie cells"
    return "other combinational"


def unit_of_name(name, kind):
    """Unit of a cell whose name carries one, else None."""
    if kind in FLOP_KINDS or kind in ("flops without an enable", "clock gates") or kind in MACRO_KINDS or "." in name:
        path = name.split("$")[0]
        return path.split(".")[0] if "." in path else ("(top registers)" if "$" in name else path)
    return None


def connections(cells):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (_, pins) in cells.items():
        for _, direction, nets in pins:
            for net in nets:
                (drivers if direction == "OUTPUT" else loads)[net].append(name)
    return drivers, loads


def reach(roots, neighbours, units, index):
    """Bit mask of the units, and bit 0 for an output port, that each root reaches through unnamed cells."""
    masks = {}
    for root in roots:
        if root in masks:
            continue
        masks[root] = None
        found = {root: 0}
        stack = [(root, iter(neighbours(root)))]
        while stack:
            node, children = stack[-1]
            child = next(children, None)
            if child is None:
                stack.pop()
                masks[node] = found.pop(node)
                if stack:
                    found[stack[-1][0]] |= masks[node]
            elif isinstance(child, int):
                found[node] |= child
            elif child in units:
                found[node] |= 1 << index[units[child]]
            elif child not in masks:
                masks[child] = None
                found[child] = 0
                stack.append((child, iter(neighbours(child))))
            elif masks[child] is not None:
                found[node] |= masks[child]
    return masks


def gated(flops, cells, kinds, drivers):
    """Whether each flop's clock comes from a clock gate, through buffers and inverters only."""
    result = {}
    for flop in flops:
        nets = [nets[0] for pin, _, nets in cells[flop][1] if pin == "CLK" and nets]
        cell = drivers[nets[0]][0] if nets and drivers[nets[0]] else None
        for _ in range(64):
            if cell is None or kinds[cell] == "clock gates":
                break
            inputs = [nets[0] for _, direction, nets in cells[cell][1] if direction == "INPUT" and nets]
            if not re.fullmatch(BUFFERS, cells[cell][0]) or len(inputs) != 1 or not drivers[inputs[0]]:
                cell = None
            else:
                cell = drivers[inputs[0]][0]
        result[flop] = cell is not None and kinds[cell] == "clock gates"
    return result


# TABLES
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's instances.tsv")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--ladder", required=True, help="ladder.txt of the synthesis stages, with each register's cell type")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--limits", help="limits TOML whose [power] macro_mw sign-off added")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=REPORT",
                        help="a hardened block counted with the power_mw of its own sign-off report")
    parser.add_argument("--tolerance", type=float, default=0.1, help="percent of power_mw")
    parser.add_argument("--out", help="RST file for the tables")
    args = parser.parse_args()

    for path in [args.power, args.report, args.def_file, args.netlist, args.ladder, *args.lef, args.limits,
                 *(item.partition("=")[2] for item in args.block)]:
        if path is not None and not os.path.isfile(path):
            fail("missing input %s" % path)
    masters = read_lefs(args.lef)
    table = read_table(args.power)
    try:
        report = json.loads(read_file(args.report, "the report"))
        figures = {group: report["figures"][group + "_power_mw"]
                   for group in ("clock", "sequential", "combinational", "macro")}
        figures["total"] = report["figures"]["power_mw"]
    except (ValueError, KeyError) as error:
        fail("%s lacks the power figures (%s)" % (args.report, error))
    components = dict(read_components(args.def_file))
    types = read_ladder(args.ladder)
    added = macro_additions(args, masters)
    cells, outputs = read_netlist(args.netlist, masters)

    # SAME LAYOUT
    if set(table) != set(components):
        missing = sorted(set(components) - set(table))[:3] + sorted(set(table) - set(components))[:3]
        fail("the power table and the DEF list different instances, such as %s" % ", ".join(missing))
    for name, (master, _) in table.items():
        if components[name] != master:
            fail("%s is %s in the power table and %s in the DEF" % (name, master, components[name]))
        if master not in masters:
            fail("%s of %s is in no LEF file" % (master, name))
    placed = {name for name, master in components.items() if not re.match(r"(FILLER|DECAP|TAPCELL)", master)}
    if placed != set(cells):
        missing = sorted(placed ^ set(cells))[:3]
        fail("the netlist and the DEF list different cells, such as %s" % ", ".join(missing))

    # KINDS
    kinds = {name: kind_of(name, master, masters[master], types) for name, (master, _) in table.items()}
    flops = [name for name, kind in kinds.items() if kind.startswith("flops")]
    outside = [name for name in flops if name not in types]
    watts = {name: values for name, (_, values) in table.items()}
    extra = {name: added.get(master, 0.0) / 1e3 for name, (master, _) in table.items()}

    # UNITS
    drivers, loads = connections(cells)
    units = {name: unit for name in cells if (unit := unit_of_name(name, kinds[name]))}
    behind = gated([name for name in flops if kinds[name] == "flops without an enable"], cells, kinds, drivers)
    for name, is_gated in behind.items():
        kinds[name] = "flops without an enable, " + ("behind a clock gate" if is_gated else "free clock")
    index = {unit: bit for bit, unit in enumerate(sorted(set(units.values())), 1)}
    names = {bit: unit for unit, bit in index.items()}

    def forward(name):
        for _, direction, nets in cells[name][1]:
            if direction == "OUTPUT":
                for net in nets:
                    if net in outputs or re.sub(r"\[\d+\]$", "", net) in outputs:
                        yield 1
                    yield from loads[net]

    def backward(name):
        for _, direction, nets in cells[name][1]:
            if direction == "INPUT":
                for net in nets:
                    yield from drivers[net]

    unnamed = [name for name in cells if name not in units]
    reached = reach(unnamed, forward, units, index)
    sources = reach(unnamed, backward, units, index)

    def single(mask):
        bits = [bit for bit in names if mask >> bit & 1]
        return names[bits[0]] if len(bits) == 1 else None

    assigned = {}
    for name in cells:
        if name in units:
            assigned[name] = units[name]
            continue
        unit = single(reached[name]) or (single(sources[name]) if reached[name] else None)
        if unit:
            assigned[name] = unit
        elif reached[name] >> 1:
            assigned[name] = "several units"
        elif reached[name] & 1:
            assigned[name] = "output ports only"
        else:
            assigned[name] = "no load"

    # POWER BY KIND
    total_mw = 1e3 * sum(values[3] for values in watts.values()) + 1e3 * sum(extra.values())
    by_kind = {kind: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for kind in KINDS}
    for name, kind in kinds.items():
        row = by_kind[kind]
        row[0] += 1
        row[1] += masters[table[name][0]]["area"] or 0.0
        for column in range(4):
            row[2 + column] += 1e3 * watts[name][column]
    added_mw = {kind: 1e3 * sum(extra[name] for name in kinds if kinds[name] == kind) for kind in MACRO_KINDS}

    kind_rows = []
    for kind in KINDS:
        count, area, internal, switching, leakage, total = by_kind[kind]
        if not count:
            continue
        kind_rows.append([kind, count, "%.1f" % area, "%.3f" % internal, "%.3f" % switching, "%.3f" % leakage,
                          "%.3f" % total, "%.1f" % (100 * total / total_mw)])
        if added_mw.get(kind):
            source = "power.macro_mw of the limits" if kind == "SRAM macros" else "power_mw of their own runs"
            kind_rows.append(["%s, %s" % (kind, source), "", "", "", "", "",
                              "%.3f" % added_mw[kind], "%.1f" % (100 * added_mw[kind] / total_mw)])
    kind_rows.append(["total", len(kinds), "%.1f" % sum(row[1] for row in by_kind.values()),
                      "%.3f" % sum(row[2] for row in by_kind.values()), "%.3f" % sum(row[3] for row in by_kind.values()),
                      "%.3f" % sum(row[4] for row in by_kind.values()), "%.3f" % total_mw, "100.0"])

    # CHECKS AGAINST SIGN-OFF
    group_mw = defaultdict(float)
    for name, kind in kinds.items():
        group_mw[GROUP_OF_KIND.get(kind, "combinational")] += 1e3 * (watts[name][3] + extra[name])
    margin = args.tolerance / 100 * figures["total"]
    checks = [("total", total_mw, figures["total"])] + [(group, group_mw[group], figures[group])
                                                        for group in ("macro", "clock", "sequential", "combinational")]
    check_rows = [[name, "%.3f" % ours, "%.3f" % theirs, "%+.4f" % (ours - theirs),
                   "ok" if abs(ours - theirs) <= margin else "FAIL"] for name, ours, theirs in checks]

    # POWER BY UNIT
    by_unit = defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, unit in assigned.items():
        row = by_unit[unit]
        milliwatts = 1e3 * (watts[name][3] + extra[name])
        row[0] += 1
        if kinds[name] in MACRO_KINDS:
            row[6] += milliwatts
        elif kinds[name].startswith("flops"):
            row[1] += 1
            row[3] += milliwatts
            if kinds[name] == "flops with an enable":
                row[2] += 1
                row[4] += milliwatts
        else:
            row[5] += milliwatts
    fill_mw = 1e3 * sum(watts[name][3] for name in kinds if kinds[name] == "fill and taps")
    unit_rows = []
    order = sorted((unit for unit in by_unit if unit not in UNASSIGNED),
                   key=lambda unit: -(by_unit[unit][3] + by_unit[unit][5] + by_unit[unit][6]))
    for unit in order + [unit for unit in UNASSIGNED if unit in by_unit]:
        count, flop_count, enabled, flop_mw, enable_mw, other_mw, macro_mw = by_unit[unit]
        unit_total = flop_mw + other_mw + macro_mw
        label = unit if unit not in UNASSIGNED else "unassigned: " + unit
        unit_rows.append([label, count, flop_count, enabled, "%.3f" % flop_mw, "%.3f" % enable_mw, "%.3f" % other_mw,
                          "%.3f" % macro_mw, "%.3f" % unit_total, "%.1f" % (100 * unit_total / total_mw)])
    unit_rows.append(["fill and taps", by_kind["fill and taps"][0], 0, 0, "", "", "%.3f" % fill_mw, "", "%.3f" % fill_mw,
                      "%.1f" % (100 * fill_mw / total_mw)])
    unit_sum = sum(row[3] + row[5] + row[6] for row in by_unit.values()) + fill_mw

    standard = [name for name in cells if kinds[name] not in MACRO_KINDS]
    standard_mw = 1e3 * sum(watts[name][3] for name in standard)
    left = [name for name in standard if assigned[name] in UNASSIGNED]
    left_mw = 1e3 * sum(watts[name][3] for name in left)
    left_kinds = defaultdict(float)
    for name in left:
        left_kinds[kinds[name]] += 1e3 * watts[name][3]
    named = sum(1 for name in standard if name in units)
    by_cone = len(standard) - named - len(left)

    # REPORT
    design = report.get("name", args.report)
    text = ["Power of %s by kind of cell, %s" % (design, args.power),
            "", rst_table(["kind", "cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW", "share %"],
                          kind_rows),
            "",
            "Against %s (tolerance %.3f mW, %.2f%% of power_mw)" % (args.report, margin, args.tolerance),
            "", rst_table(["figure", "breakdown mW", "sign-off mW", "difference", "check"], check_rows),
            "",
            "Flops: %d, of which %d built with an enable. Not in the synthesis ladder under their own name: %s." % (
                len(flops), by_kind["flops with an enable"][0], ", ".join(outside) or "none"),
            "",
            "Power of %s by unit" % design,
            "", rst_table(["unit", "cells", "flops", "enable", "flops mW", "enable mW", "other cells mW", "macros mW",
                           "total mW", "share %"], unit_rows),
            "",
            "Flops, clock gates, macros and cells with a hierarchical name belong to the unit in their name"
            " (%d standard cells)."
            % named,
            "Every other cell goes to the unit of the registers, clock gates and macros that its output reaches through",
            "unnamed cells. Where those are of several units, or its output reaches only output ports, it goes to the",
            "unit of the registers and macros that drive its inputs through unnamed cells, if that is one (%d cells)."
            % by_cone,
            "Left unassigned: %d cells, %.3f mW, %.1f%% of the %.3f mW of standard cells (%s)." % (
                len(left), left_mw, 100 * left_mw / standard_mw, standard_mw,
                ", ".join("%s %.3f mW" % item for item in sorted(left_kinds.items(), key=lambda item: -item[1])
                          if item[1] >= 0.0005) or "none")]
    text = "\n".join(text) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            title = "Power breakdown of %s" % design
            handle.write("%s\n%s\n\n%s" % (title, "=" * len(title), text))

    failed = [row[0] for row in check_rows if row[-1] != "ok"]
    if abs(unit_sum - total_mw) > margin:
        failed.append("units add to %.3f mW" % unit_sum)
    if failed:
        fail("the breakdown does not match sign-off in: %s" % ", ".join(failed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
