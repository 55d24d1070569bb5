#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold-fix buffers by stage, check and path
# ============================================================================

import argparse
import importlib.util
import json
import os
import re
import statistics
import sys

from worst_paths import ReportError, clock_pin_index, instance_of, parse_paths

# Stages that repair hold, with the stage database that each one writes
STAGES = [
    ("placement", "3_place.def", "place.log"),
    ("clock tree", "4_cts.def", "cts.log"),
    ("global route", "5_1_global_route.def", "global_route.log"),
]
FINAL_DEF = "6_final.def"

# Timing sessions, one a mode and corner; the fast ones also without derates
SESSIONS = [("shift", "fast"), ("func", "fast"), ("shift", "slow"), ("func", "slow")]
NOMINAL = [("shift", "fast"), ("func", "fast")]

HOLD_NAME = re.compile(r"^hold(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(hold\d+)\s+(\S+)")
SLACK_LINE = re.compile(r"^slack (\S+) (\S+): setup (\S+) ps, hold (\S+) ps")
HOLD_FOUND = re.compile(r"RSZ-0046\] Found (\d+) endpoints with hold violations")
HOLD_INSERTED = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
HOLD_FIRST_ROW = re.compile(r"^\s+0 \|\s+\d+ \|\s+\d+ \|\s+\d+ \|\s+\S+ \|\s+(-?[\d.]+) \|\s+(-?[\d.]+) \| (\S+)")
SETUP_START = re.compile(r"RSZ-009[48]\]")
TABLE_FINAL = re.compile(r"^\s+final \|")
MARGIN = re.compile(r"^set\s+hold_margin\s+(\S+)")

CLASSES = [
    "scan link under one leaf buffer",
    "scan link across leaf buffers, no clock gate between",
    "scan link across leaf buffers and a clock gate",
    "scan link across clock domains",
    "functional, one clock",
    "functional, across core_clk and fabric_clk",
    "port or partition pin",
    "not timed",
]


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError("missing %s (%s)" % (path, error.strerror))


# ----------------------------------------------------------------------------
# Stage databases and repair logs
# ----------------------------------------------------------------------------

def hold_components(path):
    """Hold buffers of a DEF, name to master."""
    found = {}
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("missing %s (%s)" % (path, error.strerror))
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    found[match[1]] = match[2]
    if not inside:
        raise InputError("%s has no COMPONENTS section" % path)
    return found


def repair_calls(path):
    """Each hold repair of a stage log: its check, its count and where it ran."""
    calls = []
    label = None
    corner_holds = {}
    inside_setup = False
    pending = None
    for number, line in enumerate(read_lines(path), 1):
        slack = SLACK_LINE.match(line)
        if slack:
            label = slack[1]
            corner_holds.setdefault(label, {})[slack[2]] = float(slack[4])
            continue
        # The setup repair mends the hold that it breaks with calls of its own,
        # which end before the last row of its table.
        if SETUP_START.search(line):
            inside_setup = True
        elif TABLE_FINAL.match(line) and line.count("|") >= 9:
            inside_setup = False
        found = HOLD_FOUND.search(line)
        if found:
            pending = {"endpoints": int(found[1]), "line": number}
            continue
        first = HOLD_FIRST_ROW.match(line)
        if first and pending is not None and "wns" not in pending:
            pending.update(wns=float(first[1]), tns=float(first[2]), worst=first[3])
            continue
        inserted = HOLD_INSERTED.search(line)
        if inserted:
            check = "shift" if label == "shift_hold_before_repair" else "func"
            calls.append({"count": int(inserted[1]), "line": number, "check": check, "inside_setup": inside_setup,
                          "found": pending or {}})
            pending = None
    return calls, corner_holds


def clock_tree_figures(reader_path, log_path):
    """The tree builder's own figures of each clock, read by the layout tool's log reader."""
    spec = importlib.util.spec_from_file_location("layout_log", reader_path)
    if spec is None or not os.path.isfile(reader_path):
        raise InputError("missing log reader %s" % reader_path)
    reader = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(reader)
    figures = reader.clock_tree_figures(read_lines(log_path))
    if not figures:
        raise InputError("%s gives no clock tree figures" % log_path)
    return figures


