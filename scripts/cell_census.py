#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

# KINDS
# The first rule whose instance name and master both match decides the kind. Names are
# those that each stage gives to the cells it inserts: the synthesized netlist's own
# (_123_ and hierarchical names), the filler and tap commands', the clock tree builder's
# (clkbuf_*, and clone_* for its copies of a clock gate with clkgate_enable* buffering their
# enables), the trunk and SRAM clock buffers of the clock tree scripts, the repair's (hold*,
# rebuffer*, remap* and others), buffer_ports' (input*, output*) and the stitch's scan port
# buffers. Hold repair also uses the kit's hold cells (HB*), and may turn a port or repair
# buffer into one.
RULES = [
    ("fill and decap", r"FILLER_\d+_\d+", r"(FILLER|DECAP)\w*"),
    ("taps and end caps", r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\w+", r"TAPCELL\w+"),
    ("macros", r"u_\S+", r"fakeram\w+|tlc_chan"),
    ("scan flops", r"\S+\$\S+", r"SDFH\w+"),
    ("flops off the chains", r"\S+\$\S+", r"DFFASRHQN\w+"),
    ("clock tree and trunk", r"clkbuf_\S+|clk_trunk_\d+|clk_tree\S*|\S+_clk_buffer", r"BUF\w+|INV\w+|CKINV\w+"),
    ("clock gate copies", r"clone_\d+_\S+", r"ICG\w+"),
    ("hold buffers", r"hold\d+", r"BUF\w+|HB\w+"),
    ("port buffers", r"input\d+|output\d+|scan_(in|out)_buffer_\d+|\w+_mode_buffer\d*", r"BUF\w+|HB\w+"),
    ("repair buffers", r"rebuffer\d+|load_slew\d+|max_length\d+|wire\d+|clkgate_enable\d+", r"BUF\w+|HB\w+|INV\w+|CKINV\w+"),
    ("gates rebuilt by repair", r"remap\d+", r"[A-Z]\w+_ASAP7_75t_\w+"),
    # Tie cells that repair copied, one for each load, under the original's name and a number
    ("tie cell copies", r"_\d+__\d+|\S+\$\S+_\d+", r"TIE(HI|LO)\w+"),
    ("logic from synthesis", r"_\d+_|\S+\$\S+|\S+\.u_\w+", r"(?!DFF|SDF)[A-Z]\w+_ASAP7_75t_\w+"),
]
COMPILED = [(kind, re.compile(name), re.compile(master)) for kind, name, master in RULES]

# Kinds that the flow's stage reports leave out of their cell count
UNCOUNTED = ("fill and decap", "taps and end caps", "macros")


def unescape(name):
    return name.replace("\\", "")


def read_components(path):
    components = []
    declared = None
    inside = False
    item = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                found = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            item += line
            while ";" in item:
                text, item = item.split(";", 1)
                words = text.split()
                if not words:
                    continue
                if words[0] != "-" or len(words) < 3:
                    sys.exit("cell_census: unparsed component in %s: %s" % (path, text.strip()[:120]))
                components.append((unescape(words[1]), words[2]))
        else:
            sys.exit("cell_census: %s has no complete COMPONENTS section" % path)
    if declared != len(components):
        sys.exit("cell_census: %s declares %s components but lists %d" % (path, declared, len(components)))
    return components


def read_netlist(path):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        found = pattern.match(line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            masters[unescape(found.group(2))] = found.group(1)
    if not masters:
        sys.exit("cell_census: no cell instances in %s" % path)
    return masters


def classify(name, master):
    for kind, name_pattern, master_pattern in COMPILED:
        if name_pattern.fullmatch(name) and master_pattern.fullmatch(master):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", help="synthesized netlist of the same run, for resized and removed cells")
    args = parser.parse_args()

    components = read_components(args.def_file)
    kinds = Counter()
    unknown = Counter()
    examples = {}
    for name, master in components:
        kind = classify(name, master)
        if kind is None:
            shape = (re.sub(r"\d+", "N", name), re.sub(r"x\w+_ASAP7_75t_\w+", "", master))
            unknown[shape] += 1
            examples.setdefault(shape, (name, master))
        else:
            kinds[kind] += 1

    if unknown:
        print("cell_census: FAIL, %d instances of no known kind in %s" % (sum(unknown.values()), args.def_file))
        for shape, count in unknown.most_common(10):
            print("  %7d like %s (%s)" % (count, *examples[shape]))
        return 1

    # TABLE
    cells = sum(count for kind, count in kinds.items() if kind not in UNCOUNTED)
    print("%-36s %9s %7s" % ("kind", "instances", "share"))
    for kind, _, _ in RULES:
        share = "" if kind in UNCOUNTED else "%.1f%%" % (100.0 * kinds[kind] / max(cells, 1))
        print("%-36s %9d %7s" % (kind, kinds[kind], share))
    print("%-36s %9d" % ("cells without taps, fill and macros", cells))
    print("%-36s %9d" % ("instances in all", len(components)))

    # AGAINST SYNTHESIS
    # The scan swap turns DFFHQN into SDFH of the same drive and threshold, which is no resize.
    if args.netlist:
        synthesized = read_netlist(args.netlist)
        placed = dict(components)
        kept = [name for name in synthesized if name in placed]
        resized = sum(1 for name in kept if synthesized[name].replace("DFFHQN", "SDFH") != placed[name])
        print("%-36s %9d" % ("synthesized instances", len(synthesized)))
        print("%-36s %9d" % ("  kept, same master", len(kept) - resized))
        print("%-36s %9d" % ("  kept, resized", resized))
        print("%-36s %9d" % ("  removed by repair", len(synthesized) - len(kept)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
