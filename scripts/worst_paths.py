#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst paths of a sign-off run and their limits
# ============================================================================

import argparse
import json
import os
import re
import sys

# Limit labels, taken in this order
WIRE_SHARE_PCT = 30.0
SKEW_LOSS_PS = {"setup": 25.0, "hold": 10.0}
SRAM_MASTERS = ("fakeram_",)

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN = re.compile(r"^([\^v])\s+(\S+)\s+\((\S+)\)$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type):\s*(\S*)")
KNOWN = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
                   r"|clock uncertainty|clock reconvergence pessimism|library (setup|hold|recovery|removal) time"
                   r"|input external delay|output external delay|data arrival time|data required time"
                   r"|time borrowed from endpoint|time given to startpoint|slack \((MET|VIOLATED)\)"
                   r"|max_delay|min_delay|path delay|ideal clock network latency|source clock latency"
                   r"|clock \S+ \((rise|fall) edge\) \(ideal\))$")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Report parsing
# ----------------------------------------------------------------------------

def split_line(text):
    """Leading numbers and the description of one report line."""
    tokens = text.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    return numbers, " ".join(tokens)


def parse_paths(path, text, first_line=1):
    """Every path of a report_checks text in full_clock_expanded format."""
    paths = []
    current = None
    rows = None
    for offset, raw in enumerate(text.splitlines()):
        number = first_line + offset
        line = raw.rstrip()
        where = "%s:%d" % (path, number)
        header = HEADER.match(line)
        if header:
            if header[1] == "Startpoint":
                if current is not None:
                    raise ReportError("%s: path from line %d has no slack line" % (where, current["line"]))
                current = {"line": number, "rows": [], "file": path, "header": []}
                rows = current["rows"]
            elif current is None:
                raise ReportError("%s: '%s' before any Startpoint" % (where, header[1]))
            current[header[1].lower().replace(" ", "_")] = header[2]
            current["header"].append(line)
            continue
        if current is None or not line.strip():
            continue
        stripped = line.strip()
        if stripped.startswith("(") or set(stripped) <= set("-") or stripped.startswith("Fanout"):
            continue
        numbers, description = split_line(stripped)
        pin = PIN.match(description)
        if not pin and re.match(r"^[\^v] ", description) and KNOWN.match(description[2:]):
            description = description[2:]
        if pin:
            if len(numbers) < 2:
                raise ReportError("%s: pin line without delay and time: %s" % (where, stripped))
            rows.append({"kind": "pin", "edge": pin[1], "pin": pin[2], "cell": pin[3],
                         "driver": len(numbers) >= 5, "delay": numbers[-2], "time": numbers[-1], "line": number,
                         "text": line})
        elif KNOWN.match(description):
            if not numbers:
                raise ReportError("%s: no figure on '%s'" % (where, description))
            rows.append({"kind": description, "delay": numbers[-2] if len(numbers) > 1 else None,
                         "time": numbers[-1], "line": number, "text": line})
            if description.startswith("slack"):
                finish(current, where)
                paths.append(current)
                current = None
        else:
            raise ReportError("%s: line not understood: %s" % (where, stripped))
    if current is not None:
        raise ReportError("%s: report ends inside the path from line %d" % (path, current["line"]))
    return paths


def finish(path, where):
    for key in ("startpoint", "endpoint", "path_type"):
        if not path.get(key):
            raise ReportError("%s: path from line %d has no %s" % (where, path["line"], key.replace("_", " ")))
    rows = path["rows"]
    kinds = [row["kind"] for row in rows]
    for needed in ("data arrival time", "data required time"):
        if needed not in kinds:
            raise ReportError("%s: path from line %d has no '%s'" % (where, path["line"], needed))
    arrival = rows[kinds.index("data arrival time")]["time"]
    required = rows[kinds.index("data required time")]["time"]
    slack = rows[-1]["time"]
    expected = required - arrival if path["path_type"] == "max" else arrival - required
    if abs(expected - slack) > 0.00025:
        raise ReportError("%s: slack %.4f does not follow from arrival %.4f and required %.4f"
                          % (where, slack, arrival, required))
    path["slack_ps"] = 1000.0 * slack
    path["arrival_end"] = kinds.index("data arrival time")


