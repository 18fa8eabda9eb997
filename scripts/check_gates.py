#!/usr/bin/env python3
"""Clock gates of a netlist: each test enable from the scan enable port, each enable from logic."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
BUFFER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
CONSTANT = re.compile(r"^\d*'[bh][01x]+$|^TIE")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_gates: FAIL, cannot read {path}: {error}")
    inputs = set()
    for line in re.findall(r"^\s*input\s+([^;]+);", text, re.M):
        inputs.update(name.strip() for name in re.sub(r"\[[^]]*\]", "", line).split(","))
    instances = []
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
        instances.append((cell, name.strip(), pins))
    return inputs, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", default="scan_en", help="the port that every test enable must come from")
    parser.add_argument("--min-gates", type=int, default=1)
    args = parser.parse_args()

    inputs, instances = read_netlist(args.netlist)
    if args.port not in inputs:
        sys.exit(f"check_gates: FAIL, {args.netlist} has no input port {args.port}")

    # Drivers of each net, by the output pin of buffers and of every other cell
    # Buffers and inverters are followed back, counting the inversions.
    buffer_input = {}
    driver_cell = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                driver_cell[net] = (cell, name)
                if BUFFER.match(cell) and pin == "Y":
                    buffer_input[net] = (pins.get("A", ""), cell.startswith("INV"))

    gates = [(cell, name, pins) for cell, name, pins in instances if GATE.match(cell)]
    faults = []
    for cell, name, pins in gates:
        net = pins.get("SE", "")
        path = [net]
        inverted = False
        while net and net != args.port and net in buffer_input and len(path) < 64:
            net, inverting = buffer_input[net]
            inverted ^= inverting
            path.append(net)
        if net != args.port:
            source = driver_cell.get(net, ("no driver" if net not in inputs else "port", ""))
            faults.append(f"{name}: SE comes from {net} ({source[0]} {source[1]}), not port {args.port}")
        elif inverted:
            faults.append(f"{name}: SE comes from {args.port} through an odd number of inverters")
        enable = pins.get("ENA", "")
        source = driver_cell.get(enable)
        if not enable or CONSTANT.match(enable):
            faults.append(f"{name}: ENA is {enable or 'unconnected'}")
        elif source and CONSTANT.match(source[0]):
            faults.append(f"{name}: ENA is tied by {source[0]} {source[1]}")
        elif source is None and enable not in inputs:
            faults.append(f"{name}: ENA net {enable} has no driver")

    print(f"check_gates: {len(gates)} clock gates in {args.netlist}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(gates) < args.min_gates:
        print(f"check_gates: FAIL, {len(gates)} clock gates, at least {args.min_gates} expected")
        return 1
    if faults:
        print(f"check_gates: FAIL, {len(faults)} of {len(gates)} gates")
        return 1
    print(f"check_gates: PASS, every test enable comes from {args.port} through buffers, every enable from logic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
