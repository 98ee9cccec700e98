#!/usr/bin/env python3
"""Four-state reset simulation in Icarus: no control output is X or Z after reset, on the RTL or a netlist."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECKS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, CHECKS)
from scan_shift import cell_models  # noqa: E402


def fail(message):
    print(f"FAIL reset: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="synthesized netlist to simulate instead of the RTL")
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of design.json's")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "reset"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    work = arguments.work
    os.makedirs(work, exist_ok=True)

    models = [os.path.join(CHECKS, "icg_model.v")] + sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
    if arguments.netlist:
        if not os.path.isfile(arguments.netlist):
            fail(f"no netlist at {arguments.netlist}")
        design = [arguments.netlist]
        models.append(cell_models(arguments.flow_home, work))
        described = f"netlist {arguments.netlist}"
    else:
        with open(os.path.join(ROOT, "design.json")) as handle:
            files = json.load(handle)["files"]
        design = arguments.rtl or [os.path.join(ROOT, name) for name in files]
        described = "given RTL files" if arguments.rtl else "RTL"
    for path in design:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    binary = os.path.join(work, "reset.vvp")
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as out:
        compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "reset_tb",
                                   os.path.join(CHECKS, "reset_tb.sv")] + design + models,
                                  stdout=out, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        with open(compile_log) as handle:
            first = handle.readline().strip()
        fail(f"Icarus cannot compile the {described}: {first} (see {compile_log})")

    simulation = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=1800)
    with open(os.path.join(work, "simulation.log"), "w") as handle:
        handle.write(simulation.stdout + simulation.stderr)
    for line in simulation.stdout.splitlines():
        if line.startswith(("UNKNOWN", "FINAL")):
            print(line)
    result = re.search(r"^RESULT (\d+) unknown of (\d+) samples, (.*)$", simulation.stdout, re.M)
    if simulation.returncode != 0 or not result:
        fail(f"the simulation of the {described} gave no result (see {work}/simulation.log)")

    unknown, samples = int(result.group(1)), int(result.group(2))
    status = "PASS" if unknown == 0 and samples > 0 else "FAIL"
    print(f"{status} reset: {unknown} of {samples} samples of the control outputs unknown on the {described}, "
          f"{result.group(3)}")
    sys.exit(0 if status == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print(f"FAIL reset: the check stopped: {error}")
        sys.exit(1)
