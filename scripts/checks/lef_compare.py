#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# MACRO OUTLINE AND PINS
# Each pin is read as its direction, use and the sorted set of its port shapes (layer and rectangle).
def read_macro(path):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"lef_compare FAIL: {path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    fields = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
        found = re.search(rf"^\s*{key} (.*?) ;", body, re.M)
        fields[key] = " ".join(found.group(1).split()) if found else None
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL",
                     tuple(sorted(shapes)))
    return name, fields, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    reference = read_macro(args.reference)
    candidate = read_macro(args.candidate)

    problems = []
    if reference[0] != candidate[0]:
        problems.append(f"macro {candidate[0]}, expected {reference[0]}")
    for key, value in reference[1].items():
        if candidate[1][key] != value:
            problems.append(f"{key} {candidate[1][key]}, expected {value}")
    for pin in sorted(set(reference[2]) | set(candidate[2])):
        if pin not in candidate[2]:
            problems.append(f"pin {pin} missing")
        elif pin not in reference[2]:
            problems.append(f"pin {pin} added")
        elif reference[2][pin] != candidate[2][pin]:
            problems.append(f"pin {pin} differs: {candidate[2][pin]} against {reference[2][pin]}")

    shapes = sum(len(pin[2]) for pin in reference[2].values())
    print(f"lef_compare: {reference[0]}, SIZE {reference[1]['SIZE']}, {len(reference[2])} pins with {shapes} shapes "
          f"in {args.reference}")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        sys.exit(f"lef_compare FAIL: {len(problems)} differences in {args.candidate}")
    print(f"lef_compare PASS: {args.candidate} has the same outline and pins")


if __name__ == "__main__":
    main()
