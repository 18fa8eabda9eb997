#!/usr/bin/env python3
"""Port paths of the partitions at the cluster: Liberty views against flat timing."""

import argparse
import os
import re
import sys

GROUPS = ("fabric_in", "fabric_out", "channel_in", "ready_in", "channel_out", "test_bist")
# The cluster's port budgets count from a register at the mean clock arrival, and that
# register differs between the two sessions. The outputs are therefore compared by their
# arrival just past the partition's edge (the latest of the port's paths for setup, the
# earliest for hold), and the paths from input ports net of the difference in their start.
BY_ARRIVAL = ("fabric_out", "channel_out")
FROM_PORTS = ("fabric_in", "channel_in", "ready_in")
# The test and BIST group mixes inputs and outputs. Its paths that end on a partition's pin in the
# views' session (a scan_in from the cluster's port, a relay's output) are inputs, and are netted
# of the start as well: on the 1.2 layouts the start alone read 8.2 ps apart on u_chan0's scan_in.
# Its paths from rst_n through a port gate to a cluster port end at the port's budget, which
# counts from a different register in each session, so they are compared by their arrival
# where they leave the partition, like the outputs.
PARTITION_PIN = re.compile(r"u_chan\d+/[^/]+$")
CLUSTER_PORT = re.compile(r"[^/]+$")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
SOURCES = ("views", "flat")


def read_results(path):
    table = {}
    done = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "done" and len(fields) == 2:
            done = True
        elif len(fields) == 8 and not done:
            instance, group, corner, check, worst, arrival, start, endpoint = fields
            if worst == "none":
                table[instance, group, corner, check] = None
            else:
                table[instance, group, corner, check] = (float(worst), float(arrival), float(start), endpoint)
        else:
            raise ValueError("%s:%d: unexpected line: %s" % (path, number, line))
    if not done:
        raise ValueError("%s has no closing line, so the session did not finish" % path)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--optimistic", type=float, default=5.0, help="most that the views may read better, ps")
    parser.add_argument("--pessimistic", type=float, default=10.0,
                        help="views that read a group worse than this are noted, since sign-off errs safe there, ps")
    args = parser.parse_args()

    failures = []
    notes = []
    for mode in args.modes:
        tables = {}
        for source in SOURCES:
            path = os.path.join(args.dir, "%s.%s.results" % (source, mode))
            if not os.path.exists(path):
                sys.exit("FAIL: %s is missing, so the %s session of %s did not run" % (path, source, mode))
            try:
                tables[source] = read_results(path)
            except ValueError as problem:
                sys.exit("FAIL: %s" % problem)
        instances = sorted({key[0] for key in tables["flat"]})
        if len(instances) != 8 or sorted({key[0] for key in tables["views"]}) != instances:
            sys.exit("FAIL: the sessions of %s do not both hold the eight partitions" % mode)

        print("mode %s: worst slack over the eight partitions, ps, and the largest difference by which the views" % mode)
        print("read a path better than flat timing (slack net of the start for inputs, arrival past the edge for outputs)")
        print("%-12s %-6s %-6s %9s %9s %9s  %s" % ("group", "corner", "check", "views", "flat", "diff", "where"))
        for group in GROUPS:
            for corner in CORNERS:
                for check in CHECKS:
                    worst = {}
                    largest = None
                    for instance in instances:
                        key = (instance, group, corner, check)
                        pair = []
                        for source in SOURCES:
                            if key not in tables[source]:
                                sys.exit("FAIL: %s %s lacks %s" % (source, mode, " ".join(key)))
                            pair.append(tables[source][key])
                        if (pair[0] is None) != (pair[1] is None):
                            failures.append("%s %s: a path in one session only" % (mode, " ".join(key)))
                            continue
                        if pair[0] is None:
                            continue
                        for source, value in zip(SOURCES, pair):
                            if source not in worst or value[0] < worst[source]:
                                worst[source] = value[0]
                        by_arrival = group in BY_ARRIVAL or (group == "test_bist" and
                                                             CLUSTER_PORT.fullmatch(pair[0][3]))
                        if not by_arrival:
                            difference = pair[0][0] - pair[1][0]
                            if group in FROM_PORTS or PARTITION_PIN.fullmatch(pair[0][3]):
                                later_start = pair[1][2] - pair[0][2]
                                difference += -later_start if check == "setup" else later_start
                        elif check == "setup":
                            difference = pair[1][1] - pair[0][1]
                        else:
                            difference = pair[0][1] - pair[1][1]
                        if largest is None or abs(difference) > abs(largest[0]):
                            largest = (difference, instance, pair[1][3])
                    if largest is None:
                        print("%-12s %-6s %-6s %9s %9s %9s" % (group, corner, check, "none", "none", ""))
                        continue
                    print("%-12s %-6s %-6s %9.2f %9.2f %+9.2f  %s %s" % (group, corner, check, worst["views"],
                          worst["flat"], largest[0], largest[1], largest[2]))
                    if -largest[0] > args.pessimistic:
                        notes.append("%s %s %s %s: the views read %.2f ps worse than flat timing at %s" % (
                            mode, group, corner, check, -largest[0], largest[1]))
                    if largest[0] > args.optimistic:
                        failures.append("%s %s %s %s: views and flat differ by %+.2f ps at %s" % (
                            mode, group, corner, check, largest[0], largest[1]))
    for note in notes:
        print("note: " + note)
    if failures:
        print("FAIL: %d groups that the views read over %.1f ps better than flat timing" % (len(failures), args.optimistic))
        for failure in failures:
            print("  " + failure)
        return 1
    print("PASS: the views read no port group over %.1f ps better than flat timing" % args.optimistic)
    return 0


if __name__ == "__main__":
    sys.exit(main())
