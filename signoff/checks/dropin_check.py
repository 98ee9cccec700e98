#!/usr/bin/env python3
"""Drop-in check: a part's LEF abstract against the one it replaces, pin for pin and shape for shape."""

import argparse
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        index = 0
        while index < len(line):
            char = line[index]
            if char.isspace():
                index += 1
            elif char == "#":
                break
            elif char == '"':
                end = line.find('"', index + 1)
                if end < 0:
                    raise LefError(f"line {number}: unterminated string")
                tokens.append((line[index:end + 1], number))
                index = end + 1
            elif char == ";":
                tokens.append((";", number))
                index += 1
            else:
                end = index
                while end < len(line) and not line[end].isspace() and line[end] not in ';"':
                    end += 1
                tokens.append((line[index:end], number))
                index = end
    return tokens


def canonical(token):
    try:
        value = Decimal(token)
    except InvalidOperation:
        return token
    if not value.is_finite():
        return token
    if value == value.to_integral_value():
        return str(int(value))
    return format(value.normalize(), "f")


class Reader:
    def __init__(self, path):
        try:
            with open(path, encoding="utf-8") as lef:
                text = lef.read()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read it: {error}")
        self.tokens = tokenize(text)
        self.index = 0

    def line(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return self.tokens[-1][1] if self.tokens else 0

    def peek(self):
        if self.index >= len(self.tokens):
            return None
        return self.tokens[self.index][0]

    def next(self, what):
        if self.index >= len(self.tokens):
            raise LefError(f"file ends where {what} was expected")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def statement(self, keyword):
        """The words of a statement after its keyword, up to its semicolon."""
        words = []
        start = self.line()
        while True:
            token = self.next(f"the end of {keyword} from line {start}")
            if token == ";":
                return tuple(canonical(word) for word in words)
            if token == "END":
                raise LefError(f"line {self.line()}: {keyword} from line {start} has no semicolon")
            words.append(token)

    def expect_end(self, name, what):
        token = self.next(f"END {name}")
        if token != name:
            raise LefError(f"line {self.line()}: {what} ends with END {token}, not END {name}")


def read_port(reader, pin):
    port = {"class": (), "shapes": []}
    layer = None
    while True:
        keyword = reader.next(f"END of a PORT of pin {pin}")
        if keyword == "END":
            return port
        words = reader.statement(keyword)
        if keyword == "LAYER":
            layer = words
        elif keyword == "CLASS":
            port["class"] = words
        elif keyword == "RECT":
            mask = words[:2] if words[:1] == ("MASK",) else ()
            corners = words[len(mask):]
            if len(corners) != 4:
                raise LefError(f"line {reader.line()}: RECT of pin {pin} with {len(corners)} coordinates")
            try:
                x1, y1, x2, y2 = (Decimal(value) for value in corners)
            except InvalidOperation:
                raise LefError(f"line {reader.line()}: RECT of pin {pin} is not numeric")
            box = tuple(canonical(str(value)) for value in (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            port["shapes"].append((layer, ("RECT",) + mask + box))
        elif keyword in ("POLYGON", "PATH", "VIA"):
            port["shapes"].append((layer if keyword != "VIA" else (), (keyword,) + words))
        else:
            raise LefError(f"line {reader.line()}: unexpected {keyword} in a PORT of pin {pin}")
        if layer is None and keyword in ("RECT", "POLYGON", "PATH"):
            raise LefError(f"line {reader.line()}: {keyword} of pin {pin} before any LAYER")


def read_pin(reader, name):
    pin = {"statements": {}, "ports": []}
    while True:
        keyword = reader.next(f"END {name}")
        if keyword == "END":
            reader.expect_end(name, f"pin {name}")
            return pin
        if keyword == "PORT":
            pin["ports"].append(read_port(reader, name))
        else:
            pin["statements"].setdefault(keyword, []).append(reader.statement(keyword))


def skip_obs(reader):
    while True:
        keyword = reader.next("END of OBS")
        if keyword == "END":
            return
        reader.statement(keyword)


def read_macro(reader, name):
    macro = {"name": name, "statements": {}, "pins": {}}
    while True:
        keyword = reader.next(f"END {name}")
        if keyword == "END":
            reader.expect_end(name, f"macro {name}")
            return macro
        if keyword == "PIN":
            pin = reader.next("a pin name")
            if pin in macro["pins"]:
                raise LefError(f"line {reader.line()}: pin {pin} defined twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif keyword == "OBS":
            skip_obs(reader)
        else:
            words = reader.statement(keyword)
            # FOREIGN names the layout cell, which is the macro itself.
            if keyword == "FOREIGN" and words[:1] == (name,):
                words = ("<macro>",) + words[1:]
            macro["statements"].setdefault(keyword, []).append(words)


def read_lef(path):
    reader = Reader(path)
    header = {}
    macros = []
    while reader.peek() is not None:
        keyword = reader.next("a statement")
        if keyword == "MACRO":
            macros.append(read_macro(reader, reader.next("a macro name")))
        elif keyword == "END":
            reader.expect_end("LIBRARY", "the library")
            if reader.peek() is not None:
                raise LefError(f"line {reader.line()}: text after END LIBRARY")
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            block = []
            while reader.peek() != "END":
                inner = reader.next(f"END {keyword}")
                block.append((inner,) + reader.statement(inner))
            reader.next("END")
            reader.expect_end(keyword, keyword)
            header[keyword] = block
        elif keyword in ("LAYER", "SITE", "VIA", "VIARULE", "NONDEFAULTRULE", "SPACING"):
            raise LefError(f"line {reader.line()}: {keyword} definitions do not belong in an abstract")
        else:
            header.setdefault(keyword, []).append(reader.statement(keyword))
    if len(macros) != 1:
        raise LefError(f"{len(macros)} MACROs, not one")
    return header, macros[0]


def words(statement):
    return " ".join(statement) if statement else "(nothing)"


def shape_text(shape):
    layer, geometry = shape
    return (f"{layer[0]} " if layer else "") + " ".join(geometry)


def compare_statements(owner, reference, candidate, report):
    for keyword in sorted(set(reference) | set(candidate)):
        expected = sorted(reference.get(keyword, []))
        found = sorted(candidate.get(keyword, []))
        if expected != found:
            report(f"{owner} {keyword}: {' / '.join(map(words, expected)) or 'none'} in the reference, "
                   f"{' / '.join(map(words, found)) or 'none'} here")


def compare_pin(name, reference, candidate, report):
    compare_statements(f"pin {name}", reference["statements"], candidate["statements"], report)
    expected = sorted(shape for port in reference["ports"] for shape in port["shapes"])
    found = sorted(shape for port in candidate["ports"] for shape in port["shapes"])
    for shape in expected:
        if shape not in found:
            report(f"pin {name} shape {shape_text(shape)} missing")
    for shape in found:
        if shape not in expected:
            report(f"pin {name} shape {shape_text(shape)} not in the reference")
    if expected == found:
        expected_ports = sorted((port["class"], tuple(sorted(port["shapes"]))) for port in reference["ports"])
        found_ports = sorted((port["class"], tuple(sorted(port["shapes"]))) for port in candidate["ports"])
        if expected_ports != found_ports:
            report(f"pin {name}: the same shapes in {len(found_ports)} PORTs, the reference has {len(expected_ports)} "
                   "or another grouping or CLASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the part being replaced")
    parser.add_argument("candidate", help="LEF of the drop-in part")
    args = parser.parse_args()

    parts = []
    for path in (args.reference, args.candidate):
        try:
            parts.append(read_lef(path))
        except LefError as error:
            print(f"FAIL drop-in: {path}: {error}")
            return 1
    (reference_header, reference), (candidate_header, candidate) = parts

    differences = []

    def report(message):
        differences.append(message)
        print(f"FAIL {message}")

    # Header, outline and every statement of the macro
    # Pins are compared by name, so the order of PIN statements in the file, which the writer chooses, is not
    # compared; the order of the pins along each edge follows from their coordinates. OBS is not compared
    # either: it covers whatever is inside the outline and changes with the placement and routing.
    compare_statements("header", reference_header, candidate_header, report)
    compare_statements("macro", reference["statements"], candidate["statements"], report)

    # Pins
    for name in sorted(set(reference["pins"]) - set(candidate["pins"])):
        report(f"pin {name} missing")
    for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
        report(f"pin {name} not in the reference")
    shapes = 0
    for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
        compare_pin(name, reference["pins"][name], candidate["pins"][name], report)
        shapes += sum(len(port["shapes"]) for port in reference["pins"][name]["ports"])

    # A reference without supply pins or without an outline would let a part through that has none either.
    supplies = {}
    for name, pin in reference["pins"].items():
        use = pin["statements"].get("USE", [()])[0]
        if use in (("POWER",), ("GROUND",)):
            layers = sorted({shape[0][0] for port in pin["ports"] for shape in port["shapes"] if shape[0]})
            supplies[name] = f"{name} on {','.join(layers)} ({sum(len(port['shapes']) for port in pin['ports'])} shapes)"
    if not supplies:
        report("the reference has no POWER or GROUND pin")
    if "SIZE" not in reference["statements"]:
        report("the reference has no SIZE")
    signals = len(reference["pins"]) - len(supplies)

    size = words(reference["statements"].get("SIZE", [()])[0])
    names = f"MACRO {reference['name']} in {args.reference}, MACRO {candidate['name']} in {args.candidate}"
    if differences:
        count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
        print(f"FAIL drop-in: {count} ({names})")
        return 1
    print(f"PASS drop-in: SIZE {size}, {signals} signal pins and the supply pins "
          f"{', '.join(supplies[name] for name in sorted(supplies))}, {shapes} pin shapes, all equal ({names})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
