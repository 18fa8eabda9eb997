#!/usr/bin/env python3

import argparse
import re
import sys

FLOP = re.compile(r"(?P<register>.+)\$_(?P<type>S?DFFE?)_\w+")


def fail(message):
    sys.exit("load_rates: FAIL, " + message)


def read_log(path, status, window):
    """Groups, each probe's cycles (time in ns, counts) and the figures of a run."""
    groups = []
    cycles = {}
    figures = {}
    passed = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read the bench's log: %s" % error)
    for number, line in enumerate(lines, 1):
        if line.startswith("RATES GROUP\t"):
            fields = line.split("\t")
            if len(fields) != 8 or not fields[1].isdigit() or not fields[5].isdigit():
                fail("%s:%d: unparsed group line" % (path, number))
            group = {"unit": fields[2], "scope": fields[3], "kind": fields[4], "entries": int(fields[5]),
                     "registers": fields[6].split(), "expression": fields[7]}
            index = int(fields[1])
            if index == len(groups):
                groups.append(group)
            elif index > len(groups) or groups[index] != group:
                fail("%s:%d: group %d out of order or unlike another probe's" % (path, number, index))
        elif line.startswith("RATES CYCLE "):
            words = line.split()[2:]
            if len(words) != len(groups) + 2 or not all(word.isdigit() for word in words[1:]):
                fail("%s:%d: a cycle line needs a probe, a time and %d counts" % (path, number, len(groups)))
            cycles.setdefault(words[0], []).append((int(words[1]) / 1000.0, [int(word) for word in words[2:]]))
        elif line.startswith("FIGURE "):
            words = line.split()
            if len(words) == 3:
                figures[words[1]] = float(words[2])
        elif line.strip() == "BENCH PASS":
            passed = True
    if status != 0 or not passed:
        fail("the bench run did not pass (exit %d%s); see %s" % (status, "" if passed else ", no BENCH PASS", path))
    if not groups or not cycles:
        fail("no register groups or no cycles in %s; is the probe in the file list?" % path)
    if len({len(each) for each in cycles.values()}) != 1:
        fail("the probes in %s counted different numbers of cycles" % path)
    for key in window:
        if key not in figures:
            fail("the run printed no FIGURE %s, so the steady window is unknown" % key)
    return groups, cycles, figures


def read_flops(path):
    flops = {}
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read the power table: %s" % error)
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail("%s is not a sign-off power table (header %s)" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s:%d: unparsed row" % (path, number))
            found = FLOP.fullmatch(fields[0])
            if found and re.match(r"SDF|DFF", fields[1]):
                try:
                    watts = float(fields[-1])
                except ValueError:
                    fail("%s:%d: unparsed power %s" % (path, number, fields[-1]))
                flops[fields[0]] = (found.group("register"), "E" in found.group("type"), watts)
    if not flops:
        fail("no flops in %s" % path)
    return flops


def pattern(scope, register):
    name = re.escape(scope + "." + register).replace(r"\*", r"\d+")
    return re.compile(name + r"(\[\d+\])*")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the bench run with the probe")
    parser.add_argument("--status", type=int, default=0, help="exit status of that run")
    parser.add_argument("--power", required=True, help="instances.tsv of the partition's sign-off power run")
    parser.add_argument("--window", nargs=2, default=["steady_start_ns", "steady_end_ns"], metavar="FIGURE",
                        help="figures of the run that open and close the steady window")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    groups, cycles, figures = read_log(args.log, args.status, args.window)
    flops = read_flops(args.power)
    start, end = (figures[key] for key in args.window)
    steady = {probe: [counts for time, counts in each if start < time <= end] for probe, each in cycles.items()}
    if not all(steady.values()):
        fail("no cycle lies in the steady window %g to %g ns" % (start, end))
    whole = {probe: [counts for _, counts in each] for probe, each in cycles.items()}

    # FLOPS OF EACH GROUP
    owner = {}
    for index, group in enumerate(groups):
        patterns = [pattern(group["scope"], register) for register in group["registers"]]
        group["flops"] = [name for name, (register, _, _) in flops.items()
                          if any(each.fullmatch(register) for each in patterns)]
        if not group["flops"]:
            fail("group %d (%s %s) matches no flop of %s" % (index, group["scope"], " ".join(group["registers"]), args.power))
        for name in group["flops"]:
            if name in owner:
                fail("flop %s is in groups %d and %d" % (name, owner[name], index))
            owner[name] = index

    # RATES
    # Means over the probes, one in each partition of the bench
    def rate(samples, index, entries):
        return sum(counts[index] for counts in samples) / (entries * len(samples))

    rows = []
    for index, group in enumerate(groups):
        entries = group["entries"]
        if max(counts[index] for each in whole.values() for counts in each) > entries:
            fail("group %d counts more than its %d entries in a cycle" % (index, entries))
        window = [rate(samples, index, entries) for samples in steady.values()]
        any_entry = [sum(1 for counts in samples if counts[index]) / len(samples) for samples in steady.values()]
        overall = [rate(samples, index, entries) for samples in whole.values()]
        enabled = sum(1 for name in group["flops"] if flops[name][1])
        watts = sum(flops[name][2] for name in group["flops"])
        spread = "%.1f-%.1f" % (100 * min(window), 100 * max(window))
        rows.append((group["unit"], " ".join(group["registers"]), group["kind"], len(group["flops"]), enabled, entries,
                     100 * sum(window) / len(window), 100 * sum(any_entry) / len(any_entry) if entries > 1 else None,
                     spread, 100 * sum(overall) / len(overall), 1e3 * watts, group["expression"]))

    probes = sorted(cycles)
    samples = next(iter(cycles.values()))
    lines = ["Load rates of the enable register groups, bench run %s" % args.log,
             "probes: %s" % ", ".join(probes),
             "steady window %.1f to %.1f ns (%d cycles), whole run %d cycles to %.1f ns" %
             (start, end, len(next(iter(steady.values()))), len(samples), samples[-1][0]),
             "rate: share of cycles in which an entry's enable is high, mean over the entries and probes; "
             "any: at least one entry; range: lowest and highest probe",
             "flops and mW: the group's flops in %s and their power there" % args.power,
             ""]
    head = "%-12s %-5s %6s %6s %4s %8s %6s %11s %8s %8s  %-60s %s" % (
        "unit", "kind", "flops", "enable", "ent", "steady%", "any%", "range%", "whole%", "mW 1.1", "registers",
        "enable expression")
    lines += [head, "-" * len(head)]
    for (unit, registers, kind, count, enabled, entries, window, any_entry, spread, overall, milliwatts,
         expression) in rows:
        lines.append("%-12s %-5s %6d %6d %4d %8.1f %6s %11s %8.1f %8.3f  %-60s %s" % (
            unit, "gate" if kind == "clock gate" else "en", count, enabled, entries, window,
            "" if any_entry is None else "%.1f" % any_entry, spread, overall, milliwatts, registers, expression))

    # COVERAGE
    enable_flops = [name for name, (_, enabled, _) in flops.items() if enabled]
    covered = [name for name in enable_flops if name in owner]
    lines += ["",
              "flops built with an enable: %d, %.3f mW; in the groups above: %d, %.3f mW" % (
                  len(enable_flops), 1e3 * sum(flops[name][2] for name in enable_flops),
                  len(covered), 1e3 * sum(flops[name][2] for name in covered)),
              "flops behind the clock gates above: %d, %.3f mW" % (
                  sum(row[3] for row in rows if row[2] == "clock gate"),
                  sum(row[10] for row in rows if row[2] == "clock gate"))]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        open(args.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
