#!/usr/bin/env python3
"""Names a folder of hand-off views after its part's cell and gives the Liberty views supply pins."""

import argparse
import os
import re
import struct
import sys

WRITTEN = "ercolano"
CORNERS = ("SS", "TT", "FF")

# Cells that every part shares with the chip: the standard cells and the SRAM macros
SHARED = re.compile(r".*_ASAP7_75t_.*|fakeram.*|fakeregfile.*")

# GDSII record types that hold a name
LIBNAME, STRNAME, SNAME = 0x02, 0x06, 0x12


def view_files(cell):
    """The view files of one part, each under the name that the views scripts write and under its own."""
    suffixes = [".lef", ".v", ".gds", ".spef", "_func.sdc", "_shift.sdc", "_chain_pins.txt"]
    for mode in ("", "_shift"):
        for corner in CORNERS:
            suffixes += ["%s_%s_late.lib" % (mode, corner), "%s_%s_early.lib" % (mode, corner)]
    return [(WRITTEN + suffix, cell + suffix) for suffix in suffixes]


def replace_once(text, pattern, replacement, file, flags=re.M):
    text, count = re.subn(pattern, replacement, text, flags=flags)
    if count != 1:
        raise SystemExit("%s: '%s' found %d times, once expected" % (file, pattern, count))
    return text


# Liberty

def liberty(text, cell, library, file):
    """Renames the library and the cell, puts a voltage map in the library and pg_pin groups in the cell,
    and relates every signal pin and bus to them. The plain VDD and VSS pins of the model writer go."""
    if "pg_pin" in text:
        raise SystemExit("%s: has pg_pin groups already" % file)
    text = replace_once(text, r'^library \(\w+\) \{$', "library (%s) {" % library, file)
    text = replace_once(text, r'^(\s*)cell \("%s"\) \{$' % WRITTEN, r'\1cell ("%s") {' % cell, file)
    nominal = re.search(r'^\s*nom_voltage\s*:\s*([0-9.]+)\s*;', text, re.M)
    if not nominal:
        raise SystemExit("%s: no nom_voltage" % file)

    output = []
    groups = []
    supplies = 0
    skipping = None
    for line in text.split("\n"):
        opener = re.match(r'^(\s*)(\w+)\s*\(([^)]*)\)\s*\{\s*$', line)
        closer = re.match(r'^\s*\}\s*$', line)
        if ("{" in line or "}" in line) and not (opener or closer):
            raise SystemExit("%s: unexpected line '%s'" % (file, line.strip()))

        # Plain supply pins of the cell are dropped
        if skipping is not None:
            if opener:
                skipping += 1
            elif closer:
                skipping -= 1
                if skipping == 0:
                    skipping = None
            continue
        if opener and groups == ["library", "cell"] and opener.group(2) == "pin" \
                and opener.group(3).strip('"') in ("VDD", "VSS"):
            skipping = 1
            continue

        # Supply pins ahead of the first group in the cell
        if opener and groups == ["library", "cell"] and not supplies:
            indent = opener.group(1)
            for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
                output += ['%spg_pin("%s") {' % (indent, name), '%s  voltage_name : %s;' % (indent, name),
                           '%s  pg_type : %s;' % (indent, kind), '%s}' % indent]
            supplies = 1

        output.append(line)
        if opener:
            groups.append(opener.group(2))
            if opener.group(2) in ("pin", "bus") and "cell" in groups[:-1]:
                indent = opener.group(1) + "  "
                output += [indent + "related_power_pin : VDD;", indent + "related_ground_pin : VSS;"]
        elif closer:
            if not groups:
                raise SystemExit("%s: a group closes that never opened" % file)
            groups.pop()
        elif groups == ["library"] and re.match(r'^\s*nom_voltage\s*:', line):
            output += ["  voltage_map (VDD, %s);" % nominal.group(1), "  voltage_map (VSS, 0.00);"]

    if groups or not supplies:
        raise SystemExit("%s: the library or the cell does not close, or the cell has no pins" % file)
    return "\n".join(output)


# GDSII stream

def gds_records(data):
    position = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError("record of %d bytes at %d" % (length, position))
        yield position, length, kind
        position += length
        if kind == 0x04:
            break


def gds_name(data, position, length):
    return data[position + 4:position + length].rstrip(b"\0").decode()


