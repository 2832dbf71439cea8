#!/usr/bin/env python3
# =============================================================================
# lanes_bench.py
# The top's bench at a chosen lane count, and mutants of lines that only that
# lane count builds
# =============================================================================
# The sign-off command builds the bench at the package's LANES, so the lines
# that only another lane count elaborates (the fill queue of cce_buffer at
# LANES = 4, say) are seen by no run of it. This script builds the top's
# bench with +define+CCE_LANES=N and runs every run that designs/cce_top.json
# lists for the bench.
#
# A run passes when its last line before the simulator's own report is
# BENCH PASS, with no BENCH FAIL. A run that fails is a listed miss only
# where tests/lanes/misses.json names it for that lane count, its row is in
# signoff/pending, and every error that the run reports matches one of the
# miss's patterns; any other error, an error count above what the bench
# prints, a crash or a time-out fails the check. A listed miss that passes
# fails the check too, since its pending row no longer states the truth.
#
# With --mutants, every mutant of tests/lanes/mutants.json for the lane
# count goes into one copy of the RTL, each chosen at run time by
# +lanes_mutant=NUMBER. The check must give its real verdicts with no mutant
# on, and must fail with each mutant on; a mutant under which the check
# passes has survived, and the run fails.
# =============================================================================

import argparse
import csv
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODELS = ["models/sram/fakeram_256x128.v", "models/sram/fakeram_256x64.v"]


def design(name):
    return json.loads((ROOT / "designs" / f"{name}.json").read_text())


def pending_rows():
    rows = set()
    for line in (ROOT / "signoff/pending").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            rows.add(line.split()[0])
    return rows


# -----------------------------------------------------------------------------
# Mutated copy of the RTL
# -----------------------------------------------------------------------------
SELECTOR = """
  int lanes_mutant;

  initial begin
    if (!$value$plusargs("lanes_mutant=%d", lanes_mutant)) begin
      lanes_mutant = 0;
    end
  end
"""


def mutate_copy(copy, mutants):
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    for path in sorted({mutant["file"] for mutant in mutants}):
        text = (copy / path).read_text()
        lines = text.split("\n")
        original = list(lines)
        sites = {}
        for mutant in mutants:
            if mutant["file"] == path:
                sites.setdefault((mutant["line"], mutant["text"]), []).append(mutant)
        for (part, expression), group in sites.items():
            found = [index for index, line in enumerate(original) if part in line]
            if len(found) != 1:
                raise SystemExit(f"{path}: '{part}' is on {len(found)} lines, expected one")
            index = found[0]
            if lines[index].count(expression) != 1:
                raise SystemExit(f"{path}: '{expression}' is not once on the line of '{part}'")
            choice = expression
            for mutant in reversed(group):
                choice = f"(lanes_mutant == {mutant['number']}) ? ({mutant['mutated']}) : ({choice})"
            lines[index] = lines[index].replace(expression, f"({choice})")
        text = "\n".join(lines)
        ports_end = text.index("\n);\n", text.index("\nmodule ")) + len("\n);\n")
        (copy / path).write_text(text[:ports_end] + SELECTOR + text[ports_end:])


# -----------------------------------------------------------------------------
# Bench build and runs
# -----------------------------------------------------------------------------
def build_bench(lanes, rtl_root, obj, jobs):
    top = design("cce_top")
    files = [str(rtl_root / name) if name.startswith("rtl/") else str(ROOT / name)
             for name in top["files"] + top["bench"]["files"]]
    models = [str(ROOT / name) for name in MODELS] + \
        sorted(str(path) for path in (ROOT / "models/cells").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(jobs),
               f"+define+CCE_LANES={lanes}", "--top-module", "cce_tb", "-Mdir", str(obj)] + files + models
    # The bench is built again only when its inputs or the command change
    digest = hashlib.sha256(" ".join(command[6:]).encode())
    for name in files + models:
        digest.update(pathlib.Path(name).read_bytes())
    stamp = obj / "inputs.sha256"
    bench = obj / "Vcce_tb"
    if bench.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return bench
    shutil.rmtree(obj, ignore_errors=True)
    obj.mkdir(parents=True)
    log = obj / "build.log"
    with log.open("w") as output:
        if subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"bench build at LANES = {lanes} failed, see {log}")
    stamp.write_text(digest.hexdigest())
    return bench


def bench_runs():
    top = design("cce_top")
    period = top["clocks"][0]["period_ns"]
    return [(plusargs.replace("+", "").replace(" ", ",").replace("test=", ""), plusargs.split(),
             f"+period_ns={period}") for plusargs in top["bench"]["plusargs"]], top["bench"]["seconds"]


ERROR = re.compile(r"^ERROR cycle \d+: (.*)$")
COUNT = re.compile(r"^NOTE run \S+: (\d+) errors, the first at cycle \d+$")


def run_once(bench, words, period, mutant, log, seconds):
    command = [str(bench), f"+lanes_mutant={mutant}", period] + words
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return "hung", []
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    if result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in result.stdout:
        return "pass", []
    errors = [match.group(1) for match in map(ERROR.match, lines) if match]
    counts = [int(match.group(1)) for match in map(COUNT.match, lines) if match]
    # Errors past the bench's print limit cannot be read, so they are not explained
    if result.returncode != 0 or not lines or lines[-1] != "BENCH FAIL" or len(counts) != 1 \
            or counts[0] != len(errors):
        return "fail", errors + ["the run's end or its error count could not be read"]
    return "fail", errors