def call_label(stage, call):
    if call["inside_setup"]:
        return "%s, inside the setup repair" % stage
    return "%s, %s repair" % (stage, call["check"])


def hold_margin(flow_dir, level):
    settings = os.path.join(flow_dir, level, "settings.tcl")
    for line in read_lines(settings):
        match = MARGIN.match(line)
        if match:
            return float(match[1])
    raise InputError("%s sets no hold_margin" % settings)


def stages(args):
    layout = args.layout_dir
    needed = [os.path.join(layout, name) for _, stage_def, log in STAGES for name in (stage_def, log)]
    needed.append(os.path.join(layout, FINAL_DEF))
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        raise InputError("missing %s" % ", ".join(missing))

    final = hold_components(os.path.join(layout, FINAL_DEF))
    before = {}
    rows = []
    buffers = {}
    for stage, stage_def, log in STAGES:
        present = hold_components(os.path.join(layout, stage_def))
        new = sorted((name for name in present if name not in before), key=lambda name: int(name[4:]))
        calls, _ = repair_calls(os.path.join(layout, log))

        # The repair numbers its buffers from one rising count, so a stage's
        # new names fall to its calls in log order.
        split = sum(call["count"] for call in calls) == len(new)
        groups = []
        start = 0
        for call in calls if split else []:
            groups.append((call_label(stage, call), call["check"], "%s:%d" % (log, call["line"]), call["count"],
                           call["found"], new[start:start + call["count"]]))
            start += call["count"]
        if not split:
            groups.append(("%s, calls not told apart" % stage, "?", log, len(new), {}, new))
        for label, check, where, count, found, names in groups:
            rows.append({"index": len(rows), "stage": stage, "label": label, "check": check, "log": where,
                         "inserted": count, "final": sum(1 for name in names if name in final), "found": found,
                         "first": names[0] if names else "", "last": names[-1] if names else ""})
            for name in names:
                buffers[name] = len(rows) - 1
        before = present

    late = sorted((name for name in final if name not in buffers), key=lambda name: int(name[4:]))
    if late:
        rows.append({"index": len(rows), "stage": "after global route", "label": "after global route", "check": "?",
                     "log": "", "inserted": len(late), "final": len(late), "found": {}, "first": late[0], "last": late[-1]})
        for name in late:
            buffers[name] = len(rows) - 1

    result = {
        "level": args.level,
        "layout_dir": os.path.abspath(layout),
        "margin_ps": hold_margin(args.flow_dir, args.level),
        "final_count": len(final),
        "final_masters": {name: master for name, master in final.items()},
        "calls": rows,
        "buffers": buffers,
        "corner_holds": {stage: repair_calls(os.path.join(layout, log))[1] for stage, _, log in STAGES},
        "clock_tree": clock_tree_figures(args.layout_log, os.path.join(layout, "cts.log")),
    }
    with open(args.out, "w") as out:
        json.dump(result, out, indent=1)
    print("hold_buffers %s: %d hold buffers in the final layout, %d repair calls"
          % (args.level, len(final), len(rows)))


# ----------------------------------------------------------------------------
# Chains and timed paths
# ----------------------------------------------------------------------------

def read_chains(path):
    buffers = {}
    endpoints = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "buffer" and len(fields) == 4:
            buffers[fields[1]] = [sink for sink in fields[3].split(",") if sink]
        elif fields[0] == "endpoint" and len(fields) == 7:
            _, sink, sink_kind, pin, root, root_kind, passed = fields
            endpoints[sink] = {"sink": sink, "sink_kind": sink_kind, "pin": pin, "root": root,
                               "root_kind": root_kind, "buffers": [name for name in passed.split(",") if name]}
        else:
            raise InputError("%s:%d: line not understood" % (path, number))
    if not buffers or not endpoints:
        raise InputError("%s lists no hold chains" % path)
    return buffers, endpoints


