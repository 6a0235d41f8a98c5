#!/usr/bin/env python3
# Timing summary tables

import argparse
import math
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
GROUPS = (
    ("clk_core", "clk_core registers"),
    ("clk_in", "clk_in registers"),
    ("clk_scan", "clk_scan registers"),
    ("fifo_crossing", "FIFO crossing, clk_in to clk_core"),
    ("clock_gating", "Clock gate enables"),
    ("pix_in", "Pixel bus inputs (pix_*)"),
    ("code_out", "Code outputs (code_*)"),
    ("code_ready", "code_ready input"),
    ("scan_in", "scan_in"),
    ("scan_out", "scan_out"),
    ("scan_en", "scan_en"),
    ("test_mode", "test_mode"),
    ("test_capture_sel", "test_capture_sel"),
    ("resets", "Resets (rst_in_n, rst_core_n)"),
    ("ungrouped", "In no group"),
    ("all", "All endpoints"),
)
COLUMNS = ("mode", "corner", "group", "check", "endpoints", "wns_ps", "tns_ps", "estimate", "ram_endpoints",
           "worst_start", "worst_end", "path_endpoints", "path_wns_ps")
FIRST_LINE = "# Written by flow/timing_summary.tcl from "
HEADINGS = ("Group", "Corner", "Setup WNS", "TNS", "Endpoints", "Hold WNS", "TNS", "Endpoints", "Estimate")


class TableError(Exception):
    pass


def read_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith(FIRST_LINE):
        raise TableError(f"{path}: the first line does not name flow/timing_summary.tcl")
    source = lines[0][len(FIRST_LINE):]
    rows = {}
    header_seen = False
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header_seen:
            if tuple(fields) != COLUMNS:
                raise TableError(f"{path}:{number}: the column line is not {' '.join(COLUMNS)}")
            header_seen = True
            continue
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        key = (row["mode"], row["corner"], row["group"], row["check"])
        if key in rows:
            raise TableError(f"{path}:{number}: a second line for {' '.join(key)}")
        rows[key] = parse_row(path, number, row)
    if not header_seen:
        raise TableError(f"{path}: no column line")
    return source, rows


def number(where, text):
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise TableError(f"{where}: slack or TNS is not finite")
    return value


def parse_row(path, number_of_line, row):
    where = f"{path}:{number_of_line}"
    try:
        endpoints = int(row["endpoints"])
        ram = int(row["ram_endpoints"])
        path_endpoints = int(row["path_endpoints"])
    except ValueError:
        raise TableError(f"{where}: endpoint counts must be whole numbers")
    if endpoints < 0 or ram < 0 or ram > endpoints:
        raise TableError(f"{where}: {ram} RAM endpoints of {endpoints}")
    if path_endpoints < endpoints:
        raise TableError(f"{where}: paths of the group reach {path_endpoints} endpoints, fewer than its {endpoints}")
    path_wns = None
    if path_endpoints == 0:
        if row["path_wns_ps"] != "-":
            raise TableError(f"{where}: a group without paths must have no path slack")
    else:
        path_wns = number(where, row["path_wns_ps"])
    if endpoints == 0:
        if any(row[name] != "-" for name in ("wns_ps", "tns_ps", "estimate", "worst_start", "worst_end")):
            raise TableError(f"{where}: a group without endpoints must have no slack, TNS, estimate or path")
        return {"endpoints": 0, "wns": None, "tns": None, "estimate": None, "ram": 0, "worst": None,
                "path_endpoints": path_endpoints, "path_wns": path_wns}
    wns = number(where, row["wns_ps"])
    tns = number(where, row["tns_ps"])
    if path_wns > wns + 0.005:
        raise TableError(f"{where}: the worst path of the group, {path_wns} ps, is better than its worst endpoint")
    if tns > 0 or (wns >= 0 and tns != 0) or (wns < 0 and tns > wns + 0.005):
        raise TableError(f"{where}: TNS {tns} does not fit a worst slack of {wns}")
    if row["estimate"] not in ("yes", "no"):
        raise TableError(f"{where}: estimate must be yes or no, not '{row['estimate']}'")
    if row["estimate"] == "no" and ram > 0:
        raise TableError(f"{where}: {ram} endpoints near a RAM, yet not an estimate")
    return {"endpoints": endpoints, "wns": wns, "tns": tns, "estimate": row["estimate"] == "yes", "ram": ram,
            "worst": (row["worst_start"], row["worst_end"]), "path_endpoints": path_endpoints, "path_wns": path_wns}


def check_tables(rows):
    problems = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                missing = [group for group, _ in GROUPS if (mode, corner, group, check) not in rows]
                if missing:
                    problems.append(f"{mode} {corner} {check}: no line for {', '.join(missing)}")
                    continue
                total = rows[(mode, corner, "all", check)]
                parts = [rows[(mode, corner, group, check)] for group, _ in GROUPS if group != "all"]
                if total["endpoints"] == 0:
                    problems.append(f"{mode} {corner} {check}: no timed endpoint")
                    continue
                counted = sum(part["endpoints"] for part in parts)
                if counted != total["endpoints"]:
                    problems.append(f"{mode} {corner} {check}: the groups hold {counted} endpoints, "
                                    f"the design {total['endpoints']}")
                worst = min(part["wns"] for part in parts if part["endpoints"])
                if abs(worst - total["wns"]) > 0.005:
                    problems.append(f"{mode} {corner} {check}: the worst group slack is {worst:.2f} ps, "
                                    f"the design's {total['wns']:.2f} ps")
                summed = sum(part["tns"] for part in parts if part["endpoints"])
                if abs(summed - total["tns"]) > 0.005 * len(parts):
                    problems.append(f"{mode} {corner} {check}: the group TNS add up to {summed:.2f} ps, "
                                    f"the design's is {total['tns']:.2f} ps")
    extra = sorted(key for key in rows if key[0] not in MODES or key[1] not in CORNERS or key[3] not in CHECKS
                   or key[2] not in dict(GROUPS))
    for key in extra:
        problems.append(f"unknown line {' '.join(key)}")
    return problems


