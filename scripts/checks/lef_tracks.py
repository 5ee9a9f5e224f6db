#!/usr/bin/env python3
import argparse
import re
import sys
import time
from fractions import Fraction
from pathlib import Path

import klayout.db as kdb

# M6 ROUTING GRID AND RESERVATION
# In microns from the macro's origin. Every third track is reserved for the chip.
LAYER = "M6"
TRACK_OFFSET = Fraction("0.016")
TRACK_PITCH = Fraction("0.064")
RESERVED_EVERY = 3
WIRE_WIDTH = Fraction("0.032")
MIN_SPACING = Fraction("0.032")
WIDE_SPACING = Fraction("0.072")  # spacing table, width above 0.032

# GDS layers of the kit's layer map
DRAWN = [(60, 0), (60, 251)]  # M6, M6.PIN
DIE_AREA = (235, 0)

KINDS = ("obstructed", "uncovered", "spacing")
SHOWN = 5


class Fault(Exception):
    pass


# LEF READER
# Only what an abstract holds is accepted. Anything else inside a PORT or an OBS on M6, or any VIA there,
# stops the check, because its M6 shapes would go unread.
class Lef:
    MACRO_STATEMENTS = {"CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"}
    PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
    HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                         "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK"}

    def __init__(self, path):
        text = Path(path).read_text()
        self.words = []
        line = 1
        last = 0
        for match in re.finditer(r'"[^"]*"|#[^\n]*|;|[^\s;"]+', text):
            line += text.count("\n", last, match.start())
            last = match.start()
            if not match.group().startswith("#"):
                self.words.append((match.group(), line))
        self.position = 0
        self.units = None
        self.macros = []
        self.foreign = (0, 0)
        self.origin = (0, 0)
        self.size = None
        self.shapes = []  # OBS or PIN, pin name, points in database units, line
        self.read()

    def take(self):
        if self.position >= len(self.words):
            raise Fault("LEF ends inside a statement or block")
        self.position += 1
        return self.words[self.position - 1]

    def statement(self, first):
        words = [first]
        while True:
            word, _ = self.take()
            if word == ";":
                return words
            words.append(word)

    def number(self, text, line):
        if self.units is None:
            raise Fault(f"line {line}: coordinate before DATABASE MICRONS")
        try:
            value = Fraction(text) * self.units
        except ValueError:
            raise Fault(f"line {line}: {text} is not a number")
        if value.denominator != 1:
            raise Fault(f"line {line}: {text} is off the grid of {self.units} per micron")
        return int(value)

    def read(self):
        while self.position < len(self.words):
            word, line = self.take()
            if word == "END":
                if self.take()[0] != "LIBRARY":
                    raise Fault(f"line {line}: END without a block")
                break
            if word == "UNITS":
                while True:
                    word, line = self.take()
                    if word == "END":
                        self.take()
                        break
                    words = self.statement(word)
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        self.units = int(words[2])
            elif word == "MACRO":
                self.macro(self.take()[0])
            elif word in self.HEADER_STATEMENTS:
                self.statement(word)
            else:
                raise Fault(f"line {line}: {word} is not read by this check")

    def macro(self, name):
        self.macros.append(name)
        while True:
            word, line = self.take()
            if word == "END":
                if self.take()[0] != name:
                    raise Fault(f"line {line}: END does not close MACRO {name}")
                return
            if word == "PIN":
                self.pin(self.take()[0])
            elif word == "OBS":
                self.geometry("OBS", None)
            elif word == "FOREIGN":
                words = self.statement(word)
                if len(words) > 4 and words[4] != "N":
                    raise Fault(f"line {line}: FOREIGN orientation {words[4]} is not handled")
                if len(words) >= 4:
                    self.foreign = (self.number(words[2], line), self.number(words[3], line))
            elif word == "ORIGIN":
                words = self.statement(word)
                self.origin = (self.number(words[1], line), self.number(words[2], line))
            elif word == "SIZE":
                words = self.statement(word)
                if len(words) != 4 or words[2] != "BY":
                    raise Fault(f"line {line}: SIZE not understood")
                self.size = (self.number(words[1], line), self.number(words[3], line))
            elif word in self.MACRO_STATEMENTS:
                self.statement(word)
            else:
                raise Fault(f"line {line}: {word} in MACRO {name} is not read by this check")

    def pin(self, name):
        while True:
            word, line = self.take()
            if word == "END":
                if self.take()[0] != name:
                    raise Fault(f"line {line}: END does not close PIN {name}")
                return
            if word == "PORT":
                self.geometry("PIN", name)
            elif word in self.PIN_STATEMENTS or word.startswith("ANTENNA"):
                self.statement(word)
            else:
                raise Fault(f"line {line}: {word} in PIN {name} is not read by this check")

    def geometry(self, block, pin):
        layer = None
        while True:
            word, line = self.take()
            if word == "END":
                return
            words = self.statement(word)
            if word == "LAYER":
                layer = words[1]
                if layer == LAYER and any(option in words for option in ("SPACING", "DESIGNRULEWIDTH")):
                    raise Fault(f"line {line}: {' '.join(words)} changes the spacing rules, not handled")
            elif word in ("CLASS", "WIDTH"):
                pass
            elif word == "VIA":
                raise Fault(f"line {line}: VIA in {block}, whose {LAYER} shapes are not known here")
            elif word in ("RECT", "POLYGON", "PATH"):
                if layer == LAYER:
                    self.shape(block, pin, words, line)
            else:
                raise Fault(f"line {line}: {word} in {block} is not read by this check")

    def shape(self, block, pin, words, line):
        values = words[3:] if words[1:2] == ["MASK"] else words[1:]
        if words[0] == "PATH" or "ITERATE" in values:
            raise Fault(f"line {line}: {words[0]} {'ITERATE ' if 'ITERATE' in values else ''}on {LAYER} "
                        f"is not handled")
        numbers = [self.number(value, line) for value in values]
        if words[0] == "RECT":
            if len(numbers) != 4:
                raise Fault(f"line {line}: RECT needs four numbers")
            x1, y1, x2, y2 = numbers
            points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
        else:
            if len(numbers) < 6 or len(numbers) % 2:
                raise Fault(f"line {line}: POLYGON needs three or more points")
            points = list(zip(numbers[0::2], numbers[1::2]))
        self.shapes.append((block, pin, points, line))


