#!/usr/bin/env python3
"""Runs the view checks on damaged copies of one part's hand-off views; each case must fail."""

import argparse
import os
import re
import shutil
import struct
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


def drop_supply(text, name):
    """Removes the cell's pg_pin group of one supply."""
    text, count = re.subn(r'\n\s*pg_pin\("%s"\) \{\n(?:[^{}\n]*\n)*?\s*\}' % name, "", text, count=1)
    if not count:
        raise SystemExit("no pg_pin %s" % name)
    return text


def drop_related(text, pin, attribute):
    """Removes one related supply attribute of one pin, which comes ahead of the pin's first group."""
    start = text.index("\n", text.index('pin("%s") {' % pin))
    end = text.index("{", start)
    block, count = re.subn(r"\n\s*%s : \w+;" % attribute, "", text[start:end], count=1)
    if not count:
        raise SystemExit("no %s at %s" % (attribute, pin))
    return text[:start] + block + text[end:]


def rename_macro(text, old, new):
    text, count = re.subn(r"^(MACRO|END|\s*FOREIGN) %s\b" % old, r"\1 %s" % new, text, flags=re.M)
    if count != 3:
        raise SystemExit("macro %s: %d of its MACRO, FOREIGN and END lines" % (old, count))
    return text


def rename_gds_cell(data, old, new):
    """Renames one cell of a GDSII stream where it is defined and wherever it is placed."""
    pieces = []
    start = 0
    position = 0
    renamed = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if kind in (0x06, 0x12) and data[position + 4:position + length].rstrip(b"\0") == old.encode():
            body = new.encode() + (b"\0" if len(new) % 2 else b"")
            pieces += [data[start:position], struct.pack(">HBB", len(body) + 4, kind, 6), body]
            start = position + length
            renamed += 1
        position += length
        if kind == 0x04:
            break
    if not renamed:
        raise SystemExit("no GDS cell %s" % old)
    return b"".join(pieces) + data[start:]


def damaged_copy(views, work, name, edits):
    """A view folder of links to the hand-off files, with the edited ones written out; an edit that gives
    None removes its file."""
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for entry in os.listdir(views):
        os.symlink(os.path.abspath(os.path.join(views, entry)), os.path.join(folder, entry))
    for file, edit in edits:
        binary = "b" if file.endswith(".gds") else ""
        with open(os.path.join(views, file), "r" + binary) as source:
            text = source.read()
        os.unlink(os.path.join(folder, file))
        text = edit(text)
        if text is not None:
            with open(os.path.join(folder, file), "w" + binary) as target:
                target.write(text)
    return folder


