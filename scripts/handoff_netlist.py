#!/usr/bin/env python3
# ============================================================================
# handoff_netlist.py : hand-off netlist against the signed-off one
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def canonical(statement):
    """An instance with its pin connections in name order, since writers differ in that order."""
    match = re.match(r"^(\S+ \S+) \((\..*)\)$", statement)
    if not match:
        return statement
    head, connections = match.groups()
    pins = sorted(re.split(r", (?=\.)", connections))
    return head + " (" + ", ".join(pins) + ")"


def statements_hash(path):
    """Hash of the netlist's statements in sorted order, comments and layout of the text aside."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = sorted(canonical(" ".join(part.split())) for part in text.split(";"))
    digest = hashlib.sha256()
    for statement in statements:
        if statement:
            digest.update(statement.encode() + b";\n")
    return digest.hexdigest(), len(statements)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--build", required=True, help="folder that stands for build/ in the configuration")
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--same", action="append", default=[],
                        help="RECORDED:FILE, a hand-off file that must equal an input the run recorded")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    lines = []
    files = tomllib.load(open(args.config, "rb")).get("files", {})
    report_path = f"{args.signoff_dir}/report.json"
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        report = None
        failures.append(f"no sign-off report: {error}")

    if report:
        # The run proved the final netlist equal to synthesis and to the RTL
        for check in ("equiv", "rtl"):
            status = report.get("checks", {}).get(check, {}).get("status")
            lines.append(f"sign-off check {check}: {status}")
            if status != "pass":
                failures.append(f"sign-off check {check} is {status}, not pass")

        # ... on the files that stand in the build now
        for key in ("def", "synth"):
            named = files.get(key)
            if not named:
                failures.append(f"{args.config} names no files.{key}")
                continue
            local = re.sub(r"^build/", args.build.rstrip("/") + "/", named)
            recorded = report.get("inputs", {}).get(named)
            try:
                actual = sha256(local)
            except OSError as error:
                failures.append(f"files.{key}: {error}")
                continue
            lines.append(f"files.{key} {named}: {actual} in the build, {recorded} in the run")
            if actual != recorded:
                failures.append(f"files.{key} {local} is not the file that the run judged")

        # Hand-off copies of files that the run read
        for pair in args.same:
            named, local = pair.split(":", 1)
            recorded = report.get("inputs", {}).get(named)
            try:
                actual = sha256(local)
            except OSError as error:
                failures.append(f"{local}: {error}")
                continue
            lines.append(f"{local}: {actual}, {named} in the run: {recorded}")
            if actual != recorded:
                failures.append(f"{local} is not the {named} that the run judged")

    # The hand-off netlist against the run's export of that DEF
    exported = f"{args.signoff_dir}/layout/final.v"
    try:
        expected, expected_count = statements_hash(exported)
        found, found_count = statements_hash(args.netlist)
        lines.append(f"statements: {found_count} in {args.netlist}, {expected_count} in {exported}")
        lines.append(f"statement hash: {found} against {expected}")
        if found != expected:
            failures.append(f"statements of {args.netlist} differ from those of {exported}")
    except OSError as error:
        failures.append(f"netlist: {error}")

    verdict = "PASS" if not failures else "FAIL " + "; ".join(failures)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write(f"handoff_netlist {args.design}: {verdict}\n")
    print("\n".join(lines))
    print(f"handoff_netlist {args.design}: {verdict}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