# LAYOUT
def read_layout(path):
    if not Path(path).is_file():
        raise Fault(f"{path} not found")
    if str(path).endswith(".txt"):
        return read_excerpt(path)
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Fault(f"{path} has {len(tops)} top cells, one expected")
    return layout, tops[0]


# EXCERPT
# A text copy of the shapes that the check reads: a header line with the top cell and the database unit, then
# one shape a line as layer, datatype and its outline's points in database units.
def write_excerpt(layout, top, path):
    lines = [f"cell {top.name} dbu {layout.dbu}\n"]
    for layer, datatype in DRAWN + [DIE_AREA]:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
                raise Fault(f"a shape on {layer}/{datatype} is neither a box, a polygon nor a path")
            outline = shape.polygon.transformed(shapes.trans())
            if outline.holes():
                raise Fault(f"a shape on {layer}/{datatype} has a hole, which an excerpt can't hold")
            points = " ".join(f"{point.x} {point.y}" for point in outline.each_point_hull())
            lines.append(f"{layer} {datatype} {points}\n")
            shapes.next()
    Path(path).write_text("".join(lines))


def read_excerpt(path):
    rows = Path(path).read_text().splitlines()
    header = rows[0].split() if rows else []
    if len(header) != 4 or header[0] != "cell" or header[2] != "dbu":
        raise Fault(f"{path}: no header line 'cell NAME dbu UNIT'")
    layout = kdb.Layout()
    layout.dbu = float(header[3])
    top = layout.create_cell(header[1])
    for number, row in enumerate(rows[1:], 2):
        fields = row.split()
        if len(fields) < 8 or len(fields) % 2 or not all(field.lstrip("-").isdigit() for field in fields):
            raise Fault(f"{path}:{number}: unread line")
        layer, datatype, *values = (int(field) for field in fields)
        points = [kdb.Point(x, y) for x, y in zip(values[0::2], values[1::2])]
        top.shapes(layout.layer(layer, datatype)).insert(kdb.Polygon(points))
    return layout, top


def microns(value, dbu):
    return f"{float(value * dbu):.3f}"


