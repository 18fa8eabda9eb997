#!/usr/bin/env python3
"""Gate-level checks of the final netlists, and the edited copies that they must fail on."""

import argparse
import json
import os
import re
import sys

CELL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
SRAM_MODELS = ("tb/models/tlc_sram_model.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram_32x46.sv")
RESETS = ("rst_n", "presetn")
PARTITION = "tlc_chan"
CHECKS = {"scan-shift": "scan", "reset-x": "reset", "gate-bist": "bist"}
BIST_TOP = "tlc_cluster_tb"
BIST_TESTS = ("bist_pass", "bist_fault")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def need_file(path):
    if not path or not os.path.isfile(path):
        fail(f"{path}: missing")


# NETLIST PORTS

def read_ports(path):
    """Ports of the first module in header order, as (name, direction, width)."""
    header = ""
    declared = {}
    module = None
    with open(path) as netlist:
        for line in netlist:
            if module is None:
                found = re.match(r"\s*module\s+(\w+)\s*\(", line)
                if found:
                    module = found.group(1)
                    header = line[found.end():]
                continue
            if ");" not in header:
                header += line
                continue
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                if high is not None and int(low) != 0:
                    fail(f"{path}: port {name} does not end at bit 0")
                declared[name] = (direction, int(high) + 1 if high is not None else 1)
            elif declared and line.strip():
                break
    if module is None:
        fail(f"{path}: no module")
    names = [name.strip() for name in header.split(");")[0].split(",")]
    if sorted(names) != sorted(declared):
        fail(f"{path}: header and declarations of {module} differ")
    if any(direction == "inout" for direction, _ in declared.values()):
        fail(f"{path}: inout ports are not handled")
    return module, [(name, *declared[name]) for name in names]


# CONSTRAINTS

def read_sdc(path):
    """Clock periods (ps) and case values of one mode's constraints."""
    variables = {}
    clocks = {}
    cases = {}
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0].strip()
        found = re.match(r"set\s+(\w+)\s+([\d.]+)$", text)
        if found:
            variables[found.group(1)] = float(found.group(2))
            continue
        if text.startswith("create_clock"):
            found = re.match(r"create_clock\s+-name\s+(\w+)\s+-period\s+(\$\w+|[\d.]+)\s+\[get_ports\s+(\w+)\]$", text)
            if not found:
                fail(f"{path}:{number}: clock not understood")
            period = found.group(2)
            if period.startswith("$"):
                if period[1:] not in variables:
                    fail(f"{path}:{number}: {period} is not set")
                period = variables[period[1:]]
            clocks[found.group(3)] = float(period)
        elif text.startswith("set_case_analysis"):
            found = re.match(r"set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]$", text)
            if not found:
                fail(f"{path}:{number}: case value not understood")
            cases[found.group(2)] = int(found.group(1))
    if not clocks:
        fail(f"{path}: no clock")
    return clocks, cases


# CONTROL OUTPUTS

def interface_tables(path):
    """Rows (name, direction, width) of each port table, by section title."""
    tables = {}
    section = None
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and re.fullmatch(r"=+", lines[index + 1]) and line.strip():
            section = line.strip()
        found = re.match(r"\s*``([^`]+)``,\s*(in|out)?\s*,\s*([^,]*),", line)
        if found and section:
            tables.setdefault(section, []).append((found.group(1), found.group(2) or "", found.group(3).strip()))
    return tables


def control_outputs(module, ports, document):
    """One-bit outputs that the port tables give for this level."""
    tables = interface_tables(document)
    partition = tables.get("Partition ports")
    cluster = tables.get("Cluster ports")
    if not partition or not cluster:
        fail(f"{document}: port tables not found")
    single = [name for name, direction, width in partition if direction == "out" and width == "1"]
    if module == PARTITION:
        names = single
    else:
        names = [name for name, direction, width in cluster if direction == "out" and width == "1"]
        groups = [name[:-1] for name, _, _ in cluster if "<k>" in name and name.endswith("*")]
        for k in range(8):
            for group in groups:
                stem = group.replace("<k>", "")
                names += [stem.replace("_", f"{k}_", 1) + port[len(stem):]
                          for port in single if port.startswith(stem)]
    present = {name: width for name, direction, width in ports if direction == "output"}
    missing = [name for name in names if present.get(name) != 1]
    if missing:
        fail(f"{module}: one-bit outputs of the port tables missing from the netlist: {' '.join(missing)}")
    if not names:
        fail(f"{module}: no control outputs found")
    return names


