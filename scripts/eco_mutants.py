#!/usr/bin/env python3
# =============================================================================
# eco_mutants.py
# Mutants of the raw-fallback lines against the ECO bench
# =============================================================================

import argparse
import csv
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

LANE = "rtl/cce_compress_lane.sv"
REGS = "rtl/cce_partition_regs.sv"


class Mutant:
    def __init__(self, path, line, text, mutated, change, proof=None):
        self.path = path
        self.line = line
        self.text = text
        self.mutated = mutated
        self.change = change
        self.proof = proof
        self.number = 0


def bit_flips(path, line, text, width, pattern, change, proofs=None):
    return [Mutant(path, line, text, pattern.format(1 << bit), change.format(bit),
                   (proofs or {}).get(bit)) for bit in range(width)]


# -----------------------------------------------------------------------------
# Mutant list
# -----------------------------------------------------------------------------
# Each mutant replaces one expression of one line, found by a unique part of
# the line. A proof is given for a mutant that no input can tell apart:
# "select" proves the mutated select equal to the real one, and a list of
# bits proves the select blind to those bits of the lane's thermometer, for
# a mutant whose only effect is on them.
STEPS = "{fallback_steps_q[5:0], 2'b00}"
HIGH = "(best_size_q[5:0] != 6'd0) || fallback_steps_q[6]"
LOW = "(best_size_q[5:3] == 3'b111) && fallback_step[best_size_q[2:0]]"
SELECT = "best_size_q[6] ? fallback_high : fallback_low"
SIZE = "fallback ? SIZE_BITS'(RAW_UNITS) : best_size_q"
MODE = "fallback ? MODE_RAW : best_mode_q"
WRITE = "access && access_write && (access_addr == ADDR_FALLBACK)"
STEP = "(4'(k) + 4'd2 + 4'(n)) >= 4'd9"