def run(command, environment, log):
    with open(log, "w") as output:
        status = subprocess.call(command, cwd=ROOT, env=dict(os.environ, **environment), stdout=output,
                                 stderr=subprocess.STDOUT)
    with open(log) as output:
        verdicts = [line.rstrip() for line in output if re.match(r"(PASS|FAIL) |  \S", line)]
    return status, verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--cell", default="ercolano", help="the cell name of the part whose views these are")
    parser.add_argument("--odb", default="build/flow/results/asap7/ercolano/base/6_final.odb")
    parser.add_argument("--parts", default="",
                        help="FOLDER:CELL of every part for the cross-part cases, --views among them")
    parser.add_argument("--checks", default="boundary,abutment,views",
                        help="the checks whose cases run; part and parts need views with pg_pin groups")
    parser.add_argument("--work", default="build/checks/bad_inputs")
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()
    views = os.path.abspath(arguments.views)
    cell = arguments.cell
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    openroad = ["openroad", "-exit", "-no_init", "-threads", arguments.threads]
    checks = arguments.checks.split(",")

    # The other parts, and the cell name of one of them for a clash
    parts = arguments.parts.split()
    own_entry = [entry for entry in parts if os.path.abspath(entry.rpartition(":")[0]) == views]
    others = [entry for entry in parts if entry not in own_entry]
    other_cell = others[0].rpartition(":")[2] if others else None
    parts_script = ["python3", "signoff/checks/views_parts.py"]

    # name, damaged files, check, verdict or detail line that must appear, and the check's mode settings.
    # The shift cases need the scan shift views beside the functional ones, and are skipped, and counted
    # so, where a view folder has none (release 1.0).
    func_only = {"VIEW_MODES": "func"}
    both = {"VIEW_MODES": "func shift"}
    quoted = re.escape(cell)
    cases = [
        ("boundary_slow_arc",
         [(cell + "_SS_early.lib", lambda text: shift_table(text, "shot_tkeep[20]", "cell_fall", 15.0))],
         "boundary", r"FAIL boundary at SS in func", func_only),
        ("boundary_latency",
         [(cell + "_SS_late.lib", lambda text: shift_latency(text, "max", 20.0))],
         "boundary", r"FAIL boundary at SS in func", func_only),
        ("seam_shifted_pin",
         [(cell + ".lef", lambda text: move_pin(text, "chain_in[5]", 0.096))],
         "abutment", r"FAIL seam at SS", dict(func_only, ABUTMENT_MODE="func")),
        ("seam_slow_arc",
         [(cell + "_SS_late.lib", lambda text: shift_table(text, "chain_out[7]", "cell_rise", 600.0)),
          (cell + "_SS_late.lib", lambda text: shift_table(text, "chain_out[7]", "cell_fall", 600.0))],
         "abutment", r"FAIL abutment at SS in func", dict(func_only, ABUTMENT_MODE="func")),
        ("seam_fast_arc",
         [(cell + "_SS_early.lib", lambda text: shift_table(text, "chain_out[7]", "cell_rise", -250.0)),
          (cell + "_SS_early.lib", lambda text: shift_table(text, "chain_out[7]", "cell_fall", -250.0))],
         "abutment", r"FAIL abutment at SS in shift", dict(func_only, ABUTMENT_MODE="shift")),
        ("views_shifted_pin",
         [(cell + ".lef", lambda text: move_pin(text, "chain_in[5]", 0.096))],
         "views", r"FAIL views", {}),
        ("views_missing_obstruction",
         [(cell + ".lef", lambda text: drop_obstruction(text, "M3"))],
         "views", r"FAIL views", {}),
        ("boundary_shift_scan_en",
         [(cell + "_shift_SS_late.lib", lambda text: shift_constraint(text, "scan_en", "clk", "setup_rising", 20.0))],
         "boundary", r"FAIL boundary at SS in shift", {"VIEW_MODES": "shift"}),
        ("boundary_shift_missing",
         [(cell + "_shift_SS_early.lib", lambda text: None)],
         "boundary", r"FAIL boundary: no shift Liberty view", both),
        ("seam_shift_fast_arc",
         [(cell + "_shift_SS_early.lib", lambda text: shift_table(text, "chain_out[7]", "cell_rise", -250.0)),
          (cell + "_shift_SS_early.lib", lambda text: shift_table(text, "chain_out[7]", "cell_fall", -250.0))],
         "abutment", r"FAIL abutment at SS in shift", dict(both, ABUTMENT_MODE="shift")),
        ("seam_shift_missing",
         [(cell + "_shift_SS_late.lib", lambda text: None)],
         "abutment", r"FAIL abutment at SS: no \S+%s_shift_SS_late.lib" % quoted, dict(both, ABUTMENT_MODE="shift")),

        # Names and supply pins, on this part alone and among all parts
        ("part_no_vss_pg_pin",
         [(cell + "_SS_late.lib", lambda text: drop_supply(text, "VSS"))],
         "part", r"  %s: %s_SS_late\.lib: no pg_pin VSS$" % (quoted, quoted), {}),
        ("parts_no_vss_pg_pin",
         [(cell + "_SS_late.lib", lambda text: drop_supply(text, "VSS"))],
         "parts", r"  %s: %s_SS_late\.lib: no pg_pin VSS$" % (quoted, quoted), {}),
        ("parts_no_related_ground_pin",
         [(cell + "_shift_FF_early.lib", lambda text: drop_related(text, "chain_out[7]", "related_ground_pin"))],
         "parts", r"  %s: %s_shift_FF_early\.lib: 1 pins and buses without related_power_pin VDD and "
                  r"related_ground_pin VSS, among them chain_out\[7\]$" % (quoted, quoted), {}),
        ("parts_unprefixed_via",
         [(cell + ".gds", lambda data: rename_gds_cell(data, cell + "_VIA_VIA12", "VIA_VIA12"))],
         "parts", r"  %s: %s\.gds: cell VIA_VIA12 does not start with %s_$" % (quoted, quoted, quoted), {}),
        ("parts_macro_clash",
         [(cell + ".lef", lambda text: rename_macro(text, cell, other_cell))],
         "parts", r"  %s is named by .*\(LEF macro\).*\(LEF macro\)" % re.escape(str(other_cell)), {}),
        ("parts_missing_view",
         [(cell + "_TT_early.lib", lambda text: None)],
         "parts", r"  %s: no \S+/%s_TT_early\.lib$" % (quoted, quoted), {}),
    ]

    failed = 0
    skipped = 0
    ran = 0

    # The cross-part cases mean something only where the undamaged parts pass
    if "parts" in checks or "part" in checks:
        ran += 1
        log = os.path.join(work, "parts_undamaged.log")
        listed = parts if own_entry else parts + ["%s:%s" % (views, cell)]
        status, verdicts = run(parts_script + listed, {}, log)
        if status != 0 or not any(verdict.startswith("PASS view parts") for verdict in verdicts):
            failed += 1
            print("MISSED parts_undamaged: the undamaged parts do not pass, see %s" % log)
        else:
            print("PASSED parts_undamaged: %s" % verdicts[-1])

    shift_views = any(entry.startswith(cell + "_shift_") and entry.endswith(".lib") for entry in os.listdir(views))
    for name, edits, check, expected, settings in cases:
        if check not in checks:
            continue
        ran += 1
        if not shift_views and any(file.startswith(cell + "_shift_") for file, edit in edits):
            skipped += 1
            print("SKIPPED %s: no shift views in %s" % (name, views))
            continue
        if check == "parts" and (not own_entry or other_cell is None):
            failed += 1
            print("MISSED %s: --parts must name %s and another part" % (name, arguments.views))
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
                           "BOUNDARY_THREADS": arguments.threads, "VIEW_CELL": cell,
                           "VIEW_LIB_PATTERN": "%s/%s_%%s_late.lib" % (folder, cell),
                           "VIEW_EARLY_LIB_PATTERN": "%s/%s_%%s_early.lib" % (folder, cell),
                           "VIEW_SHIFT_LIB_PATTERN": "%s/%s_shift_%%s_late.lib" % (folder, cell),
                           "VIEW_SHIFT_EARLY_LIB_PATTERN": "%s/%s_shift_%%s_early.lib" % (folder, cell)}
            status, verdicts = run(openroad + ["signoff/checks/boundary_check.tcl"], dict(environment, **settings),
                                   log)
        elif check == "abutment":
            environment = {"ABUTMENT_VIEWS": folder, "ABUTMENT_CORNER": "SS", "VIEW_CELL": cell,
                           "ABUTMENT_WORK": os.path.join(work, name + "_abutment")}
            status, verdicts = run(openroad + ["signoff/checks/abutment_check.tcl"], dict(environment, **settings),
                                   log)
        elif check == "part":
            status, verdicts = run(parts_script + ["%s:%s" % (folder, cell)], {}, log)
        elif check == "parts":
            listed = others + ["%s:%s" % (folder, cell)]
            status, verdicts = run(parts_script + listed, {}, log)
        else:
            environment = {"CHECK_VIEWS": folder, "VIEWS_CHECK_ODB": arguments.odb, "VIEW_CELL": cell}
            status, verdicts = run(openroad + ["signoff/checks/views_check.tcl"], dict(environment, **settings), log)
        matched = [verdict for verdict in verdicts if re.match(expected, verdict)]
        caught = status != 0 and matched
        if not caught:
            failed += 1
        shown = [verdict.strip() for verdict in verdicts if verdict.startswith("FAIL")] + \
            [verdict.strip() for verdict in matched if not verdict.startswith("FAIL")]
        print("%s %s: exit %d, %s" % ("CAUGHT" if caught else "MISSED", name, status,
                                      "; ".join(shown) or "no FAIL verdict"))
    print("%d passed, %d failed, %d skipped" % (ran - failed - skipped, failed, skipped))
    return 1 if failed else 0


def _apply(chain, text):
    for edit in chain:
        text = edit(text)
    return text


if __name__ == "__main__":
    sys.exit(main())