def gds(data, cell, file):
    """Names the library and the top cell after the part and puts the part's name ahead of the cells that
    the layout generated, such as VIA_VIA12, which every part's stream names alike."""
    defined = []
    referenced = set()
    for position, length, kind in gds_records(data):
        if kind == STRNAME:
            defined.append(gds_name(data, position, length))
        elif kind == SNAME:
            referenced.add(gds_name(data, position, length))
    tops = [name for name in defined if name not in referenced]
    if tops != [WRITTEN]:
        raise SystemExit("%s: top cells %s, %s expected" % (file, tops, WRITTEN))

    if any(name.startswith(cell + "_") for name in defined):
        raise SystemExit("%s: has cells named %s_* already" % (file, cell))
    names = {WRITTEN: cell}
    for name in defined + sorted(referenced):
        if name not in names and not SHARED.fullmatch(name):
            names[name] = "%s_%s" % (cell, name)

    pieces = []
    start = 0
    for position, length, kind in gds_records(data):
        if kind not in (LIBNAME, STRNAME, SNAME):
            continue
        name = cell if kind == LIBNAME else names.get(gds_name(data, position, length))
        if name is None:
            continue
        body = name.encode()
        if len(body) % 2:
            body += b"\0"
        pieces += [data[start:position], struct.pack(">HBB", len(body) + 4, kind, 6), body]
        start = position + length
    pieces.append(data[start:])
    return b"".join(pieces), len(names) - 1


# Other views

def lef(text, cell, file):
    for keyword in ("MACRO", "END"):
        text = replace_once(text, r"^%s %s$" % (keyword, WRITTEN), "%s %s" % (keyword, cell), file)
    return replace_once(text, r"^(\s*)FOREIGN %s " % WRITTEN, r"\1FOREIGN %s " % cell, file)


def verilog(text, cell, file):
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise SystemExit("%s: one module expected" % file)
    return replace_once(text, r"^module %s \(" % WRITTEN, "module %s (" % cell, file)


def sdc(text, cell, file):
    return replace_once(text, r"^current_design %s$" % WRITTEN, "current_design " + cell, file)


def chain_pins(text, cell, file):
    return replace_once(text, r"^# Load chain pins of %s," % WRITTEN, "# Load chain pins of %s," % cell, file)


def spef(source, target, cell, file):
    """Only the header names the design, so the rest is copied as it is."""
    with open(source, "rb") as input:
        head = input.read(4096)
        design = b'*DESIGN "%s"' % WRITTEN.encode()
        if head.count(design) != 1:
            raise SystemExit("%s: no single %s in its header" % (file, design.decode()))
        with open(target, "wb") as output:
            output.write(head.replace(design, b'*DESIGN "%s"' % cell.encode()))
            while True:
                block = input.read(1 << 24)
                if not block:
                    break
                output.write(block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views")
    parser.add_argument("cell")
    arguments = parser.parse_args()
    views, cell = arguments.views, arguments.cell
    if not re.fullmatch(r"[A-Za-z]\w*", cell):
        raise SystemExit("cell name %s is not a plain identifier" % cell)

    files = view_files(cell)
    absent = [written for written, own in files if not os.path.isfile(os.path.join(views, written))]
    if absent:
        raise SystemExit("%s: no %s" % (views, ", ".join(absent)))

    # Each file is written beside its source and replaces it only when all are done
    done = []
    for written, own in files:
        source = os.path.join(views, written)
        target = os.path.join(views, own + ".new")
        if written.endswith(".spef"):
            spef(source, target, cell, written)
        elif written.endswith(".gds"):
            with open(source, "rb") as input:
                data, prefixed = gds(input.read(), cell, written)
            with open(target, "wb") as output:
                output.write(data)
        else:
            with open(source) as input:
                text = input.read()
            if written.endswith(".lib"):
                text = liberty(text, cell, own[:-len(".lib")], written)
            elif written.endswith(".lef"):
                text = lef(text, cell, written)
            elif written.endswith(".v"):
                text = verilog(text, cell, written)
            elif written.endswith(".sdc"):
                text = sdc(text, cell, written)
            else:
                text = chain_pins(text, cell, written)
            with open(target, "w") as output:
                output.write(text)
        done.append((source, target, os.path.join(views, own)))

    for source, target, final in done:
        os.replace(target, final)
        if source != final:
            os.remove(source)
    print("views of %s in %s: %d files named, %d Liberty views with supply pins, %d GDS cells prefixed"
          % (cell, views, len(files), sum(own.endswith(".lib") for written, own in files), prefixed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
