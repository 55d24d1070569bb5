#!/usr/bin/env python3
# ============================================================================
# stage_margins.py : worst setup slack by stage against sign-off
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

# Stage, log file and the stage label of its slack line at the slow corner
STAGES = [
    ("placement", "place.log", "3_place"),
    ("clock tree", "cts.log", "4_cts"),
    ("global route", "global_route.log", "5_1_global_route"),
    ("route", "route.log", "5_2_route"),
    ("final", "finish.log", "6_final"),
]


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def synthesis_slack(synth_dir, level):
    path = os.path.join(synth_dir, level, "worst_slack.txt")
    text = read_text(path)
    if text is None:
        return None, "no %s" % path
    match = re.search(r"worst slack\s+(-?[\d.]+)", text)
    if not match:
        return None, "no worst slack in %s" % path
    return float(match[1]), "synthesis estimate"


def layout_slack(layout_dir, level, log_name, label):
    path = os.path.join(layout_dir, level, log_name)
    text = read_text(path)
    if text is None:
        return None, "no %s" % path
    match = re.search(r"^slack %s slow: setup (-?[\d.]+) ps" % re.escape(label), text, re.M)
    if match:
        return float(match[1]), ""

    # The placement step reports ideal-clock slack with report_worst_slack
    # after it saves the stage, and no slack line of its own.
    if label == "3_place":
        saved = text.find("saved stage 3_place")
        match = re.search(r"^worst slack max (-?[\d.]+)", text[saved:], re.M) if saved >= 0 else None
        if match:
            return float(match[1]), "ideal clocks, report_worst_slack"
    return None, "no 'slack %s slow' line in %s" % (label, path)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_slack(signoff_dir, level, layout_dir):
    path = os.path.join(signoff_dir, level, "report.json")
    text = read_text(path)
    if text is None:
        return None, "no whole sign-off run (%s missing)" % path
    try:
        report = json.loads(text)
    except ValueError as error:
        return None, "%s unreadable: %s" % (path, error)
    if report.get("verdict") == "PARTIAL" or report.get("not_run"):
        return None, "%s is from a partial run (%d checks not run)" % (path, len(report.get("not_run", [])))
    # The run must have judged the layout whose logs are read.
    def_name = "build/layout/%s/6_final.def" % level
    recorded = report.get("inputs", {}).get(def_name)
    current = os.path.join(layout_dir, level, "6_final.def")
    if recorded and os.path.exists(current) and file_digest(current) != recorded:
        return None, "%s judged another %s than %s" % (path, def_name, current)
    figures = report.get("figures", {})
    for name in ("setup_slack_func_SS_ns", "setup_slack_func_slow_ns", "setup_slack_ns"):
        if isinstance(figures.get(name), (int, float)):
            return 1000.0 * figures[name], "%s, verdict %s" % (name, report.get("verdict"))
    return None, "%s has no setup slack figure" % path


def level_table(level, args):
    rows = [("synthesis",) + synthesis_slack(args.synth_dir, level)]
    for stage, log_name, label in STAGES:
        rows.append((stage,) + layout_slack(args.layout_dir, level, log_name, label))
    signed, signed_note = signoff_slack(args.signoff_dir, level, args.layout_dir)

    lines = ["%s" % level, "",
             "Stage          Worst setup ps   To sign-off ps   Note"]
    for stage, slack, note in rows:
        if slack is None:
            lines.append("%-14s %14s   %14s   %s" % (stage, "not measured", "-", note))
        else:
            difference = "%+14.1f" % (slack - signed) if signed is not None else "%14s" % "-"
            lines.append("%-14s %14.1f   %s   %s" % (stage, slack, difference, note))
    if signed is None:
        lines.append("%-14s %14s   %14s   %s" % ("sign-off", "not measured", "-", signed_note))
    else:
        lines.append("%-14s %14.1f   %14s   %s" % ("sign-off", signed, "", signed_note))

    clock_tree = dict((stage, slack) for stage, slack, _ in rows)["clock tree"]
    if signed is None:
        verdict = "NOT MEASURED", "no sign-off figure"
    elif clock_tree is None:
        verdict = "NOT MEASURED", "no clock-tree figure"
    else:
        predicted = clock_tree + args.clock_tree_offset
        gap = predicted - signed
        status = "PASS" if abs(gap) <= args.limit else "FAIL"
        verdict = status, "clock tree %+.1f ps with its margin of %+.0f ps predicts %.1f ps, %+.1f ps from sign-off, limit %.0f ps" % (
            clock_tree, args.clock_tree_offset, predicted, gap, args.limit)
    lines += ["", "%s: %s %s" % (level, verdict[0], verdict[1]), ""]
    return lines, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout-dir", required=True)
    parser.add_argument("--synth-dir", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=float, default=30.0)
    parser.add_argument("--clock-tree-offset", type=float, default=0.0)
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    lines = ["Stage margins, worst setup slack at the slow corner, mode func", ""]
    verdicts = {}
    for level in args.levels:
        table, verdict = level_table(level, args)
        lines += table
        verdicts[level] = verdict

    statuses = {status for status, _ in verdicts.values()}
    overall = "FAIL" if "FAIL" in statuses else ("NOT MEASURED" if "NOT MEASURED" in statuses else "PASS")
    summary = ", ".join("%s %s" % (level, status) for level, (status, _) in verdicts.items())
    lines.append("stage_margins: %s %s" % (overall, summary))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    sys.stdout.write("\n".join(lines) + "\n")
    return 0 if overall == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