def read_report(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError("missing report %s (%s)" % (path, error.strerror))
    paths = parse_paths(path, text)
    if not paths:
        raise ReportError("%s holds no path" % path)
    return paths


# ----------------------------------------------------------------------------
# Path figures
# ----------------------------------------------------------------------------

def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def clock_pin_index(rows, name, start, stop):
    """Row of the named register's clock pin, or of the port delay line."""
    for index in range(start, stop):
        row = rows[index]
        if row["kind"] == "pin" and (instance_of(row["pin"]) == name or row["pin"] == name):
            return index
        if row["kind"] in ("input external delay", "output external delay"):
            return index
    return None


def latency(rows, index, edge_time):
    """Clock arrival at a clock pin or at the reference of a port delay."""
    row = rows[index]
    if row["kind"] in ("input external delay", "output external delay"):
        # The reference pin's line; uncertainty and credit lines may stand between.
        for before in range(index - 1, -1, -1):
            if rows[before]["kind"] == "pin" or "edge" in rows[before]["kind"]:
                return rows[before]["time"] - edge_time
        return 0.0
    return row["time"] - edge_time


def figures(path):
    rows = path["rows"]
    end = path["arrival_end"]
    edges = [index for index, row in enumerate(rows) if row["kind"].startswith("clock ") and "edge" in row["kind"]]
    if len(edges) < 2:
        raise ReportError("%s:%d: path has no launch and capture clock edges" % (path["file"], path["line"]))
    launch_edge, capture_edge = edges[0], edges[1]

    launch = clock_pin_index(rows, instance_of(path["startpoint"]), launch_edge, end)
    if launch is None:
        raise ReportError("%s:%d: no clock pin of %s in the launch path" % (path["file"], path["line"], path["startpoint"]))
    required_end = next(index for index in range(capture_edge, len(rows)) if rows[index]["kind"] == "data required time")
    capture = clock_pin_index(rows, instance_of(path["endpoint"]), capture_edge, required_end)
    if capture is None:
        raise ReportError("%s:%d: no clock pin of %s in the capture path" % (path["file"], path["line"], path["endpoint"]))

    launch_ps = 1000.0 * latency(rows, launch, rows[launch_edge]["time"])
    capture_ps = 1000.0 * latency(rows, capture, rows[capture_edge]["time"])

    # Both latencies carry the derates of the common clock path, which the
    # reconvergence credit gives back, so the skew that the check sees has it.
    credit_ps = 1000.0 * sum(row["delay"] for row in rows[capture_edge:required_end]
                             if row["kind"] == "clock reconvergence pessimism")

    # Data path: from the launch clock pin, or the port delay, to the endpoint pin
    data = [row for row in rows[launch + 1:end] if row["kind"] == "pin"]
    if not data:
        raise ReportError("%s:%d: empty data path" % (path["file"], path["line"]))
    start_time = rows[launch]["time"]
    total_ps = 1000.0 * (data[-1]["time"] - start_time)
    drivers = [row for row in data if row["driver"]]
    loads = [row for row in data if not row["driver"]]
    launch_cell = data[0] if rows[launch]["kind"] == "pin" and instance_of(data[0]["pin"]) == instance_of(rows[launch]["pin"]) else None
    clock_to_q_ps = 1000.0 * launch_cell["delay"] if launch_cell else 0.0
    logic = [row for row in drivers if row is not launch_cell and row["cell"] not in ("in", "out")]
    return {
        "launch_ps": launch_ps,
        "capture_ps": capture_ps,
        "credit_ps": credit_ps,
        "skew_ps": capture_ps + credit_ps - launch_ps,
        "data_ps": total_ps,
        "clock_to_q_ps": clock_to_q_ps,
        "start_master": launch_cell["cell"] if launch_cell else "port",
        "cells": len(logic),
        "cell_ps": 1000.0 * sum(row["delay"] for row in logic),
        "buffers": sum(1 for row in logic if re.match(r"(BUF|INV|HB)", row["cell"])),
        "hold_buffers": sum(1 for row in logic if instance_of(row["pin"]).startswith("hold")),
        "hold_ps": 1000.0 * sum(row["delay"] for row in logic if instance_of(row["pin"]).startswith("hold")),
        "wire_ps": 1000.0 * sum(row["delay"] for row in loads),
        "input_pins": len(loads) > 1 or any(row["kind"] == "pin" and not row["driver"] for row in rows[:launch]),
    }


def limit_label(kind, figure):
    if any(figure["start_master"].startswith(master) for master in SRAM_MASTERS):
        return "SRAM clock-to-q"
    loss = -figure["skew_ps"] if kind == "setup" else figure["skew_ps"]
    if loss >= SKEW_LOSS_PS[kind]:
        return "clock skew"
    if kind == "setup" and figure["data_ps"] > 0 and 100.0 * figure["wire_ps"] / figure["data_ps"] >= WIRE_SHARE_PCT:
        return "wire"
    return "logic depth"


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

CHECKS = (("setup", "max"), ("hold", "min"))


def read_run(run_dir, modes, corners):
    """The worst path of each check at each mode and corner, in that order."""
    report_path = os.path.join(run_dir, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReportError("missing %s (%s)" % (report_path, error.strerror))
    except ValueError as error:
        raise ReportError("%s unreadable: %s" % (report_path, error))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ReportError("%s has no figures section" % report_path)

    worst = []
    for mode in modes:
        for corner in corners:
            for kind, expected_type in CHECKS:
                paths = read_report(os.path.join(run_dir, "timing", mode, corner, "%s.rpt" % kind))
                for path in paths:
                    if path["path_type"] != expected_type:
                        raise ReportError("%s:%d: path type %s in a %s report"
                                          % (path["file"], path["line"], path["path_type"], kind))
                paths.sort(key=lambda path: path["slack_ps"])
                name = "%s_slack_%s_%s_ns" % (kind, mode, corner)
                if not isinstance(figures.get(name), (int, float)):
                    raise ReportError("%s has no figure %s" % (report_path, name))
                figure = 1000.0 * figures[name]
                # The report lists a few paths a group, so its worst must be the run's.
                if abs(paths[0]["slack_ps"] - figure) > 0.15:
                    raise ReportError("%s: worst %s slack %.1f ps is not the run's %s of %.1f ps, so the report is incomplete"
                                      % (paths[0]["file"], kind, paths[0]["slack_ps"], name, figure))
                worst.append((mode, corner, kind, paths[0]))
    partial = report.get("verdict") == "PARTIAL" or bool(report.get("not_run"))
    return report, worst, partial


def write_list(args):
    report, worst, _ = read_run(args.run_dir, args.modes, args.corners)
    with open(args.paths, "w") as out:
        for mode, corner, kind, path in worst:
            out.write("%s\t%s\t%s\t%s\t%s\t%.1f\n" % (mode, corner, kind, path["startpoint"], path["endpoint"], path["slack_ps"]))
    print("worst_paths %s: %d paths listed, the worst setup and hold path of %d modes at %d corners"
          % (report.get("name", "?"), len(worst), len(args.modes), len(args.corners)))


# ----------------------------------------------------------------------------
# Paths timed again with their input pins
# ----------------------------------------------------------------------------

def read_retimed(log_path):
    """Paths of the timing session, keyed by kind, startpoint and endpoint."""
    try:
        with open(log_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError("missing timing log %s (%s)" % (log_path, error.strerror))
    found = {}
    marks = [index for index, line in enumerate(lines) if line.startswith("worst_paths_path\t")]
    if not any(line.startswith("worst_paths_done") for line in lines):
        raise ReportError("%s: the timing session did not finish" % log_path)
    for number, index in enumerate(marks):
        fields = lines[index].split("\t")
        if len(fields) != 6:
            raise ReportError("%s:%d: marker line not understood" % (log_path, index + 1))
        key = tuple(fields[1:])
        stop = marks[number + 1] if number + 1 < len(marks) else len(lines)
        body = "\n".join(line for line in lines[index + 1:stop] if not line.startswith("worst_paths_"))
        paths = parse_paths(log_path, body, index + 2)
        if len(paths) != 1:
            raise ReportError("%s:%d: %d paths timed for %s to %s, one expected" % (log_path, index + 1, len(paths), key[3], key[4]))
        found[key] = paths[0]
    return found


def table(args):
    report, worst, partial = read_run(args.run_dir, args.modes, args.corners)
    retimed = {}
    for log_path in args.retimed:
        retimed.update(read_retimed(log_path))

    rows = []
    for mode, corner, kind, path in worst:
        key = (mode, corner, kind, path["startpoint"], path["endpoint"])
        if key not in retimed:
            raise ReportError("no timed path for %s %s %s %s to %s" % key)
        again = retimed[key]
        difference = again["slack_ps"] - path["slack_ps"]
        if abs(difference) > args.tolerance:
            raise ReportError("%s %s %s path %s to %s: timed again at %.1f ps against sign-off's %.1f ps"
                              % (mode, corner, kind, path["startpoint"], path["endpoint"], again["slack_ps"], path["slack_ps"]))
        figure = figures(again)
        if not figure["input_pins"]:
            raise ReportError("%s: path %s to %s was timed without its input pins" % (again["file"], path["startpoint"], path["endpoint"]))
        rows.append(("%s %s %s" % (mode, corner, kind), kind, path, figure, difference))

    name = report.get("name", os.path.basename(os.path.normpath(args.run_dir)))
    lines = ["Worst paths of %s, modes %s at corners %s" % (name, " ".join(args.modes), " ".join(args.corners)),
             "Sign-off run %s, verdict %s%s" % (args.run_dir, report.get("verdict"), ", partial" if partial else ""),
             "Paths from the sign-off reports; wire and cell delays from the same paths timed again with the",
             "run's netlist and parasitics, with input pins", ""]
    for label, kind, path, figure, difference in rows:
        share = 100.0 * figure["wire_ps"] / figure["data_ps"] if figure["data_ps"] > 0 else 0.0
        lines += [
            "%s  %s  slack %.1f ps (timed again %+.1f ps)" % (label, limit_label(kind, figure), path["slack_ps"], difference),
            "  from %s (%s)" % (path["startpoint"], figure["start_master"]),
            "  to   %s" % path["endpoint"],
            "  data path %.1f ps: wire %.1f ps (%.0f%%), %d cells %.1f ps (%d buffers or inverters, %d hold buffers "
            "%.1f ps), clock-to-q %.1f ps" % (figure["data_ps"], figure["wire_ps"], share, figure["cells"], figure["cell_ps"],
                                              figure["buffers"], figure["hold_buffers"], figure["hold_ps"], figure["clock_to_q_ps"]),
            "  clock latency launch %.1f ps, capture %.1f ps, reconvergence credit %+.1f ps, skew %+.1f ps"
            % (figure["launch_ps"], figure["capture_ps"], figure["credit_ps"], figure["skew_ps"]),
            ""]
    lines.append("worst_paths %s: listed %d paths of %d modes at %d corners" % (name, len(rows), len(args.modes), len(args.corners)))
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as out:
        out.write(text)
    if args.rst:
        with open(args.rst, "w") as out:
            out.write(rst_table(rows))
    if args.excerpts:
        with open(args.excerpts, "w") as out:
            out.write(excerpts(args.run_dir, rows))
    sys.stdout.write(text)


EXCERPT_KINDS = ("clock uncertainty", "clock reconvergence pessimism", "data arrival time", "data required time",
                 "input external delay", "output external delay")


def excerpts(run_dir, rows):
    """Sign-off's own lines for each path: its ends, clock edges and pins, and the sums."""
    blocks = []
    for label, kind, path, _, _ in rows:
        report_rows = path["rows"]
        keep = set()
        edges = [index for index, row in enumerate(report_rows) if row["kind"].startswith("clock ") and "edge" in row["kind"]]
        keep.update(edges[:2])
        seen = set()
        for index, row in enumerate(report_rows):
            if row["kind"] in EXCERPT_KINDS or row["kind"].startswith("library ") or row["kind"].startswith("slack"):
                # The closing sum repeats the required and arrival times.
                if row["kind"] not in seen:
                    keep.add(index)
                seen.add(row["kind"])
        for name in (path["startpoint"], path["endpoint"]):
            for index, row in enumerate(report_rows):
                if row["kind"] == "pin" and instance_of(row["pin"]) == name:
                    keep.add(index)
        where = "%s:%d" % (os.path.relpath(path["file"], run_dir), path["line"])
        blocks.append("\n".join(["%s, from %s" % (label, where)] + path["header"]
                                + [report_rows[index]["text"] for index in sorted(keep)]))
    return "\n\n".join(blocks) + "\n"


def rst_table(rows):
    header = ("Path", "Startpoint", "Endpoint", "Slack ps", "Limit", "Wire", "Cells", "Clock-to-q ps", "Skew ps")
    body = []
    for label, kind, path, figure, _ in rows:
        share = 100.0 * figure["wire_ps"] / figure["data_ps"] if figure["data_ps"] > 0 else 0.0
        body.append((label, path["startpoint"], path["endpoint"], "%.1f" % path["slack_ps"],
                     limit_label(kind, figure), "%.0f%%, %.0f ps" % (share, figure["wire_ps"]),
                     "%d, %.0f ps%s" % (figure["cells"], figure["cell_ps"],
                                         ", %d hold %.0f ps" % (figure["hold_buffers"], figure["hold_ps"])
                                         if figure["hold_buffers"] else ""),
                     "%.0f" % figure["clock_to_q_ps"], "%+.1f" % figure["skew_ps"]))
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run-dir", required=True)
    sessions = argparse.ArgumentParser(add_help=False)
    sessions.add_argument("--modes", nargs="+", default=["func", "shift"])
    sessions.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", parents=[sessions])
    listing.add_argument("--paths", required=True)
    tabling = commands.add_parser("table", parents=[sessions])
    tabling.add_argument("--retimed", nargs="+", required=True)
    tabling.add_argument("--report", required=True)
    tabling.add_argument("--rst")
    tabling.add_argument("--excerpts")
    tabling.add_argument("--tolerance", type=float, default=5.0)
    args = parser.parse_args()
    try:
        write_list(args) if args.command == "list" else table(args)
    except ReportError as error:
        sys.stderr.write("worst_paths: FAIL %s\n" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
