#!/usr/bin/env python3
# Patched bench on the frozen RTL

import argparse
import glob
import importlib.util
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter

# Runs whose vectors write SCAN_PITCH inside a frame, ahead of tile starts of that frame
CHANGE_RUNS = {
    "scan_pitch": "SCAN_PITCH written inside frames, around frame starts and around both resets",
    "config_midstream": "SCAN_PITCH 3 written in round 2 of the first frame",
    "random_ready": "the config_midstream vectors under random ready",
}
POSITION_FAIL = re.compile(r"BENCH FAIL tag \d+ beamlet (\d+) sequence (\d+) x (\d+) y (\d+): "
                           r"expected at x (\d+) y (\d+) by the pitch in force")
SUMMARY = re.compile(r"BENCH FAIL \d+ check\(s\) failed")


def step(message):
    print(f"eco_bench_frozen_rtl: {message}", flush=True)


def bench_command(simulator, design, files, entry):
    bench = design["bench"]
    command = shlex.split(simulator)
    for folder in design.get("inc", []) + bench.get("inc", []):
        command += ["-I", folder]
    for name, value in (bench.get("defines") or {}).items():
        command += ["-D", f"{name}={value}"]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    command += files + bench["files"]
    for model in sorted(glob.glob("tb/models/*.v")):
        command += ["-v", model]
    command += ["--top", bench["top"]]
    command += shlex.split(entry) + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    return command


def run_bench(command, log_path):
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
        returncode = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = str(error)
        returncode = None
    with open(log_path, "w") as log:
        log.write(shlex.join(command) + "\n" + output)
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    failures = [line for line in lines if "BENCH FAIL" in line and not SUMMARY.search(line)]
    passed = returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not failures
    return {"passed": passed, "returncode": returncode, "failures": failures, "lines": lines,
            "seconds": time.time() - started, "log": log_path}


