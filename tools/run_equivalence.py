#!/usr/bin/env python3
# Layout netlist against the RTL with eqcheck

import argparse
import glob
import json
import filecmp
import os
import re
import shutil
import subprocess
import sys
import time

STAGES = ["final", "route", "cts", "place"]
PNR = ["laypnr", "-exit", "-no_init", "-no_splash"]
LIBRARY_DIR = "platforms/asap7/lib/NLDM"
LIBRARY_GROUPS = ["SIMPLE_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  "AO_{vt}_SS_nldm_211120.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib"]
PHYSICAL_ONLY = re.compile(r"^\s*(TAPCELL|FILLER|FILLCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", re.M)
OPEN_VALUE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
EXIT_MEANING = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
                4: "job, library or reference refused", 5: "the checker could not run"}


def step(message):
    print(f"equivalence: {message}", flush=True)


def libraries(flow_home):
    paths = [os.path.join(flow_home, LIBRARY_DIR, f"asap7sc7p5t_{group.format(vt=vt)}")
             for vt in ["RVT", "LVT", "SLVT"] for group in LIBRARY_GROUPS]
    return paths + [os.path.join(flow_home, LIBRARY_DIR, "fakeregfile_128x64.lib")]


def design_files(root):
    design = os.path.join(root, "design.json")
    if os.path.exists(design):
        with open(design) as handle:
            return [os.path.join(root, name) for name in json.load(handle)["files"]]
    return sorted(glob.glob(os.path.join(root, "rtl", "*.v")))


def strip_scan_outputs(text):
    # Turn scan_out into an internal bus, keeping a single declaration of it
    header_end = text.index(");")
    header = re.sub(r",\s*scan_out\b", "", text[:header_end])
    header = re.sub(r"\bscan_out\s*,\s*", "", header)
    body = text[header_end:]
    declaration = re.compile(r"^(\s*)output\s+\[15:0\]\s+scan_out\s*;", re.M)
    if not declaration.search(body):
        raise ValueError("no scan_out output declared")
    if re.search(r"^\s*wire\s+\[15:0\]\s+scan_out\s*;", body, re.M):
        body = declaration.sub("", body, count=1)
    else:
        body = declaration.sub(r"\1wire [15:0] scan_out;", body, count=1)
    return header + body


