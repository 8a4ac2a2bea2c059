#!/usr/bin/env python3
# Pin and keep-out comparison between revisions

import glob
import os
import re
import sys
import time

ORIENTS = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
PLACEMENT = {"PLACED", "FIXED", "COVER"}
REPORT_LIMIT = 10
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}


class ParseError(Exception):
    pass


def transform(rect, orient):
    if orient not in ORIENTS:
        raise ParseError(f"unknown orientation {orient}")
    a, b, c, d = ORIENTS[orient]
    x1, y1, x2, y2 = rect
    xs = (a * x1 + b * y1, a * x2 + b * y2)
    ys = (c * x1 + d * y1, c * x2 + d * y2)
    return (min(xs), min(ys), max(xs), max(ys))


def shift(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def overlaps(rect, box):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


def bounding(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects),
            max(r[2] for r in rects), max(r[3] for r in rects))


def um(value, dbu):
    return value / dbu


# Read cell sizes, layer widths and vias from LEF
class Library:
    def __init__(self):
        self.sizes = {}
        self.layer_type = {}
        self.layer_width = {}
        self.vias = {}

    def read(self, path):
        block = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0].upper()
                if block is None:
                    if key != "END" and ";" not in words:
                        block = (key, words[1] if len(words) > 1 else key)
                        if key == "VIA":
                            self.vias[block[1]] = {"layers": [], "rects": []}
                    continue
                kind, name = block
                if key == "END" and words[1:2] == [name]:
                    block = None
                elif kind == "MACRO" and key == "SIZE":
                    self.sizes[name] = (float(words[1]), float(words[3]))
                elif kind == "LAYER" and key == "TYPE":
                    self.layer_type[name] = words[1]
                elif kind == "LAYER" and key == "WIDTH" and len(words) == 3:
                    self.layer_width[name] = float(words[1])
                elif kind == "VIA" and key == "LAYER":
                    self.vias[name]["layers"].append(words[1])
                elif kind == "VIA" and key == "RECT":
                    self.vias[name]["rects"].append(tuple(float(w) for w in words[1:5]))


# Stream a DEF as statements
def statements(path):
    tokens = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens:
                start = number
                if words[0] == "END":
                    yield number, words
                    continue
            for word in words:
                if word.endswith(";"):
                    if word != ";":
                        tokens.append(word[:-1])
                    yield start, tokens
                    tokens = []
                    start = number
                else:
                    tokens.append(word)
    if tokens:
        raise ParseError(f"{path}:{start}: statement not closed at the end of the file")


class Cursor:
    def __init__(self, tokens, position=0):
        self.tokens = tokens
        self.position = position

    def more(self):
        return self.position < len(self.tokens)

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self):
        if not self.more():
            raise ParseError("statement ends early")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, word):
        if self.take() != word:
            raise ParseError(f"expected {word} at {self.tokens[self.position - 1]!r}")

    def values(self):
        self.expect("(")
        found = []
        while self.peek() != ")":
            found.append(self.take())
        self.take()
        return found

    def point(self, previous=None):
        values = self.values()
        if len(values) not in (2, 3):
            raise ParseError(f"bad point ( {' '.join(values)} )")
        x = previous[0] if values[0] == "*" and previous else int(values[0])
        y = previous[1] if values[1] == "*" and previous else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
        return x, y, extension

    def points(self):
        found = []
        while self.peek() == "(":
            found.append(self.point()[:2])
        return found

    def rect(self):
        (x1, y1), (x2, y2) = self.point()[:2], self.point()[:2]
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


