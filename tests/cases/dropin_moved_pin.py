#!/usr/bin/env python3
"""Bad input for the drop-in check: a LEF abstract with one signal pin moved by one track of its layer."""

import argparse
import re
import sys
from decimal import Decimal


def layer_pitches(tech_lef):
    pitches = {}
    layer = None
    with open(tech_lef, encoding="utf-8") as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"] and words[1:] == [layer]:
                layer = None
            elif layer:
                match = re.match(r"\s*PITCH\s+([0-9.]+)(?:\s+([0-9.]+))?\s*;", line)
                if match:
                    pitches[layer] = (Decimal(match.group(1)), Decimal(match.group(2) or match.group(1)))
    return pitches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="LEF abstract to start from")
    parser.add_argument("out", help="LEF to write")
    parser.add_argument("--pin", required=True, help="signal pin to move, for example 'chain_in[0]'")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the layer pitches")
    args = parser.parse_args()

    pitches = layer_pitches(args.tech_lef)
    with open(args.lef, encoding="utf-8") as lef:
        lines = lef.readlines()

    size = None
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (Decimal(match.group(1)), Decimal(match.group(2)))
            break
    if size is None:
        sys.exit(f"{args.lef}: no SIZE")

    # Pins on the west and east edges move up, the others to the right, so the pin stays on its edge.
    inside = False
    layer = None
    moved = []
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", args.pin]:
            inside = True
        elif words[:2] == ["END", args.pin]:
            inside = False
        elif inside and words[:1] == ["USE"] and words[1] != "SIGNAL":
            sys.exit(f"{args.pin} is not a signal pin")
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            if layer not in pitches:
                sys.exit(f"no pitch for layer {layer} in {args.tech_lef}")
            x1, y1, x2, y2 = (Decimal(word) for word in words[1:5])
            if min(x1, x2) == 0 or max(x1, x2) == size[0]:
                y1, y2 = y1 + pitches[layer][1], y2 + pitches[layer][1]
                step = f"{pitches[layer][1]} um up"
            else:
                x1, x2 = x1 + pitches[layer][0], x2 + pitches[layer][0]
                step = f"{pitches[layer][0]} um to the right"
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f"{indent}RECT  {x1} {y1} {x2} {y2} ;\n"
            moved.append(f"{layer} {' '.join(words[1:5])} -> {x1} {y1} {x2} {y2} ({step})")
    if not moved:
        sys.exit(f"no shape of pin {args.pin} in {args.lef}")

    with open(args.out, "w", encoding="utf-8") as out:
        out.writelines(lines)
    for shape in moved:
        print(f"Moved {args.pin} {shape} in {args.out}")


if __name__ == "__main__":
    main()