def read_session(path, keep_text):
    """Paths of one session, by sink."""
    lines = read_lines(path)
    marks = [index for index, line in enumerate(lines) if line.startswith("hold_buffers_sink\t")]
    found = {}
    for number, index in enumerate(marks):
        fields = lines[index].split("\t")
        if len(fields) != 3:
            raise InputError("%s:%d: marker line not understood" % (path, index + 1))
        _, sink, how = fields
        stop = marks[number + 1] if number + 1 < len(marks) else len(lines)
        if how == "none":
            found[sink] = None
            continue
        body = "\n".join(lines[index + 1:stop])
        paths = parse_paths(path, body, index + 2)
        if len(paths) != 1:
            raise InputError("%s:%d: %d paths for %s, one expected" % (path, index + 1, len(paths), sink))
        record = describe(paths[0], sink)
        if keep_text:
            record["text"] = body.strip("\n")
        found[sink] = record
    return found


def clock_name(row):
    return row["kind"].split()[1]


def describe(path, sink):
    """Clock paths, chain delay and slack of one hold path."""
    rows = path["rows"]
    end = path["arrival_end"]
    edges = [index for index, row in enumerate(rows) if row["kind"].startswith("clock ") and "edge" in row["kind"]]
    if len(edges) < 2:
        raise InputError("%s:%d: path has no launch and capture clock edges" % (path["file"], path["line"]))
    launch_edge, capture_edge = edges[0], edges[1]
    required_end = next(index for index in range(capture_edge, len(rows)) if rows[index]["kind"] == "data required time")
    launch = clock_pin_index(rows, instance_of(path["startpoint"]), launch_edge, end)
    capture = clock_pin_index(rows, instance_of(path["endpoint"]), capture_edge, required_end)
    if launch is None or capture is None:
        raise InputError("%s:%d: no clock pin of the launch or capture register" % (path["file"], path["line"]))

    def arrival(index, edge):
        row = rows[index]
        if row["kind"] in ("input external delay", "output external delay"):
            return 1000.0 * (rows[index - 1]["time"] - rows[edge]["time"])
        return 1000.0 * (row["time"] - rows[edge]["time"])

    def kind(index):
        row = rows[index]
        if row["kind"] != "pin":
            return "port"
        if row["cell"] == "ptw_slice":
            return "partition"
        return "macro" if row["cell"].startswith("fakeram_") else "register"

    def clock_pins(first, last):
        return [(row["pin"], row["cell"]) for row in rows[first + 1:last + 1] if row["kind"] == "pin"]

    launch_pins = clock_pins(launch_edge, launch if rows[launch]["kind"] == "pin" else launch - 1)
    capture_pins = clock_pins(capture_edge, capture if rows[capture]["kind"] == "pin" else capture - 1)
    common = 0
    while common < min(len(launch_pins), len(capture_pins)) and launch_pins[common] == capture_pins[common]:
        common += 1
    gated = any(cell.startswith("ICG") for _, cell in launch_pins[common:] + capture_pins[common:])

    # Each hold buffer counts from the pin that drives it to its output.
    chain = 0.0
    for index in range(2, end):
        pin = rows[index]["pin"] if rows[index]["kind"] == "pin" else ""
        if pin.endswith("/Y") and HOLD_NAME.match(instance_of(pin)):
            chain += rows[index]["time"] - rows[index - 2]["time"]

    credit = sum(row["delay"] for row in rows[capture_edge:required_end] if row["kind"] == "clock reconvergence pessimism")
    hold_time = sum(row["delay"] for row in rows[capture_edge:required_end] if row["kind"] in ("library hold time", "library removal time"))
    launch_ps = arrival(launch, launch_edge)
    capture_ps = arrival(capture, capture_edge)
    end_pin = next(row["pin"] for row in reversed(rows[:end]) if row["kind"] == "pin")
    return {
        "start": path["startpoint"],
        "end": end_pin,
        "start_kind": kind(launch),
        "end_kind": kind(capture),
        "launch_clock": clock_name(rows[launch_edge]),
        "capture_clock": clock_name(rows[capture_edge]),
        "launch_ps": launch_ps,
        "capture_ps": capture_ps,
        "skew_ps": capture_ps - launch_ps,
        "crpr_ps": -1000.0 * credit,
        "charged_ps": capture_ps - launch_ps + 1000.0 * credit,
        "hold_ps": 1000.0 * hold_time,
        "slack_ps": path["slack_ps"],
        "chain_ps": 1000.0 * chain,
        "same_leaf": rows[launch]["kind"] == "pin" and rows[capture]["kind"] == "pin"
                     and instance_of(rows[launch - 1]["pin"]) == instance_of(rows[capture - 1]["pin"]),
        "gated": gated,
        "common": launch_pins[common - 1][0] if common else "",
    }


