#!/usr/bin/env python3
# ============================================================================
# bench_mutants.py : one-line faults in the RTL's package against the bench
# ============================================================================
#
# Each mutant replaces one line's text in a copy of the RTL's package and runs
# the bench's runs on the mutated RTL until one run fails. A mutant is killed
# when a run ends with BENCH FAIL, and survives when every run ends with BENCH
# PASS. A run with neither verdict, a replacement that does not match exactly
# once, or an unmutated control run that fails is an error, never a kill.
#
# The simulator's command comes from the make file as a template with the
# fields {cache}, {files} and {args}.
#
# Exit status: 0 when every mutant is killed and the control passes, 1
# otherwise.

import argparse
import concurrent.futures
import pathlib
import shlex
import subprocess
import sys


def read_mutants(path):
    mutants = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"bench_mutants: {path}:{number}: want name, old text and new text, tab-separated")
        mutants.append(tuple(fields))
    if not mutants:
        raise SystemExit(f"bench_mutants: {path}: no mutants")
    return mutants


def verdict(log_text):
    """The bench's own verdict of one run: 'fail', 'pass' or None."""
    lines = [line for line in log_text.splitlines() if line.startswith("BENCH ")]
    if "BENCH FAIL" in lines:
        return "fail"
    if lines and lines[-1] == "BENCH PASS":
        return "pass"
    return None


def run_set(name, package_text, args, work):
    """Runs the bench runs in order on one package; returns (outcome, run, log)."""
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    package = folder / args.package_name
    package.write_text(package_text)
    files = [str(package) if f == args.package else f for f in args.files]
    for number, run in enumerate(args.runs):
        log = folder / f"run{number + 1:02d}.log"
        command = args.sim.format(cache=shlex.quote(str(folder / "cache")),
                                  files=" ".join(shlex.quote(f) for f in files),
                                  args=run)
        with open(log, "w") as out:
            try:
                subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT,
                               timeout=args.timeout)
            except subprocess.TimeoutExpired:
                return ("error", run, log, f"no verdict within {args.timeout} s")
        result = verdict(log.read_text(errors="replace"))
        if result is None:
            return ("error", run, log, "no BENCH verdict in the log")
        if result == "fail":
            return ("killed", run, log, "")
    return ("survived", args.runs[-1], log, "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True, help="the RTL's package, as the file list names it")
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--runs", required=True, help="file of bench plusargs, one run a line")
    parser.add_argument("--sim", required=True, help="command template with {cache}, {files} and {args}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--report", required=True)
    parser.add_argument("files", nargs="+", help="every source, in compile order")
    args = parser.parse_args()

    if args.package not in args.files:
        raise SystemExit(f"bench_mutants: {args.package} is not among the files")
    args.package_name = pathlib.Path(args.package).name
    args.runs = [line.strip() for line in pathlib.Path(args.runs).read_text().splitlines() if line.strip()]
    if not args.runs:
        raise SystemExit(f"bench_mutants: {args.runs} holds no run")
    original = pathlib.Path(args.package).read_text()
    mutants = read_mutants(args.mutants)

    errors = []
    jobs = {}
    work = pathlib.Path(args.work)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs[pool.submit(run_set, "control", original, args, work)] = ("control", "", "")
        for name, old, new in mutants:
            count = original.count(old)
            if count != 1:
                errors.append(f"{name}: the text to replace occurs {count} times, not once")
                continue
            if old == new:
                errors.append(f"{name}: the new text equals the old")
                continue
            jobs[pool.submit(run_set, name, original.replace(old, new), args, work)] = (name, old, new)
        results = {}
        for job in concurrent.futures.as_completed(jobs):
            name, old, new = jobs[job]
            results[name] = (old, new) + job.result()

    lines = [f"bench mutants of {args.package}: {len(mutants)} mutants, {len(args.runs)} runs each at most"]
    control = results.get("control")
    if control is None or control[2] != "survived":
        outcome = control[2] if control else "missing"
        errors.append(f"control: the unmutated package gives '{outcome}', not a pass of every run"
                      + (f" ({control[5]}; {control[4]})" if control else ""))
    else:
        lines.append(f"control: every run passes on the unmutated package")
    killed = survived = 0
    for name, old, new in mutants:
        if name not in results:
            continue
        _, _, outcome, run, log, why = results[name]
        if outcome == "killed":
            killed += 1
            lines.append(f"killed   {name}: {run}")
        elif outcome == "survived":
            survived += 1
            lines.append(f"SURVIVED {name}: '{old.strip()}' -> '{new.strip()}' passes every run")
        else:
            errors.append(f"{name}: {why} ({run}; {log})")
    lines.extend(f"ERROR {error}" for error in errors)
    lines.append(f"bench mutants: {killed} killed, {survived} survived, {len(errors)} errors of {len(mutants)}")
    ok = survived == 0 and not errors and killed == len(mutants)
    lines.append("bench mutants: PASS" if ok else "bench mutants: FAIL")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