def load_model(path):
    spec = importlib.util.spec_from_file_location("erinite_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Place every tile of a beat file under the pitch rule of the patched model and under that of
# release 1.2, which writes SCAN_PITCH straight into the pitch in force, and give the tiles
# that the two place apart: (beamlet, sequence, x and y of release 1.2, x and y of the copy)
def placed_apart(model, beats_path):
    class Release12(model.StreamModel):
        def configure(self, address, value):
            super().configure(address, value)
            if address == model.ADDRESS_PITCH:
                self.pitch = self.pending_pitch

    beats = model.read_beats(beats_path)
    patched = model.run_stream(beats)
    old = Release12()
    for item in beats:
        if isinstance(item, model.Reset):
            old.apply_reset(item.domains)
        else:
            old.beat(*item)
    old_places = {(tile.first_beat, tile.beamlet): (tile.x, tile.y) for tile in old.tiles()}
    apart = {}
    for tile in patched.tiles():
        before = old_places.get((tile.first_beat, tile.beamlet))
        if before is None:
            raise ValueError(f"the release 1.2 rule takes no tile of beamlet {tile.beamlet} "
                             f"at beat {tile.first_beat}")
        if before != (tile.x, tile.y):
            apart.setdefault(tile.frame, []).append((tile.beamlet, tile.sequence, *before, tile.x, tile.y))
    return patched.frame + 1, apart


def main():
    parser = argparse.ArgumentParser(description="Show that the release 1.3 bench fails the frozen RTL on the "
                                                 "SCAN_PITCH runs alone")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--design", default="design.json", help="design file of the frozen RTL")
    parser.add_argument("--eco-design", default="build/erinite_eco/design.json",
                        help="design file of the patched copy, written by scripts/eco_tree.py")
    parser.add_argument("--out", default="build/checks/eco_bench_frozen_rtl", help="folder for the logs")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Read both design files
    try:
        with open(arguments.design) as handle:
            frozen = json.load(handle)
        with open(arguments.eco_design) as handle:
            patched = json.load(handle)
    except (OSError, ValueError) as error:
        step(f"cannot read a design file: {error}")
        step("FAIL")
        return 1
    files = frozen["files"]
    needed = files + patched["bench"]["files"] + [patched["model"]]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        step(f"missing files: {' '.join(missing)}")
        step("FAIL")
        return 1
    if patched["bench"]["files"] == frozen["bench"]["files"]:
        step(f"{arguments.eco_design} names the frozen bench, not a patched copy")
        step("FAIL")
        return 1
    step(f"RTL: {len(files)} files of {arguments.design}; bench: {' '.join(patched['bench']['files'])}")

    # Run every bench entry of the copy on the frozen RTL
    runs = {}
    entries = {}
    for entry in patched["bench"]["plusargs"]:
        match = re.search(r"\+test=(\S+)", entry)
        name = match.group(1) if match else entry
        entries[name] = entry
        expected = "FAIL" if name in CHANGE_RUNS else "pass"
        run = run_bench(bench_command(arguments.simulator, patched, files, entry),
                        os.path.join(arguments.out, f"{name}.log"))
        runs[name] = run
        verdict = "pass" if run["passed"] else "FAIL"
        step(f"{name:18s} {verdict} in {run['seconds']:.1f} s, expected {expected}, log {run['log']}")
        for line in run["failures"][:1]:
            print(f"  {line}")
        if run["returncode"] is None:
            print(f"  {run['lines'][-1] if run['lines'] else 'no output'}")

    # Judge each run
    problems = []
    for name, reason in CHANGE_RUNS.items():
        if name not in runs:
            problems.append(f"{name} is not among the bench runs")
        elif runs[name]["passed"]:
            problems.append(f"{name} passed the frozen RTL although it tests {reason}")
        elif runs[name]["returncode"] is None:
            problems.append(f"{name} did not finish")
        elif not runs[name]["failures"] or not POSITION_FAIL.search(runs[name]["failures"][0]):
            problems.append(f"{name} failed, but not first on a tile's x and y")
    for name, run in runs.items():
        if name not in CHANGE_RUNS and not run["passed"]:
            problems.append(f"{name} failed although no SCAN_PITCH write of it falls inside a frame")

    # Rerun scan_pitch to the end, to see each frame whose tiles the two rules place apart
    if "scan_pitch" in entries:
        cases = re.search(r"\+cases=(\S+)", entries["scan_pitch"])
        beats_path = os.path.join(cases.group(1) if cases else "tests/cases/", "scan_pitch.beats")
        try:
            frames, apart = placed_apart(load_model(patched["model"]), beats_path)
        except (OSError, ValueError, AttributeError) as error:
            problems.append(f"cannot place the tiles of {beats_path}: {error}")
            frames, apart = 0, {}
        # Frames can place a beamlet's tile of one sequence apart alike, so count each placement
        expected = Counter(key for keys in apart.values() for key in keys)
        step(f"scan_pitch: {frames} frames in {beats_path}, {len(apart)} of them with tiles that the release 1.2 "
             f"rule places elsewhere, {sum(expected.values())} such tiles")
        entry = entries["scan_pitch"] + " +max_failures=100000"
        run = run_bench(bench_command(arguments.simulator, patched, files, entry),
                        os.path.join(arguments.out, "scan_pitch_all.log"))
        seen = Counter(tuple(int(field) for field in match.groups())
                       for match in map(POSITION_FAIL.search, run["failures"]) if match)
        step(f"scan_pitch to the end: {'pass' if run['passed'] else 'FAIL'} in {run['seconds']:.1f} s, "
             f"{len(run['failures'])} failed checks, {sum(seen.values())} tiles at another x and y, "
             f"log {run['log']}")
        for frame in sorted(apart):
            caught = sum(1 for key in apart[frame] if seen[key] >= expected[key])
            found = "caught" if caught == len(apart[frame]) else "MISSED"
            step(f"  frame {frame:2d}: {caught} of {len(apart[frame])} tiles placed apart seen at the release 1.2 "
                 f"place, {found}")
        unexplained = seen - expected
        for key in sorted(unexplained):
            beamlet, sequence, old_x, old_y, new_x, new_y = key
            problems.append(f"scan_pitch reports beamlet {beamlet} sequence {sequence} at x {old_x} y {old_y} "
                            f"against {new_x} {new_y} {unexplained[key]} time(s) more than the rules explain")
        if not expected or expected - seen:
            problems.append("scan_pitch misses a tile that the two rules place apart")
        if run["returncode"] is None:
            problems.append("scan_pitch did not finish when run to the end")

    # Verdict
    for problem in problems:
        step(problem)
    if problems:
        step(f"FAIL, {len(problems)} problem(s)")
        return 1
    step(f"PASS, {', '.join(CHANGE_RUNS)} fail on the frozen RTL and the other "
         f"{len(runs) - len(CHANGE_RUNS)} runs pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
