#!/usr/bin/env python3
"""Runs a check on spoiled copies of its inputs, which it must fail as each case names."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CASE_DIR = "build/cases"
KEYS = ("check", "edit", "expect")


class CaseError(Exception):
    pass


def read_case(path):
    case = {"expect": []}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        value = value.strip()
        if key not in KEYS or not value:
            raise CaseError("%s:%d: unexpected line: %s" % (path, number, line))
        if key == "expect":
            case["expect"].append(value)
        else:
            case[key] = value.split()
    for key in KEYS:
        if not case.get(key):
            raise CaseError("%s: no %s" % (path, key))
    return case


def copy_with_appendix(source, appendix, target):
    """A constraint file that reads the project's own and then the case's lines."""
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as out:
        out.write("source %s\n" % source)
        out.write(open(appendix).read())


def rename_module(partition_dir, old, new, work):
    target = os.path.join(work, "tlc_chan")
    os.makedirs(target, exist_ok=True)
    text = open(os.path.join(partition_dir, "6_final.v")).read()
    text, count = re.subn(r"^module\s+%s\b" % re.escape(old), "module " + new, text, flags=re.M)
    if count != 1:
        raise CaseError("module %s found %d times in the partition's netlist" % (old, count))
    open(os.path.join(target, "6_final.v"), "w").write(text)
    spef = os.path.join(target, "6_final.spef")
    if os.path.lexists(spef):
        os.remove(spef)
    os.symlink(os.path.abspath(os.path.join(partition_dir, "6_final.spef")), spef)
    return target


def move_partition(def_file, instance, shift_um, target):
    moved = 0
    with open(def_file) as source, open(target, "w") as out:
        units = None
        for line in source:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            found = re.match(r"(\s*-\s+%s\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)" % re.escape(instance), line)
            if found and units:
                line = "%s%d%s\n" % (found.group(1), int(found.group(2)) + round(shift_um * units), found.group(3))
                moved += 1
            out.write(line)
    if moved != 1:
        raise CaseError("%s placed %d times in %s" % (instance, moved, def_file))


def lef_masters(paths):
    names = set()
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                names.add(found.group(1))
    return names


def slvt_swap(def_file, every, lefs, target):
    masters = lef_masters(lefs)
    logic = 0
    swapped = 0
    section = False
    with open(def_file) as source, open(target, "w") as out:
        for line in source:
            if line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                section = False
            found = section and re.match(r"(\s*-\s+\S+\s+)(\S+?)_(L|R)(\s.*)", line, re.S)
            if found and not found.group(2).startswith(("FILLER", "TAPCELL", "DECAP")):
                logic += 1
                twin = found.group(2) + "_SL"
                if logic % every == 0 and twin in masters:
                    line = found.group(1) + twin + found.group(4)
                    swapped += 1
            out.write(line)
    if not swapped:
        raise CaseError("no cell of %s has an SLVT twin" % def_file)
    return swapped


def run_check(make, check, settings, log):
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.call([make, "--no-print-directory", check] + settings, stdout=out, stderr=subprocess.STDOUT)
    return open(log, errors="replace").read(), status, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True)
    parser.add_argument("--make", default="make")
    parser.add_argument("--partition-dir", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cases", nargs="*", default=[])
    args = parser.parse_args()

    if not args.cases:
        print("%s cases: none in tests/cases" % args.check)
        print("0 passed, 1 failed")
        return 1

    # The unspoiled inputs must show none of the misses that the cases expect.
    baseline_dir = os.path.join(CASE_DIR, "baseline." + args.check)
    shutil.rmtree(baseline_dir, ignore_errors=True)
    os.makedirs(baseline_dir)
    modes = {"func"}
    for path in args.cases:
        try:
            edit = read_case(path)["edit"]
        except (CaseError, OSError):
            continue
        if edit[0] == "sdc" and len(edit) == 3:
            modes.add(edit[1])
    settings = ["FLAT_MODES=" + " ".join(sorted(modes)), "FLAT_DIR=" + os.path.join(baseline_dir, "flat_timing")] \
        if args.check == "flat-timing" else ["TARGETS_DIR=" + os.path.join(baseline_dir, "targets")]
    baseline, status, seconds = run_check(args.make, args.check, settings, os.path.join(baseline_dir, "check.log"))
    print("unspoiled inputs: exit %d (%.0f s)" % (status, seconds))

    passed = 0
    failed = 0
    for path in args.cases:
        name = os.path.basename(path)[:-len(".case")]
        work = os.path.join(CASE_DIR, name)
        start = time.time()
        try:
            case = read_case(path)
            if case["check"] != [args.check]:
                raise CaseError("%s is a case of %s" % (path, " ".join(case["check"])))
            shutil.rmtree(work, ignore_errors=True)
            os.makedirs(work)
            edit = case["edit"]
            settings = []
            if args.check == "flat-timing":
                settings += ["FLAT_DIR=" + os.path.join(work, "flat_timing")]
            else:
                settings += ["TARGETS_DIR=" + os.path.join(work, "targets")]
            if edit[0] == "sdc" and len(edit) == 3:
                mode, appendix = edit[1:]
                copy_with_appendix("constraints/tlc_cluster.%s.sdc" % mode, appendix,
                                   os.path.join(work, "constraints", "tlc_cluster.%s.sdc" % mode))
                settings += ["FLAT_MODES=" + mode, "FLAT_SDC_DIR=" + os.path.join(work, "constraints")]
            elif edit[0] == "rename-module" and len(edit) == 3:
                target = rename_module(args.partition_dir, edit[1], edit[2], work)
                settings += ["FLAT_MODES=func", "PARTITION_DIR=" + target]
            elif edit[0] == "move-partition" and len(edit) == 3:
                target = os.path.join(work, "6_final.def")
                move_partition(args.cluster_def, edit[1], float(edit[2]), target)
                settings += ["CLUSTER_DEF=" + target]
            elif edit[0] == "slvt-swap" and len(edit) == 2:
                target = os.path.join(work, "6_final.def")
                count = slvt_swap(args.partition_def, int(edit[1]), args.lef, target)
                print("%s: %d cells swapped to SLVT" % (name, count))
                settings += ["PARTITION_DEF=" + target]
            elif edit[0] == "sram-sdc" and len(edit) == 2:
                target = os.path.join(work, "tlc_chan.func.sdc")
                copy_with_appendix("constraints/tlc_chan.func.sdc", edit[1], target)
                settings += ["TARGET_SDC=" + target]
            else:
                raise CaseError("%s: unknown edit %s" % (path, " ".join(edit)))

            for pattern in case["expect"]:
                if re.search(pattern, baseline, re.M):
                    raise CaseError("the unspoiled inputs already show '%s'" % pattern)
            log = os.path.join(work, "check.log")
            output, status, _ = run_check(args.make, args.check, settings, log)
            if status == 0:
                raise CaseError("the check passed on the spoiled input (%s)" % log)
            for pattern in case["expect"]:
                found = re.search(pattern, output, re.M)
                if not found:
                    raise CaseError("exit %d without a line matching '%s' (%s)" % (status, pattern, log))
                print("%s: seen  %s" % (name, output[found.start():output.find("\n", found.start())].rstrip()))
            print("%s: pass, exit %d as expected (%.0f s)" % (name, status, time.time() - start))
            passed += 1
        except (CaseError, OSError, ValueError) as problem:
            print("%s: FAIL, %s (%.0f s)" % (name, problem, time.time() - start))
            failed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
