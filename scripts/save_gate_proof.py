#!/usr/bin/env python3
# =============================================================================
# save_gate_proof.py
# Packer with a held-open save gate proved equal
# =============================================================================

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The gated clock is modelled as an enable on every register of the packer
# and its offset accumulator. An ICG passes the edge at which its enable was
# high just before it, which is what a register enable sampled at that edge
# gives.
GATED = "always_ff @(posedge clk) begin"
ENABLED = "always_ff @(posedge clk) if (gate_enable) begin"
CLOCK_PORT = "  input  logic                          clk,\n"
ACCUMULATOR_CLOCK_PORT = "  input  logic                         clk,\n"


def replace_once(text, old, new, name):
    if text.count(old) != 1:
        raise SystemExit(f"{name}: '{old.strip()}' not found once")
    return text.replace(old, new)


def proof_copies(folder):
    packer = (ROOT / "rtl/cce_packer.sv").read_text()
    if packer.count(GATED) == 0:
        raise SystemExit("rtl/cce_packer.sv: no register process found")
    packer = packer.replace(GATED, ENABLED)
    packer = replace_once(packer, CLOCK_PORT, CLOCK_PORT +
                          "  input  logic                          gate_enable,\n"
                          "  output logic                          proof_c3_stored,\n"
                          "  output logic                          proof_p1_stored,\n"
                          "  output logic                          proof_p2_stored,\n"
                          "  output logic [LANES*5+10:0]           proof_p2_place,\n", "rtl/cce_packer.sv")
    packer = replace_once(packer, "    .clk        (clk),\n",
                          "    .clk        (clk),\n    .gate_enable (gate_enable),\n", "rtl/cce_packer.sv")
    end = packer.rindex("endmodule")
    packer = (packer[:end] +
              "  assign proof_c3_stored = token_valid_q[C4-1] && token_q[C4-1].stored;\n"
              "  assign proof_p1_stored = p1_stored;\n"
              "  assign proof_p2_stored = p2_stored;\n"
              "  assign proof_p2_place  = {p2_lane_high, p2_start, p2_slot, p2_cross};\n\n" + packer[end:])
    (folder / "cce_packer.sv").write_text(packer)

    accumulator = (ROOT / "rtl/cce_offset_accumulator.sv").read_text()
    accumulator = replace_once(accumulator, GATED, ENABLED, "rtl/cce_offset_accumulator.sv")
    accumulator = replace_once(accumulator, ACCUMULATOR_CLOCK_PORT, ACCUMULATOR_CLOCK_PORT +
                               "  input  logic                         gate_enable,\n", "rtl/cce_offset_accumulator.sv")
    (folder / "cce_offset_accumulator.sv").write_text(accumulator)


# Registers start at zero, the reset state of the packer and the ingress, and
# PDR covers every state reached from there
def configuration(held_open, reach):
    sources = " ".join(str(ROOT / name) for name in ("rtl/cce_pkg.sv", "rtl/cce_save_ingress.sv"))
    options = "mode cover\ndepth 40" if reach else "mode prove"
    engine = "smtbmc yices" if reach else "abc pdr"
    return f"""[options]
{options}

[engines]
{engine}

[script]
read_slang -DSYNTHESIS --top save_gate_miter -G HELD_OPEN={int(held_open)} {sources} cce_offset_accumulator.sv cce_packer.sv save_gate_miter.sv
prep -top save_gate_miter
setundef -zero -init

[files]
cce_offset_accumulator.sv
cce_packer.sv
{ROOT / "tests/proofs/save_gate_miter.sv"}
"""


def run(folder, name, held_open, reach=False):
    job = folder / f"{name}.sby"
    job.write_text(configuration(held_open, reach))
    shutil.rmtree(folder / name, ignore_errors=True)
    try:
        result = subprocess.run(["sby", "-f", job.name], cwd=folder, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        return "undecided"
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    if "DONE (PASS" in result.stdout:
        return "pass"
    if "DONE (FAIL" in result.stdout:
        return "fail"
    return "error"


def main():
    parser = argparse.ArgumentParser(description="prove the packer equal with its save gate held open")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="work folder")
    arguments = parser.parse_args()

    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    proof_copies(folder)

    # The held-open gate must prove equal, a gate that misses save_start must
    # not, and a whole save must be reachable under the miter's rules
    held_open = run(folder, "held_open", True)
    no_start = run(folder, "no_start", False)
    reach = run(folder, "reach", True, reach=True)
    print(f"save gate held open (top mutants 11 and 21): {held_open}, expected pass")
    print(f"save gate enable without save_start: {no_start}, expected fail")
    print(f"whole save with an index record reached: {reach}, expected pass")
    return 0 if held_open == "pass" and no_start == "fail" and reach == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