def main():
    parser = argparse.ArgumentParser(description="Prove the last layout netlist equal to the RTL")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--stage", choices=STAGES, help="layout stage, else the last one built")
    parser.add_argument("--netlist", help="take this netlist in place of one written from the layout")
    parser.add_argument("--layout", default="build/erinite", help="layout build folder")
    parser.add_argument("--synthesis", default="build/erinite/synth/run", help="synthesis run folder")
    parser.add_argument("--reference", choices=["synthesis", "rtl"], default="synthesis",
                        help="take the reference that synthesis wrote, or write one from the RTL as it is now")
    parser.add_argument("--out", default="build/checks/equivalence", help="run folder")
    parser.add_argument("--mode", choices=["replace", "settled"], default="replace",
                        help="replace proves from any power-up of the netlist; settled lets registers merge or move")
    parser.add_argument("--reset", action="store_true",
                        help="in replace mode, prove only from both resets held for 8 clocks")
    parser.add_argument("--rename", help="file of netlist instances and the RTL registers they stand for, one pair a line")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget in seconds")
    arguments = parser.parse_args()

    # Work in real paths, because the checker refuses a path through a link
    root = os.path.realpath(arguments.root)
    run_folder = os.path.realpath(os.path.join(root, arguments.out))
    inputs = os.path.join(run_folder, "inputs")
    shutil.rmtree(run_folder, ignore_errors=True)
    os.makedirs(inputs)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    library_paths = libraries(flow_home)
    step(f"run folder {run_folder}")

    # Check that the layout follows the synthesis run
    synthesis = os.path.realpath(os.path.join(root, arguments.synthesis))
    synthesized = os.path.join(synthesis, "erinite.v")
    if not os.path.exists(synthesized):
        step(f"FAIL, no synthesized netlist in {arguments.synthesis}")
        return 1

    # Write the stitched netlist of the last stage
    full_netlist = os.path.join(inputs, "layout_full.v")
    if arguments.netlist:
        shutil.copyfile(arguments.netlist, full_netlist)
        step(f"netlist {arguments.netlist}")
    else:
        build = os.path.realpath(os.path.join(root, arguments.layout))
        stage = arguments.stage or next((name for name in STAGES
                                         if os.path.exists(os.path.join(build, name, "erinite.odb"))), None)
        if stage is None:
            step("FAIL, no layout database to check")
            return 1

        # Check that the layout read this synthesis run's netlist
        # The stages rerun on a change of content, not of date, so the netlist that the floorplan
        # read is compared with the synthesized one by content.
        published = os.path.join(os.path.dirname(synthesis), "erinite.v")
        if not os.path.exists(published) or not filecmp.cmp(published, synthesized, shallow=False):
            step(f"FAIL, the netlist that the layout read differs from the synthesized one in {arguments.synthesis}")
            return 1
        floorplan_stamp = os.path.join(build, "floorplan", "inputs.sha256")
        if not os.path.exists(floorplan_stamp):
            step("FAIL, the floorplan has no input stamp, so the netlist it read is unknown")
            return 1
        step(f"writing the {stage} netlist")
        environment = dict(os.environ, LAYOUT_BUILD=build, SCAN_NETLIST_STAGE=stage, SCAN_NETLIST=full_netlist)
        with open(os.path.join(run_folder, "write_netlist.log"), "w") as log:
            result = subprocess.run(PNR + [os.path.join(root, "scripts", "write_scan_netlist.tcl")], cwd=root,
                                    env=environment, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.exists(full_netlist):
            step("FAIL, the netlist could not be written, see write_netlist.log")
            return 1

    # Copy it without the scan outputs and the cells that carry no logic
    try:
        text = strip_scan_outputs(open(full_netlist).read())
    except ValueError as error:
        step(f"FAIL, {error}")
        return 1
    text, physical = PHYSICAL_ONLY.subn("", text)

    # Give registers built from spare flops their RTL names
    # The checker pairs registers through the synthesis run's hints, which know each register by its
    # synthesized name. A spare flop that an ECO made into a register keeps its spare name in the
    # layout, so the copy takes the synthesized name of the register that it stands for.
    if arguments.rename:
        synthesized_text = open(synthesized).read()
        renamed = 0
        for line in open(arguments.rename):
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            instance, register = fields[0], fields[1]
            names = sorted(set(re.findall(r"\\" + re.escape(register) + r"\$\S+", synthesized_text)))
            if len(names) != 1:
                step(f"FAIL, {len(names)} synthesized registers named {register}")
                return 1
            text, count = re.subn(r"^([ \t]*\w+[ \t]+)" + re.escape(instance) + r"[ \t]*\(",
                                  lambda match: match.group(1) + names[0] + " (", text, flags=re.M)
            if count != 1:
                step(f"FAIL, instance {instance} found {count} times in the netlist")
                return 1
            renamed += 1
        step(f"{renamed} spare flops named after the registers they stand for")
    with open(os.path.join(inputs, "layout.v"), "w") as handle:
        handle.write(text)
    step(f"netlist copy without scan_out and {physical} tap, fill and decap cells")

    # Take the reference of the synthesis run, which read the same RTL as the netlist
    # The checker needs the scan outputs off the reference too, so the copy turns them into an
    # internal bus, as the reference writer's own port removal would.
    if arguments.reference == "synthesis":
        reference = os.path.join(synthesis, "reference.v")
        if not os.path.exists(reference):
            step(f"FAIL, no reference in {arguments.synthesis}")
            return 1
        try:
            text = strip_scan_outputs(open(reference).read())
        except ValueError as error:
            step(f"FAIL, reference: {error}")
            return 1
        with open(os.path.join(inputs, "reference.v"), "w") as handle:
            handle.write(text)
        shutil.copyfile(reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
        shutil.copyfile(os.path.join(synthesis, "reference_findings.txt"), os.path.join(inputs, "reference_findings.txt"))
        step(f"reference of the synthesis run in {arguments.synthesis}")

    # Or write it from the RTL as it is now
    else:
        step("writing the reference from the RTL")
        command = ["gatesyn", "ref", "--top", "erinite", "--threads", str(arguments.threads)]
        for path in library_paths:
            command += ["--lib", path]
        command += ["--remove-port", "scan_out", "-o", os.path.join(inputs, "reference.v"),
                    "--findings", os.path.join(inputs, "reference_findings.txt")] + design_files(root)
        with open(os.path.join(run_folder, "reference.log"), "w") as log:
            result = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            step("FAIL, the reference could not be written, see reference.log")
            return 1
    findings = [line.split()[0] for line in open(os.path.join(inputs, "reference_findings.txt"))
                if line.strip() and not line.startswith("/*")]
    kinds = {kind: findings.count(kind) for kind in sorted(set(findings))}
    step(f"reference findings: {', '.join(f'{count} {kind}' for kind, count in kinds.items())}")

    # Let an x of the reference take any value where the RTL leaves values open
    # Under golden_x free the netlist has to match every value of such an x, which no netlist
    # can, and the search then runs out of budget with no relation between the registers.
    open_values = sorted(set(kinds) & OPEN_VALUE_FINDINGS)
    golden_x = "dont_care" if open_values else "free"
    step(f"golden_x {golden_x}" + (f", because the reference has {', '.join(open_values)}" if open_values else ""))

    # Copy the synthesis stages as hints
    hints = []
    stages_path = os.path.join(synthesis, "stages")
    if os.path.isdir(stages_path):
        shutil.copytree(stages_path, os.path.join(inputs, "stages"))
        hints = ["inputs/stages"]
        step(f"hints from {arguments.synthesis}/stages")
    else:
        step("no synthesis stages, searching without hints")

    # Write the job
    # Several clocks need control_rule off, so glitches and crossings are left to the timing and
    # crossing checks. scan_en is held at 0, which compares the functional mode alone. Replace
    # mode without a reset claims that every power-up of the netlist acts as one of the RTL.
    quoted_libraries = ", ".join(f"'{path}'" for path in library_paths)
    job_lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/layout.v', 'inputs/reference.v.boxes']",
        "verilog_design1_top: 'erinite'",
        "verilog_design2_top: 'erinite'",
        f"liberty_files: [{quoted_libraries}]",
        f"mode: {arguments.mode}",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [clk_in, clk_core, clk_scan]",
        "control_rule: off",
        "constants: {scan_en: 0}",
    ]
    if arguments.mode == "replace" and arguments.reset:
        job_lines += ["reset: {rst_core_n: 0, rst_in_n: 0}", "reset_cycles: 8"]
    job_lines += [
        f"hints: [{', '.join(repr(hint) for hint in hints)}]",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(run_folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job_lines) + "\n")

    # Prove
    step(f"proving in {arguments.mode} mode, budget {arguments.budget} s")
    started = time.time()
    with open(os.path.join(run_folder, "eqcheck.out"), "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=run_folder, stdout=log,
                                stderr=subprocess.STDOUT)
    output = open(os.path.join(run_folder, "eqcheck.out")).read().splitlines()
    verdicts = [line for line in output if "Verdict:" in line]
    for line in (verdicts or output)[-6:]:
        print(f"  {line}")
    meaning = EXIT_MEANING.get(result.returncode, "unknown exit")
    step(f"exit {result.returncode} ({meaning}) after {time.time() - started:.0f} s")
    if result.returncode == 0:
        step("PASS, the netlist equals the RTL in functional mode")
        return 0
    step(f"FAIL, see {run_folder}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
