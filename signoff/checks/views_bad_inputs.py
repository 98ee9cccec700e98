#!/usr/bin/env python3
"""Runs the view checks on damaged copies of the hand-off views; each case must fail."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


def shift_table(text, pin, table, delta, types=("rising_edge",)):
    """Adds delta to every value of one table of one pin's clock-to-output arc."""
    start = text.index('pin("%s")' % pin)
    end = text.index("    pin(", start + 1)
    block = text[start:end]
    pattern = re.compile(r'(timing_type : (\w+);.*?%s\(template_\d+\) \{.*?values\(")([^"]+)("\))' % table, re.S)
    match = pattern.search(block)
    if not match or match.group(2) not in types:
        raise SystemExit("no %s table at %s" % (table, pin))
    values = ",".join("%.5f" % (float(value) + delta) for value in match.group(3).split(","))
    block = block[:match.start(3)] + values + block[match.end(3):]
    return text[:start] + block + text[end:]


def shift_constraint(text, pin, related, kind, delta):
    """Adds delta to both values of one pin's scalar setup or hold arc against one clock."""
    start = text.index('pin("%s")' % pin)
    end = text.index("    pin(", start + 1)
    block = text[start:end]
    pattern = re.compile(r'related_pin : "%s";\s*timing_type : %s;\s*'
                         r'rise_constraint\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*'
                         r'fall_constraint\(scalar\) \{\s*values\("([^"]+)"\)' % (related, kind))
    match = pattern.search(block)
    if not match:
        raise SystemExit("no %s arc from %s at %s" % (kind, related, pin))
    for group in (2, 1):
        block = block[:match.start(group)] + "%.5f" % (float(match.group(group)) + delta) + block[match.end(group):]
    return text[:start] + block + text[end:]