def verdict(name, result, errors, miss):
    """Returns (verdict, detail); verdict is pass, miss or fail."""
    if result == "hung":
        return "fail", "time-out"
    if miss is None:
        if result == "pass":
            return "pass", ""
        return "fail", errors[0] if errors else "failed"
    if result == "pass":
        return "fail", f"listed miss {miss['pending']} passes; its pending row no longer holds"
    patterns = [re.compile(pattern) for pattern in miss["errors"]]
    unexplained = [error for error in errors if not any(pattern.fullmatch(error) for pattern in patterns)]
    if not errors or unexplained:
        return "fail", (unexplained or ["failed with no error line"])[0]
    return "miss", f"listed miss {miss['pending']}: {errors[0]}"


def check(bench, lanes, mutant, logs, misses, quiet=False):
    """Runs every bench run; returns rows of (run, verdict, detail)."""
    runs, seconds = bench_runs()
    rows = []
    for name, words, period in runs:
        result, errors = run_once(bench, words, period, mutant, logs / f"{mutant}_{name}.log", seconds)
        outcome, detail = verdict(name, result, errors, misses.get(name))
        rows.append((name, outcome, detail))
        if not quiet:
            label = {"pass": "PASS", "miss": "MISS", "fail": "FAIL"}[outcome]
            print(f"{label} lanes{lanes} {name}" + (f"  ({detail})" if detail else ""), flush=True)
    return rows


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="the top's bench at a chosen lane count")
    parser.add_argument("--lanes", required=True, type=int)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="work folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--misses", type=pathlib.Path, default=ROOT / "tests/lanes/misses.json")
    parser.add_argument("--mutants", type=pathlib.Path, help="mutant list; checks that the bench catches each")
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    lanes = arguments.lanes
    misses = json.loads(arguments.misses.read_text()).get(str(lanes), {})
    listed = pending_rows()
    for name, miss in misses.items():
        if miss["pending"] not in listed:
            raise SystemExit(f"miss {name} names {miss['pending']}, which signoff/pending does not list")
    known = {name for name, _, _ in bench_runs()[0]}
    for name in misses:
        if name not in known:
            raise SystemExit(f"miss {name} is not a run of the top's bench")

    if arguments.mutants is None:
        bench = build_bench(lanes, ROOT, out / "obj", arguments.jobs)
        logs = out / "runs"
        shutil.rmtree(logs, ignore_errors=True)
        logs.mkdir(parents=True)
        rows = check(bench, lanes, 0, logs, misses)
        with (out / "runs.csv").open("w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["run", "verdict", "detail"])
            writer.writerows(rows)
        counts = {outcome: sum(1 for row in rows if row[1] == outcome) for outcome in ("pass", "miss", "fail")}
        print(f"lanes{lanes}: {counts['pass']} passed, {counts['miss']} listed misses, "
              f"{counts['fail']} failed of {len(rows)}")
        return 1 if counts["fail"] else 0

    mutants = [mutant for mutant in json.loads(arguments.mutants.read_text()) if mutant["lanes"] == lanes]
    if not mutants:
        raise SystemExit(f"{arguments.mutants}: no mutant at LANES = {lanes}")
    numbers = [mutant["number"] for mutant in mutants]
    if len(set(numbers)) != len(numbers) or 0 in numbers:
        raise SystemExit(f"{arguments.mutants}: mutant numbers must be unique and above 0")
    mutate_copy(out / "copy", mutants)
    bench = build_bench(lanes, out / "copy", out / "obj", arguments.jobs)
    logs = out / "runs"
    shutil.rmtree(logs, ignore_errors=True)
    logs.mkdir(parents=True)

    # With no mutant on, the copy gives the check's real verdicts
    status = 0
    for name, outcome, detail in check(bench, lanes, 0, logs, misses, quiet=True):
        if outcome == "fail":
            print(f"run {name} fails with no mutant on: {detail}", file=sys.stderr)
            status = 1
    if status:
        return status

    rows = []
    for mutant in mutants:
        caught = [(name, detail) for name, outcome, detail in check(bench, lanes, mutant["number"], logs, misses,
                                                                    quiet=True) if outcome == "fail"]
        outcome = "caught" if caught else "survived"
        if not caught:
            status = 1
        runs = " ".join(name for name, _ in caught)
        rows.append([mutant["number"], f"{mutant['file']}: {mutant['line']}", mutant["change"], outcome, runs])
        print(f"{mutant['number']:3d}  {outcome:8s}  {mutant['file']}  {mutant['change']}"
              + (f"  (by {runs}; first: {caught[0][1]})" if caught else ""), flush=True)
    with (out / "mutants.csv").open("w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["number", "place", "change", "verdict", "caught by"])
        writer.writerows(rows)
    print(f"lanes{lanes} mutants: {sum(1 for row in rows if row[3] == 'caught')} caught of {len(rows)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
