#!/usr/bin/env python3
"""Hand-off views of the block's parts (FOLDER:CELL each): own names, supply pins, no name shared."""

import argparse
import collections
import glob
import gzip
import os
import re
import struct
import sys

CORNERS = ("SS", "TT", "FF")
SHARED = re.compile(r".*_ASAP7_75t_.*|fakeram.*|fakeregfile.*")


def view_files(cell):
    files = [cell + suffix for suffix in (".lef", ".v", ".gds", ".spef", "_func.sdc", "_shift.sdc", "_chain_pins.txt")]
    for mode in ("", "_shift"):
        for corner in CORNERS:
            files += ["%s%s_%s_late.lib" % (cell, mode, corner), "%s%s_%s_early.lib" % (cell, mode, corner)]
    return files


def corner_voltages(flow_home):
    voltages = {}
    for corner in CORNERS:
        found = glob.glob("%s/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_%s_nldm_*.lib*" % (flow_home, corner))
        if len(found) != 1:
            raise SystemExit("FAIL view parts: no single INVBUF RVT Liberty file at %s under %s" % (corner, flow_home))
        opener = gzip.open if found[0].endswith(".gz") else open
        with opener(found[0], "rt") as source:
            match = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", source.read(20000), re.M)
        if not match:
            raise SystemExit("FAIL view parts: no nom_voltage in %s" % found[0])
        voltages[corner] = float(match.group(1))
    return voltages


