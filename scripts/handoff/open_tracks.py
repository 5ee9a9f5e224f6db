#!/usr/bin/env python3
import argparse
import re
import sys
import time
from decimal import Decimal
from fractions import Fraction
from pathlib import Path

# M6 ROUTING GRID AND RESERVATION
# In microns from the macro's origin. Every third track is reserved.
LAYER = "M6"
TRACK_OFFSET = Fraction("0.016")
TRACK_PITCH = Fraction("0.064")
RESERVED_EVERY = 3
WIRE_WIDTH = Fraction("0.032")
KEEP_OUT = Fraction("0.048")  # half the wire and the minimum spacing

NUMBER = r"(-?\d+(?:\.\d+)?)"
MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*$")
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
BLOCK = re.compile(r"^\s*(PORT|OBS)\s*$")
END = re.compile(r"^\s*END(?:\s+(\S+))?\s*$")
LAYER_LINE = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
RECT = re.compile(rf"^(\s*)RECT\s+(MASK\s+\d+\s+)?{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;\s*$")
UNITS = re.compile(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;\s*$")
ORIGIN = re.compile(rf"^\s*ORIGIN\s+{NUMBER}\s+{NUMBER}\s*;\s*$")


class Fault(Exception):
    pass


def to_units(text, units, number):
    value = Fraction(text) * units
    if value.denominator != 1:
        raise Fault(f"line {number}: {text} is off the grid of {units} per micron")
    return int(value)


def to_microns(value, units):
    return format((Decimal(value) / Decimal(units)).normalize(), "f")


# Kept in database units, so that every cut lands on the LEF's own grid.
class Tracks:
    def __init__(self, units, origin_y):
        def scaled(value):
            value = value * units
            if value.denominator != 1:
                raise Fault(f"the M6 track grid is off the grid of {units} per micron")
            return int(value)
        self.offset = scaled(TRACK_OFFSET - origin_y)
        self.pitch = scaled(TRACK_PITCH)
        self.period = self.pitch * RESERVED_EVERY
        self.half_wire = scaled(WIRE_WIDTH / 2)
        self.keep_out = scaled(KEEP_OUT)

    def reserved(self, low, high):
        centre = self.offset + (low - self.keep_out - self.offset) // self.period * self.period
        while centre - self.keep_out < high:
            if centre + self.keep_out > low:
                yield centre
            centre += self.period

    # The kit's technology LEF sets USEMINSPACING OBS OFF, so an obstruction wider than one wire asks for the
    # wide-metal spacing (72 nm), which the 32 nm beside a reserved wire does not give. What is left between
    # two bands is therefore drawn as one wire-wide strip on each routing track. Metal between two tracks
    # would lose its cover, which the hand-off check of the LEF against the layout reports.
    def strips(self, low, high):
        kept = []
        bottom = low
        for centre in self.reserved(low, high):
            if centre - self.keep_out > bottom:
                kept.append((bottom, centre - self.keep_out))
            bottom = max(bottom, centre + self.keep_out)
        if bottom < high:
            kept.append((bottom, high))

        pieces = []
        for start, stop in kept:
            track = self.offset + ((start - self.half_wire - self.offset) // self.pitch + 1) * self.pitch
            while track - self.half_wire < stop:
                pieces.append((max(start, track - self.half_wire), min(stop, track + self.half_wire)))
                track += self.pitch
        return pieces


def rewrite(lines):
    units = None
    macros = []
    origin_y = 0
    pin = None
    block = None
    layer = None
    obstructions = []  # line index, indent, mask, x1, y1, x2, y2
    pins = []  # line number, pin name, y1, y2

    for index, line in enumerate(lines):
        number = index + 1
        if match := UNITS.match(line):
            units = int(match.group(1))
            continue
        if units is None and line.strip().startswith("MACRO"):
            raise Fault(f"line {number}: MACRO before the DATABASE MICRONS statement")
        if match := MACRO.match(line):
            macros.append(match.group(1))
            continue
        if block is None and (match := ORIGIN.match(line)):
            origin_y = to_units(match.group(2), units, number)
            continue
        if block is None and (match := PIN.match(line)):
            pin = match.group(1)
            continue
        if match := BLOCK.match(line):
            block = match.group(1)
            layer = None
            continue
        if match := END.match(line):
            if block is not None and match.group(1) is None:
                block = None
            elif block is None and match.group(1) == pin:
                pin = None
            continue
        if block is None:
            continue

        # Inside PORT or OBS: every statement must be a whole line that is understood.
        if line.split()[:1] == ["LAYER"]:
            match = LAYER_LINE.match(line)
            if not match:
                raise Fault(f"line {number}: LAYER statement not understood: {line.strip()}")
            layer = match.group(1)
            continue
        if layer != LAYER:
            if re.match(r"^\s*VIA\b", line):
                raise Fault(f"line {number}: VIA statement in {block}, whose M6 shapes are not known here")
            continue
        match = RECT.match(line)
        if not match:
            raise Fault(f"line {number}: statement on {LAYER} not understood: {line.strip()}")
        box = [to_units(text, units, number) for text in match.group(3, 4, 5, 6)]
        low, high = sorted((box[1], box[3]))
        if block == "OBS":
            left, right = sorted((box[0], box[2]))
            obstructions.append((index, match.group(1), match.group(2) or "", left, low, right, high))
        else:
            pins.append((number, pin, low, high))

    if len(macros) != 1:
        raise Fault(f"{len(macros)} macros found, one expected")
    tracks = Tracks(units, Fraction(origin_y, units))

    # Pins stay as placed, so one that enters a band is a layout fault.
    faults = []
    for number, name, low, high in pins:
        for centre in tracks.reserved(low, high):
            faults.append(f"line {number}: pin {name} at y {to_microns(low, units)}-{to_microns(high, units)} "
                          f"enters the band of the reserved track at y {to_microns(centre, units)}")
    if faults:
        raise Fault(f"{len(faults)} {LAYER} pin shapes enter a reserved band:\n  " + "\n  ".join(faults[:20]))

    replaced = {}
    opened = set()
    for index, indent, mask, left, low, high_x, high in obstructions:
        opened.update(tracks.reserved(low, high))
        replaced[index] = [f"{indent}RECT  {mask}{to_microns(left, units)} {to_microns(start, units)} "
                           f"{to_microns(high_x, units)} {to_microns(stop, units)} ;\n"
                           for start, stop in tracks.strips(low, high)]
    output = []
    for index, line in enumerate(lines):
        output += replaced.get(index, [line])
    strips = sum(len(pieces) for pieces in replaced.values())
    return output, macros[0], len(obstructions), strips, len(opened), len(pins)


def main():
    parser = argparse.ArgumentParser(description="Open the reserved M6 tracks in an abstract LEF.")
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.monotonic()
    try:
        with open(args.lef) as source:
            lines = source.readlines()
        output, macro, rectangles, strips, opened, pins = rewrite(lines)
    except (OSError, Fault) as error:
        print(f"open_tracks FAIL {args.lef}: {error}")
        sys.exit(1)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(output))
    print(f"open_tracks {macro}: {rectangles} {LAYER} obstruction rectangles cut into {strips} strips, "
          f"{opened} reserved tracks opened, {pins} {LAYER} pin shapes clear of the bands "
          f"({time.monotonic() - started:.1f} s)")


if __name__ == "__main__":
    main()