def box_text(box, dbu):
    return (f"x {microns(box.left, dbu)} to {microns(box.right, dbu)}, "
            f"y {microns(box.bottom, dbu)} to {microns(box.top, dbu)} um")


def check(args):
    failures = {}
    lef = Lef(args.lef)
    if len(lef.macros) != 1:
        raise Fault(f"{len(lef.macros)} macros in the LEF, one expected")
    if lef.size is None:
        raise Fault("the macro has no SIZE")
    macro = lef.macros[0]
    layout, top = read_layout(args.layout)
    if top.name != macro:
        raise Fault(f"the layout's top cell is {top.name}, the LEF's macro {macro}")
    if args.excerpt:
        write_excerpt(layout, top, args.excerpt)

    # Everything is taken to the layout's grid and the LEF's geometry coordinates.
    dbu = Fraction(layout.dbu).limit_denominator(10 ** 9)
    scale = Fraction(1, lef.units) / dbu
    if scale.denominator != 1:
        raise Fault(f"the LEF grid (1/{lef.units} um) is finer than the layout's ({layout.dbu} um)")
    scale = int(scale)

    def grid(value):
        value = value / dbu
        if value.denominator != 1:
            raise Fault(f"{float(value * dbu)} um is off the layout's grid")
        return int(value)

    origin_x, origin_y = (value * scale for value in lef.origin)
    macro_box = kdb.Box(-origin_x, -origin_y, lef.size[0] * scale - origin_x, lef.size[1] * scale - origin_y)
    shift = kdb.Trans(lef.foreign[0] * scale, lef.foreign[1] * scale)

    # The die area of the layout is the LEF's macro box, or the origins differ.
    die_index = layout.find_layer(*DIE_AREA)
    dies = [] if die_index is None else [shape.bbox().transformed(shift) for shape in top.shapes(die_index).each()]
    if len(dies) != 1:
        raise Fault(f"the layout's top cell has {len(dies)} die area shapes ({DIE_AREA[0]}/{DIE_AREA[1]}), "
                    f"one expected")
    if dies[0] != macro_box:
        raise Fault(f"the layout's die area ({box_text(dies[0], dbu)}) is not the LEF's macro "
                    f"({box_text(macro_box, dbu)}): the origins or sizes differ")

    # LEF M6 shapes
    covered = kdb.Region()
    counts = {"OBS": 0, "PIN": 0}
    for block, _, points, _ in lef.shapes:
        covered.insert(kdb.Polygon([kdb.Point(x * scale, y * scale) for x, y in points]))
        counts[block] += 1
    covered.merge()

    # Drawn M6 shapes, flattened
    drawn = kdb.Region()
    drawn.merged_semantics = False
    for layer, datatype in DRAWN:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            drawn.insert(top.begin_shapes_rec(index))
    drawn.transform(shift)
    if drawn.count() == 0 or len(lef.shapes) == 0:
        raise Fault(f"{drawn.count()} drawn {LAYER} shapes and {len(lef.shapes)} LEF {LAYER} shapes read")

    # Reserved tracks whose band reaches into the macro
    offset = grid(TRACK_OFFSET) - origin_y
    period = grid(TRACK_PITCH) * RESERVED_EVERY
    half_wire = grid(WIRE_WIDTH) // 2
    keep_out = half_wire + grid(MIN_SPACING)
    reach = half_wire + grid(WIDE_SPACING)
    first = (macro_box.bottom - keep_out - offset) // period + 1
    centres = []
    centre = offset + first * period
    while centre - keep_out < macro_box.top:
        centres.append(centre)
        centre += period
    if not centres:
        raise Fault("no reserved track crosses the macro")
    bands = kdb.Region([kdb.Box(macro_box.left, y - keep_out, macro_box.right, y + keep_out) for y in centres])
    reaches = kdb.Region([kdb.Box(macro_box.left, y - reach, macro_box.right, y + reach) for y in centres])

    def tracks_hit(region):
        spans = {}
        for polygon in region.each():
            box = polygon.bbox()
            track = round((box.center().y - offset) / period)
            low, high = spans.get(track, (box.left, box.right))
            spans[track] = (min(low, box.left), max(high, box.right))
        return [(offset + track * period, spans[track]) for track in sorted(spans)]

    def track_list(hits):
        return "; ".join(f"y {microns(y, dbu)} um (x {microns(low, dbu)} to {microns(high, dbu)})"
                         for y, (low, high) in hits[:SHOWN])

    # Bands free of every OBS and PIN shape
    obstructed = tracks_hit(covered & bands)
    if obstructed:
        failures["obstructed"] = (f"{len(obstructed)} of {len(centres)} reserved tracks obstructed within "
                                  f"{microns(keep_out, dbu)} um, first at {track_list(obstructed)}")

    # Every drawn shape under the LEF's shapes
    uncovered = drawn.not_inside(covered)
    if uncovered.count():
        boxes = sorted((polygon.bbox() for polygon in uncovered.each()), key=lambda box: (box.bottom, box.left))
        area = (drawn.merged() - covered).area()
        failures["uncovered"] = (f"{uncovered.count()} drawn {LAYER} shapes not covered by the LEF "
                                 f"({float(area * dbu * dbu):.4f} um2 uncovered), first at "
                                 + "; ".join(box_text(box, dbu) for box in boxes[:SHOWN]))

    # The kit's technology LEF sets USEMINSPACING OBS OFF, so a chip router keeps the wide-metal spacing
    # from any LEF shape wider than one wire, and such a shape within that spacing blocks the track as well.
    wide = covered.sized(-(half_wire + 1)).sized(half_wire + 1) & covered
    crowded = tracks_hit(wide & reaches)
    if crowded:
        failures["spacing"] = (f"{len(crowded)} reserved tracks have an {LAYER} shape wider than "
                               f"{float(WIRE_WIDTH)} um within {float(WIDE_SPACING)} um of the wire, first at "
                               f"{track_list(crowded)}")

    print(f"lef_tracks {macro}: {args.lef} against {args.layout}")
    rows = [("macro", f"{microns(macro_box.width(), dbu)} x {microns(macro_box.height(), dbu)} um, "
                      f"origin and size as the layout's die area"),
            (f"reserved {LAYER} tracks checked", len(centres)),
            (f"LEF {LAYER} shapes", f"{counts['OBS']} OBS, {counts['PIN']} PIN"),
            (f"drawn {LAYER} shapes checked",
             f"{drawn.count()} ({float(drawn.merged().area() * dbu * dbu):.3f} um2)"),
            ("obstructed tracks", len(obstructed)),
            ("uncovered drawn shapes", uncovered.count()),
            ("tracks crowded by wide shapes", len(crowded))]
    for label, value in rows:
        print(f"  {label:31}{value}")
    return macro, failures


