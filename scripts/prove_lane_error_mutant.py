#!/usr/bin/env python3
# Surviving lane_error mutant against the RTL, alone and in the lane

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

SOURCE = "rtl/lane_error.v"
LINE = 20
ORIGINAL = "  wire [9:0] low_limit = 10'd0 - {2'b00, prediction} - OFFSET_WIDE;"

# Sign-off's draw inverts one bit of the constant that this line subtracts in the
# OFFSET 1 instance, which elaboration holds as the signed 2-bit value 01. Bit 0
# gives 00, so the mutant subtracts 0. Bit 1 gives 11, so the neighbour subtracts -1.
MUTANTS = {
    "survivor": ("bit 0 of the subtracted constant inverted (sign-off mutant 27), OFFSET 1 subtracts 0",
                 "  wire [9:0] low_limit = 10'd0 - {2'b00, prediction} - (OFFSET_WIDE ^ 10'h001);"),
    "neighbour": ("bit 1 of the subtracted constant inverted, OFFSET 1 subtracts -1",
                  "  wire [9:0] low_limit = 10'd0 - {2'b00, prediction} - (OFFSET_WIDE ^ 10'h3fe);"),
}

WRAPPERS = {
    "alone": ("tests/cases/lane_error/error_alone.v", "error_alone",
              "the module alone, OFFSET 1, all four inputs free"),
    "in context": ("tests/cases/lane_error/error_in_context.v", "error_in_context",
                   "OFFSET 1 with difference = pixel - prediction (mod 256), as rtl/lane_context.v registers them"),
}
EXIT_LINE = re.compile(r"^prove_module_equal: exit (\d+) \((.*)\) after ([0-9.]+) s$")
WITNESS_LINE = re.compile(r"^prove_module_equal: first difference at (.*)$")


def step(message):
    print(f"lane_error_proof: {message}", flush=True)


def write_mutant(change, folder):
    with open(SOURCE) as handle:
        lines = handle.read().split("\n")
    if len(lines) < LINE or lines[LINE - 1] != ORIGINAL:
        step(f"FAIL, {SOURCE} line {LINE} is no longer '{ORIGINAL.strip()}'")
        return None
    description, replacement = MUTANTS[change]
    lines[LINE - 1] = replacement
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "lane_error.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    step(f"mutant '{change}': {description}")
    step(f"  {SOURCE} line {LINE} becomes '{replacement.strip()}', in {path}")
    return path


def check_witness(values):
    # Name the input where the mutant acts, and whether the lane could give it
    try:
        correction = values["correction"]
        prediction = values["prediction"]
        pixel = values["pixel"]
    except KeyError:
        return "an input the witness does not give"
    signed_correction = correction - 256 if correction > 127 else correction
    corrected = prediction + signed_correction + 1
    lane_difference = (pixel - prediction) % 256
    difference = values.get("difference", lane_difference)
    place = "as the lane gives it" if difference == lane_difference else f"where the lane gives {lane_difference}"
    return f"prediction + C + 1 = {corrected}, pixel {pixel}, difference {difference} {place}"


def main():
    parser = argparse.ArgumentParser(description="Prove the lane_error mutant against the RTL")
    parser.add_argument("--prover", required=True, help="command line of the module prover")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), default="survivor")
    parser.add_argument("--out", default="build/lane_error_proof", help="run folder")
    parser.add_argument("--budget", type=int, default=300, help="seconds for each proof")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    mutant = write_mutant(arguments.mutant, os.path.join(arguments.out, "mutant"))
    if mutant is None:
        return 1

    # Prove the mutant against the RTL in each setting
    results = {}
    for setting, (wrapper, top, description) in WRAPPERS.items():
        step(f"{setting}: {description}")
        folder = os.path.join(arguments.out, setting.replace(" ", "_"))
        command = shlex.split(arguments.prover) + [
            "--top", top, "--golden", wrapper, SOURCE, "--candidate", wrapper, mutant,
            "--out", folder, "--budget", str(arguments.budget), "--threads", str(arguments.threads)]
        started = time.time()
        result = subprocess.run(command, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        with open(folder + ".log", "w") as log:
            log.write(" ".join(shlex.quote(word) for word in command) + "\n" + result.stdout + result.stderr)
        for line in lines:
            print(f"  {line}")
        exits = [EXIT_LINE.match(line) for line in lines if EXIT_LINE.match(line)]
        witness = [WITNESS_LINE.match(line) for line in lines if WITNESS_LINE.match(line)]
        code = int(exits[-1].group(1)) if exits and result.returncode in (0, 1) else None
        results[setting] = code
        meaning = {0: "equivalent", 1: "not equivalent"}.get(code, "undecided")
        step(f"{setting}: exit {result.returncode} ({meaning}) in {time.time() - started:.1f} s")
        if code == 1 and witness:
            values = dict((part.split(" = ")[0], int(part.split(" = ")[1]))
                          for part in witness[-1].group(1).split(", "))
            step(f"{setting}: differs at {check_witness(values)}")

    # Judge the survivor, which must differ alone and match in the lane
    alone = results["alone"]
    context = results["in context"]
    if alone is None or context is None:
        step("FAIL, a proof ended without a decision")
        return 1
    if alone == 1 and context == 0:
        step(f"PASS, mutant '{arguments.mutant}' differs from the module alone and equals it in the lane")
        return 0
    step(f"FAIL, mutant '{arguments.mutant}' is {'not ' if alone == 0 else ''}different alone and "
         f"{'not ' if context == 1 else ''}equivalent in the lane")
    return 1


if __name__ == "__main__":
    sys.exit(main())