def liberty(path, cell, voltage, miss):
    """Library and cell names, the voltage map, pg_pin groups and every signal pin's and bus's related
    supply pins"""
    name = os.path.basename(path)
    libraries, cells, maps, supplies = [], [], {}, {}
    nominal = None
    unrelated = []
    groups = []
    with open(path) as source:
        for line in source:
            opener = re.match(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$', line)
            if opener:
                kind, label = opener.groups()
                groups.append([kind, label, set(), {}])
                if kind == "library":
                    libraries.append(label)
                elif kind == "cell":
                    cells.append(label)
                continue
            if re.match(r"^\s*\}\s*$", line):
                if not groups:
                    miss("%s: a group closes that never opened" % name)
                    return libraries, cells
                kind, label, attributes, values = groups.pop()
                if kind == "pg_pin" and [group[0] for group in groups] == ["library", "cell"]:
                    supplies[label] = (values.get("pg_type"), values.get("voltage_name"))
                elif kind in ("pin", "bus") and any(group[0] == "cell" for group in groups):
                    if values.get("related_power_pin") != "VDD" or values.get("related_ground_pin") != "VSS":
                        unrelated.append(label)
                    if kind == "pin" and label in ("VDD", "VSS") and groups[-1][0] == "cell":
                        miss("%s: %s is a plain pin" % (name, label))
                continue
            simple = re.match(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if simple and groups:
                groups[-1][3][simple.group(1)] = simple.group(2).strip()
                if simple.group(1) == "nom_voltage" and len(groups) == 1:
                    nominal = float(simple.group(2))
            voltage_map = re.match(r"^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.eE+-]+)\s*\)\s*;", line)
            if voltage_map and len(groups) == 1:
                maps[voltage_map.group(1)] = float(voltage_map.group(2))
    if groups:
        miss("%s: %d groups do not close" % (name, len(groups)))

    if libraries != [name[:-len(".lib")]]:
        miss("%s: library %s, %s expected" % (name, ", ".join(libraries) or "none", name[:-len(".lib")]))
    if cells != [cell]:
        miss("%s: cells %s, %s alone expected" % (name, ", ".join(cells) or "none", cell))
    if nominal is None or abs(nominal - voltage) > 1e-6:
        miss("%s: nom_voltage %s, the corner's libraries have %g V" % (name, nominal, voltage))
    for supply, value in (("VDD", voltage), ("VSS", 0.0)):
        if supply not in maps:
            miss("%s: no voltage_map for %s" % (name, supply))
        elif abs(maps[supply] - value) > 1e-6:
            miss("%s: voltage_map %s %g V, %g V expected" % (name, supply, maps[supply], value))
    for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        if supply not in supplies:
            miss("%s: no pg_pin %s" % (name, supply))
        elif supplies[supply] != (kind, supply):
            miss("%s: pg_pin %s has pg_type %s and voltage_name %s, %s and %s expected"
                 % (name, supply, supplies[supply][0], supplies[supply][1], kind, supply))
    if unrelated:
        miss("%s: %d pins and buses without related_power_pin VDD and related_ground_pin VSS, among them %s"
             % (name, len(unrelated), ", ".join(unrelated[:3])))
    return libraries, cells


def gds(path, cell, miss):
    """The library name and every cell that the stream defines or places"""
    with open(path, "rb") as source:
        data = source.read()
    library, defined, referenced = None, [], set()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            miss("%s: broken record at byte %d" % (os.path.basename(path), position))
            break
        if kind in (0x02, 0x06, 0x12):
            text = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            if kind == 0x02:
                library = text
            elif kind == 0x06:
                defined.append(text)
            else:
                referenced.add(text)
        position += length
        if kind == 0x04:
            break
    else:
        miss("%s: no end of library" % os.path.basename(path))

    name = os.path.basename(path)
    tops = [structure for structure in defined if structure not in referenced]
    if tops != [cell]:
        miss("%s: top cells %s, %s alone expected" % (name, ", ".join(tops) or "none", cell))
    own = [structure for structure in set(defined) | referenced if not SHARED.fullmatch(structure)]
    for structure in sorted(own):
        if structure != cell and not structure.startswith(cell + "_"):
            miss("%s: cell %s does not start with %s_" % (name, structure, cell))
    if library != cell:
        miss("%s: library %s, %s expected" % (name, library, cell))
    return [("GDS library", library)] + [("GDS cell", structure) for structure in own], len(own) - 1


def part(folder, cell, voltages, miss):
    """Every name that one part's views give, each with the kind of view that gives it"""
    names = []
    found = 0
    for file in view_files(cell):
        path = os.path.join(folder, file)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            miss("no %s" % path)
            continue
        found += 1
        if file.endswith(".lib"):
            corner = re.search(r"_(SS|TT|FF)_(early|late)\.lib$", file).group(1)
            libraries, cells = liberty(path, cell, voltages[corner], miss)
            names += [("Liberty library", name) for name in libraries] + [("Liberty cell", name) for name in cells]
        elif file.endswith(".gds"):
            cells, prefixed = gds(path, cell, miss)
            names += cells
        else:
            with open(path, errors="replace") as source:
                text = source.read(1 << 14) if file.endswith(".spef") else source.read()
            if file.endswith(".lef"):
                macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
                foreign = re.findall(r"^\s*FOREIGN\s+(\S+)", text, re.M)
                if macros != [cell] or foreign != [cell]:
                    miss("%s: macros %s with foreign %s, %s alone expected" % (file, macros, foreign, cell))
                names += [("LEF macro", name) for name in macros]
                names += [("LEF via", name) for name in re.findall(r"^VIA\s+(\S+)", text, re.M)]
            elif file.endswith(".v"):
                modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
                if modules != [cell]:
                    miss("%s: modules %s, %s alone expected" % (file, ", ".join(modules) or "none", cell))
                names += [("module", name) for name in modules]
            elif file.endswith(".sdc"):
                designs = re.findall(r"^\s*current_design\s+(\S+)", text, re.M)
                if designs != [cell]:
                    miss("%s: current_design %s, %s expected" % (file, ", ".join(designs) or "none", cell))
                names += [("SDC design", name) for name in designs]
            elif file.endswith(".spef"):
                designs = re.findall(r'^\*DESIGN\s+"([^"]*)"', text, re.M)
                if designs != [cell]:
                    miss("%s: *DESIGN %s, %s expected" % (file, ", ".join(designs) or "none", cell))
                names += [("SPEF design", name) for name in designs]
    return names, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("parts", nargs="+", help="FOLDER:CELL")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    voltages = corner_voltages(arguments.flow_home)

    misses = []
    owners = collections.defaultdict(set)
    cells = []
    for index, entry in enumerate(arguments.parts):
        folder, _, cell = entry.rpartition(":")
        if not folder or not re.fullmatch(r"[A-Za-z]\w*", cell):
            raise SystemExit("FAIL view parts: '%s' is not FOLDER:CELL" % entry)
        cells.append(cell)
        names, found = part(folder, cell, voltages, lambda text, cell=cell: misses.append("%s: %s" % (cell, text)))
        for kind, name in names:
            if name and not SHARED.fullmatch(name):
                owners[name].add((index, cell, kind))
        print("NOTE view parts: %s in %s, %d of %d files" % (cell, folder, found, len(view_files(cell))))
    if len(set(cells)) != len(cells):
        misses.append("a cell name is given to two parts: %s" % " ".join(cells))

    # Names given by more than one part, listed first
    shared = []
    for name, givers in sorted(owners.items()):
        if len({index for index, cell, kind in givers}) > 1:
            shared.append("%s is named by %s" % (name, ", ".join("%s (%s)" % giver[1:] for giver in sorted(givers))))
    misses = shared + misses

    for text in misses[:30]:
        print("  " + text)
    if len(misses) > 30:
        print("  and %d more" % (len(misses) - 30))
    status = "FAIL" if misses else "PASS"
    print("%s view parts: %s, %d files each, %d names of their own, %d misses"
          % (status, ", ".join(cells), len(view_files("")), len(owners), len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