def classify(path):
    if path is None:
        return "not timed"
    if "port" in (path["start_kind"], path["end_kind"]) or "partition" in (path["start_kind"], path["end_kind"]):
        return "port or partition pin"
    scan = path["end"].endswith("/SI") and path["start_kind"] == "register" and path["end_kind"] == "register"
    if path["launch_clock"] != path["capture_clock"]:
        return "scan link across clock domains" if scan else "functional, across core_clk and fabric_clk"
    if not scan:
        return "functional, one clock"
    if path["same_leaf"]:
        return "scan link under one leaf buffer"
    if path["gated"]:
        return "scan link across leaf buffers and a clock gate"
    return "scan link across leaf buffers, no clock gate between"


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def spread(values):
    """Mean and range of a list of figures, as text."""
    if not values:
        return "-"
    return "%.1f [%.1f, %.1f]" % (statistics.fmean(values) + 0.0, min(values) + 0.0, max(values) + 0.0)


def needed_checks(endpoint, sessions, limit):
    """Sessions in which the endpoint's slack without its hold buffers is under the limit."""
    needed = set()
    for key in SESSIONS:
        path = sessions[key].get(endpoint)
        if path is not None and path["slack_ps"] - path["chain_ps"] < limit:
            needed.add(key)
    return needed


def table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return lines


