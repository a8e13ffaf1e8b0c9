#!/usr/bin/env python3
"""Compares the block's abstract (LEF) with its layout (DEF)."""

import argparse
import re
import sys

# Layers the abstract blocks for the chip, and the one it leaves free
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE_LAYERS = ["TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Shapes match within 1 nm. The blockage may leave open at most this far
# around a signal pin on its layer, in microns.
TOLERANCE_NM = 1
PIN_ACCESS_UM = 0.5

NUMBER = r"-?\d+(?:\.\d+)?"


class ParseError(Exception):
    pass


# LEF

LEF_LINE = [
    ("comment", re.compile(r"^\s*(#.*)?$")),
    ("header", re.compile(r"^\s*(VERSION\s+\S+|BUSBITCHARS\s+\"\S+\"|DIVIDERCHAR\s+\"\S+\")\s*;\s*$")),
    ("units", re.compile(r"^\s*UNITS\s*$")),
    ("database", re.compile(rf"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;\s*$")),
    ("macro", re.compile(r"^\s*MACRO\s+(\S+)\s*$")),
    ("foreign", re.compile(rf"^\s*FOREIGN\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s*;\s*$")),
    ("origin", re.compile(rf"^\s*ORIGIN\s+({NUMBER})\s+({NUMBER})\s*;\s*$")),
    ("class", re.compile(r"^\s*CLASS\s+(.+?)\s*;\s*$")),
    ("size", re.compile(rf"^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;\s*$")),
    ("symmetry", re.compile(r"^\s*SYMMETRY\s+[XYR90 ]+;\s*$")),
    ("pin", re.compile(r"^\s*PIN\s+(\S+)\s*$")),
    ("direction", re.compile(r"^\s*DIRECTION\s+(INPUT|OUTPUT|INOUT|FEEDTHRU)(\s+TRISTATE)?\s*;\s*$")),
    ("use", re.compile(r"^\s*USE\s+(\w+)\s*;\s*$")),
    ("shape", re.compile(r"^\s*SHAPE\s+\w+\s*;\s*$")),
    ("antenna", re.compile(rf"^\s*ANTENNA\w+\s+(\w+|{NUMBER})(\s+LAYER\s+\S+)?\s*;\s*$")),
    ("port", re.compile(r"^\s*PORT\s*$")),
    ("obs", re.compile(r"^\s*OBS\s*$")),
    ("layer", re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")),
    ("rect", re.compile(rf"^\s*RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;\s*$")),
    ("end", re.compile(r"^\s*END(\s+\S+)?\s*$")),
]


def to_dbu(text, scale):
    return round(float(text) * scale)


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_lef(path, scale):
    """Macro of the abstract: size, foreign, class, pins and blockages, in DEF units."""
    macro = {"name": None, "size": None, "foreign": None, "class": None, "origin": (0, 0),
             "pins": {}, "obs": {}, "end_library": False}
    stack = []
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            kind, match = next(((kind, pattern.match(line)) for kind, pattern in LEF_LINE
                                if pattern.match(line)), (None, None))
            where = stack[-1] if stack else None
            if kind is None:
                raise ParseError(f"unparsed line {number}: {line.strip()}")
            if kind == "comment" or kind == "header":
                continue
            if kind == "units":
                stack.append("UNITS")
            elif kind == "database":
                continue
            elif kind == "macro":
                macro["name"] = match.group(1)
                stack.append("MACRO")
            elif kind == "foreign" and where == "MACRO":
                macro["foreign"] = (match.group(1), to_dbu(match.group(2), scale), to_dbu(match.group(3), scale))
            elif kind == "origin" and where == "MACRO":
                macro["origin"] = (to_dbu(match.group(1), scale), to_dbu(match.group(2), scale))
            elif kind == "class" and where == "MACRO":
                macro["class"] = match.group(1)
            elif kind == "size" and where == "MACRO":
                macro["size"] = (to_dbu(match.group(1), scale), to_dbu(match.group(2), scale))
            elif kind == "symmetry" and where == "MACRO":
                continue
            elif kind == "pin" and where == "MACRO":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                if match.group(1) in macro["pins"]:
                    raise ParseError(f"line {number}: pin {match.group(1)} given twice")
                macro["pins"][match.group(1)] = pin
                stack.append("PIN")
            elif kind == "direction" and where == "PIN":
                pin["direction"] = match.group(1)
            elif kind == "use" and where == "PIN":
                pin["use"] = match.group(1)
            elif kind in ("shape", "antenna") and where == "PIN":
                continue
            elif kind == "port" and where == "PIN":
                layer = None
                stack.append("PORT")
            elif kind == "obs" and where == "MACRO":
                layer = None
                stack.append("OBS")
            elif kind == "layer" and where in ("PORT", "OBS"):
                layer = match.group(1)
            elif kind == "rect" and where in ("PORT", "OBS") and layer:
                shape = box(*(to_dbu(value, scale) for value in match.groups()))
                if where == "PORT":
                    pin["shapes"].append((layer, shape))
                else:
                    macro["obs"].setdefault(layer, []).append(shape)
            elif kind == "end":
                name = (match.group(1) or "").strip()
                if name == "LIBRARY" and not stack:
                    macro["end_library"] = True
                elif where in ("PORT", "OBS") and not name:
                    stack.pop()
                elif where == "UNITS" and name == "UNITS":
                    stack.pop()
                elif where == "PIN" and name in macro["pins"] and macro["pins"][name] is pin:
                    stack.pop()
                elif where == "MACRO" and name == macro["name"]:
                    stack.pop()
                else:
                    raise ParseError(f"line {number}: END {name} does not close {where}")
            else:
                raise ParseError(f"line {number}: {kind} statement out of place: {line.strip()}")
    if stack or not macro["end_library"]:
        raise ParseError("abstract ends before END LIBRARY")
    return macro


# DEF

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def take_point(tokens, at, previous=None):
    """A ( x y [ext] ) point from tokens at index at; * repeats the previous coordinate."""
    if tokens[at] != "(":
        raise ParseError(f"point expected, found {tokens[at]}")
    close = tokens.index(")", at)
    values = tokens[at + 1:close]
    if len(values) not in (2, 3):
        raise ParseError(f"bad point {' '.join(tokens[at:close + 1])}")
    coords = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ParseError("point * without a previous point")
            coords.append(previous[axis])
        else:
            coords.append(int(value))
    extension = int(values[2]) if len(values) == 3 else 0
    return (coords[0], coords[1], extension), close + 1


def parse_def_pin(tokens):
    """A statement of the PINS section: name, direction, use and shapes placed on the die."""
    name = tokens[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    port = []
    at = 2
    while at < len(tokens):
        token = tokens[at]
        if token != "+":
            raise ParseError(f"pin {name}: unexpected {token}")
        keyword = tokens[at + 1]
        at += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            if keyword == "DIRECTION":
                pin["direction"] = tokens[at]
            elif keyword == "USE":
                pin["use"] = tokens[at]
            at += 1
        elif keyword == "SPECIAL":
            continue
        elif keyword == "PORT":
            port = []
        elif keyword == "LAYER":
            layer = tokens[at]
            at += 1
            while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            first, at = take_point(tokens, at)
            second, at = take_point(tokens, at)
            port.append((layer, first[:2], second[:2]))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            origin, at = take_point(tokens, at)
            orient = tokens[at]
            at += 1
            if orient not in ORIENT:
                raise ParseError(f"pin {name}: orientation {orient}")
            for layer, first, second in port:
                corners = [ORIENT[orient](*first), ORIENT[orient](*second)]
                pin["shapes"].append((layer, box(corners[0][0] + origin[0], corners[0][1] + origin[1],
                                                 corners[1][0] + origin[0], corners[1][1] + origin[1])))
            port = []
        else:
            raise ParseError(f"pin {name}: unparsed + {keyword}")
    if port:
        raise ParseError(f"pin {name}: port shapes without a placement")
    return name, pin


def parse_special_net(tokens, layer_wanted):
    """Wires of one special net on one layer, as boxes."""
    name = tokens[1]
    wires = []
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        at = tokens.index(")", at) + 1
    while at < len(tokens):
        token = tokens[at]
        if token == "+" and tokens[at + 1] in ("USE", "SOURCE", "WEIGHT"):
            at += 3
            continue
        if token == "+" and tokens[at + 1] == "ROUTED":
            at += 2
        elif token == "NEW":
            at += 1
        else:
            raise ParseError(f"special net {name}: unexpected {token}")
        layer, width = tokens[at], int(tokens[at + 1])
        at += 2
        while at < len(tokens) and tokens[at] == "+" and tokens[at + 1] in ("SHAPE", "STYLE", "MASK"):
            at += 3
        points = []
        previous = None
        while at < len(tokens) and tokens[at] not in ("NEW", "+"):
            if tokens[at] == "(":
                previous, at = take_point(tokens, at, previous)
                points.append(previous)
            elif re.fullmatch(r"[A-Za-z_][\w\[\]$./]*", tokens[at]):
                at += 1
            else:
                raise ParseError(f"special net {name}: unexpected {tokens[at]}")
        if layer != layer_wanted:
            continue
        half = width // 2
        for start, end in zip(points, points[1:]):
            if start[0] == end[0]:
                low, high = sorted((start, end), key=lambda point: point[1])
                wires.append((start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2]))
            elif start[1] == end[1]:
                low, high = sorted((start, end), key=lambda point: point[0])
                wires.append((low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half))
            else:
                raise ParseError(f"special net {name}: diagonal wire on {layer}")
    return name, wires


def statements(lines, section):
    """Statements of a DEF section, each as tokens from its - to its ;."""
    current = []
    for line in lines:
        tokens = line.split()
        if not current and tokens and tokens[0] != "-":
            raise ParseError(f"{section}: unparsed line: {line.strip()}")
        current.extend(tokens)
        if current and current[-1] == ";":
            yield current[:-1]
            current = []
    if current:
        raise ParseError(f"{section}: statement without ;")


def read_def(path):
    layout = {"units": None, "die": None, "pins": {}, "supply_wires": {}}
    sections = {"PINS": [], "SPECIALNETS": []}
    counts = {}
    inside = None
    found = set()
    with open(path) as handle:
        for line in handle:
            if inside:
                if line.startswith("END " + inside):
                    found.add(inside)
                    inside = None
                else:
                    sections[inside].append(line)
                continue
            word = line.split(" ", 1)[0]
            if word in sections:
                match = re.match(rf"^{word} (\d+) ;", line)
                if not match:
                    raise ParseError(f"unparsed section line: {line.strip()}")
                counts[word] = int(match.group(1))
                inside = word
            elif word == "UNITS":
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                if not match:
                    raise ParseError(f"unparsed UNITS line: {line.strip()}")
                layout["units"] = int(match.group(1))
            elif word == "DIEAREA":
                match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if not match:
                    raise ParseError(f"unparsed DIEAREA line (a polygon die is not handled): {line.strip()}")
                layout["die"] = box(*(int(value) for value in match.groups()))
    for section in ("PINS", "SPECIALNETS"):
        if section not in found:
            raise ParseError(f"no complete {section} section")
    if layout["units"] is None or layout["die"] is None:
        raise ParseError("no UNITS or DIEAREA line")
    for tokens in statements(sections["PINS"], "PINS"):
        name, pin = parse_def_pin(tokens)
        layout["pins"][name] = pin
    for tokens in statements(sections["SPECIALNETS"], "SPECIALNETS"):
        name, wires = parse_special_net(tokens, SUPPLY_LAYER)
        layout["supply_wires"][name] = wires
    for section, found_count in (("PINS", len(layout["pins"])), ("SPECIALNETS", len(layout["supply_wires"]))):
        if found_count != counts[section]:
            raise ParseError(f"{section} announces {counts[section]} statements, {found_count} read")
    return layout


# Geometry on integer DEF units

def area(boxes):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)


def uncovered(region, covers):
    """Boxes of region left uncovered by the covers."""
    x0, y0, x1, y1 = region
    clipped = [(max(x0, a), max(y0, b), min(x1, c), min(y1, d)) for a, b, c, d in covers]
    clipped = [item for item in clipped if item[0] < item[2] and item[1] < item[3]]
    xs = sorted({x0, x1} | {x for item in clipped for x in (item[0], item[2])})
    result = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((item[1], item[3]) for item in clipped if item[0] <= left and item[2] >= right)
        bottom = y0
        for low, high in spans:
            if low > bottom:
                result.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < y1:
            result.append((left, bottom, right, y1))
    return result


def overlap(first, second):
    return (max(first[0], second[0]) < min(first[2], second[2])
            and max(first[1], second[1]) < min(first[3], second[3]))


def grow(item, amount):
    return (item[0] - amount, item[1] - amount, item[2] + amount, item[3] + amount)


def same_boxes(first, second, tolerance):
    """True when the two lists hold the same boxes, each within tolerance."""
    if len(first) != len(second):
        return False
    left = sorted(second)
    for item in sorted(first):
        match = next((other for other in left if all(abs(a - b) <= tolerance for a, b in zip(item, other))), None)
        if match is None:
            return False
        left.remove(match)
    return True


def same_shapes(first, second, tolerance):
    """True when two lists of (layer, box) hold the same shapes, each within tolerance."""
    layers = {layer for layer, item in first} | {layer for layer, item in second}
    return all(same_boxes([item for name, item in first if name == layer],
                          [item for name, item in second if name == layer], tolerance) for layer in layers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    results = []

    def report(ok, name, detail):
        ok = bool(ok)
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    try:
        layout = read_def(args.def_path)
        macro = read_lef(args.lef, layout["units"])
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        print("FAIL lef_vs_def")
        return 1

    units = layout["units"]
    tolerance = round(TOLERANCE_NM * units / 1000)
    access = round(PIN_ACCESS_UM * units)
    die = layout["die"]

    def um(value):
        return f"{value / units:g}"

    # Die
    width, height = die[2] - die[0], die[3] - die[1]
    size_ok = macro["size"] is not None and all(abs(a - b) <= tolerance for a, b in zip(macro["size"], (width, height)))
    report(size_ok, "die size", f"LEF {' x '.join(um(v) for v in macro['size'] or (0, 0))}, "
           f"DEF {um(width)} x {um(height)} um")
    frame_ok = (macro["class"] == "BLOCK" and macro["foreign"] is not None and macro["foreign"][0] == macro["name"]
                and macro["origin"] == (0, 0) and die[:2] == (0, 0)
                and macro["foreign"][1:] == (0, 0))
    report(frame_ok, "macro frame", f"CLASS {macro['class']}, FOREIGN {macro['foreign']}, origin {macro['origin']}, "
           f"DEF die origin {die[:2]}")

    # Pin names
    lef_names, def_names = set(macro["pins"]), set(layout["pins"])
    missing, extra = sorted(def_names - lef_names), sorted(lef_names - def_names)
    report(not missing and not extra and def_names, "pin names",
           f"{len(def_names)} in DEF, {len(lef_names)} in LEF, missing {missing[:5] or 'none'}, "
           f"extra {extra[:5] or 'none'}")

    # Signal pins
    signals = sorted(name for name in def_names & lef_names if layout["pins"][name]["use"] not in SUPPLIES.values())
    wrong = []
    for name in signals:
        lef_pin, def_pin = macro["pins"][name], layout["pins"][name]
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            wrong.append(f"{name} direction {lef_pin['direction']}/{def_pin['direction']}")
        elif not def_pin["shapes"] or not same_shapes(lef_pin["shapes"], def_pin["shapes"], tolerance):
            wrong.append(f"{name} shapes LEF {lef_pin['shapes']} DEF {def_pin['shapes']}")
    report(signals and not wrong, "signal pins", f"{len(signals)} compared for direction, layer and box within "
           f"{TOLERANCE_NM} nm, {len(wrong)} differ" + (f", first {wrong[:3]}" if wrong else ""))

    # Supply pins on the straps
    for net, use in SUPPLIES.items():
        lef_pin, def_pin = macro["pins"].get(net), layout["pins"].get(net)
        wires = layout["supply_wires"].get(net, [])
        if lef_pin is None or def_pin is None:
            report(False, f"supply {net}", "pin missing in LEF or DEF")
            continue
        lef_boxes = [item for layer, item in lef_pin["shapes"] if layer == SUPPLY_LAYER]
        other_layers = sorted({layer for layer, item in lef_pin["shapes"] if layer != SUPPLY_LAYER})
        def_boxes = [item for layer, item in def_pin["shapes"] if layer == SUPPLY_LAYER]
        ok = (lef_pin["use"] == use and lef_boxes and not other_layers and wires
              and same_boxes(lef_boxes, def_boxes, tolerance) and same_boxes(lef_boxes, wires, tolerance))
        report(ok, f"supply {net}", f"USE {lef_pin['use']}, {len(lef_boxes)} {SUPPLY_LAYER} shapes in LEF, "
               f"{len(def_boxes)} in the DEF pin, {len(wires)} {SUPPLY_LAYER} wires of the net, "
               f"other layers {other_layers or 'none'}")

    # Blockages
    for layer in BLOCKED_LAYERS:
        blockages = macro["obs"].get(layer, [])
        pins = [(name, item) for name, pin in macro["pins"].items() for pin_layer, item in pin["shapes"]
                if pin_layer == layer]
        openings = [grow(item, tolerance) if macro["pins"][name]["use"] in SUPPLIES.values() else grow(item, access)
                    for name, item in pins]
        left_open = uncovered(die, blockages + openings)
        blocked_pins = sorted({name for name, item in pins
                               if any(overlap(grow(item, -tolerance), other) for other in blockages)})
        coverage = 1 - area(uncovered(die, blockages)) / (width * height)
        ok = bool(blockages) and not left_open and not blocked_pins
        detail = (f"{len(blockages)} boxes cover {coverage:.4%} of the die, {len(pins)} pins, "
                  f"{len(left_open)} open areas away from pins, {len(blocked_pins)} pins blocked")
        if left_open:
            detail += f", first open area at ({um(left_open[0][0])}, {um(left_open[0][1])})"
        if blocked_pins:
            detail += f", first blocked pin {blocked_pins[0]}"
        report(ok, f"blockage {layer}", detail)
    for layer in FREE_LAYERS:
        report(layer not in macro["obs"], f"free {layer}", f"{len(macro['obs'].get(layer, []))} blockages")
    others = sorted(set(macro["obs"]) - set(BLOCKED_LAYERS) - set(FREE_LAYERS))
    report(not others, "other blocked layers", f"{others or 'none'}")

    passed = all(results)
    print(f"{'PASS' if passed else 'FAIL'} lef_vs_def: {sum(results)} of {len(results)} checks pass")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
