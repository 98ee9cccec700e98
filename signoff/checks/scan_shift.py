#!/usr/bin/env python3
"""Scan shift through every chain of the stitched netlist, in Icarus with Liberty-derived cell models."""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECKS = os.path.dirname(os.path.abspath(__file__))
CHAINS = 8
PATTERN_BITS = 64

# The platform's Liberty files, as its config.mk names them
LIBRARY_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def run(command, log, timeout=1800):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        fail(f"{command[0]} stopped with code {result.returncode}, see {log}")


# Netlist parsing: instances with their pin connections, and assigns
def read_connection(text, start):
    depth = 0
    position = start
    while position < len(text):
        character = text[position]
        if character == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if character in "({":
            depth += 1
        elif character in ")}":
            if depth == 0:
                return text[start:position], position
            depth -= 1
        position += 1
    raise ValueError("unbalanced connection")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = {}
    assigns = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule", "//")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if not match:
            continue
        master, name = match.group(1), net_name(match.group(2))
        pins = {}
        position = match.end()
        while True:
            pin = re.compile(r"\s*\.(\w+)\(").match(statement, position)
            if not pin:
                break
            connection, position = read_connection(statement, pin.end())
            pins[pin.group(1)] = connection.strip()
            position += 1
            comma = re.compile(r"\s*,").match(statement, position)
            if comma:
                position = comma.end()
        instances[name] = (master, pins)
    return instances, assigns


def passes_through(master):
    """Buffers and inverters that a chain may cross, with their inversion."""
    if re.match(r"(BUF|HB)\w*_ASAP7", master):
        return 0
    if re.match(r"INV\w*_ASAP7", master):
        return 1
    return None


def trace_chains(instances, assigns):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, connection in pins.items():
            if connection.startswith("{"):
                continue
            if pin == "SI" or (pin == "A" and passes_through(master) is not None):
                loads.setdefault(net_name(connection), []).append((name, pin))
    following = {}
    for left, right in assigns:
        following.setdefault(right, []).append(left)

    # Everything a net reaches through buffers, inverters and assigns: scan inputs and ports
    def reach(start):
        found = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append((net, parity))
            for left in following.get(net, []):
                pending.append((left, parity))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if pin == "SI":
                    found.append((name, parity))
                else:
                    output = pins.get("Y")
                    if output:
                        pending.append((net_name(output), parity ^ passes_through(master)))
        return found

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[net_name(pins[pin])] = name
    for left, right in assigns:
        drivers.setdefault(left, right)

    # The clock port behind a flop, through buffers, inverters and clock gates
    def clock_port(net):
        seen = set()
        while net not in ("clk", "hclk") and net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return net
            if driver not in instances:
                net = driver
                continue
            master, pins = instances[driver]
            if master.startswith("ICG"):
                net = net_name(pins["CLK"])
            elif passes_through(master) is not None:
                net = net_name(pins["A"])
            else:
                return f"{net} ({master})"
        return net

    chains = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        order = []
        parity = 0
        while True:
            found = reach(net)
            flops = [(name, hop) for name, hop in found if not name.startswith("scan_out")]
            ports = [(name, hop) for name, hop in found if name.startswith("scan_out")]
            if len(flops) > 1:
                fail(f"chain {index}: {net} reaches {len(flops)} scan inputs ({flops[0][0]}, {flops[1][0]})")
            if flops:
                name, hop = flops[0]
                if name in order:
                    fail(f"chain {index} loops at {name}")
                master, pins = instances[name]
                if not master.startswith("SDFH") or "QN" not in pins:
                    fail(f"chain {index}: {name} ({master}) is not an SDFH with QN")
                order.append(name)
                parity ^= hop ^ 1
                net = net_name(pins["QN"])
                continue
            if len(ports) != 1 or ports[0][0] != f"scan_out[{index}]":
                fail(f"chain {index}: after {len(order)} flops {net} reaches {[p for p, _ in ports] or 'no port'}")
            parity ^= ports[0][1]
            break
        clocks = {clock_port(net_name(instances[name][1]["CLK"])) for name in order}
        expected = "hclk" if index == CHAINS - 1 else "clk"
        if clocks != {expected}:
            fail(f"chain {index} should shift on {expected} alone, its flops are clocked from {sorted(clocks)}")
        chains.append((order, parity, expected))
    return chains


