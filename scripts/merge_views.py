#!/usr/bin/env python3
"""Timing view with the delay arcs of one model and the setup and hold arcs of another."""

import argparse
import re
import sys

CHECK_TYPES = re.compile(r"^\s*timing_type\s*:\s*(setup|hold|recovery|removal)_\w+\s*;")


class Group:
    def __init__(self, head, line):
        self.head = head
        self.line = line
        self.items = []


def parse(path):
    root = Group("", 0)
    stack = [root]
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        opens = line.count("{")
        closes = line.count("}")
        if opens and (opens > 1 or closes or not stripped.endswith("{")):
            raise ValueError("%s:%d: a group must open at the end of its own line" % (path, number))
        if closes and (closes > 1 or stripped != "}"):
            raise ValueError("%s:%d: a group must close on a line of its own" % (path, number))
        if opens:
            group = Group(line, number)
            stack[-1].items.append(group)
            stack.append(group)
        elif closes:
            if len(stack) == 1:
                raise ValueError("%s:%d: a group closes that was never opened" % (path, number))
            stack[-1].items.append(line)
            stack.pop()
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        raise ValueError("%s: %d groups are not closed" % (path, len(stack) - 1))
    return root


def timing_type(group):
    for item in group.items:
        if isinstance(item, str):
            found = CHECK_TYPES.match(item)
            if found:
                return found.group(1)
    return None


def related(group):
    return [item.strip() for item in group.items if isinstance(item, str) and "related_pin" in item]


def merge(delays, checks, path, counts):
    if len(delays.items) != len(checks.items):
        raise ValueError("%s differs from the other model in shape near line %d" % (path, delays.line))
    merged = Group(delays.head, delays.line)
    for own, other in zip(delays.items, checks.items):
        if isinstance(own, str) != isinstance(other, str):
            raise ValueError("the models differ in shape near line %d" % delays.line)
        if isinstance(own, str):
            merged.items.append(own)
            continue
        if own.head.strip() != other.head.strip():
            raise ValueError("group %s at line %d faces %s" % (own.head.strip(), own.line, other.head.strip()))
        kind = timing_type(own)
        if own.head.strip().startswith("timing"):
            if kind != timing_type(other) or related(own) != related(other):
                raise ValueError("timing group at line %d is not the same arc in both models" % own.line)
            if kind:
                merged.items.append(other)
                counts[kind] = counts.get(kind, 0) + 1
            else:
                merged.items.append(own)
                counts["delay"] = counts.get("delay", 0) + 1
            continue
        merged.items.append(merge(own, other, path, counts))
    return merged


def write(group, out):
    if group.head:
        out.write(group.head)
    for item in group.items:
        if isinstance(item, str):
            out.write(item)
        else:
            write(item, out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delays", required=True, help="model written without derates")
    parser.add_argument("--checks", required=True, help="model written with the derates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        delays = parse(args.delays)
        checks = parse(args.checks)
        counts = {}
        merged = merge(delays, checks, args.delays, counts)
    except (OSError, ValueError) as problem:
        sys.exit("merge_views: %s" % problem)
    if not counts.get("setup") or not counts.get("hold") or not counts.get("delay"):
        sys.exit("merge_views: the models hold %s, not setup, hold and delay arcs" % counts)
    with open(args.out, "w") as out:
        write(merged, out)
    print("merge_views: %s from %s" % (args.out, ", ".join("%d %s" % (counts[k], k) for k in sorted(counts))))


if __name__ == "__main__":
    main()
