#!/usr/bin/env python3
"""Netlist with copies of every logic cell of the kit's three thresholds, each input driven
from a neighbour, for a placement and routing test of pin access."""
import argparse
import random
import re

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--copies", type=int, default=6)
parser.add_argument("--out", required=True)
args = parser.parse_args()
random.seed(args.seed)

# CELLS
cells = {}
for lef in args.lef:
    text = open(lef).read()
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        name, body = macro.group(1), macro.group(2)
        if re.search(r"CLASS CORE (WELLTAP|SPACER|ANTENNA)", body) or re.match(r"(FILLER|TAPCELL|DECAP)", name):
            continue
        pins = []
        for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1", body, re.S):
            if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                continue
            pins.append((pin.group(1), re.search(r"DIRECTION (\w+)", pin.group(2)).group(1)))
        cells[name] = pins
if not cells:
    raise SystemExit("cell_route: no cells found in " + " ".join(args.lef))

# INSTANCES
instances = [(name, f"u_{name}_{copy}", pins) for name, pins in sorted(cells.items()) for copy in range(args.copies)]
random.shuffle(instances)
outputs = [[f"n_{inst}_{pin}" for pin, direction in pins if direction == "OUTPUT"] for _, inst, pins in instances]

# Each input takes an output of one of the 12 instances on either side in the shuffled order.
lines = ["module cell_route (in0);", "  input in0;"]
lines += [f"  wire {net};" for nets in outputs for net in nets]
for index, (name, inst, pins) in enumerate(instances):
    pool = [net for j in range(max(0, index - 12), min(len(instances), index + 13)) if j != index for net in outputs[j]]
    connections = [f".{pin}(n_{inst}_{pin})" if direction == "OUTPUT" else f".{pin}({random.choice(pool)})"
                   for pin, direction in pins]
    lines.append(f"  {name} {inst} ({', '.join(connections)});")
lines.append("endmodule")
open(args.out, "w").write("\n".join(lines) + "\n")
print(f"cell_route: {len(cells)} cells, {len(instances)} instances")
