#!/usr/bin/env python3
"""Adds one run of a level to runs/runs.csv, at placement or at the routed end."""

import argparse
import csv
import os
import re
import sys

FIELDS = ["run", "level", "stage", "rtl", "wns_ps", "tns_ps", "hold_ps", "overflow", "design_area_um2",
          "utilization_pct", "cells", "synth_cells", "note", "drc"]

# Report, log with the overflow, and log with the router's violations of each stage
STAGES = {
    "placement": ("5_place.rpt", "5_place.log", None),
    "final": ("6_final.rpt", "6_2_grt.log", "6_3_route.log"),
}


def find(pattern, text, default=""):
    match = re.search(pattern, text, re.M)
    return match.group(1) if match else default


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--note", default="")
    parser.add_argument("--stage", choices=sorted(STAGES), default="placement")
    parser.add_argument("--table", default="runs/runs.csv")
    args = parser.parse_args()

    report_name, overflow_log, route_log = STAGES[args.stage]
    report = open(os.path.join(args.build, report_name)).read()
    log = open(os.path.join(args.build, overflow_log)).read()
    synth = open(os.path.join(args.build, "synth_cells.rpt")).read()
    if args.stage == "placement":
        overflow = find(r"GPL-1019\] Final overflow: (\S+)", log)
        drc = ""
    else:
        # Global routing overflow: gcell edges over their real capacity
        overflow = str(sum(int(n) for n in re.findall(r"GRT-9014\] (\d+) gcell edges", log)))
        # The ECO's route, where it ran, comes after the main one
        text = open(os.path.join(args.build, route_log)).read()
        eco_log = os.path.join(args.build, "6_5_eco.log")
        if os.path.exists(eco_log):
            text += open(eco_log).read()
        routes = re.findall(r"Number of violations = (\d+)", text)
        drc = routes[-1] if routes else ""
    row = {
        "run": args.run,
        "level": args.level,
        "stage": args.stage,
        "rtl": args.rtl,
        "wns_ps": find(r"^wns max (\S+)", report),
        "tns_ps": find(r"^tns max (\S+)", report),
        "hold_ps": find(r"^worst slack min (\S+)", report),
        "overflow": overflow,
        "design_area_um2": find(r"^Design area (\S+) um", report),
        "utilization_pct": find(r"^Design area \S+ um\^2 (\S+)% utilization", report),
        "cells": find(r"^cells (\d+)", report),
        "synth_cells": find(r"^\s*(\d+)\s+[\d.]+\s+cells", synth),
        "note": args.note,
        "drc": drc,
    }
    if not row["wns_ps"] or not row["cells"]:
        print("record_run: no %s figures in %s" % (args.stage, args.build))
        return 1
    new_table = not os.path.exists(args.table)
    with open(args.table, "a", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=FIELDS)
        if new_table:
            writer.writeheader()
        writer.writerow(row)
    print(",".join(row[field] for field in FIELDS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
