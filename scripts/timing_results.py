#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

SCRIPT = "scripts/timing_results.py"
MODES = ("func", "mbist", "shift")
CORNERS = (("SS", "slow"), ("FF", "fast"), ("TT", "typical"))
NEEDED_CORNERS = ("SS", "FF")
CHECKS = {
    ("max", "setup"): "setup",
    ("max", "output setup"): "setup",
    ("min", "hold"): "hold",
    ("min", "output hold"): "hold",
    ("max", "recovery"): "recovery",
    ("min", "removal"): "removal",
}
FLAT_CORNERS = ("slow", "fast")
# The report and the table of the timing session round slacks differently
TOLERANCE_NS = 1e-5


class Missing(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Missing("%s: %r is not a number" % (where, text))


def read_table(path, sram_cells):
    if not os.path.exists(path):
        raise Missing("%s is missing" % path)
    ends = {"setup": [], "hold": [], "recovery": [], "removal": []}
    worst = {}
    srams = set()
    cells = set()
    for count, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        where = "%s:%d" % (path, count)
        if fields[0] == "slack":
            if len(fields) != 7:
                raise Missing("%s: slack line with %d fields" % (where, len(fields)))
            check = CHECKS.get((fields[1], fields[2]))
            if check is None:
                raise Missing("%s: unknown check %s %s" % (where, fields[1], fields[2]))
            ends[check].append((number(fields[4], where), fields[5], fields[6]))
        elif fields[0] == "worst":
            if len(fields) != 3:
                raise Missing("%s: worst line with %d fields" % (where, len(fields)))
            worst[fields[1]] = number(fields[2], where)
        elif fields[0] == "cell" and len(fields) > 3 and fields[1] in sram_cells:
            srams.update(fields[3:])
            cells.add(fields[1])
    for check in ("setup", "hold"):
        if not ends[check]:
            raise Missing("%s has no %s endpoints" % (path, check))
    for side in ("max", "min"):
        if side not in worst:
            raise Missing("%s has no worst %s slack" % (path, side))
    return ends, worst, srams, cells


def sram_derate(path, sram_cells):
    if not os.path.exists(path):
        raise Missing("%s is missing" % path)
    found = {}
    pattern = r"set_timing_derate -cell_delay -late ([\d.]+) \[get_lib_cells \{(\w+)/"
    for value, cell in re.findall(pattern, open(path).read()):
        if cell in sram_cells:
            found[cell] = float(value)
    return found


def finished(log):
    if not os.path.exists(log):
        raise Missing("%s is missing" % log)
    if "SCRIPT FINISHED" not in open(log, errors="replace").read():
        raise Missing("%s does not say that the session finished" % log)


def touches_sram(start, end, srams):
    return any(pin.split("/")[0] in srams for pin in (start, end) if "/" in pin)


def summarise(entries, srams):
    slacks = [slack for slack, _, _ in entries]
    worst = min(slacks)
    failing = [(slack, end, start) for slack, end, start in entries if slack < 0]
    sram = [slack for slack, end, start in entries if touches_sram(start, end, srams)]
    return {
        "worst": worst,
        "worst_sram": any(slack == worst and touches_sram(start, end, srams) for slack, end, start in entries),
        "total": sum(slack for slack, _, _ in failing),
        "total_sram": any(touches_sram(start, end, srams) for _, end, start in failing),
        "endpoints": len(entries),
        "failing": len(failing),
        "sram_worst": min(sram) if sram else None,
        "sram_endpoints": len(sram),
    }


def read_signoff(folder, sram_cells):
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        raise Missing("%s is missing" % report_path)
    report = json.load(open(report_path))
    for key in ("name", "verdict", "figures"):
        if key not in report:
            raise Missing("%s has no %s" % (report_path, key))
    figures = report["figures"]
    level = report["name"]
    rows = []
    other = []
    srams_seen = set()
    derate_seen = set()
    for mode in MODES:
        present = [code for code, _ in CORNERS if "setup_slack_%s_%s_ns" % (mode, code) in figures]
        for code in NEEDED_CORNERS:
            if code not in present:
                raise Missing("%s has no setup slack for %s at %s" % (report_path, mode, code))
        for code, corner in CORNERS:
            if code not in present:
                continue
            keys = {check: "%s_slack_%s_%s_ns" % (check, mode, code) for check in ("setup", "hold")}
            for key in keys.values():
                if key not in figures:
                    raise Missing("%s has no %s" % (report_path, key))
            session = os.path.join(folder, "timing", mode, code)
            finished(os.path.join(session, "sta.log"))
            ends, worst, srams, cells = read_table(os.path.join(session, "sta.tsv"), sram_cells)
            srams_seen |= srams
            if srams:
                derates = sram_derate(os.path.join(session, "effective.sdc"), sram_cells)
                if set(derates) != set(cells) or len(set(derates.values())) != 1:
                    raise Missing("%s %s %s: no single late derate on the SRAM cells in effective.sdc (%s)"
                                  % (level, mode, code, derates))
                derate_seen.add(next(iter(derates.values())))
            row = {"mode": mode, "corner": corner}
            for check, side in (("setup", "max"), ("hold", "min")):
                row[check] = summarise(ends[check], srams)
                reported = figures[keys[check]]
                for name, value in (("the report", reported), ("the session's own worst line", worst[side])):
                    if abs(row[check]["worst"] - value) > TOLERANCE_NS:
                        raise Missing("%s %s %s: worst %s slack of the endpoints is %.6f ns, %s says %.6f ns"
                                      % (level, mode, code, check, row[check]["worst"], name, value))
            rows.append(row)
            for check in ("recovery", "removal"):
                if ends[check]:
                    other.append((check, mode, corner, summarise(ends[check], srams)))
    if len(derate_seen) > 1:
        raise Missing("%s: the SRAM derate differs between sessions: %s" % (folder, sorted(derate_seen)))
    return level, report["verdict"], rows, other, srams_seen, derate_seen


def read_flat(folder, srams):
    rows = []
    for mode in MODES:
        path = os.path.join(folder, mode + ".results")
        if not os.path.exists(path):
            raise Missing("%s is missing" % path)
        summary = {}
        paths = {}
        done = False
        for count, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            where = "%s:%d" % (path, count)
            if not fields[0] or fields[0].startswith("#"):
                continue
            if fields[0] == "summary" and len(fields) == 7:
                summary[fields[1], fields[2]] = {
                    "worst": number(fields[3], where) / 1000,
                    "total": number(fields[4], where) / 1000,
                    "failing": int(number(fields[5], where)),
                }
            elif fields[0] == "path" and len(fields) == 6:
                paths.setdefault((fields[1], fields[2]), []).append((number(fields[3], where) / 1000,
                                                                     fields[4], fields[5]))
            elif fields[0] == "crossing" and len(fields) == 6:
                pass
            elif fields[0] == "done" and len(fields) == 2:
                done = True
            else:
                raise Missing("%s: unexpected line: %s" % (where, line.strip()))
        if not done:
            raise Missing("%s has no closing line, so the session did not finish" % path)
        for corner in FLAT_CORNERS:
            row = {"mode": mode, "corner": corner}
            for check in ("setup", "hold"):
                if (corner, check) not in summary:
                    raise Missing("%s has no %s %s summary" % (path, corner, check))
                if not paths.get((corner, check)):
                    raise Missing("%s lists no %s %s path" % (path, corner, check))
                figures = summary[corner, check]
                worst_path = min(paths[corner, check])
                if abs(worst_path[0] - figures["worst"]) > 0.01e-3:
                    raise Missing("%s: worst %s %s path %.2f ps differs from the summary %.2f ps"
                                  % (path, corner, check, worst_path[0] * 1000, figures["worst"] * 1000))
                figures["worst_sram"] = touches_flat_sram(worst_path[1], worst_path[2], srams)
                # The results list only the few worst paths, so a violation could hide an SRAM path.
                figures["total_sram"] = figures["failing"] > 0
                row[check] = figures
            rows.append(row)
    return rows


def touches_flat_sram(start, end, srams):
    for pin in (start, end):
        inner = re.sub(r"^u_chan\d+/", "", pin)
        if "/" in inner and inner.split("/")[0] in srams:
            return True
    return False


def ps(value, estimate=False):
    return "%.1f%s" % (value * 1000, " (e)" if estimate else "")


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(*header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule]
    for row in header:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    return text


def commit_of(name):
    try:
        full = subprocess.run(["git", "rev-parse", "--verify", "--quiet", name + "^{commit}"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise Missing("commit %s is not in this repository" % name)
    return full[:7]


def signoff_section(folder, commit, level, verdict, rows, other, has_srams):
    lines = [level, "-" * len(level), ""]
    lines.append("Sign-off run ``%s`` at commit %s (verdict %s). Every figure below is from the "
                 "timing tables of that run, one session per mode and corner." % (folder, commit, verdict))
    lines.append("")
    header = [("Mode", "Corner", "Setup", "Setup", "Setup", "Setup", "Hold", "Hold", "Hold", "Hold"),
              ("", "", "WNS", "TNS", "ends", "failing", "WNS", "total", "ends", "failing")]
    if has_srams:
        header[0] += ("SRAM", "SRAM")
        header[1] += ("setup", "hold")
    body = []
    for row in rows:
        setup, hold = row["setup"], row["hold"]
        line = (row["mode"], row["corner"],
                ps(setup["worst"], setup["worst_sram"]), ps(setup["total"], setup["total_sram"]),
                setup["endpoints"], setup["failing"],
                ps(hold["worst"], hold["worst_sram"]), ps(hold["total"], hold["total_sram"]),
                hold["endpoints"], hold["failing"])
        if has_srams:
            for check in (setup, hold):
                if check["sram_worst"] is None:
                    raise Missing("%s %s %s: no endpoint path touches an SRAM pin" % (level, row["mode"], row["corner"]))
            line += (ps(setup["sram_worst"], True), ps(hold["sram_worst"], True))
        body.append(line)
    lines += table(header, body)
    lines.append("")
    if other:
        checks = {}
        for check, mode, corner, figures in other:
            kept = checks.get(check)
            if kept is None or figures["worst"] < kept[2]["worst"]:
                checks[check] = (mode, corner, figures)
        for check, (mode, corner, figures) in sorted(checks.items()):
            lines.append("The %s check covers %d endpoints. Its worst slack is %s ps (%s, %s), "
                         "with %d failing." % (check, figures["endpoints"], ps(figures["worst"]), mode, corner,
                                               figures["failing"]))
        lines.append("")
    return lines


def flat_section(flat_folder, flat_commit, layout, flat_rows):
    title = "Flat timing of tlc_cluster, %s" % layout
    text = [title, "-" * len(title), ""]
    text.append("Results in ``%s`` from ``make flat-timing`` on the cluster's layout %s of commit %s, with the "
                "routed partition netlist in every instance and extracted parasitics, at the slow and fast "
                "corners." % (flat_folder, layout, flat_commit))
    text.append("")
    body = []
    for row in flat_rows:
        setup, hold = row["setup"], row["hold"]
        body.append((row["mode"], row["corner"],
                     ps(setup["worst"], setup["worst_sram"]), ps(setup["total"], setup["total_sram"]),
                     setup["failing"],
                     ps(hold["worst"], hold["worst_sram"]), ps(hold["total"], hold["total_sram"]),
                     hold["failing"]))
    text += table([("Mode", "Corner", "Setup", "Setup", "Setup", "Hold", "Hold", "Hold"),
                   ("", "", "WNS", "TNS", "failing", "WNS", "total", "failing")], body)
    text.append("")
    return text


def main():
    parser = argparse.ArgumentParser(description="Timing figures per level, mode and corner")
    parser.add_argument("--signoff", nargs=2, action="append", required=True, metavar=("FOLDER", "COMMIT"),
                        help="sign-off run folder and the commit it ran at, once per level")
    parser.add_argument("--flat", nargs=3, action="append", required=True, metavar=("FOLDER", "COMMIT", "LAYOUT"),
                        help="flat timing results, the commit of the cluster's layout and the layout's name, "
                             "once per cluster layout")
    parser.add_argument("--sram-cell", action="append", required=True, help="SRAM macro cell name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        levels = []
        srams = set()
        derates = set()
        for folder, commit in args.signoff:
            level, verdict, rows, other, seen, derate = read_signoff(folder, set(args.sram_cell))
            levels.append((folder, commit_of(commit), level, verdict, rows, other, bool(seen)))
            srams |= seen
            derates |= derate
        if not srams:
            raise Missing("no sign-off run has an instance of %s" % ", ".join(args.sram_cell))
        flats = [(folder, commit_of(commit), layout, read_flat(folder, srams)) for folder, commit, layout in args.flat]
    except (OSError, ValueError, Missing) as problem:
        print("timing results: FAIL, %s" % problem, file=sys.stderr)
        return 1

    text = [".. Generated by %s. Do not edit." % SCRIPT, ""]
    text += ["======", "Timing", "======", ""]
    text.append("The tables give setup and hold per level, mode and corner, from the sign-off runs and the "
                "flat timing named with each. Slacks are in ps. WNS is the worst slack, and TNS and the hold "
                "total add the negative slacks of the failing endpoints. Ends counts the timed endpoints of a "
                "check (register and macro pins and output ports), and failing counts those with a negative "
                "slack. The corners are slow (SS), fast (FF) and typical (TT).")
    text.append("")
    text.append("The SRAMs have a single typical timing view, which sign-off uses at every corner with a late "
                "cell derate of %s. "
                % ", ".join("%.2f" % value for value in sorted(derates)))
    text[-1] += ("A figure marked (e) rests on a path to or from an SRAM pin and is an estimate. The SRAM "
                "columns give the worst slack among the endpoints whose worst path starts or ends at an SRAM "
                "pin. Only the worst path of each endpoint is recorded, so an SRAM path hidden behind a worse "
                "register path at the same endpoint is not counted there.")
    text.append("")
    for folder, commit, level, verdict, rows, other, has_srams in levels:
        text += signoff_section(folder, commit, level, verdict, rows, other, has_srams)
        if not has_srams:
            text.append("The partitions enter this run through their Liberty views, so no SRAM pin appears "
                        "in its paths and no figure is marked. Paths between the top and the SRAMs are "
                        "in the flat timing below.")
            text.append("")

    for flat_folder, flat_commit, layout, flat_rows in flats:
        text += flat_section(flat_folder, flat_commit, layout, flat_rows)
    text.append("The flat session writes no count of its timed endpoints, so the tables have none. "
                "A count per mode and corner can be added to the summary line that the session writes.")
    text.append("")

    with open(args.out, "w") as out:
        out.write("\n".join(text).rstrip() + "\n")
    print("timing results: %s written, %d levels, %d flat layouts" % (args.out, len(levels), len(flats)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