def main():
    parser = argparse.ArgumentParser(description="Check that an abstract LEF leaves the reserved M6 tracks free "
                                                 "and covers every drawn M6 shape.")
    parser.add_argument("lef")
    parser.add_argument("--layout", required=True, help="GDS or OASIS of the same macro")
    parser.add_argument("--expect", default="",
                        help=f"comma-separated failures that the input must give ({', '.join(KINDS)})")
    parser.add_argument("--excerpt", help="write the drawn M6 shapes and die area read from the layout here")
    args = parser.parse_args()
    expected = set(filter(None, args.expect.split(",")))
    if expected - set(KINDS):
        parser.error(f"unknown failure {', '.join(sorted(expected - set(KINDS)))}")

    started = time.monotonic()
    try:
        macro, failures = check(args)
    except (OSError, RuntimeError, Fault) as error:
        print(f"lef_tracks FAIL {args.lef}: {error}")
        sys.exit(1)
    elapsed = f"{time.monotonic() - started:.1f} s"
    for kind, message in failures.items():
        print(f"lef_tracks FAIL {macro} {kind}: {message}")

    # A bad input must fail for exactly the named reasons, so that no other fault passes for them.
    if expected:
        if set(failures) == expected:
            print(f"lef_tracks EXPECTED FAIL {macro}: {', '.join(sorted(expected))} ({elapsed})")
            return
        print(f"lef_tracks FAIL {macro}: expected {', '.join(sorted(expected))}, "
              f"got {', '.join(sorted(failures)) or 'a pass'} ({elapsed})")
        sys.exit(1)
    if failures:
        print(f"lef_tracks FAIL {macro} ({elapsed})")
        sys.exit(1)
    print(f"lef_tracks PASS {macro} ({elapsed})")


if __name__ == "__main__":
    main()