def report(args):
    work = args.work_dir
    try:
        with open(os.path.join(work, "stages.json")) as handle:
            staged = json.load(handle)
    except OSError as error:
        raise InputError("missing %s (%s)" % (os.path.join(work, "stages.json"), error.strerror))
    level = staged["level"]
    margin = staged["margin_ps"]
    chain_buffers, endpoints = read_chains(os.path.join(work, "chains.tsv"))
    missing = sorted(set(staged["final_masters"]) ^ set(chain_buffers))
    if missing:
        raise InputError("the final DEF and the final database disagree on %d hold buffers, such as %s"
                         % (len(missing), missing[0]))

    sessions = {}
    for mode, corner in SESSIONS:
        sessions[(mode, corner)] = read_session(os.path.join(work, "%s_%s.rpt" % (mode, corner)), corner == "fast")
        unlisted = set(endpoints) - set(sessions[(mode, corner)])
        if unlisted:
            raise InputError("session %s %s lacks %d sinks, such as %s" % (mode, corner, len(unlisted), sorted(unlisted)[0]))
    nominal = {key: read_session(os.path.join(work, "%s_%s_nominal.rpt" % key), False) for key in NOMINAL}

    # Class of each sink, from the mode that times the most
    primary = {sink: next((sessions[key][sink] for key in SESSIONS if sessions[key][sink] is not None), None)
               for sink in endpoints}
    classes = {sink: classify(path) for sink, path in primary.items()}

    def buffer_class(name):
        found = {classes[sink] for sink in chain_buffers[name]}
        return found.pop() if len(found) == 1 else "several classes"

    needs = {sink: needed_checks(sink, sessions, margin) for sink in endpoints}
    fails = {sink: needed_checks(sink, sessions, 0.0) for sink in endpoints}

    def buffer_need(name, table_of=needs):
        found = set()
        for sink in chain_buffers[name]:
            found |= table_of[sink]
        return found

    lines = ["Hold buffers of %s" % level,
             "Layout %s; final DEF holds %d hold buffers, the repair margin is %.0f ps"
             % (staged["layout_dir"], staged["final_count"], margin), ""]

    # ------------------------------------------------------------------------
    # Stage and check
    # ------------------------------------------------------------------------
    stage_body = []
    exclusive = {"shift only": 0, "slow only": 0}
    for call in staged["calls"]:
        names = [name for name, index in staged["buffers"].items() if index == call["index"] and name in chain_buffers]
        wanted = [buffer_need(name) for name in names]
        row = [call["label"], call["log"], call["inserted"], call["final"]]
        row += [sum(1 for found in wanted if key in found) for key in SESSIONS]
        row += [sum(1 for found in wanted if not found), sum(1 for name in names if buffer_need(name, fails))]
        stage_body.append(row)
        exclusive["shift only"] += sum(1 for found in wanted if found and {mode for mode, _ in found} == {"shift"})
        exclusive["slow only"] += sum(1 for found in wanted if found and {corner for _, corner in found} == {"slow"})
    stage_body.append(["all stages", ""] + [sum(row[column] for row in stage_body) for column in range(2, len(stage_body[0]))])
    stage_header = ["Stage and repair", "Log line", "Inserted", "In final"] + \
                   ["%s %s" % key for key in SESSIONS] + ["None", "Under 0 ps"]
    lines.append("Hold buffers by the stage and repair that inserted them, and by the checks that need them. A check")
    lines.append("needs a buffer where an endpoint of its chain has slack under the %.0f ps margin once the delay of"
                 % margin)
    lines.append("its hold buffers is taken off the path, in that mode and corner on the final layout; a buffer")
    lines.append("counts under every check that needs it. The last column counts the buffers of chains that would")
    lines.append("miss hold itself, in some check, without them.")
    lines += table(stage_header, stage_body)
    lines.append("  needed in mode shift alone: %d buffers; at the slow corner alone: %d buffers"
                 % (exclusive["shift only"], exclusive["slow only"]))
    lines.append("")
    for call in staged["calls"]:
        found = call.get("found") or {}
        if found:
            lines.append("  %s (%s): %d endpoints under the margin, worst %.1f ps at %s"
                         % (call["label"], call["log"], found["endpoints"], found.get("wns", float("nan")),
                            found.get("worst", "?")))
    for stage, labels in staged["corner_holds"].items():
        for label, corners in labels.items():
            if label.startswith("shift_hold_before") or label.endswith("_tree") or label.endswith("_first"):
                lines.append("  %s, %s: hold %s" % (stage, label,
                                                    ", ".join("%s %.1f ps" % item for item in sorted(corners.items()))))
    lines.append("")

    # ------------------------------------------------------------------------
    # Classes and the clock figures of their paths
    # ------------------------------------------------------------------------
    count_body = []
    figure_body = []
    figure_lines = []
    sample_lines = []
    for name in CLASSES + ["several classes"]:
        sinks = sorted(sink for sink, found in classes.items() if found == name)
        owned = [buffer for buffer in chain_buffers if buffer_class(buffer) == name]
        if not sinks and not owned:
            continue
        worst_checks = [min(sessions[key][sink]["slack_ps"] for key in SESSIONS if sessions[key][sink] is not None)
                        for sink in sinks if needs[sink]]
        ends = {primary[sink]["end"] for sink in sinks if primary[sink] is not None}
        count_body.append([name, len(sinks), len(ends), len(owned), sum(1 for buffer in owned if buffer_need(buffer)),
                           sum(1 for buffer in owned if buffer_need(buffer, fails)),
                           "%.2f" % statistics.fmean(len(endpoints[sink]["buffers"]) for sink in sinks) if sinks else "-",
                           "%.1f" % (statistics.fmean(worst_checks) - margin) if worst_checks else "-"])

        # Each mode's figures take the paths of that mode that fall in the class.
        for mode in ("shift", "func"):
            paths = [sessions[(mode, "fast")][sink] for sink in sinks]
            paths = [path for path in paths if path is not None and classify(path) == name]
            if not paths:
                continue
            shares = []
            for path in paths:
                again = nominal[(mode, "fast")].get(next(sink for sink in sinks if sessions[(mode, "fast")][sink] is path))
                if again is not None and again["start"] == path["start"] and again["end"] == path["end"]:
                    shares.append(path["charged_ps"] - again["charged_ps"])
            figure_body.append([name, mode, len(paths)] + [spread([path[key] for path in paths])
                               for key in ("launch_ps", "capture_ps", "skew_ps", "crpr_ps", "charged_ps")]
                               + [spread(shares), spread([path["chain_ps"] for path in paths]),
                                  spread([path["slack_ps"] for path in paths])])
            worst = min(paths, key=lambda path: path["slack_ps"])
            figure_lines.append("  %s, %s: %d of %d paths timed without derates on the same pair; hold time %s ps; "
                                "worst %.1f ps %s -> %s"
                                % (name, mode, len(shares), len(paths), spread([path["hold_ps"] for path in paths]),
                                   worst["slack_ps"], worst["start"], worst["end"]))

            # The worst path and a spread of the others, by slack
            ranked = sorted(paths, key=lambda path: path["slack_ps"])
            step = max(1, (len(ranked) - 1) // max(1, args.samples))
            chosen = [ranked[0]] + ranked[1::step][:args.samples]
            for rank, path in enumerate(chosen):
                sample_lines += ["%s %s, mode %s, fast, %s, slack %.1f ps" % ("=" * 8, name, mode,
                                                                             "worst" if rank == 0 else "sample %d" % rank,
                                                                             path["slack_ps"]),
                                 path["text"], ""]

    # Stage and repair against class
    present = [name for name in CLASSES + ["several classes"] if any(row[0] == name for row in count_body)]
    cross_body = []
    for call in staged["calls"]:
        names = [name for name, index in staged["buffers"].items() if index == call["index"] and name in chain_buffers]
        found = [buffer_class(name) for name in names]
        cross_body.append([call["label"], call["log"]] + [found.count(name) for name in present])

    count_header = ["Class", "Sinks", "Path ends", "Buffers", "Needed", "Needed at 0 ps", "Buffers a sink", "Over margin ps"]
    lines.append("Chain sinks, the timing endpoints that their paths end at, and hold buffers by path class. Needed")
    lines.append("counts the buffers whose chains some check needs at the margin, and at 0 ps; over margin is the")
    lines.append("mean slack by which the sinks that need them clear the margin at their worst check.")
    lines += table(count_header, count_body)
    lines.append("")
    lines.append("Hold buffers of the final layout by the stage and repair that inserted them, and by class:")
    for column, name in enumerate(present, 1):
        lines.append("  %d  %s" % (column, name))
    lines += table(["Stage and repair", "Log line"] + [str(column) for column in range(1, len(present) + 1)], cross_body)
    lines.append("")
    figure_header = ["Class", "Mode", "Paths", "Launch ps", "Capture ps", "Skew ps", "CRPR ps", "Charged ps",
                     "Derate ps", "Hold buffers ps", "Slack ps"]
    lines.append("Clock figures of the hold paths at the fast corner, mean and range. Launch and capture are the")
    lines.append("clock arrivals at the two registers (early and late), skew their difference, CRPR the credit on")
    lines.append("their common path, charged the skew less CRPR, and derate the part of charged that the 5% derates")
    lines.append("make, read from the same path timed without derates.")
    lines += table(figure_header, figure_body)
    lines += figure_lines
    lines.append("")

    # Chain sinks within the classes; a sink at logic is named by the pin its path ends at
    pin_counts = {}
    for sink, name in classes.items():
        endpoint = endpoints[sink]
        pin = re.sub(r"\[\d+\]", "", endpoint["pin"]) if endpoint["pin"] else endpoint["sink_kind"]
        if endpoint["sink_kind"] == "logic":
            path = next((sessions[key][sink] for key in SESSIONS if sessions[key][sink] is not None), None)
            pin = "to " + re.sub(r"\[\d+\]", "", path["end"].rsplit("/", 1)[-1]) if path else "untimed"
        start = next((sessions[key][sink]["start_kind"] for key in SESSIONS if sessions[key][sink] is not None), "-")
        key = (name, start, endpoint["sink_kind"], pin)
        pin_counts[key] = pin_counts.get(key, 0) + 1
    lines.append("Chain sinks by class, kind of startpoint, kind of sink cell and pin:")
    for (name, start, kind, pin), count in sorted(pin_counts.items(),
                                                  key=lambda item: (CLASSES.index(item[0][0]), -item[1])):
        lines.append("  %-52s %-10s %-10s %-10s %6d" % (name, start, kind, pin, count))
    lines.append("")

    # ------------------------------------------------------------------------
    # Clock insertion
    # ------------------------------------------------------------------------
    insertion_path = os.path.join(work, "insertion_slow.tsv")
    groups = {}
    for number, line in enumerate(read_lines(insertion_path), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError("%s:%d: line not understood" % (insertion_path, number))
        kind, clock, _, early, late, behind = fields
        early, late, behind = (1000.0 * float(value) for value in (early, late, behind))
        groups.setdefault((clock, kind), []).append((early + behind, late + behind))
    if not any(kind == "register" for _, kind in groups):
        raise InputError("%s lists no register" % insertion_path)
    insertion_header = ["Clock", "Sinks", "Count", "Mean ps", "Min ps", "Max ps", "Range ps", "Early to late ps"]
    insertion_body = []
    for (clock, kind), arrivals in sorted(groups.items()):
        middles = [(early + late) / 2 for early, late in arrivals]
        spread_ps = max(late for _, late in arrivals) - min(early for early, _ in arrivals)
        insertion_body.append([clock, "partition registers" if kind == "partition" else kind, len(arrivals),
                               "%.1f" % statistics.fmean(middles), "%.1f" % min(middles), "%.1f" % max(middles),
                               "%.1f" % (max(middles) - min(middles)), "%.1f" % spread_ps])
    lines.append("Rising clock arrival at the slow corner on the final layout: mean, least and most of the midway between")
    lines.append("early and late, and the earliest early to the latest late arrival. A partition's registers are its")
    lines.append("clock pin's arrival with the insertion of its timing view added.")
    lines += table(insertion_header, insertion_body)
    lines.append("")
    lines.append("Tree builder at the clock tree stage, before routing (cts.log):")
    for clock, found in sorted(staged["clock_tree"].items()):
        lines.append("  %s: latency %s to %s ps, builder skew %s ps; the timer's spread of its registers %s ps"
                     % (clock, *("%.1f" % found[key] if key in found else "?"
                                 for key in ("latency_min_ps", "latency_max_ps", "builder_skew_ps", "timer_spread_ps"))))
    lines.append("")

    timed = sum(1 for name in classes.values() if name != "not timed")
    lines.append("hold_buffers %s: %d hold buffers, %d chain sinks, %d of them timed, written"
                 % (level, len(chain_buffers), len(endpoints), timed))
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as out:
        out.write(text)
    if args.paths:
        with open(args.paths, "w") as out:
            out.write("\n".join(sample_lines) + "\n")
    if args.rst:
        with open(args.rst, "w") as out:
            out.write("\n".join(table(stage_header, stage_body) + [""] + table(count_header, count_body) + [""]
                                + table(figure_header, figure_body) + [""]
                                + table(insertion_header, insertion_body)) + "\n")
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    staging = commands.add_parser("stages")
    staging.add_argument("--level", required=True)
    staging.add_argument("--layout-dir", required=True)
    staging.add_argument("--flow-dir", default="flow")
    staging.add_argument("--layout-log", required=True)
    staging.add_argument("--out", required=True)
    reporting = commands.add_parser("report")
    reporting.add_argument("--work-dir", required=True)
    reporting.add_argument("--samples", type=int, default=20)
    reporting.add_argument("--report", required=True)
    reporting.add_argument("--rst")
    reporting.add_argument("--paths")
    args = parser.parse_args()
    try:
        stages(args) if args.command == "stages" else report(args)
    except (InputError, ReportError) as error:
        sys.stderr.write("hold_buffers: FAIL %s\n" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