class Revision:
    def __init__(self, name, path, library):
        self.name = name
        self.path = path
        self.library = library
        self.dbu = None
        self.die = None
        self.keepout = None
        self.pins = {}
        self.blockages = []
        self.vias = {}
        self.rule_width = {}
        self.counts = {}
        self.intruders = []
        self.tested = 0

    def size(self, value):
        return round(value * self.dbu)

    def intrude(self, what, rect):
        self.tested += 1
        if overlaps(rect, self.keepout):
            self.intruders.append(what)

    # Read every section that the comparison needs
    def read(self):
        section = None
        declared = count = 0
        ended = False
        for number, tokens in statements(self.path):
            try:
                head = tokens[0]
                if head == "END":
                    if tokens[1] == "DESIGN":
                        ended = True
                    elif section and declared is not None and count != declared:
                        raise ParseError(f"{section} declares {declared} items, {count} read")
                    section = None
                elif section is None:
                    if head == "UNITS":
                        self.dbu = int(tokens[3])
                    elif head == "DIEAREA":
                        # Round the keep-out down to database units, as the floorplan does
                        self.die = bounding([(x, y, x, y) for x, y in Cursor(tokens, 1).points()])
                        width, height = self.die[2] - self.die[0], self.die[3] - self.die[1]
                        self.keepout = (self.die[0], self.die[1], self.die[0] + width // 4, self.die[1] + height // 4)
                    elif head in SECTIONS:
                        section = head
                        declared = int(tokens[1]) if len(tokens) > 1 else None
                        count = 0
                        self.counts[section] = declared
                else:
                    count += 1
                    reader = getattr(self, "read_" + section.lower(), None)
                    if reader:
                        if head != "-":
                            raise ParseError(f"unexpected {head!r} in {section}")
                        if self.keepout is None or self.dbu is None:
                            raise ParseError(f"{section} before UNITS and DIEAREA")
                        reader(Cursor(tokens, 1))
            except (ParseError, ValueError, IndexError, KeyError) as error:
                raise ParseError(f"{self.path}:{number}: {error}") from None
        if not ended:
            raise ParseError(f"{self.path}: no END DESIGN, the file is cut short")
        for needed in ("COMPONENTS", "PINS", "NETS"):
            if needed not in self.counts:
                raise ParseError(f"{self.path}: no {needed} section")

    def read_components(self, cursor):
        name, master = cursor.take(), cursor.take()
        while cursor.more():
            word = cursor.take()
            if word in PLACEMENT:
                x, y, _ = cursor.point()
                orient = cursor.take()
                if master not in self.library.sizes:
                    raise ParseError(f"no size for cell {master}")
                width, height = self.library.sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.intrude(f"cell {name} ({master})", (x, y, x + self.size(width), y + self.size(height)))

    def read_pins(self, cursor):
        name = cursor.take()
        pin = {"direction": "", "use": "", "shapes": []}
        pending = []
        while cursor.more():
            word = cursor.take()
            if word == "DIRECTION":
                pin["direction"] = cursor.take()
            elif word == "USE":
                pin["use"] = cursor.take()
            elif word == "LAYER":
                layer = cursor.take()
                while cursor.peek() in ("SPACING", "DESIGNRULEWIDTH", "MASK"):
                    cursor.position += 2
                pending.append((layer, cursor.rect()))
            elif word == "POLYGON":
                layer = cursor.take()
                pending.append((layer, bounding([(x, y, x, y) for x, y in cursor.points()])))
            elif word in PLACEMENT:
                x, y, _ = cursor.point()
                orient = cursor.take()
                pin["shapes"] += [(layer, shift(transform(rect, orient), x, y)) for layer, rect in pending]
                pending = []
        if pending or not pin["shapes"]:
            raise ParseError(f"pin {name} has a shape without a placement")
        if name in self.pins:
            raise ParseError(f"pin {name} appears twice")
        pin["shapes"].sort()
        self.pins[name] = pin
        for layer, rect in pin["shapes"]:
            self.intrude(f"pin {name} on {layer}", rect)

    def read_blockages(self, cursor):
        kind = cursor.take()
        if kind == "LAYER":
            kind = "LAYER " + cursor.take()
        flags = []
        while cursor.more():
            word = cursor.take()
            if word == "RECT":
                self.blockages.append((kind, " ".join(flags), cursor.rect()))
            elif word == "POLYGON":
                self.blockages.append((kind, " ".join(flags), bounding([(x, y, x, y) for x, y in cursor.points()])))
            elif word != "+":
                flags.append(word)

    def read_vias(self, cursor):
        name = cursor.take()
        rects = []
        layers = []
        values = {}
        while cursor.more():
            word = cursor.take()
            if word == "RECT":
                layers.append(cursor.take())
                rects.append(cursor.rect())
            elif word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                values[word] = [int(cursor.take()), int(cursor.take())]
            elif word in ("ENCLOSURE", "OFFSET"):
                values[word] = [int(cursor.take()) for _ in range(4)]
            elif word == "LAYERS":
                layers += [cursor.take() for _ in range(3)]
        if "CUTSIZE" in values:
            rows, columns = values["ROWCOL"]
            array_x = columns * values["CUTSIZE"][0] + (columns - 1) * values["CUTSPACING"][0]
            array_y = rows * values["CUTSIZE"][1] + (rows - 1) * values["CUTSPACING"][1]
            bottom_x, bottom_y, top_x, top_y = values["ENCLOSURE"]
            offset = values.get("OFFSET", [0, 0, 0, 0])
            for (ex, ey), (ox, oy) in (((bottom_x, bottom_y), offset[:2]), ((top_x, top_y), offset[2:])):
                rects.append((ox - array_x // 2 - ex, oy - array_y // 2 - ey, ox + array_x // 2 + ex, oy + array_y // 2 + ey))
            origin = values.get("ORIGIN", [0, 0])
            rects = [shift(rect, *origin) for rect in rects]
        if not rects:
            raise ParseError(f"via {name} has no shape")
        self.vias[name] = (bounding(rects), layers)

    def rule(self, name):
        if name not in self.rule_width:
            raise ParseError(f"unknown non-default rule {name}")
        return self.rule_width[name]

    def read_nondefaultrules(self, cursor):
        name = cursor.take()
        widths = self.rule_width.setdefault(name, {})
        while cursor.more():
            if cursor.take() == "LAYER":
                layer = cursor.take()
                if cursor.peek() == "WIDTH":
                    cursor.take()
                    widths[layer] = int(cursor.take())

    def via(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.library.vias:
            entry = self.library.vias[name]
            rects = [tuple(self.size(v) for v in rect) for rect in entry["rects"]]
            self.vias[name] = (bounding(rects), entry["layers"])
            return self.vias[name]
        raise ParseError(f"unknown via {name}")

    def read_nets(self, cursor, special=False):
        name = cursor.take()
        rule = {}
        while cursor.more():
            if cursor.take() != "+":
                continue
            word = cursor.take()
            if word == "NONDEFAULTRULE":
                rule = self.rule(cursor.take())
            elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                self.read_path(cursor, name, special, rule)
            elif special and word in ("RECT", "POLYGON"):
                layer = cursor.take()
                if cursor.peek() == "+":
                    cursor.position += 3
                corners = cursor.points()
                self.intrude(f"special net {name} {word.lower()} on {layer}", bounding([(x, y, x, y) for x, y in corners]))
            elif special and word == "VIA":
                box, _ = self.via(cursor.take())
                orient = cursor.take() if cursor.peek() in ORIENTS else "N"
                for x, y in cursor.points():
                    self.intrude(f"special net {name} via", shift(transform(box, orient), x, y))

    def read_specialnets(self, cursor):
        self.read_nets(cursor, special=True)

    def width(self, layer, rule):
        if layer not in self.library.layer_width:
            raise ParseError(f"no width for layer {layer}")
        return max(self.size(self.library.layer_width[layer]), rule.get(layer, 0))

    # Walk one routing statement and test every wire, via and patch
    def read_path(self, cursor, net, special, rule):
        layer = previous = None
        width = 0
        while cursor.more():
            word = cursor.peek()
            if word == "+":
                if cursor.peek(1) not in ("SHAPE", "STYLE", "MASK"):
                    return
                cursor.position += 3
            elif word == "(":
                point = cursor.point(previous)
                if previous is not None:
                    self.intrude(f"net {net} wire on {layer}", self.segment(previous, point, width, special))
                previous = point
            elif word == "NEW" or layer is None:
                if word == "NEW":
                    cursor.take()
                layer = cursor.take()
                width = int(cursor.take()) if special else self.width(layer, rule)
                previous = None
            elif word in ("TAPER", "TAPERRULE", "MASK", "STYLE"):
                cursor.position += 1 if word == "TAPER" else 2
            elif word == "VIRTUAL":
                cursor.take()
                previous = cursor.point(previous)
            elif word == "RECT":
                cursor.take()
                if previous is None:
                    raise ParseError(f"patch of net {net} has no point")
                patch = tuple(int(value) for value in cursor.values())
                self.intrude(f"net {net} patch on {layer}", shift(patch, *previous[:2]))
            else:
                cursor.take()
                box, layers = self.via(word)
                orient = cursor.take() if cursor.peek() in ORIENTS else "N"
                if previous is None:
                    raise ParseError(f"via {word} of net {net} has no point")
                self.intrude(f"net {net} via {word}", shift(transform(box, orient), *previous[:2]))
                metals = [other for other in layers if self.library.layer_type.get(other) == "ROUTING" and other != layer]
                if metals and not special:
                    layer = metals[-1]
                    width = self.width(layer, rule)

    # Special wires end flush at their points, regular wires run half their
    # width beyond them unless the point gives its own extension.
    @staticmethod
    def segment(start, end, width, special):
        (x1, y1, e1), (x2, y2, e2) = start, end
        half = width // 2
        default = 0 if special else half
        extension = max(default if e1 is None else e1, default if e2 is None else e2)
        if y1 == y2 and x1 != x2:
            dx, dy = extension, half
        elif x1 == x2 and y1 != y2:
            dx, dy = half, extension
        else:
            dx = dy = max(half, extension)
        return (min(x1, x2) - dx, min(y1, y2) - dy, max(x1, x2) + dx, max(y1, y2) + dy)


# Describe one pin shape: edge, layer, centre and size in um
# The supply pins lie on TopMetal1 inside the die, so they have no edge.
def describe(revision, layer, rect):
    die = revision.die
    edge = "-"
    if rect[0] == die[0]:
        edge = "W"
    elif rect[2] == die[2]:
        edge = "E"
    elif rect[1] == die[1]:
        edge = "S"
    elif rect[3] == die[3]:
        edge = "N"
    dbu = revision.dbu
    return [edge, layer, f"{um(rect[0] + rect[2], 2 * dbu):.3f}", f"{um(rect[1] + rect[3], 2 * dbu):.3f}",
            f"{um(rect[2] - rect[0], dbu):.2f}x{um(rect[3] - rect[1], dbu):.2f}"]


def pin_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def print_table(base, final):
    names = sorted(set(base.pins) | set(final.pins), key=pin_order)
    rows = [["pin", "dir", "edge", "layer", "x um", "y um", "size um", "edge", "layer", "x um", "y um", "size um", ""]]
    for name in names:
        sides = []
        for revision in (base, final):
            pin = revision.pins.get(name)
            sides.append([] if pin is None else [(pin["direction"], describe(revision, *shape)) for shape in pin["shapes"]])
        same = name in base.pins and name in final.pins and base.pins[name] == final.pins[name]
        for index in range(max(len(sides[0]), len(sides[1]))):
            row = [name if index == 0 else "", ""]
            for side in sides:
                if index < len(side):
                    row[1] = row[1] or side[index][0]
                    row += side[index][1]
                else:
                    row += ["missing" if not side else ""] + [""] * 4
            row.append("" if same else "DIFF")
            rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    right = {4, 5, 6, 9, 10, 11}
    base_column = sum(widths[:2]) + 4
    final_column = sum(widths[:7]) + 14
    print(f"{'':{base_column}}{base.name:{final_column - base_column}}{final.name}")
    for row in rows:
        cells = [cell.rjust(width) if column in right else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())


def keepout_blockages(revision):
    return sorted(b for b in revision.blockages if overlaps(b[2], revision.keepout))


def fmt_rect(rect, dbu):
    return " ".join(f"{um(value, dbu):.2f}" for value in rect)


def compare(base, final):
    faults = []

    # Compare the outlines
    if base.die != final.die or base.dbu != final.dbu:
        faults.append(f"die {fmt_rect(base.die, base.dbu)} um in {base.name}, {fmt_rect(final.die, final.dbu)} um in {final.name}")

    # Check each keep-out is blocked and empty
    for revision in (base, final):
        blockages = keepout_blockages(revision)
        routing = [b for b in blockages if b[0].startswith("LAYER")]
        hard = [b for b in blockages if b[0] == "PLACEMENT" and not b[1]
                and b[2][0] <= revision.keepout[0] and b[2][1] <= revision.keepout[1]
                and b[2][2] >= revision.keepout[2] and b[2][3] >= revision.keepout[3]]
        print(f"{revision.name}: keep-out {fmt_rect(revision.keepout, revision.dbu)} um, "
              f"{len(blockages) - len(routing)} placement and {len(routing)} routing blockages in it, "
              f"{len(revision.intruders)} shapes inside")
        if not hard:
            faults.append(f"{revision.name}: no hard placement blockage covers the keep-out")
        for what in revision.intruders[:REPORT_LIMIT]:
            faults.append(f"{revision.name}: {what} lies in the keep-out")
        if len(revision.intruders) > REPORT_LIMIT:
            faults.append(f"{revision.name}: {len(revision.intruders) - REPORT_LIMIT} more shapes in the keep-out")

    # Compare the keep-out blockages
    # The routed DEF carries the keep-out as a placement blockage only, because
    # the routing blockages are dropped when it is written. The test of every
    # wire and via against the keep-out stands in for them.
    base_blockages, final_blockages = keepout_blockages(base), keepout_blockages(final)
    for kind, flags, rect in base_blockages:
        if (kind, flags, rect) not in final_blockages:
            faults.append(f"blockage {' '.join(filter(None, (kind, flags)))} {fmt_rect(rect, base.dbu)} um only in {base.name}")
    for kind, flags, rect in final_blockages:
        if (kind, flags, rect) not in base_blockages:
            faults.append(f"blockage {' '.join(filter(None, (kind, flags)))} {fmt_rect(rect, final.dbu)} um only in {final.name}")

    # Compare the pins
    for name in sorted(set(base.pins) | set(final.pins), key=pin_order):
        if name not in final.pins:
            faults.append(f"pin {name} is missing in {final.name}")
        elif name not in base.pins:
            faults.append(f"pin {name} is missing in {base.name}")
        elif base.pins[name] != final.pins[name]:
            before = [" ".join(describe(base, *shape)) for shape in base.pins[name]["shapes"]]
            after = [" ".join(describe(final, *shape)) for shape in final.pins[name]["shapes"]]
            faults.append(f"pin {name}: {base.pins[name]['direction']} {'; '.join(before[:3])} in {base.name}, "
                          f"{final.pins[name]['direction']} {'; '.join(after[:3])} in {final.name}")
    return faults


def main():
    if len(sys.argv) != 3:
        print("usage: compare_revisions.py BASE.def OTHER.def")
        print("COMPARE FAIL: wrong arguments")
        return 1
    try:
        # Read the cell, layer and via definitions
        library = Library()
        lef_files = [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"),
                     os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
        lef_files += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")))
        for path in lef_files:
            library.read(path)
        print(f"library: {len(lef_files)} LEF files, {len(library.sizes)} cells, {len(library.vias)} vias")

        # Read both revisions
        revisions = []
        # Each revision is named by the folder of its DEF
        for path in sys.argv[1:]:
            name = os.path.basename(os.path.dirname(os.path.abspath(path)))
            started = time.time()
            print(f"{name}: reading {path}")
            revision = Revision(name, path, library)
            revision.read()
            revisions.append(revision)
            counts = ", ".join(f"{revision.counts.get(s)} {s.lower()}" for s in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"))
            print(f"{name}: {counts}, {revision.tested} shapes tested against the keep-out in {time.time() - started:.0f} s")
    except KeyError as error:
        print(f"COMPARE FAIL: cannot run, {error} is not set or not found")
        return 1
    except (OSError, ParseError) as error:
        print(f"COMPARE FAIL: cannot run, {error}")
        return 1

    # Print the pin table, the faults and the verdict
    base, final = revisions
    print()
    print_table(base, final)
    print()
    faults = compare(base, final)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"COMPARE FAIL: {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        return 1
    print(f"COMPARE PASS: die, {len(base.pins)} pins and the keep-out are the same in {base.name} and {final.name}, and the keep-out is empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
