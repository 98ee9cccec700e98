#!/usr/bin/env python3
"""Four-state reset simulations in Icarus, on the RTL or a netlist.

reset_tb.sv: no control output is X or Z after reset.
reset_counters_tb.sv: after a core reset inside a fabric reset, every register read gives its reset value, from
the first read that waits across the release of hresetn on, and the counters stay 0. Test case COUNTERS_CASE
runs before each round, so that the counters hold its counts when the resets fall.
"""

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

COUNTERS_CASE = "dose"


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

    stdout = simulate("reset", design + models, [], work, described)
    for line in stdout.splitlines():
        if line.startswith(("UNKNOWN", "FINAL")):
            print(line)
    result = re.search(r"^RESULT (\d+) unknown of (\d+) samples, (.*)$", stdout, re.M)
    if not result:
        fail(f"the simulation of the {described} gave no result (see {work}/reset.log)")
    unknown, samples = int(result.group(1)), int(result.group(2))
    status = "PASS" if unknown == 0 and samples > 0 else "FAIL"
    print(f"{status} reset: {unknown} of {samples} samples of the control outputs unknown on the {described}, "
          f"{result.group(3)}")
    passed = status == "PASS"

    case = os.path.join(ROOT, "tests", "cases", COUNTERS_CASE)
    stdout = simulate("reset_counters", design + models, [f"+case={case}"], work, described)
    for line in stdout.splitlines():
        if line.startswith(("ROUND", "WRONG", "STOPPED")):
            print(line)
    result = re.search(r"^RESULT (\d+) wrong of (\d+) reads after the resets, (\d+) rounds", stdout, re.M)
    if not result or "STOPPED" in stdout:
        fail(f"the counter simulation of the {described} gave no result (see {work}/reset_counters.log)")
    wrong, reads, rounds = (int(group) for group in result.groups())
    status = "PASS" if wrong == 0 and reads > 0 and rounds > 0 else "FAIL"
    print(f"{status} reset: {wrong} of {reads} register reads wrong after a core reset inside a fabric reset on "
          f"the {described}, {rounds} rounds of case {COUNTERS_CASE}")
    passed = passed and status == "PASS"
    sys.exit(0 if passed else 1)


def simulate(name, files, plusargs, work, described):
    """Compiles and runs NAME_tb.sv with the files; returns the simulation's output."""
    binary = os.path.join(work, f"{name}.vvp")
    compile_log = os.path.join(work, f"{name}_compile.log")
    with open(compile_log, "w") as out:
        compiled = subprocess.run(["iverilog", "-g2012", "-I", CHECKS, "-o", binary, "-s", f"{name}_tb",
                                   os.path.join(CHECKS, f"{name}_tb.sv")] + files,
                                  stdout=out, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        with open(compile_log) as handle:
            first = handle.readline().strip()
        fail(f"Icarus cannot compile {name}_tb.sv with the {described}: {first} (see {compile_log})")
    simulation = subprocess.run(["vvp", "-n", binary] + plusargs, capture_output=True, text=True, timeout=1800)
    with open(os.path.join(work, f"{name}.log"), "w") as handle:
        handle.write(simulation.stdout + simulation.stderr)
    if simulation.returncode != 0:
        fail(f"the simulation {name}_tb ended with status {simulation.returncode} on the {described} "
             f"(see {work}/{name}.log)")
    return simulation.stdout


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print(f"FAIL reset: the check stopped: {error}")
        sys.exit(1)
