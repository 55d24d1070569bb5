#!/usr/bin/env python3
# ============================================================================
# handoff_model_check.py : port slack of a timing view against its layout
# ============================================================================

import argparse
import csv
import re
import sys


def read_slack(path):
    with open(path) as handle:
        return {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}


def group_of(port, direction):
    """Budget group: the port's stem and direction, so req0_valid goes with req*_data."""
    stem = re.sub(r"\[\d+\]$", "", port)
    stem = re.sub(r"\d+_", "*_", stem)
    return f"{stem} {direction}"


def value(text):
    return None if text in ("none", "", None) else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", action="append", required=True, help="CORNER:ROUTED.tsv:MODEL.tsv")
    parser.add_argument("--optimism", type=float, required=True)
    parser.add_argument("--pessimism", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    for entry in args.corner:
        corner, routed_path, model_path = entry.split(":")
        routed = read_slack(routed_path)
        model = read_slack(model_path)

        # Ports in both sessions
        for port in sorted(set(routed) ^ set(model)):
            failures.append(f"{corner} {port}: in one session only")

        groups = {}
        widest = {"setup": (0.0, ""), "hold": (0.0, "")}
        for port in sorted(set(routed) & set(model)):
            group = groups.setdefault(group_of(port, routed[port]["direction"]), {})
            for check in ("setup", "hold"):
                from_routed = value(routed[port][f"{check}_ps"])
                from_model = value(model[port][f"{check}_ps"])
                if (from_routed is None) != (from_model is None):
                    failures.append(f"{corner} {port} {check}: a path in one session only")
                    continue
                if from_routed is None:
                    continue
                worst = group.setdefault(check, [None, None])
                worst[0] = from_routed if worst[0] is None else min(worst[0], from_routed)
                worst[1] = from_model if worst[1] is None else min(worst[1], from_model)
                difference = from_model - from_routed
                if abs(difference) > abs(widest[check][0]):
                    widest[check] = (difference, port)

        lines.append(f"corner {corner}: worst slack of each budget group in ps, routed database and view")
        lines.append(f"{'group':28s} {'check':6s} {'routed':>9s} {'view':>9s} {'view-routed':>12s}")
        for name in sorted(groups):
            for check, (from_routed, from_model) in sorted(groups[name].items()):
                difference = from_model - from_routed
                verdict = ""
                if difference > args.optimism:
                    verdict = "FAIL optimistic"
                elif difference < -args.pessimism:
                    verdict = "FAIL pessimistic"
                if verdict:
                    failures.append(f"{corner} {name} {check}: view {from_model:.1f} against {from_routed:.1f} ps")
                lines.append(f"{name:28s} {check:6s} {from_routed:9.1f} {from_model:9.1f} {difference:12.1f} {verdict}")
        for check, (difference, port) in widest.items():
            lines.append(f"corner {corner}: widest port difference, {check}: {difference:+.1f} ps at {port}")

    with open(args.report, "w") as handle:
        handle.write(f"# view against routed database, allowed {args.optimism:g} ps optimistic and "
                     f"{args.pessimism:g} ps pessimistic\n")
        handle.write("\n".join(lines) + "\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
        corners = " ".join(entry.split(":")[0] for entry in args.corner)
        verdict = "PASS" if not failures else f"FAIL {len(failures)} groups: " + "; ".join(failures[:6])
        handle.write(f"handoff_model {args.design}: {verdict} ({corners})\n")
    print("\n".join(line for line in lines if "FAIL" in line or "widest" in line))
    print(f"handoff_model {args.design}: {verdict} ({corners})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
