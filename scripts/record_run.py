#!/usr/bin/env python3
"""Adds one placement run of a level to runs/runs.csv."""

import argparse
import csv
import os
import re
import sys

FIELDS = ["run", "level", "stage", "rtl", "wns_ps", "tns_ps", "hold_ps", "overflow", "design_area_um2",
          "utilization_pct", "cells", "synth_cells", "note"]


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
    parser.add_argument("--table", default="runs/runs.csv")
    args = parser.parse_args()

    report = open(os.path.join(args.build, "5_place.rpt")).read()
    log = open(os.path.join(args.build, "5_place.log")).read()
    synth = open(os.path.join(args.build, "synth_cells.rpt")).read()
    row = {
        "run": args.run,
        "level": args.level,
        "stage": "placement",
        "rtl": args.rtl,
        "wns_ps": find(r"^wns max (\S+)", report),
        "tns_ps": find(r"^tns max (\S+)", report),
        "hold_ps": find(r"^worst slack min (\S+)", report),
        "overflow": find(r"GPL-1019\] Final overflow: (\S+)", log),
        "design_area_um2": find(r"^Design area (\S+) um", report),
        "utilization_pct": find(r"^Design area \S+ um\^2 (\S+)% utilization", report),
        "cells": find(r"^cells (\d+)", report),
        "synth_cells": find(r"^\s*(\d+)\s+[\d.]+\s+cells", synth),
        "note": args.note,
    }
    if not row["wns_ps"] or not row["cells"]:
        print("record_run: no placement figures in %s" % args.build)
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