def mutant_list():
    mutants = []

    # Lane thermometer register
    mutants += [
        Mutant(LANE, "if (!rst_n) begin", "!rst_n", "1'b0", "thermometer reset lost"),
        Mutant(LANE, "if (!rst_n) begin", "!rst_n", "1'b1", "thermometer reset stuck on"),
    ]
    mutants += bit_flips(LANE, "fallback_steps_q <= 7'b110_0000;", "7'b110_0000", 7,
                         "(7'b110_0000 ^ 7'd{})", "thermometer reset value, bit {} inverted",
                         {3: [3], 5: [5], 6: [6]})
    mutants += [
        Mutant(LANE, "end else if (fallback_write) begin", "fallback_write", "1'b0", "thermometer write stuck at 0"),
        Mutant(LANE, "end else if (fallback_write) begin", "fallback_write", "1'b1", "thermometer write stuck at 1"),
    ]
    for bit in range(6):
        for value in (0, 1):
            operation = f"& ~6'd{1 << bit}" if value == 0 else f"| 6'd{1 << bit}"
            mutants.append(Mutant(LANE, "assign fallback_step = ", STEPS,
                                  f"{{fallback_steps_q[5:0] {operation}, 2'b00}}",
                                  f"thermometer bit {bit} stuck at {value}",
                                  "select" if bit in (3, 5) else None))
    mutants += [
        Mutant(LANE, "assign fallback_step = ", STEPS, "{fallback_steps_q[5:0], 2'b01}",
               "step of size 56 set", "select"),
        Mutant(LANE, "assign fallback_step = ", STEPS, "{fallback_steps_q[5:0], 2'b10}",
               "step of size 57 set", "select"),
    ]

    # Compare and select
    mutants += [
        Mutant(LANE, "assign fallback_high = ", HIGH, "(best_size_q[5:0] != 6'd0) || 1'b0",
               "thermometer bit 6 stuck at 0", "select"),
        Mutant(LANE, "assign fallback_high = ", HIGH, "(best_size_q[5:0] != 6'd0) || 1'b1",
               "thermometer bit 6 stuck at 1", "select"),
        Mutant(LANE, "assign fallback_high = ", HIGH, "(best_size_q[5:0] != 6'd1) || fallback_steps_q[6]",
               "high compare constant, bit 0 inverted", "select"),
        Mutant(LANE, "assign fallback_high = ", HIGH, "1'b0", "fallback_high stuck at 0", "select"),
        Mutant(LANE, "assign fallback_high = ", HIGH, "1'b1", "fallback_high stuck at 1", "select"),
        Mutant(LANE, "assign fallback_low  = ", LOW, "(best_size_q[5:3] == 3'b110) && fallback_step[best_size_q[2:0]]",
               "low compare constant, bit 0 inverted"),
        Mutant(LANE, "assign fallback_low  = ", LOW, "(best_size_q[5:3] == 3'b101) && fallback_step[best_size_q[2:0]]",
               "low compare constant, bit 1 inverted"),
        Mutant(LANE, "assign fallback_low  = ", LOW, "(best_size_q[5:3] == 3'b011) && fallback_step[best_size_q[2:0]]",
               "low compare constant, bit 2 inverted"),
        Mutant(LANE, "assign fallback_low  = ", LOW, "1'b1 && fallback_step[best_size_q[2:0]]",
               "low compare stuck at 1"),
        Mutant(LANE, "assign fallback_low  = ", LOW, "(best_size_q[5:3] == 3'b111) && !fallback_step[best_size_q[2:0]]",
               "selected step inverted"),
        Mutant(LANE, "assign fallback_low  = ", LOW, "1'b0", "fallback_low stuck at 0"),
        Mutant(LANE, "assign fallback_low  = ", LOW, "1'b1", "fallback_low stuck at 1"),
    ]
    for bit in range(3):
        for value in (0, 1):
            index = ["best_size_q[2]", "best_size_q[1]", "best_size_q[0]"]
            index[2 - bit] = f"1'b{value}"
            mutants.append(Mutant(LANE, "assign fallback_low  = ", LOW,
                                  f"(best_size_q[5:3] == 3'b111) && fallback_step[{{{', '.join(index)}}}]",
                                  f"step index bit {bit} stuck at {value}"))
    mutants += [
        Mutant(LANE, "assign fallback      = ", SELECT, "1'b0 ? fallback_high : fallback_low",
               "select of the size-64 branch stuck at 0", "select"),
        Mutant(LANE, "assign fallback      = ", SELECT, "1'b1 ? fallback_high : fallback_low",
               "select of the size-64 branch stuck at 1"),
        Mutant(LANE, "assign fallback      = ", SELECT, "1'b0", "fallback stuck at 0"),
        Mutant(LANE, "assign fallback      = ", SELECT, "1'b1", "fallback stuck at 1"),
    ]
    mutants += bit_flips(LANE, "assign best_size = fallback", SIZE, 7,
                         "fallback ? SIZE_BITS'(RAW_UNITS ^ {}) : best_size_q", "size of a sector turned RAW, bit {} inverted")
    mutants.append(Mutant(LANE, "assign best_size = fallback", SIZE, "!fallback ? SIZE_BITS'(RAW_UNITS) : best_size_q",
                          "size select inverted"))
    mutants += bit_flips(LANE, "assign best_mode = fallback", MODE, 3,
                         "fallback ? (MODE_RAW ^ 3'd{}) : best_mode_q", "mode of a sector turned RAW, bit {} inverted")
    mutants.append(Mutant(LANE, "assign best_mode = fallback", MODE, "!fallback ? MODE_RAW : best_mode_q",
                          "mode select inverted"))

    # Register bank: write decode
    mutants += [
        Mutant(REGS, "assign fallback_write       = ", WRITE, "1'b1 && access_write && (access_addr == ADDR_FALLBACK)",
               "fallback_write: access stuck at 1"),
        Mutant(REGS, "assign fallback_write       = ", WRITE, "access && 1'b1 && (access_addr == ADDR_FALLBACK)",
               "fallback_write: access_write stuck at 1"),
        Mutant(REGS, "assign fallback_write       = ", WRITE, "access && access_write && 1'b1",
               "fallback_write: address compare stuck at 1"),
        Mutant(REGS, "assign fallback_write       = ", WRITE, "1'b0", "fallback_write stuck at 0"),
        Mutant(REGS, "assign fallback_write       = ", WRITE, "1'b1", "fallback_write stuck at 1"),
    ]
    mutants += bit_flips(REGS, "assign fallback_write       = ", WRITE, 6,
                         "access && access_write && (access_addr == (ADDR_FALLBACK ^ 6'd{}))",
                         "fallback_write address, bit {} inverted")

    # Register bank: thermometer
    for step in range(6):
        for value in (0, 1):
            mutants.append(Mutant(REGS, "thermometer[k] = ", STEP, f"(k == {step}) ? 1'b{value} : ({STEP})",
                                  f"thermometer output bit {step} stuck at {value}",
                                  [step] if step in (3, 5) else None))
    mutants += [
        Mutant(REGS, "thermometer[k] = ", STEP, "(4'(k) + 4'd3 + 4'(n)) >= 4'd9", "thermometer offset, bit 0 inverted"),
        Mutant(REGS, "thermometer[k] = ", STEP, "(4'(k) + 4'd2 + 4'(n)) >= 4'd8", "thermometer limit, bit 0 inverted"),
        Mutant(REGS, "thermometer[6] = ", "(n != 3'd0)", "1'b0", "thermometer output bit 6 stuck at 0", [6]),
        Mutant(REGS, "thermometer[6] = ", "(n != 3'd0)", "1'b1", "thermometer output bit 6 stuck at 1", [6]),
        Mutant(REGS, "thermometer[6] = ", "(n != 3'd0)", "(n != 3'd1)", "thermometer bit 6 constant, bit 0 inverted", [6]),
    ]
    for bit in range(3):
        for value in (0, 1):
            field = ["access_wdata[2]", "access_wdata[1]", "access_wdata[0]"]
            field[2 - bit] = f"1'b{value}"
            mutants.append(Mutant(REGS, "assign fallback_write_steps = ", "thermometer(access_wdata[2:0])",
                                  f"thermometer({{{', '.join(field)}}})",
                                  f"thermometer input bit {bit} stuck at {value}"))

    # Register bank: field N
    mutants.append(Mutant(REGS, "fallback_q <= 3'd2;", "3'd2", "fallback_q", "field reset lost"))
    mutants += bit_flips(REGS, "fallback_q <= 3'd2;", "3'd2", 3, "(3'd2 ^ 3'd{})", "field reset value, bit {} inverted")
    for bit in range(3):
        for value in (0, 1):
            field = ["access_wdata[2]", "access_wdata[1]", "access_wdata[0]"]
            field[2 - bit] = f"1'b{value}"
            mutants.append(Mutant(REGS, "fallback_q <= access_wdata[2:0];", "access_wdata[2:0]",
                                  f"{{{', '.join(field)}}}", f"field write data bit {bit} stuck at {value}"))
    mutants += [
        Mutant(REGS, "ADDR_FALLBACK:        read_value[2:0] = fallback_q;", "fallback_q", "3'd0", "field read stuck at 0"),
        Mutant(REGS, "ADDR_FALLBACK:        read_value[2:0] = fallback_q;", "ADDR_FALLBACK", "(ADDR_FALLBACK ^ 6'd1)",
               "field read address, bit 0 inverted"),
    ]

    for number, mutant in enumerate(mutants, start=1):
        mutant.number = number
    return mutants


