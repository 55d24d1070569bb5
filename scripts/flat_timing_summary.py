#!/usr/bin/env python3
# ============================================================================
# flat_timing_summary.py : flat timing sessions into one report
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("sessions", nargs="+", help="MODE:CORNER:LOG")
    args = parser.parse_args()

    lines = ["Flat timing, %s" % args.level, "", "Inputs: %s" % args.inputs, "",
             "Mode    Corner   Setup ps   Hold ps   Setup TNS ps   Hold TNS ps   Unannotated drivers   Run s"]
    failures = []
    boundary = []
    worst = []
    for session in args.sessions:
        mode, corner, log = session.split(":", 2)
        try:
            text = open(log).read()
        except OSError:
            text = ""
        slack = re.search(r"^flat_slack %s %s: setup (\S+) ps, hold (\S+) ps, setup TNS (\S+) ps, hold TNS (\S+) ps"
                          % (mode, corner), text, re.M)
        seconds = re.search(r"^flat_time %s %s: (\S+) s" % (mode, corner), text, re.M)
        unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
        if not slack or not seconds:
            error = re.search(r"^(Error.*|\[ERROR.*)$", text, re.M)
            lines.append("%-7s %-8s did not finish: %s" % (mode, corner, error[1] if error else "no result in " + log))
            failures.append("%s/%s did not run" % (mode, corner))
            continue
        setup, hold, setup_tns, hold_tns = (float(value) for value in slack.groups())
        lines.append("%-7s %-8s %8.1f  %8.1f   %12.1f  %12.1f   %19s   %5.1f" % (
            mode, corner, setup, hold, setup_tns, hold_tns, unannotated[1] if unannotated else "?", float(seconds[1])))
        if setup < 0:
            failures.append("setup %s/%s %.1f ps" % (mode, corner, setup))
        if hold < 0:
            failures.append("hold %s/%s %.1f ps" % (mode, corner, hold))
        for match in re.finditer(r"^worst_path (setup|hold)\s+(\S+) ps\s+(\S+) -> (\S+)$", text, re.M):
            worst.append("%-6s %-7s %-8s %8.1f   %s -> %s" % (match[1], mode, corner, float(match[2]), match[3], match[4]))
        for match in re.finditer(r"^boundary_path (setup|hold)\s+(\S+) ps\s+(\S+) -> (\S+)\s+(\S+) -> (\S+)$", text, re.M):
            check, value, source, target, start, end = match.groups()
            boundary.append((float(value), check, mode, corner, source, target, start, end))
        regions = re.findall(r"^region_slack (setup|hold) (\S+) (\S+) ps$", text, re.M)
        if regions:
            lines.append("                 by endpoint region: " + ", ".join(
                "%s %s %s" % (check, region, value) for check, region, value in regions))
        for match in re.finditer(r"^mean_arrival (.*)$", text, re.M):
            lines.append("                 mean clock arrival %s" % match[1])
        unannotated_names = re.search(r"^Found \d+ unannotated drivers.\n((?:\s+\S+\n)+)", text, re.M)
        if unannotated_names:
            names = unannotated_names[1].split()
            lines.append("                 unannotated, first of %d: %s" % (len(names), " ".join(names[:4])))

    lines += ["", "Worst path of each session", "Check  Mode    Corner   Slack ps   Startpoint -> endpoint"] + worst
    lines += ["", "Worst paths across the partition boundary (setup at the slow corner, hold at the fast one)",
              "Check  Mode    Corner   Slack ps   From -> to              Startpoint -> endpoint"]
    for check, corner in (("setup", "slow"), ("hold", "fast")):
        chosen = sorted(path for path in boundary if path[1] == check and path[3] == corner)
        for value, check, mode, corner, source, target, start, end in chosen[:args.paths]:
            lines.append("%-6s %-7s %-8s %8.1f   %-23s %s -> %s" % (
                check, mode, corner, value, "%s -> %s" % (source, target), start, end))
        if not chosen:
            lines.append("%-6s no boundary path at the %s corner" % (check, corner))

    if failures:
        verdict = "flat_timing %s: FAIL %s" % (args.level, ", ".join(failures))
    else:
        verdict = "flat_timing %s: PASS no negative slack in %d sessions" % (args.level, len(args.sessions))
    lines += ["", verdict]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