def slack_text(value):
    return "none" if value is None else f"{value:+.1f}"


def total_text(value):
    return "none" if value is None else f"{value:.1f}"


def estimate_text(setup, hold):
    flags = [name for name, row in (("setup", setup), ("hold", hold)) if row["estimate"]]
    if setup["endpoints"] == 0 and hold["endpoints"] == 0:
        return ""
    if len(flags) == 2:
        return "yes"
    return f"{flags[0]} only" if flags else "no"


def grid_table(caption, rows):
    # Each group takes two lines, one a corner, and its name spans both
    cells = [list(HEADINGS)] + [line for group in rows for line in group]
    widths = [max(len(line[index]) for line in cells) for index in range(len(HEADINGS))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    inner = "|" + " " * (widths[0] + 2) + "+" + "+".join("-" * (width + 2) for width in widths[1:]) + "+"

    def text(line):
        return "|" + "|".join(f" {cell:<{width}} " for cell, width in zip(line, widths)) + "|"

    out = [f".. table:: {caption}", ""]
    out += ["   " + rule, "   " + text(HEADINGS), "   " + rule.replace("-", "=")]
    for group in rows:
        out.append("   " + text(group[0]))
        for line in group[1:]:
            out.append("   " + inner)
            out.append("   " + text(line))
        out.append("   " + rule)
    return out


def shared_notes(rows, mode):
    notes = []
    for group, label in GROUPS:
        if group in ("all", "ungrouped"):
            continue
        parts = []
        for check in CHECKS:
            for corner in CORNERS:
                row = rows[(mode, corner, group, check)]
                if row["path_endpoints"] > row["endpoints"]:
                    parts.append(f"{check} at {corner} {row['path_endpoints']} endpoints, worst "
                                 f"{slack_text(row['path_wns'])} ps")
        if parts:
            notes.append(f"- {label}: {'; '.join(parts)}")
    return notes


def project_path(text):
    # Keep machine folders out of the document: a layout from build/ on, the rules by file name
    text = re.sub(r"\S*/(build/\S+)", r"\1", text)
    return re.sub(r"\S*/(rcx_patterns\.rules)", r"the kit's \1", text)


def write_tables(rows, run, sources, path):
    lines = [f".. Written by scripts/write_timing_summary.py from the timing tables of run {run}; do not edit.",
             f".. Tables: {'; '.join(project_path(source) for source in sources)}", ""]
    for mode in MODES:
        groups = []
        for group, label in GROUPS:
            lines_of_group = []
            for index, corner in enumerate(CORNERS):
                setup = rows[(mode, corner, group, "setup")]
                hold = rows[(mode, corner, group, "hold")]
                lines_of_group.append([label if index == 0 else "", corner,
                                       slack_text(setup["wns"]), total_text(setup["tns"]), str(setup["endpoints"]),
                                       slack_text(hold["wns"]), total_text(hold["tns"]), str(hold["endpoints"]),
                                       estimate_text(setup, hold)])
            groups.append(lines_of_group)
        lines += grid_table(f"{mode} mode, slack in ps", groups)
        lines.append("")
        notes = shared_notes(rows, mode)
        if notes:
            lines += ["Paths of these groups also end at endpoints that are counted elsewhere, because a worse "
                      "path of another group ends there too:", ""]
            lines += notes
            lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Writes the timing summary tables of doc/timing.rst "
                                                 "from the tables of flow/timing_summary.tcl.")
    parser.add_argument("tables", nargs="+", help="timing_slow.tsv and timing_fast.tsv")
    parser.add_argument("--run", required=True, help="run that made the layout, such as route_20")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    rows = {}
    sources = []
    try:
        for path in args.tables:
            source, table = read_table(path)
            overlap = set(rows) & set(table)
            if overlap:
                raise TableError(f"{path}: repeats {' '.join(sorted(overlap)[0])}")
            rows.update(table)
            sources.append(source)
            print(f"write_timing_summary: read {len(table)} lines of {path}")
    except (OSError, TableError) as error:
        print(f"write_timing_summary: {error}")
        return 1

    layouts = {re.sub(r", (SS|FF) corner.*$", "", source) for source in sources}
    problems = check_tables(rows)
    if len(layouts) != 1:
        problems.append(f"the tables come from different layouts: {', '.join(sorted(layouts))}")
    for problem in problems:
        print(f"write_timing_summary: {problem}")
    if problems:
        print(f"write_timing_summary: {len(problems)} faults, no tables written")
        return 1

    write_tables(rows, args.run, sources, args.out)
    for mode in MODES:
        for corner in CORNERS:
            setup = rows[(mode, corner, "all", "setup")]
            hold = rows[(mode, corner, "all", "hold")]
            print(f"write_timing_summary: {mode:8s} {corner} setup {slack_text(setup['wns'])} ps over "
                  f"{setup['endpoints']} endpoints, hold {slack_text(hold['wns'])} ps over {hold['endpoints']}")
    print(f"write_timing_summary: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