def cell_models(flow_home, work):
    library = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    commands = []
    for group, date in LIBRARY_DATES.items():
        for vt in ("LVT", "RVT", "SLVT"):
            found = glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib*"))
            if len(found) != 1:
                fail(f"no single Liberty file for {group} {vt} at TT in {library}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    models = os.path.join(work, "cells.v")
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(work, "cells.log"))
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="stitched database (.odb) or netlist (.v)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    work = arguments.work

    if not os.path.isfile(arguments.design):
        fail(f"no database or netlist at {arguments.design}")

    # Netlist from the database
    netlist = arguments.design
    if netlist.endswith(".odb"):
        netlist = os.path.join(work, "stitched.v")
        script = os.path.join(work, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {arguments.design}\nwrite_verilog {netlist}\n")
        run(["openroad", "-exit", "-no_init", "-threads", "4", script], os.path.join(work, "write_netlist.log"))
    print(f"Netlist {netlist}")

    instances, assigns = parse_netlist(netlist)
    chains = trace_chains(instances, assigns)
    with open(os.path.join(work, "chains.txt"), "w") as handle:
        for index, (order, parity, clock) in enumerate(chains):
            handle.write(f"chain {index} {len(order)} flops on {clock}, inverting {parity}\n")
            handle.writelines(f"  {name}\n" for name in order)

    # Models: Liberty functions for the standard cells, our own clock gate, the SRAM models of the bench.
    # Other sizes of the clock gate share its model, and cells without pins (taps) get an empty module.
    models = [cell_models(arguments.flow_home, work), os.path.join(CHECKS, "icg_model.v")]
    models += sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
    known = set()
    for path in models:
        with open(path) as handle:
            known.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    stubs = os.path.join(work, "stubs.v")
    with open(stubs, "w") as handle:
        handle.write("// Written by signoff/checks/scan_shift.py: cells without a model\n")
        missing = {}
        for master, pins in instances.values():
            if master not in known:
                missing.setdefault(master, set()).update(pins)
        for master, pins in sorted(missing.items()):
            if re.fullmatch(r"ICGx\d+\w*_ASAP7_75t_\w+", master):
                handle.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                             f"  ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                             "endmodule\n")
            elif not pins:
                handle.write(f"module {master} ();\nendmodule\n")
            else:
                fail(f"no simulation model for {master}")
    models.append(stubs)

    # Shift long enough for the longest chain and a full pattern behind it
    cycles = max(len(order) for order, _, _ in chains) + PATTERN_BITS + 16
    binary = os.path.join(work, "scan_shift.vvp")
    trace = os.path.join(work, "scan_trace.txt")
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
         os.path.join(CHECKS, "scan_shift_tb.sv"), netlist] + models, os.path.join(work, "compile.log"))
    run(["vvp", "-n", binary, f"+cycles={cycles}", f"+trace={trace}"], os.path.join(work, "simulation.log"))

    inputs = []
    outputs = []
    with open(trace) as handle:
        for line in handle:
            _, applied, observed = line.split()
            inputs.append(applied[::-1])
            outputs.append(observed[::-1].lower())
    if len(outputs) != cycles:
        fail(f"the simulation traced {len(outputs)} of {cycles} edges")

    # A bit shifted in at edge e of a chain of n flops is at scan_out after edge e + n - 1
    failures = 0
    total = 0
    for index, (order, parity, clock) in enumerate(chains):
        length = len(order)
        total += length
        measured = None
        for lag in range(cycles - PATTERN_BITS):
            tail = [outputs[edge + lag][index] for edge in range(cycles - lag)]
            if "x" in tail or "z" in tail:
                continue
            for inversion in (0, 1):
                if all(int(tail[edge]) == int(inputs[edge][index]) ^ inversion for edge in range(len(tail))):
                    measured = (lag + 1, inversion)
                    break
            if measured:
                break
        polarity = {0: "true", 1: "inverted"}
        if measured is None:
            print(f"FAIL chain {index}: {length} flops, the pattern never came out at scan_out[{index}]")
            failures += 1
        elif measured != (length, parity):
            print(f"FAIL chain {index}: {length} flops ({polarity[parity]}), the pattern came out after "
                  f"{measured[0]} clocks ({polarity[measured[1]]})")
            failures += 1
        else:
            print(f"PASS chain {index}: {length} flops on {clock}, the pattern came out after {measured[0]} clocks "
                  f"({polarity[measured[1]]})")

    status = "PASS" if failures == 0 else "FAIL"
    print(f"{status} scan shift: {CHAINS - failures} of {CHAINS} chains, {total} flops, {cycles} clocks simulated")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print(f"FAIL scan shift: the check stopped: {error}")
        sys.exit(1)
