#!/usr/bin/env python3
"""Table of the flat timing sessions, one for each mode, and their verdict."""

import argparse
import os
import re
import sys

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")


def read_results(path):
    summary = {}
    paths = {}
    done = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        if kind == "summary" and len(fields) == 7:
            corner, check, worst, total, count, crossing = fields[1:]
            summary[corner, check] = {
                "worst": float(worst),
                "total": float(total),
                "count": int(count),
                "crossing": None if crossing == "none" else float(crossing),
            }
        elif kind in ("path", "crossing") and len(fields) == 6:
            corner, check, slack, start, end = fields[1:]
            paths.setdefault((kind, corner, check), []).append((float(slack), start, end))
        elif kind == "done" and len(fields) == 2:
            done = fields[1]
        else:
            raise ValueError("%s:%d: unexpected line: %s" % (path, number, line))
    if done is None:
        raise ValueError("%s has no closing line, so the session did not finish" % path)
    missing = [key for key in ((c, k) for c in CORNERS for k in CHECKS) if key not in summary]
    if missing:
        raise ValueError("%s lacks %s" % (path, ", ".join("%s %s" % key for key in missing)))
    return summary, paths


def step_time(log):
    if not os.path.exists(log):
        return "?"
    found = re.findall(r"^step time ([\d.]+) s, peak memory (\d+) kB", open(log, errors="replace").read(), re.M)
    if not found:
        return "?"
    seconds, memory = found[-1]
    return "%.0f s, %.1f GB" % (float(seconds), int(memory) / 1e6)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    failures = []
    unreadable = []
    rows = []
    details = []
    for mode in args.modes:
        results = os.path.join(args.dir, mode + ".results")
        log = os.path.join(args.dir, mode + ".log")
        if not os.path.exists(results):
            unreadable.append("%s: no results, so the session stopped early (log: %s)" % (mode, log))
            continue
        try:
            summary, paths = read_results(results)
        except (OSError, ValueError) as problem:
            unreadable.append("%s: %s (log: %s)" % (mode, problem, log))
            continue
        for corner in CORNERS:
            setup = summary[corner, "setup"]
            hold = summary[corner, "hold"]
            rows.append((mode, corner, setup, hold, step_time(log) if corner == CORNERS[0] else ""))
            for check in CHECKS:
                figures = summary[corner, check]
                if figures["worst"] < 0:
                    failures.append("MISS %s %s %s: worst %.2f ps, total %.2f ps, %d endpoints"
                                    % (mode, corner, check, figures["worst"], figures["total"], figures["count"]))
                for kind, title in (("path", "worst paths"), ("crossing", "worst paths across a partition's edge")):
                    listed = paths.get((kind, corner, check), [])
                    details.append("%s %s %s, %s:" % (mode, corner, check, title))
                    details.extend("  %9.2f  %s -> %s" % item for item in listed)
                    if not listed:
                        details.append("  none")

    print("Flat timing: tlc_cluster with the routed tlc_chan netlist in every u_chanN, extracted parasitics")
    print()
    header = ("mode", "corner", "setup worst", "setup TNS", "setup ends", "hold worst", "hold TNS", "hold ends",
              "across setup", "across hold", "run")
    print("%-6s %-6s %11s %11s %10s %10s %10s %9s %12s %11s  %s" % header)
    for mode, corner, setup, hold, run in rows:
        crossing = ["none" if value is None else "%.2f" % value for value in (setup["crossing"], hold["crossing"])]
        print("%-6s %-6s %11.2f %11.2f %10d %10.2f %10.2f %9d %12s %11s  %s"
              % (mode, corner, setup["worst"], setup["total"], setup["count"], hold["worst"], hold["total"],
                 hold["count"], crossing[0], crossing[1], run))
    print()
    print("Slacks in ps. 'ends' counts violating endpoints, and 'across' is the worst path through a partition's pins.")
    print()
    for line in details:
        print(line)
    print()
    for line in unreadable:
        print("CANNOT RUN " + line)
    for line in failures:
        print(line)
    if unreadable:
        print("flat timing: FAIL, %d of %d modes could not be timed" % (len(unreadable), len(args.modes)))
        return 2
    if failures:
        print("flat timing: FAIL, %d negative slacks" % len(failures))
        return 1
    print("flat timing: PASS in %s at both corners" % ", ".join(args.modes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