def shift_latency(text, kind, delta):
    """Adds delta to the rise value of clk's min_ or max_clock_tree_path."""
    pattern = re.compile(r'(pin\("clk"\).*?timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([^"]+)' % kind, re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit("no %s_clock_tree_path on clk" % kind)
    return text[:match.start(2)] + "%.5f" % (float(match.group(2)) + delta) + text[match.end(2):]


def move_pin(text, pin, dy):
    """Moves one LEF pin's rectangle north by dy um."""
    pattern = re.compile(r"(PIN %s\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)" % re.escape(pin), re.S)
    match = pattern.search(text)
    x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
    rect = "%g %g %g %g" % (x0, y0 + dy, x1, y1 + dy)
    return text[:match.start(2)] + rect + text[match.end(5):]


def drop_obstruction(text, layer):
    return re.sub(r"\n    LAYER %s ;\n     RECT [^\n]*;" % layer, "", text, count=1)


def damaged_copy(views, work, name, edits):
    """A view folder of links to the hand-off files, with the edited ones written out; an edit that gives
    None removes its file."""
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for entry in os.listdir(views):
        os.symlink(os.path.abspath(os.path.join(views, entry)), os.path.join(folder, entry))
    for file, edit in edits:
        with open(os.path.join(views, file)) as source:
            text = source.read()
        os.unlink(os.path.join(folder, file))
        text = edit(text)
        if text is not None:
            with open(os.path.join(folder, file), "w") as target:
                target.write(text)
    return folder


def run(command, environment, log):
    with open(log, "w") as output:
        status = subprocess.call(command, cwd=ROOT, env=dict(os.environ, **environment), stdout=output,
                                 stderr=subprocess.STDOUT)
    with open(log) as output:
        verdicts = [line.rstrip() for line in output if re.match(r"(PASS|FAIL) ", line)]
    return status, verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--odb", default="build/flow/results/asap7/ercolano/base/6_final.odb")
    parser.add_argument("--work", default="build/checks/bad_inputs")
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()
    views = os.path.abspath(arguments.views)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    openroad = ["openroad", "-exit", "-no_init", "-threads", arguments.threads]

    # name, damaged files, check, verdict that must appear, and the check's mode settings. The shift cases
    # need the scan shift views beside the functional ones, and are skipped, and counted so, where a view
    # folder has none (release 1.0).
    func_only = {"VIEW_MODES": "func"}
    both = {"VIEW_MODES": "func shift"}
    cases = [
        ("boundary_slow_arc",
         [("ercolano_SS_early.lib", lambda text: shift_table(text, "shot_tkeep[20]", "cell_fall", 15.0))],
         "boundary", r"FAIL boundary at SS in func", func_only),
        ("boundary_latency",
         [("ercolano_SS_late.lib", lambda text: shift_latency(text, "max", 20.0))],
         "boundary", r"FAIL boundary at SS in func", func_only),
        ("seam_shifted_pin",
         [("ercolano.lef", lambda text: move_pin(text, "chain_in[5]", 0.096))],
         "abutment", r"FAIL seam at SS", dict(func_only, ABUTMENT_MODE="func")),
        ("seam_slow_arc",
         [("ercolano_SS_late.lib", lambda text: shift_table(text, "chain_out[7]", "cell_rise", 600.0)),
          ("ercolano_SS_late.lib", lambda text: shift_table(text, "chain_out[7]", "cell_fall", 600.0))],
         "abutment", r"FAIL abutment at SS in func", dict(func_only, ABUTMENT_MODE="func")),
        ("seam_fast_arc",
         [("ercolano_SS_early.lib", lambda text: shift_table(text, "chain_out[7]", "cell_rise", -250.0)),
          ("ercolano_SS_early.lib", lambda text: shift_table(text, "chain_out[7]", "cell_fall", -250.0))],
         "abutment", r"FAIL abutment at SS in shift", dict(func_only, ABUTMENT_MODE="shift")),
        ("views_shifted_pin",
         [("ercolano.lef", lambda text: move_pin(text, "chain_in[5]", 0.096))],
         "views", r"FAIL views", {}),
        ("views_missing_obstruction",
         [("ercolano.lef", lambda text: drop_obstruction(text, "M3"))],
         "views", r"FAIL views", {}),
        ("boundary_shift_scan_en",
         [("ercolano_shift_SS_late.lib", lambda text: shift_constraint(text, "scan_en", "clk", "setup_rising", 20.0))],
         "boundary", r"FAIL boundary at SS in shift", {"VIEW_MODES": "shift"}),
        ("boundary_shift_missing",
         [("ercolano_shift_SS_early.lib", lambda text: None)],
         "boundary", r"FAIL boundary: no shift Liberty view", both),
        ("seam_shift_fast_arc",
         [("ercolano_shift_SS_early.lib", lambda text: shift_table(text, "chain_out[7]", "cell_rise", -250.0)),
          ("ercolano_shift_SS_early.lib", lambda text: shift_table(text, "chain_out[7]", "cell_fall", -250.0))],
         "abutment", r"FAIL abutment at SS in shift", dict(both, ABUTMENT_MODE="shift")),
        ("seam_shift_missing",
         [("ercolano_shift_SS_late.lib", lambda text: None)],
         "abutment", r"FAIL abutment at SS: no \S+ercolano_shift_SS_late.lib", dict(both, ABUTMENT_MODE="shift")),
    ]

    failed = 0
    skipped = 0
    shift_views = any(entry.startswith("ercolano_shift_") and entry.endswith(".lib") for entry in os.listdir(views))
    for name, edits, check, expected, settings in cases:
        if not shift_views and any(file.startswith("ercolano_shift_") for file, edit in edits):
            skipped += 1
            print("SKIPPED %s: no shift views in %s" % (name, views))
            continue
        # Several edits of one file apply in turn
        merged = {}
        for file, edit in edits:
            merged.setdefault(file, []).append(edit)
        edits = [(file, lambda text, chain=chain: _apply(chain, text)) for file, chain in merged.items()]
        absent = [file for file in merged if not os.path.exists(os.path.join(views, file))]
        if absent:
            failed += 1
            print("MISSED %s: no %s in %s to damage" % (name, ", ".join(absent), views))
            continue
        folder = damaged_copy(views, work, name, edits)
        log = os.path.join(work, name + ".log")
        if check == "boundary":
            environment = {"BOUNDARY_ODB": arguments.odb, "BOUNDARY_CORNERS": "SS",
                           "BOUNDARY_WORK": os.path.join(work, name + "_boundary"),
                           "BOUNDARY_THREADS": arguments.threads,
                           "VIEW_LIB_PATTERN": folder + "/ercolano_%s_late.lib",
                           "VIEW_EARLY_LIB_PATTERN": folder + "/ercolano_%s_early.lib",
                           "VIEW_SHIFT_LIB_PATTERN": folder + "/ercolano_shift_%s_late.lib",
                           "VIEW_SHIFT_EARLY_LIB_PATTERN": folder + "/ercolano_shift_%s_early.lib"}
            status, verdicts = run(openroad + ["signoff/checks/boundary_check.tcl"], dict(environment, **settings),
                                   log)
        elif check == "abutment":
            environment = {"ABUTMENT_VIEWS": folder, "ABUTMENT_CORNER": "SS",
                           "ABUTMENT_WORK": os.path.join(work, name + "_abutment")}
            status, verdicts = run(openroad + ["signoff/checks/abutment_check.tcl"], dict(environment, **settings),
                                   log)
        else:
            environment = {"CHECK_VIEWS": folder, "VIEWS_CHECK_ODB": arguments.odb}
            status, verdicts = run(openroad + ["signoff/checks/views_check.tcl"], dict(environment, **settings), log)
        caught = status != 0 and any(re.match(expected, verdict) for verdict in verdicts)
        if not caught:
            failed += 1
        print("%s %s: exit %d, %s" % ("CAUGHT" if caught else "MISSED", name, status,
                                      "; ".join(v for v in verdicts if v.startswith("FAIL")) or "no FAIL verdict"))
    print("%d passed, %d failed, %d skipped" % (len(cases) - failed - skipped, failed, skipped))
    return 1 if failed else 0


def _apply(chain, text):
    for edit in chain:
        text = edit(text)
    return text


if __name__ == "__main__":
    sys.exit(main())
