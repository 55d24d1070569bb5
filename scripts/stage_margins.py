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

# Stage, log file and the stage label of its slack line at the slow corner.
# Detailed routing reports no slack of its own, so the routed design is read
# after finishing, with the flow's extraction.
STAGES = [
    ("placement", "place.log", "3_place"),
    ("clock tree", "cts.log", "4_cts"),
    ("global route", "global_route.log", "5_1_global_route"),
    ("route", "finish.log", "6_final"),
]
STAGE_NAMES = ["synthesis"] + [stage for stage, _, _ in STAGES]


class SettingsError(Exception):
    pass


def read_margins(path):
    """Margin and limit of every stage, from the table of the settings file."""
    text = read_text(path)
    if text is None:
        raise SettingsError("no margin settings %s" % path)
    margins = {}
    rules = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith(".."):
            continue
        if re.match(r"^=+( +=+)*$", line.strip()):
            rules += 1
            continue
        columns = re.split(r"\s{2,}", line.strip())
        if rules == 1 and columns[0] == "Stage":
            continue
        if rules != 2 or len(columns) != 3:
            raise SettingsError("%s:%d: line not understood: %s" % (path, number, line.strip()))
        stage, margin, limit = columns
        if stage not in STAGE_NAMES:
            raise SettingsError("%s:%d: unknown stage %s" % (path, number, stage))
        try:
            margins[stage] = (float(margin), None if limit == "none" else float(limit))
        except ValueError:
            raise SettingsError("%s:%d: margin or limit is not a number: %s" % (path, number, line.strip()))
    missing = [stage for stage in STAGE_NAMES if stage not in margins]
    if missing:
        raise SettingsError("%s has no margin for %s" % (path, ", ".join(missing)))
    return margins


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


def retimed_slacks(paths):
    """Stage slacks of OpenROAD's timer, by level and stage label."""
    found = {}
    for path in paths:
        text = read_text(path)
        if text is None:
            raise SettingsError("no re-timed stage log %s" % path)
        match = re.search(r"^stage_slack (\S+) (\S+) slow: setup (-?[\d.]+) ps", text, re.M)
        if not match:
            raise SettingsError("no stage slack in %s" % path)
        found[(match[1], match[2])] = float(match[3])
    return found


def layout_slack(layout_dir, level, log_name, label, retimed):
    if (level, label) in retimed:
        return retimed[(level, label)], "OpenROAD's timer"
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


def level_table(level, args, margins):
    rows = [("synthesis",) + synthesis_slack(args.synth_dir, level)]
    for stage, log_name, label in STAGES:
        rows.append((stage,) + layout_slack(args.layout_dir, level, log_name, label, args.retimed_slacks))
    signed, signed_note = signoff_slack(args.signoff_dir, level, args.layout_dir)

    lines = ["%s" % level, "",
             "Stage          Worst setup   Offset   Margin   Predicted    Error   Limit   Note"]
    judged = []
    for stage, slack, note in rows:
        margin, limit = margins[stage]
        limit_text = "%.0f" % limit if limit is not None else "none"
        if slack is None or signed is None:
            lines.append("%-14s %11s %8s %+8.1f %11s %8s %7s   %s" % (
                stage, "-" if slack is None else "%.1f" % slack, "-", margin, "-", "-", limit_text,
                note if slack is None else signed_note))
            if limit is not None:
                judged.append((stage, "NOT MEASURED", note if slack is None else signed_note))
            continue
        predicted = slack + margin
        error = predicted - signed
        lines.append("%-14s %11.1f %+8.1f %+8.1f %11.1f %+8.1f %7s   %s" % (
            stage, slack, signed - slack, margin, predicted, error, limit_text, note))
        if limit is not None:
            status = "PASS" if abs(error) <= limit else "FAIL"
            judged.append((stage, status, "%s %+.1f ps with its margin of %+.0f ps predicts %.1f ps, %+.1f ps from sign-off, limit %.0f ps"
                           % (stage, slack, margin, predicted, error, limit)))
    if signed is None:
        lines.append("%-14s %11s   %s" % ("sign-off", "-", signed_note))
    else:
        lines.append("%-14s %11.1f   %s" % ("sign-off", signed, signed_note))

    statuses = [status for _, status, _ in judged]
    overall = "FAIL" if "FAIL" in statuses else ("NOT MEASURED" if "NOT MEASURED" in statuses or not judged else "PASS")
    lines.append("")
    for stage, status, text in judged:
        lines.append("%s: %s %s" % (level, status, text))
    lines.append("")
    return lines, overall


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout-dir", required=True)
    parser.add_argument("--synth-dir", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--retimed", action="append", default=[], help="log of scripts/stage_slack.tcl")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    try:
        args.retimed_slacks = retimed_slacks(args.retimed)
        margins = read_margins(args.margins)
    except SettingsError as error:
        margins = None
        overall = "NOT MEASURED"
        lines = ["stage_margins: NOT MEASURED %s" % error]

    if margins is not None:
        lines = ["Stage margins, worst setup slack at the slow corner, mode func, in ps",
                 "Offset is sign-off's worst slack minus the stage's, the margin is the written offset, the",
                 "prediction is the stage's slack plus its margin, and the error is the prediction minus sign-off.",
                 "Margins from %s" % args.margins, ""]
        verdicts = {}
        for level in args.levels:
            table, verdict = level_table(level, args, margins)
            lines += table
            verdicts[level] = verdict
        statuses = set(verdicts.values())
        overall = "FAIL" if "FAIL" in statuses else ("NOT MEASURED" if "NOT MEASURED" in statuses else "PASS")
        summary = ", ".join("%s %s" % (level, status) for level, status in verdicts.items())
        lines.append("stage_margins: %s %s" % (overall, summary))

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    sys.stdout.write("\n".join(lines) + "\n")
    return 0 if overall == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