# CHAINS

def chain_lines(path):
    """(chain, domain, flop) for every line after the header; any other line fails."""
    with open(path) as listing:
        header = listing.readline()
        if not header.startswith("#") or "SI to QN" not in header:
            fail(f"{path}: header does not say that every flop inverts")
        for number, line in enumerate(listing, 2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit():
                fail(f"{path}:{number}: line not understood")
            yield int(fields[0]), fields[1], fields[2]


def chains_before_netlist(chains, netlist):
    if os.path.getmtime(chains) > os.path.getmtime(netlist):
        fail(f"{chains} is newer than {netlist}, so the flow has not reached the final netlist")


def read_chains(path):
    chains = {}
    for chain, domain, _ in chain_lines(path):
        known, count = chains.get(chain, (domain, 0))
        if known != domain:
            fail(f"{path}: chain {chain} changes domain")
        chains[chain] = (domain, count + 1)
    return chains


# CELL VIEWS

def write_cells(model_dir, out_dir):
    """The kit has R views only, so the L and SL cells take the same models under their own names."""
    sources = []
    for name in CELL_FILES:
        source = os.path.join(model_dir, name)
        need_file(source)
        sources.append(source)
    paths = list(sources)
    for flavour in ("L", "SL"):
        target = os.path.join(out_dir, f"asap7_cells_{flavour}.v")
        with open(target, "w") as out:
            for source in sources:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", open(source).read()))
                out.write("\n")
        paths.append(target)
    return paths


# GENERATED HEADER

def clock_block(name, period):
    low = int(period) // 2
    high = int(period) - low
    return [f"initial {name} = 1'b0;", f"always begin #{low} {name} = 1'b1; #{high} {name} = 1'b0; end"]


def write_header(path, module, ports, clocks, cases, controls):
    inputs = [name for name, direction, _ in ports if direction == "input"]
    lines = ["// Generated from the final netlist and the mode's constraints", ""]
    for name, direction, width in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"{kind} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
    lines += ["", f"{module} dut (.*);", ""]
    for clock, period in sorted(clocks.items()):
        lines += clock_block(clock, period)
    lines += ["", f"localparam int SLOW_PERIOD = {int(max(clocks.values()))};", ""]

    lines.append("task automatic drive_idle();")
    lines += [f"  {name} = '0;" for name in inputs if name not in clocks]
    lines += ["endtask", ""]

    lines.append("task automatic set_mode();")
    lines += [f"  {name} = 1'b{value};" for name, value in sorted(cases.items())]
    lines += ["endtask", ""]

    resets = [name for name in RESETS if name in inputs]
    if "rst_n" not in resets:
        fail(f"{module}: no rst_n port")
    lines.append("task automatic set_resets(input bit active);")
    lines += [f"  {name} = !active;" for name in resets]
    lines += ["endtask", ""]

    if controls:
        lines.append(f"localparam int CONTROL_COUNT = {len(controls)};")
        lines.append("task automatic check_controls(input int cycle, inout int unknown[string]);")
        lines += [f"  if ($isunknown({name})) note_unknown(unknown, \"{name}\", {name}, cycle);" for name in controls]
        lines += ["endtask", ""]
    open(path, "w").write("\n".join(lines) + "\n")


def setup(args):
    if args.check == "gate-bist":
        setup_bist(args)
        return
    if not args.sdc or not args.bench:
        fail(f"{args.check} needs --sdc and --bench")
    for path in (args.netlist, args.sdc, args.bench, args.interface):
        need_file(path)
    os.makedirs(args.out, exist_ok=True)
    module, ports = read_ports(args.netlist)
    if module != args.level:
        fail(f"{args.netlist}: top is {module}, not {args.level}")
    sources = write_cells(args.cell_models, args.out)
    sources += list(SRAM_MODELS)
    if module != PARTITION:
        need_file(args.partition)
        if read_ports(args.partition)[0] != PARTITION:
            fail(f"{args.partition}: top is not {PARTITION}")
        sources.append(args.partition)
    sources.append(args.netlist)
    for source in sources:
        need_file(source)

    clocks, cases = read_sdc(args.sdc)
    widths = {name: width for name, _, width in ports}
    for name in list(clocks) + list(cases):
        if name not in widths:
            fail(f"{args.sdc}: {name} is not a port of {module}")

    controls = []
    if args.check == "scan-shift":
        for name, value in (("test_mode", 1), ("scan_en", 1)):
            if cases.get(name) != value:
                fail(f"{args.sdc}: {name} is not held at {value}")
        if len(set(clocks.values())) != 1:
            fail(f"{args.sdc}: the shift clocks differ in period")
        need_file(args.chains)
        chains_before_netlist(args.chains, args.netlist)
        chains = read_chains(args.chains)
        width = widths.get("scan_in")
        if width is None or width != widths.get("scan_out"):
            fail(f"{module}: scan_in and scan_out missing or of different widths")
        if sorted(chains) != list(range(width)):
            fail(f"{args.chains}: {len(chains)} chains numbered {min(chains)} to {max(chains)} for {width} scan ports")
        for domain, _ in chains.values():
            if domain not in clocks:
                fail(f"{args.chains}: domain {domain} is not a clock of {args.sdc}")
        with open(os.path.join(args.out, "chains.txt"), "w") as table:
            for chain in range(width):
                table.write(f"{chain} {chains[chain][1]} {chains[chain][0]}\n")
        summary = f"{width} chains"
    else:
        controls = control_outputs(module, ports, args.interface)
        summary = f"{len(controls)} control outputs"

    write_header(os.path.join(args.out, "level.svh"), module, ports, clocks, cases, controls)
    write_stamps(os.path.join(args.out, "inputs.txt"), sources + [args.sdc, args.chains, args.interface, args.bench])
    with open(os.path.join(args.out, "files.f"), "w") as files:
        files.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for source in sources + [args.bench]:
            files.write(os.path.abspath(source) + "\n")
    print(f"{args.check} {module}: {len(ports)} ports, clocks {' '.join(sorted(clocks))}, {summary}")


# BIST SESSION

def bist_runs(design):
    """The bench's BIST runs in the design file, as (name, plusargs)."""
    bench = json.load(open(design)).get("bench") or {}
    runs = []
    for entry in bench.get("plusargs", []):
        words = entry.split()
        if not words or words[0] not in [f"+test={test}" for test in BIST_TESTS]:
            continue
        # The words reach the simulator through the shell unquoted.
        for word in words:
            if not re.fullmatch(r"\+[\w.,:=/-]+", word):
                fail(f"{design}: plusarg {word} not understood")
        test = words[0].split("=", 1)[1]
        faults = [word.split("=", 1)[1] for word in words if word.startswith("+sram_fault=")]
        if len(faults) != (test == "bist_fault"):
            fail(f"{design}: {entry} has {len(faults)} SRAM faults")
        runs.append(("-".join([test] + [fault.replace(",", "-") for fault in faults]), words))
    names = [name for name, _ in runs]
    for test in BIST_TESTS:
        if not any(name.split("-")[0] == test for name in names):
            fail(f"{design}: no {test} run listed for the bench")
    if len(set(names)) != len(names):
        fail(f"{design}: a BIST run is listed twice")
    return bench, runs


def setup_bist(args):
    if not args.partition or not args.design:
        fail("gate-bist needs --partition and --design")
    for path in (args.netlist, args.partition, args.design):
        need_file(path)
    bench, runs = bist_runs(args.design)
    if bench.get("top") != BIST_TOP:
        fail(f"{args.design}: the bench top is {bench.get('top')}, not {BIST_TOP}")
    module = read_ports(args.netlist)[0]
    if module != args.level or module == PARTITION:
        fail(f"{args.netlist}: top is {module}, not the cluster {args.level}")
    if read_ports(args.partition)[0] != PARTITION:
        fail(f"{args.partition}: top is not {PARTITION}")

    # A stopped session must leave no result behind.
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if name.endswith((".log", ".status")) or name == "summary.txt":
            os.remove(os.path.join(args.out, name))

    sources = write_cells(args.cell_models, args.out) + list(SRAM_MODELS) + [args.partition, args.netlist]
    sources += bench.get("files", [])
    for source in sources:
        need_file(source)
    write_stamps(os.path.join(args.out, "inputs.txt"), sources + [args.design])
    with open(os.path.join(args.out, "files.f"), "w") as files:
        for folder in bench.get("inc", []):
            files.write(f"+incdir+{os.path.abspath(folder)}\n")
        for source in sources:
            files.write(os.path.abspath(source) + "\n")
    with open(os.path.join(args.out, "runs.txt"), "w") as table:
        for name, words in runs:
            table.write(f"{name} {' '.join(words)}\n")
    print(f"gate-bist {module}: {PARTITION} from {args.partition}, runs {' '.join(name for name, _ in runs)}")


# Lines that a BIST run may print. Any other line fails the run.
BIST_LINES = (r"BENCH (PASS|FAIL)\b", r"ERROR at \d+", r"FIGURE \w+ ", r"planted fault: ", r"test \w+ done after \d+ cycles$",
              r"APB access to \w+ abandoned", r"\s+partition \d+ ", r"\S+: bit \d+ of word \d+ stuck at [01]$",
              r"step time [\d.]+ s")
BENCH_MISS = "the bench failed"


def bist_run(directory, name, words, timeout):
    """Verdict, reason and lines to show of one run."""
    log = os.path.join(directory, f"{name}.log")
    status_file = os.path.join(directory, f"{name}.status")
    if not os.path.isfile(log) or not os.path.isfile(status_file):
        return "FAIL", "the run did not finish", []
    status = open(status_file).read().strip()
    if not status.isdigit():
        return "FAIL", f"exit status {status!r} not understood", []
    status = int(status)
    lines = [line for line in open(log, errors="replace").read().splitlines() if line.strip()]
    unknown = [line for line in lines if not any(re.match(pattern, line) for pattern in BIST_LINES)]
    errors = [line for line in lines if line.startswith("ERROR at ")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    planted = len([line for line in lines if re.search(r": bit \d+ of word \d+ stuck at", line)])
    wanted = len([word for word in words if word.startswith("+sram_fault=")])
    cycles = re.findall(r"^FIGURE bist_cycles (\d+)$", "\n".join(lines), re.M)
    seconds = re.findall(r"^step time ([\d.]+) s", "\n".join(lines), re.M)
    detail = f"{seconds[-1]} s" if seconds else "no run time"

    if status == 124:
        return "FAIL", f"time-out after {timeout} s", lines[-10:]
    if unknown:
        return "FAIL", f"{len(unknown)} lines not understood, exit {status}", unknown[:10]
    if status != 0:
        return "FAIL", f"the simulator stopped with exit {status}", lines[-10:]
    if planted != wanted:
        return "FAIL", f"the SRAM fault went into {planted} models, not {wanted}", []
    if any(line.startswith("BENCH FAIL") for line in verdicts) or errors:
        text = " ".join(line[len("BENCH FAIL"):].strip() for line in verdicts if line.startswith("BENCH FAIL"))
        return "FAIL", f"{BENCH_MISS} ({text or 'errors without a verdict'}), {detail}", errors[:10]
    if verdicts != ["BENCH PASS"]:
        return "FAIL", f"no single verdict from the bench, {detail}", []
    session = f"session {cycles[-1]} cycles, " if cycles else ""
    return "PASS", session + detail, []


def verdict_bist(args):
    if not args.dir:
        fail("gate-bist needs --dir")
    need_file(os.path.join(args.dir, "runs.txt"))
    runs = []
    for number, line in enumerate(open(os.path.join(args.dir, "runs.txt")), 1):
        words = line.split()
        if len(words) < 2:
            fail(f"{args.dir}/runs.txt:{number}: line not understood")
        runs.append((words[0], words[1:]))
    if not runs:
        fail(f"{args.dir}/runs.txt: no run")
    summary = []
    failed = 0
    for name, words in runs:
        result, reason, shown = bist_run(args.dir, name, words, args.timeout)
        failed += result != "PASS"
        summary.append(f"gate-bist run {name}: {result}, {reason}")
        print(summary[-1])
        for line in shown:
            print(f"  {line}")
    changed = changed_inputs(os.path.join(args.dir, "inputs.txt"))
    if changed:
        final = f"FAIL, inputs changed during the run: {' '.join(changed)}"
    elif failed:
        final = f"FAIL, {failed} of {len(runs)} runs failed"
    else:
        final = f"PASS, {len(runs)} runs"
    summary.append(f"gate-bist {args.level}: {final}")
    print(summary[-1])
    open(os.path.join(args.dir, "summary.txt"), "w").write("\n".join(summary) + "\n")
    if not final.startswith("PASS"):
        sys.exit(1)


# VERDICT
# The flow may rewrite a netlist while a check runs, so a run whose inputs changed fails.

def stamp(path):
    status = os.stat(path)
    return f"{status.st_size} {status.st_mtime_ns}"


def write_stamps(path, inputs):
    with open(path, "w") as stamps:
        for source in inputs:
            if source:
                stamps.write(f"{os.path.abspath(source)} {stamp(source)}\n")


def changed_inputs(path):
    need_file(path)
    changed = []
    for line in open(path):
        source, size, time = line.split()
        if not os.path.isfile(source) or stamp(source) != f"{size} {time}":
            changed.append(source)
    return changed


def verdict(args):
    """Passes only on exit 0 with the bench's own PASS line and no FAIL."""
    if args.check == "gate-bist":
        verdict_bist(args)
        return
    if args.log is None or args.status is None:
        fail(f"{args.check} needs --log and --status")
    word = CHECKS[args.check]
    need_file(args.log)
    lines = open(args.log, errors="replace").read().splitlines()
    for line in lines:
        if line.startswith(f"{word}:") or line.startswith("ERROR") or line.startswith("step time"):
            print(line)
    passed = any(line.startswith(f"{word}: PASS") for line in lines)
    failed = any(f"{word}: FAIL" in line for line in lines)
    changed = changed_inputs(os.path.join(os.path.dirname(args.log), "inputs.txt"))
    if changed:
        reason = f"inputs changed during the run: {' '.join(changed)}"
    elif args.status == 124:
        reason = f"time-out after {args.timeout} s"
    elif args.status != 0 and not failed:
        reason = f"the simulator stopped with exit {args.status}, see {args.log}"
        print("\n".join(lines[-15:]))
    elif args.status != 0 or failed:
        reason = "misses listed above"
    elif not passed:
        reason = "no verdict from the bench"
    else:
        print(f"{args.check} {args.level}: PASS")
        return
    print(f"{args.check} {args.level}: FAIL, {reason}")
    sys.exit(1)


# CASES

def read_case(path):
    need_file(path)
    case = {"expect": []}
    for number, line in enumerate(open(path), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        key, values = fields[0], fields[1:]
        if key in ("level", "check", "netlist") and len(values) == 1 and key not in case:
            case[key] = values[0]
        elif key == "edit" and values and "edit" not in case:
            case[key] = values
        elif key == "expect" and len(values) == 1:
            case[key].append(values[0])
        else:
            fail(f"{path}:{number}: line not understood")
    for key in ("level", "check", "edit"):
        if key not in case:
            fail(f"{path}: no {key}")
    if case["check"] not in CHECKS or not case["expect"]:
        fail(f"{path}: unknown check or nothing expected")
    case.setdefault("netlist", "level")
    if case["netlist"] not in ("level", "partition") or (case["netlist"] == "partition" and case["level"] == PARTITION):
        fail(f"{path}: netlist {case['netlist']} not understood at {case['level']}")
    return case


def instance_span(text, name):
    """Start and end of the instance called name, escaped or plain."""
    for pattern in (r"^\s*\w+\s+\\" + re.escape(name) + r"\s+\(", r"^\s*\w+\s+" + re.escape(name) + r"\s+\("):
        found = list(re.finditer(pattern, text, re.M))
        if len(found) > 1:
            fail(f"instance {name} found {len(found)} times")
        if found:
            end = text.index(");", found[0].end())
            return found[0].start(), end + 2
    fail(f"instance {name} not found")


def pin_net(block, pin, name):
    found = re.findall(r"\." + pin + r"\(([^()]*)\)", block)
    if len(found) != 1:
        fail(f"instance {name} has no single pin {pin}")
    return found[0]


def port_driver(text, port, case):
    """Start and end of the cell whose output pin is the only connection of the port."""
    drivers = list(re.finditer(r"\.\w+\(" + re.escape(port) + r"\)", text))
    if len(drivers) != 1:
        fail(f"{case}: {port} is connected to {len(drivers)} pins, not one")
    start = text.rfind(";", 0, drivers[0].start()) + 1
    end = text.index(");", drivers[0].end()) + 2
    return start, end


def edit(args):
    case = read_case(args.case)
    if case["level"] != args.level or case["check"] != args.check:
        fail(f"{args.case}: written for {case['check']} at {case['level']}")
    source = args.partition if case["netlist"] == "partition" else args.netlist
    need_file(source)
    text = open(source).read()
    action, values = case["edit"][0], case["edit"][1:]

    if action == "skip-flop" and len(values) == 2:
        # The flop takes its predecessor's scan input, so the chain loses one flop.
        chain, position = int(values[0]), int(values[1])
        need_file(args.chains)
        chains_before_netlist(args.chains, args.netlist)
        flops = [flop.replace("\\", "") for number, _, flop in chain_lines(args.chains) if number == chain]
        if not 1 <= position < len(flops):
            fail(f"{args.case}: chain {chain} has no flop {position} with a predecessor")
        start, end = instance_span(text, flops[position - 1])
        before = pin_net(text[start:end], "SI", flops[position - 1])
        start, end = instance_span(text, flops[position])
        block = text[start:end]
        own = pin_net(block, "SI", flops[position])
        text = text[:start] + block.replace(f".SI({own})", f".SI({before})") + text[end:]
        note = (f"flop {position} of chain {chain} ({flops[position]}) takes SI from {before.strip()} "
                f"instead of {own.strip()}")

    elif action == "unknown-output" and len(values) == 1:
        # Every input of the cell that drives the port is tied to x.
        port = values[0]
        start, end = port_driver(text, port, args.case)
        block = text[start:end]
        inputs = [pin for pin in re.findall(r"\.(\w+)\([^()]*\)", block) if f".{pin}({port})" not in block]
        if not inputs:
            fail(f"{args.case}: the driver of {port} has no input")
        for pin in inputs:
            block = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}(1'bx)", block)
        text = text[:start] + block + text[end:]
        note = f"inputs {' '.join(inputs)} of the driver of {port} tied to x"

    elif action == "tie-output" and len(values) == 2 and values[1] in ("0", "1"):
        # The output buffer of the port reads a constant, so the port holds it.
        port, value = values
        start, end = port_driver(text, port, args.case)
        block = text[start:end]
        cell = re.match(r"\s*(\S+)\s+(\S+)", block)
        pins = re.findall(r"\.(\w+)\([^()]*\)", block)
        if not cell or not cell.group(1).startswith("BUF") or len(pins) != 2:
            fail(f"{args.case}: {port} is not driven by a buffer")
        pin = [pin for pin in pins if f".{pin}({port})" not in block][0]
        block = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b{value})", block)
        text = text[:start] + block + text[end:]
        note = f"{port} tied to {value} at the input {pin} of its buffer {cell.group(2)}"

    else:
        fail(f"{args.case}: edit not understood")

    # The edited copy takes the place of its netlist in the check's run.
    folder = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(folder, exist_ok=True)
    if case["netlist"] == "partition":
        out, variable = os.path.join(folder, f"{PARTITION}.6_final.v"), "GATE_PARTITION_NETLIST"
    else:
        out, variable = args.out, "GATE_NETLIST"
    open(out, "w").write(text)
    open(os.path.join(folder, "edit.vars"), "w").write(f"{variable}={out}\n")
    print(f"case {os.path.basename(args.case)}: {note} in {case['netlist']} netlist {os.path.basename(source)}")


def misses(word, lines):
    """Chains that failed, outputs reported unknown, or BIST runs that the bench failed."""
    if word == "bist":
        return {line.split()[2].rstrip(":") for line in lines
                if re.match(rf"gate-bist run \S+: FAIL, {BENCH_MISS} ", line)}
    if word == "scan":
        return {line.split()[1] for line in lines if re.match(r"scan:\s+\d+\s", line) and "FAIL" in line}
    return {line.split()[1] for line in lines if re.match(r"reset: \w+ unknown in", line)}


def result_log(check, folder):
    return os.path.join(folder, "summary.txt" if check == "gate-bist" else "sim.log")


def other_failures(lines):
    """BIST runs that failed for a reason other than the bench's verdict."""
    return [line for line in lines
            if re.match(r"gate-bist run \S+: FAIL", line) and not re.match(rf"gate-bist run \S+: FAIL, {BENCH_MISS} ", line)]


def fresh(args):
    """Whether a check's folder holds a finished run on inputs that have not changed since."""
    log = result_log(args.check, args.dir)
    need_file(log)
    changed = changed_inputs(os.path.join(args.dir, "inputs.txt"))
    if changed:
        fail(f"{args.dir}: inputs changed since the run: {' '.join(changed)}")


def judge(args):
    """A case passes when its check fails with the unedited netlist's misses plus those named."""
    case = read_case(args.case)
    word = CHECKS[case["check"]]
    name = os.path.basename(args.case)
    fresh(argparse.Namespace(check=case["check"], dir=args.baseline))
    baseline_lines = open(result_log(case["check"], args.baseline), errors="replace").read().splitlines()
    verdict_word = "gate-bist \\w+" if word == "bist" else word
    if not any(re.search(rf"{verdict_word}: (PASS|FAIL)", line) for line in baseline_lines):
        fail(f"case {name}: the unedited run in {args.baseline} has no verdict")
    need_file(args.log)
    lines = open(args.log, errors="replace").read().splitlines()
    if args.status == 0 or not any(line.startswith(f"{case['check']} {case['level']}: FAIL") for line in lines):
        fail(f"case {name}: the check did not fail")
    if word == "bist":
        # Only the bench's own verdicts count, so that a crash or a time-out cannot pass a case.
        for label, found in (("the unedited run", other_failures(baseline_lines)), ("the edited run", other_failures(lines))):
            if found:
                fail(f"case {name}: {label} has a failure that is not the bench's: {found[0]}")
        if any(line.startswith(f"{case['check']} {case['level']}: FAIL, inputs changed") for line in lines):
            fail(f"case {name}: inputs changed during the edited run")
    expected = set(case["expect"])
    before = misses(word, baseline_lines)
    after = misses(word, lines)
    if expected & before:
        fail(f"case {name}: {' '.join(sorted(expected & before))} missed already without the edit")
    if after != before | expected:
        fail(f"case {name}: missed {' '.join(sorted(after)) or 'nothing'}, "
             f"expected {' '.join(sorted(before | expected))}")
    if word == "scan":
        report = f"chains {' '.join(sorted(expected, key=int))} missed"
    elif word == "bist":
        report = f"runs {' '.join(sorted(expected))} failed by the bench"
    else:
        report = f"{' '.join(sorted(expected))} unknown"
    if before:
        report += f", on top of {len(before)} misses without the edit"
    print(f"case {name}: PASS, the check failed as expected ({report})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("setup")
    command.add_argument("--check", choices=CHECKS, required=True)
    command.add_argument("--level", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--partition")
    command.add_argument("--sdc")
    command.add_argument("--chains")
    command.add_argument("--interface", default="doc/interface.rst")
    command.add_argument("--design")
    command.add_argument("--cell-models", required=True)
    command.add_argument("--bench")
    command.add_argument("--out", required=True)

    command = commands.add_parser("verdict")
    command.add_argument("--check", choices=CHECKS, required=True)
    command.add_argument("--level", required=True)
    command.add_argument("--log")
    command.add_argument("--status", type=int)
    command.add_argument("--dir")
    command.add_argument("--timeout", default="?")

    command = commands.add_parser("edit")
    command.add_argument("--case", required=True)
    command.add_argument("--check", choices=CHECKS, required=True)
    command.add_argument("--level", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--partition")
    command.add_argument("--chains")
    command.add_argument("--out", required=True)

    command = commands.add_parser("fresh")
    command.add_argument("--check", choices=CHECKS, required=True)
    command.add_argument("--dir", required=True)

    command = commands.add_parser("judge")
    command.add_argument("--case", required=True)
    command.add_argument("--baseline", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--status", type=int, required=True)

    args = parser.parse_args()
    try:
        {"setup": setup, "verdict": verdict, "edit": edit, "fresh": fresh, "judge": judge}[args.command](args)
    except (CheckError, OSError, ValueError) as error:
        print(f"{args.command}: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
