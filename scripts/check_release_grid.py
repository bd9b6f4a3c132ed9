#!/usr/bin/env python3
import argparse
import sys
import time
from collections import Counter

HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
          "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
SKIPPED = {"PROPERTYDEFINITIONS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
           "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1,
                     "PROPERTY": 2, "ROUTEHALO": 3}


class Unreadable(Exception):
    pass


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = {}
        self.vias = {}
        self.instances = {}
        self.masters = {}
        self.supply = {}


# tokens of one DEF statement at a time, up to its ';'
class Statements:
    def __init__(self, handle):
        self.handle = handle
        self.number = 0

    def line(self):
        text = self.handle.readline()
        if not text:
            return None
        self.number += 1
        return text

    def next(self):
        tokens = []
        start = None
        while True:
            text = self.line()
            if text is None:
                if tokens:
                    raise Unreadable(f"line {start}: statement not closed by ';' at the end of the file")
                return None, None
            words = text.split()
            if not words:
                continue
            if start is None:
                start = self.number
            tokens.extend(words)
            if tokens[0] == "END" or tokens[-1] == ";" or (tokens[0] == "BEGINEXT" and tokens[-1] == "ENDEXT"):
                return start, tokens

    def skip_section(self, name):
        while True:
            text = self.line()
            if text is None:
                raise Unreadable(f"section {name} has no END {name}")
            words = text.split()
            if words[:2] == ["END", name]:
                return


def point(tokens, index, previous):
    if tokens[index] != "(":
        raise ValueError("point expected")
    values = []
    index += 1
    while tokens[index] != ")":
        values.append(tokens[index])
        index += 1
    if len(values) not in (2, 3):
        raise ValueError("point with %d values" % len(values))
    x, y = values[0], values[1]
    if x == "*" or y == "*":
        if previous is None:
            raise ValueError("'*' in the first point")
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
    else:
        x, y = int(x), int(y)
    extension = str(int(values[2])) if len(values) == 3 else ""
    return (x, y, extension), index + 1