# -----------------------------------------------------------------------------
# Mutated copy of the RTL
# -----------------------------------------------------------------------------
# All mutants go into one copy, each chosen at run time by +mutant=NUMBER, so
# that the bench is built once.
SELECTOR = """
  int eco_mutant;

  initial begin
    if (!$value$plusargs("mutant=%d", eco_mutant)) begin
      eco_mutant = 0;
    end
  end
"""


def unique_line(lines, part, path):
    found = [index for index, line in enumerate(lines) if part in line]
    if len(found) != 1:
        raise SystemExit(f"{path}: '{part}' is on {len(found)} lines, expected one")
    return found[0]


def mutate_copy(source, copy, mutants):
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source / "rtl", copy / "rtl")
    for path in sorted({mutant.path for mutant in mutants}):
        text = (copy / path).read_text()
        lines = text.split("\n")
        original = list(lines)
        sites = {}
        for mutant in mutants:
            if mutant.path == path:
                sites.setdefault((mutant.line, mutant.text), []).append(mutant)
        for (part, expression), group in sites.items():
            index = unique_line(original, part, path)
            if lines[index].count(expression) != 1:
                raise SystemExit(f"{path}: '{expression}' is not once on the line of '{part}'")
            choice = expression
            for mutant in reversed(group):
                choice = f"(eco_mutant == {mutant.number}) ? ({mutant.mutated}) : ({choice})"
            lines[index] = lines[index].replace(expression, f"({choice})")
        text = "\n".join(lines)
        ports_end = text.index("\n);\n", text.index("\nmodule ")) + len("\n);\n")
        (copy / path).write_text(text[:ports_end] + SELECTOR + text[ports_end:])


# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
def design(path):
    return json.loads(path.read_text())


def build_bench(source, copy, obj, jobs):
    top = design(ROOT / "designs/cce_top.json")
    files = [str(copy / name) if name.startswith("rtl/") else str(source / name)
             for name in top["files"] + top["bench"]["files"]]
    models = ["models/sram/fakeram_256x128.v", "models/sram/fakeram_256x64.v"] + \
             sorted(str(path.relative_to(ROOT)) for path in (ROOT / "models/cells").glob("*.sv"))
    # The bench is built again only when one of its inputs has changed
    digest = hashlib.sha256()
    for name in files + models:
        digest.update(name.encode() + (ROOT / name).read_bytes())
    stamp = obj / "inputs.sha256"
    if (obj / "bench").exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return obj / "bench"
    shutil.rmtree(obj, ignore_errors=True)
    obj.mkdir(parents=True)
    log = obj / "build.log"
    with log.open("w") as output:
        steps = [
            ["verilator", "--cc", "--main", "--exe", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(jobs),
             "--output-split-cfuncs", "1000", "--top-module", "cce_tb", "-Mdir", str(obj), "-o", "bench"]
            + files + models,
            ["make", "-s", "-C", str(obj), "-f", "Vcce_tb.mk", f"-j{jobs}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"],
        ]
        for step in steps:
            if subprocess.run(step, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode != 0:
                raise SystemExit(f"bench build failed, see {log}")
    stamp.write_text(digest.hexdigest())
    return obj / "bench"


def bench_runs(source):
    partition = design(source / "designs/cce_partition.json")
    period = partition["clocks"][0]["period_ns"]
    runs = []
    for plusargs in partition["bench"]["plusargs"]:
        words = plusargs.split()
        # Plusargs name the patched copy from the project's root
        words = [re.sub(r"=build/eco/src/", f"={source}/", word) for word in words]
        runs.append(words + [f"+period_ns={period}"])
    return runs


def run_name(words):
    return ",".join(word[1:].split("=")[0] + "=" + pathlib.Path(word.split("=", 1)[1]).name if "=" in word else word[1:]
                    for word in words if not word.startswith("+period_ns"))


# Passes when the last line before the simulator's report is BENCH PASS, with
# no BENCH FAIL; a run over the time limit counts as hung
def bench_run(bench, words, mutant, log):
    command = [str(bench), "+verilator+seed+1", f"+mutant={mutant}"] + words
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return "hung"
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    if result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in result.stdout:
        return "pass"
    return "fail"


# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------
# The proof copy of the lane holds the select twice, the second with the
# mutant's change, both reading the same registers, and SAT looks for a state
# in which they differ. The C3 registers come from two advancing steps from an
# arbitrary state, so they hold what the size logic can give for any sector
# and reference, and the thermometer is arbitrary.
SELECT_NAMES = ["fallback_step", "fallback_high", "fallback_low", "fallback", "best_size", "best_mode"]

PROOF_DECLARATIONS = """
  // Proof copy of the select
  logic [6:0]           fallback_steps_proof;
  logic [7:0]           fallback_step_proof;
  logic                 fallback_high_proof;
  logic                 fallback_low_proof;
  logic                 fallback_proof;
  logic [SIZE_BITS-1:0] best_size_proof;
  logic [MODE_BITS-1:0] best_mode_proof;
  (* keep *) logic      proof_mismatch;

"""


def proof_lane(source, mutant, path):
    text = (source / LANE).read_text()
    ports = "  input  logic                          clk,\n"
    if text.count(ports) != 1:
        raise SystemExit(f"{LANE}: clock port not found once")
    text = text.replace(ports, ports + "  input  logic [6:0]                    proof_free,\n")
    start = text.index("  assign fallback_step = ")
    end = text.index("\n", text.index("  assign best_mode = fallback")) + 1
    block = text[start:end]
    free = []
    if mutant.proof == "select":
        lines = block.split("\n")
        index = unique_line(lines, mutant.line, LANE)
        lines[index] = lines[index].replace(mutant.text, mutant.mutated)
        block = "\n".join(lines)
    else:
        free = mutant.proof
    block = block.replace("fallback_steps_q", "fallback_steps_proof")
    for name in SELECT_NAMES:
        block = re.sub(rf"\b{name}\b", f"{name}_proof", block)
    steps = ", ".join(f"proof_free[{bit}]" if bit in free else f"fallback_steps_q[{bit}]" for bit in range(6, -1, -1))
    proof = (PROOF_DECLARATIONS + f"  assign fallback_steps_proof = {{{steps}}};\n" + block +
             "  assign proof_mismatch = (best_size_proof != best_size) || (best_mode_proof != best_mode);\n")
    path.write_text(text[:end] + proof + text[end:])


def prove(source, mutant, folder):
    folder.mkdir(parents=True, exist_ok=True)
    lane = folder / f"lane_{mutant.number}.sv"
    log = folder / f"proof_{mutant.number}.log"
    proof_lane(source, mutant, lane)
    advancing = " ".join(f"-set-at {step} save_hold 0" for step in (1, 2, 3))
    script = (f"read_slang {source / 'rtl/cce_pkg.sv'} {lane} --top cce_compress_lane; proc; flatten; opt_clean; "
              f"sat -seq 4 {advancing} -prove proof_mismatch 0 -prove-skip 3 -verify cce_compress_lane")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=folder,
                                capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return "undecided"
    if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in log.read_text():
        return "proved"
    return "disproved"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="mutants of the raw-fallback lines against the ECO bench")
    parser.add_argument("--src", required=True, type=pathlib.Path, help="patched source copy (make eco-src)")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="work folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", help="comma-separated mutant numbers")
    arguments = parser.parse_args()

    source = arguments.src.resolve()
    out = arguments.out.resolve()
    mutants = mutant_list()
    chosen = mutants
    if arguments.only:
        numbers = {int(number) for number in arguments.only.split(",")}
        chosen = [mutant for mutant in mutants if mutant.number in numbers]

    mutate_copy(source, out / "copy", mutants)
    bench = build_bench(source, out / "copy", out / "obj", arguments.jobs)
    runs = bench_runs(source)
    logs = out / "runs"
    shutil.rmtree(logs, ignore_errors=True)
    logs.mkdir()

    # Every run must pass with no mutant on
    status = 0
    for words in runs:
        result = bench_run(bench, words, 0, logs / f"0_{run_name(words)}.log")
        if result != "pass":
            print(f"run {run_name(words)} {result}s with no mutant", file=sys.stderr)
            status = 1
    if status:
        return status

    rows = []
    for mutant in chosen:
        verdict = "survived"
        caught_by = ""
        for words in runs:
            result = bench_run(bench, words, mutant.number, logs / f"{mutant.number}_{run_name(words)}.log")
            if result != "pass":
                verdict = "caught" if result == "fail" else "hung"
                caught_by = run_name(words)
                break
        proof = ""
        if mutant.proof is not None:
            proof = prove(source, mutant, out / "proofs")
            if verdict == "survived" and proof == "proved":
                verdict = "equivalent"
            elif verdict != "survived" and proof == "proved":
                verdict = "caught, yet proved equivalent"
        if verdict not in ("caught", "hung", "equivalent"):
            status = 1
        rows.append([mutant.number, f"{mutant.path}: {mutant.line.strip()}", mutant.change, verdict, caught_by, proof])
        print(f"{mutant.number:3d}  {verdict:10s}  {caught_by or proof:24s}  {mutant.path}  {mutant.change}", flush=True)

    with (out / "mutants.csv").open("w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["number", "place", "change", "verdict", "caught by", "proof"])
        writer.writerows(rows)

    counts = {}
    for row in rows:
        counts[row[3]] = counts.get(row[3], 0) + 1
    print(" ".join(f"{verdict} {count}" for verdict, count in sorted(counts.items())) + f" of {len(rows)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