def read_component(tokens):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise ValueError("component statement expected")
    name, master = tokens[1], tokens[2]
    status = None
    place = None
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError(f"'+' expected, found '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            where, index = point(tokens, index, None)
            orient = tokens[index]
            if orient not in ORIENTS:
                raise ValueError(f"orientation '{orient}'")
            status, place = keyword, (where[0], where[1], orient)
            index += 1
        elif keyword == "UNPLACED":
            status = keyword
        elif keyword == "HALO":
            if tokens[index] == "SOFT":
                index += 1
            if not all(value.lstrip("-").isdigit() for value in tokens[index:index + 4]):
                raise ValueError("halo expected four numbers")
            index += 4
        elif keyword in COMPONENT_OPTIONS:
            index += COMPONENT_OPTIONS[keyword]
        else:
            raise ValueError(f"component option '{keyword}'")
    return name, master, status, place


def read_path(tokens, index):
    elements = []
    previous = None
    while tokens[index] not in ("NEW", "+", ";"):
        if tokens[index] == "(":
            previous, index = point(tokens, index, previous)
            elements.append(("at",) + previous)
            continue
        mask = None
        if tokens[index] == "MASK":
            mask = tokens[index + 1]
            index += 2
            if tokens[index] == "(":
                previous, index = point(tokens, index, previous)
                elements.append(("at",) + previous + (mask,))
                continue
        if previous is None:
            raise ValueError(f"via '{tokens[index]}' before any point")
        via = [tokens[index]]
        index += 1
        if tokens[index] in ORIENTS:
            via.append(tokens[index])
            index += 1
        if tokens[index] == "DO":
            if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                raise ValueError("via array expected 'DO n BY n STEP x y'")
            via.extend(tokens[index:index + 7])
            index += 7
        if mask is not None:
            via.extend(["MASK", mask])
        elements.append(("via", " ".join(via)))
    if not elements:
        raise ValueError("wire without points")
    # a plain wire is the same shape whichever end it is written from
    if all(element[0] == "at" for element in elements):
        elements = min(elements, elements[::-1])
    return tuple(elements), index


def read_wiring(tokens, index, net, kind, shapes):
    while True:
        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        options = []
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            options.append(tokens[index + 1] + " " + tokens[index + 2])
            index += 3
        elements, index = read_path(tokens, index)
        shapes[(net, kind, layer, width, tuple(options), elements)] += 1
        if tokens[index] != "NEW":
            return index
        index += 1


def read_special_net(tokens, layout, supply_names):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError("special net statement expected")
    net = tokens[1]
    shapes = Counter()
    index = 2
    while tokens[index] == "(":
        index = tokens.index(")", index) + 1
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError(f"'+' expected, found '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER"):
            index = read_wiring(tokens, index, net, keyword, shapes)
        elif keyword == "SHIELD":
            index = read_wiring(tokens, index + 1, net, "SHIELD " + tokens[index], shapes)
        elif keyword in ("RECT", "POLYGON", "VIA"):
            name = tokens[index]
            index += 1
            options = []
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK"):
                options.append(tokens[index + 1] + " " + tokens[index + 2])
                index += 3
            if keyword == "VIA" and tokens[index] in ORIENTS:
                options.append(tokens[index])
                index += 1
            elements = []
            while tokens[index] == "(":
                where, index = point(tokens, index, elements[-1][1:] if elements else None)
                elements.append(("at",) + where)
            if not elements:
                raise ValueError(f"{keyword} without points")
            shapes[(net, keyword, name, 0, tuple(options), tuple(elements))] += 1
        elif keyword in ("USE", "SOURCE", "PATTERN", "VOLTAGE", "ORIGINAL", "WEIGHT", "ESTCAP"):
            index += 1
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            index += 2
        else:
            raise ValueError(f"special net option '{keyword}'")
    if net in supply_names:
        if net in layout.supply:
            raise ValueError(f"net {net} given twice")
        layout.supply[net] = shapes


def read_section(statements, layout, name, tokens, handler):
    try:
        declared = int(tokens[1])
    except (IndexError, ValueError):
        raise Unreadable(f"line {statements.number}: section header '{' '.join(tokens)}'")
    count = 0
    while True:
        start, tokens = statements.next()
        if tokens is None:
            raise Unreadable(f"section {name} has no END {name}")
        if tokens[0] == "END":
            if tokens[1:] != [name]:
                raise Unreadable(f"line {start}: '{' '.join(tokens)}' inside {name}")
            break
        try:
            handler(tokens)
        except (ValueError, IndexError) as error:
            shown = " ".join(tokens)
            shown = shown if len(shown) <= 100 else shown[:100] + " ..."
            raise Unreadable(f"line {start}: unparsed statement in {name} ({error}): {shown}")
        count += 1
    if count != declared:
        raise Unreadable(f"section {name} declares {declared} statements and holds {count}")


def read_def(path, tracked, watched, supply_names):
    layout = Layout()
    sections = set()

    def component(tokens):
        name, master, status, place = read_component(tokens)
        if name in watched:
            if name in layout.masters:
                raise ValueError(f"instance {name} given twice")
            layout.masters[name] = master
        if master in tracked:
            if name in layout.instances:
                raise ValueError(f"instance {name} given twice")
            layout.instances[name] = (master, status, place)

    def via(tokens):
        if tokens[0] != "-" or len(tokens) < 3:
            raise ValueError("via statement expected")
        layout.vias[tokens[1]] = " ".join(tokens[2:-1])

    try:
        handle = open(path, "r", encoding="ascii", errors="replace")
    except OSError as error:
        raise Unreadable(error.strerror.lower())
    with handle:
        statements = Statements(handle)
        while True:
            start, tokens = statements.next()
            if tokens is None:
                raise Unreadable("no END DESIGN")
            keyword = tokens[0]
            if keyword == "END":
                if tokens[1:] != ["DESIGN"]:
                    raise Unreadable(f"line {start}: '{' '.join(tokens)}' outside a section")
                break
            if keyword in HEADER:
                if keyword == "DESIGN":
                    layout.design = tokens[1]
                elif keyword == "UNITS":
                    layout.units = " ".join(tokens[1:-1])
                elif keyword == "DIEAREA":
                    layout.die = " ".join(tokens[1:-1])
                elif keyword == "ROW":
                    layout.rows[tokens[1]] = " ".join(tokens[2:-1])
                continue
            if keyword == "BEGINEXT":
                continue
            if keyword in sections:
                raise Unreadable(f"line {start}: second {keyword} section")
            sections.add(keyword)
            if keyword in SKIPPED:
                statements.skip_section(keyword)
            elif keyword == "VIAS":
                read_section(statements, layout, keyword, tokens, via)
            elif keyword == "COMPONENTS":
                read_section(statements, layout, keyword, tokens, component)
            elif keyword == "SPECIALNETS":
                read_section(statements, layout, keyword, tokens,
                             lambda tokens: read_special_net(tokens, layout, supply_names))
            else:
                raise Unreadable(f"line {start}: unparsed statement '{keyword}'")
    for name, what in (("DESIGN", layout.design), ("DIEAREA", layout.die), ("UNITS", layout.units)):
        if what is None:
            raise Unreadable(f"no {name} statement")
    if not layout.rows:
        raise Unreadable("no ROW statement")
    if "COMPONENTS" not in sections:
        raise Unreadable("no COMPONENTS section")
    if "SPECIALNETS" not in sections:
        raise Unreadable("no SPECIALNETS section")
    for net in supply_names:
        if not layout.supply.get(net):
            raise Unreadable(f"no special wiring of {net}")
    return layout


def shape_text(key):
    net, kind, layer, width, options, elements = key
    words = [net]
    if kind not in ("ROUTED", "FIXED", "COVER"):
        words.append(kind)
    words.append(layer)
    if kind not in ("RECT", "POLYGON", "VIA"):
        words.append(str(width))
    words.extend(option.split()[-1] if option.startswith("SHAPE") else option for option in options)
    for element in elements:
        if element[0] == "via":
            words.append(element[1])
            continue
        if len(element) == 5:
            words.extend(["MASK", element[4]])
        values = [str(value) for value in element[1:4] if value != ""]
        words.append("( " + " ".join(values) + " )")
    return " ".join(words)


def is_via(key):
    return key[1] == "VIA" or any(element[0] == "via" for element in key[5])


def shape_order(key):
    words = shape_text(key).split()
    return (is_via(key), [(0, int(word), "") if word.isdigit() else (1, 0, word) for word in words])


def where(entry):
    master, status, place = entry
    if place is None:
        return status or "without a place"
    return f"( {place[0]} {place[1]} ) {place[2]}"


def compare(test, reference):
    found = {"die and rows": [], "instances": [], "supply shapes": [], "via definitions": []}

    for name, what, wanted in (("DESIGN", test.design, reference.design),
                               ("UNITS", test.units, reference.units),
                               ("DIEAREA", test.die, reference.die)):
        if what != wanted:
            found["die and rows"].append(f"{name} is '{what}', release 1.1 has '{wanted}'")
    for row in sorted(set(test.rows) | set(reference.rows), key=lambda name: (len(name), name)):
        mine, theirs = test.rows.get(row), reference.rows.get(row)
        if mine == theirs:
            continue
        if theirs is None:
            found["die and rows"].append(f"row {row} added: {mine}")
        elif mine is None:
            found["die and rows"].append(f"row {row} missing: {theirs}")
        else:
            found["die and rows"].append(f"row {row} is '{mine}', release 1.1 has '{theirs}'")

    for name in sorted(reference.instances):
        wanted = reference.instances[name]
        mine = test.instances.get(name)
        if mine is None and name in test.masters:
            found["instances"].append(f"{name} is a {test.masters[name]}, release 1.1 has a {wanted[0]}")
        elif mine is None:
            found["instances"].append(f"{wanted[0]} {name} missing, release 1.1 has it at {where(wanted)}")
        elif mine[0] != wanted[0]:
            found["instances"].append(f"{name} is a {mine[0]}, release 1.1 has a {wanted[0]}")
        elif mine[2] != wanted[2]:
            found["instances"].append(f"{wanted[0]} {name} at {where(mine)}, release 1.1 has it at {where(wanted)}")
    for name in sorted(set(test.instances) - set(reference.instances)):
        found["instances"].append(f"{test.instances[name][0]} {name} added at {where(test.instances[name])}")

    used = set()
    layers = Counter()
    for net in sorted(reference.supply):
        mine, theirs = test.supply[net], reference.supply[net]
        for change, keys in (("missing", theirs - mine), ("added", mine - theirs)):
            for key in sorted(keys.elements(), key=shape_order):
                found["supply shapes"].append(f"supply shape {change}: {shape_text(key)}")
                layers[(net, key[2], "vias" if is_via(key) else "wires", change)] += 1
        for key in list(mine) + list(theirs):
            used.update(element[1].split()[0] for element in key[5] if element[0] == "via")
            if key[1] == "VIA":
                used.add(key[2])
    by_layer = [f"{net} {layer} {kind}: {layers[(net, layer, kind, 'missing')]} missing, "
                f"{layers[(net, layer, kind, 'added')]} added"
                for net, layer, kind in sorted({group[:3] for group in layers})]
    for via in sorted(used):
        mine, theirs = test.vias.get(via), reference.vias.get(via)
        if mine != theirs:
            found["via definitions"].append(f"via {via} is '{mine or 'not defined'}', release 1.1 has '{theirs or 'not defined'}'")
    return found, by_layer


def counted(layout, masters):
    return sum(1 for entry in layout.instances.values() if entry[0] in masters)


def main():
    parser = argparse.ArgumentParser(description="compare SRAM places and the supply grid with release 1.1's final layout")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF under test")
    parser.add_argument("--reference", required=True, help="release 1.1's final DEF of the same level")
    parser.add_argument("--sram", action="append", required=True, help="SRAM master, repeatable")
    parser.add_argument("--partition", action="append", default=[], help="partition master, repeatable")
    parser.add_argument("--supply", action="append", help="supply net (default VDD and VSS)")
    parser.add_argument("--max-report", type=int, default=20, help="differences shown per group")
    args = parser.parse_args()

    level = args.level
    supply = args.supply or ["VDD", "VSS"]
    tracked = set(args.sram) | set(args.partition)
    started = time.monotonic()

    try:
        reference = read_def(args.reference, tracked, set(), supply)
    except Unreadable as error:
        print(f"FAIL: {level}: cannot read release 1.1's layout {args.reference}: {error}")
        return 1
    try:
        test = read_def(args.layout, tracked, set(reference.instances), supply)
    except Unreadable as error:
        print(f"FAIL: {level}: cannot read {args.layout}: {error}")
        return 1

    srams = counted(reference, args.sram)
    partitions = counted(reference, args.partition)
    shapes = sum(sum(counter.values()) for counter in reference.supply.values())
    if srams == 0:
        print(f"FAIL: {level}: release 1.1's layout has no instance of {', '.join(args.sram)}")
        return 1
    if args.partition and partitions == 0:
        print(f"FAIL: {level}: release 1.1's layout has no instance of {', '.join(args.partition)}")
        return 1

    found, by_layer = compare(test, reference)
    total = 0
    for group, lines in found.items():
        for line in lines[:args.max_report]:
            print(f"FAIL: {level}: {line}")
        if len(lines) > args.max_report:
            print(f"FAIL: {level}: {len(lines)} differences in {group}, {args.max_report} shown")
        total += len(lines)
    for line in by_layer:
        print(f"FAIL: {level}: supply shapes of {line}")
    seconds = time.monotonic() - started
    if total:
        summary = ", ".join(f"{group} {len(lines)}" for group, lines in found.items() if lines)
        noun = "difference" if total == 1 else "differences"
        print(f"FAIL: {level}: {total} {noun} from release 1.1 ({summary}) in {seconds:.1f} s")
        return 1
    counts = f"{srams} SRAMs, " + (f"{partitions} partitions, " if args.partition else "") + f"{shapes} supply shapes"
    print(f"release-grid: {level} pass ({counts}) in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
