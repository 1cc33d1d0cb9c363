#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py    Pin tables of the abstract for the integration notes
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import textwrap
from pathlib import Path

EDGES         = ["west", "east", "south", "north"]
EDGE_ORDER    = {"west": "south to north", "east": "south to north",
                 "south": "west to east", "north": "west to east"}
SUPPLY_USES   = {"POWER", "GROUND"}
IGNORED_PIN   = re.compile(r"^(ANTENNA\w*|TAPERRULE|MUSTJOIN|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY|"
                           r"PROPERTY|SHAPE)\b")
IGNORED_MACRO = re.compile(r"^(CLASS|FOREIGN|ORIGIN|SYMMETRY|SITE|PROPERTY|EEQ|DENSITY)\b")


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_macro(path, wanted):
    """Size and pins of one macro. A statement that this reader does not
    know stops it, so that no pin is left out of the table unseen."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")

    name = None
    size = None
    pins = {}
    pin = None
    layer = None
    block = None

    for number, raw in enumerate(lines, start=1):
        line = " ".join(raw.split("#", 1)[0].split())
        if not line:
            continue
        where = f"{path}:{number}"

        if name is None:
            match = re.match(r"^MACRO (\S+)$", line)
            if match and wanted in (None, match[1]):
                name = match[1]
            continue

        if line == f"END {name}":
            break

        if pin is None and block is None:
            if match := re.match(r"^SIZE ([-0-9.]+) BY ([-0-9.]+) ;$", line):
                size = (float(match[1]), float(match[2]))
            elif match := re.match(r"^PIN (\S+)$", line):
                pin = match[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif line == "OBS":
                block = "OBS"
            elif not IGNORED_MACRO.match(line):
                raise TableError(f"{where}: unexpected statement {line!r} in macro {name}")
            continue

        if block == "OBS":
            if line == "END":
                block = None
            continue

        if block == "PORT":
            if line == "END":
                block = None
            elif match := re.match(r"^LAYER (\S+)( .*)? ;$", line):
                layer = match[1]
            elif match := re.match(r"^RECT (?:MASK \d+ )?([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;$", line):
                if layer is None:
                    raise TableError(f"{where}: shape of pin {pin} before any layer")
                corners = [float(value) for value in match.groups()]
                pins[pin]["shapes"].append((layer, min(corners[0], corners[2]), min(corners[1], corners[3]),
                                            max(corners[0], corners[2]), max(corners[1], corners[3])))
            elif line.startswith("VIA "):
                continue
            else:
                raise TableError(f"{where}: unexpected statement {line!r} in a port of pin {pin}")
            continue

        if line == f"END {pin}":
            pin = None
        elif line == "PORT":
            block = "PORT"
            layer = None
        elif match := re.match(r"^DIRECTION (\S+)( .*)? ;$", line):
            pins[pin]["direction"] = match[1].lower()
        elif match := re.match(r"^USE (\S+) ;$", line):
            pins[pin]["use"] = match[1]
        elif not IGNORED_PIN.match(line):
            raise TableError(f"{where}: unexpected statement {line!r} in pin {pin}")

    if name is None:
        raise TableError(f"{path} holds no macro" + (f" {wanted}" if wanted else ""))
    if pin is not None or block is not None:
        raise TableError(f"{path}: macro {name} ends inside pin {pin}")
    if size is None:
        raise TableError(f"{path}: macro {name} has no size")
    if not pins:
        raise TableError(f"{path}: macro {name} has no pins")
    return name, size, pins


# ----------------------------------------------------------------------------
# Signal pins by edge
# ----------------------------------------------------------------------------

def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    touching = [edge for edge, hit in (("west", x1 == 0), ("east", x2 == width),
                                       ("south", y1 == 0), ("north", y2 == height)) if hit]
    return touching[0] if len(touching) == 1 else None


def signal_rows(pins, size):
    width, height = size
    rows = {edge: [] for edge in EDGES}
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        if not pin["shapes"]:
            raise TableError(f"pin {name} has no shape")
        if pin["direction"] is None:
            raise TableError(f"pin {name} has no direction")
        on_edge = [(edge_of(shape, width, height), shape) for shape in pin["shapes"]]
        on_edge = [(edge, shape) for edge, shape in on_edge if edge]
        if len(on_edge) != 1:
            raise TableError(f"pin {name} has {len(on_edge)} shapes on the die edges, not 1")
        edge, (layer, x1, y1, x2, y2) = on_edge[0]
        along_x = edge in ("south", "north")
        position = (x1 + x2) / 2 if along_x else (y1 + y2) / 2
        extent = (round(x2 - x1, 3), round(y2 - y1, 3)) if along_x else (round(y2 - y1, 3), round(x2 - x1, 3))
        rows[edge].append((position, name, pin["direction"], layer, extent))
    for edge in EDGES:
        rows[edge].sort()
    return rows


# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

def spread(values):
    """A list of positions, as a range with its pitch where it is even."""
    values = sorted(values)
    if len(values) == 1:
        return f"{values[0]:.3f}"
    steps = {round(high - low, 3) for low, high in zip(values, values[1:])}
    if len(steps) == 1:
        return f"{values[0]:.3f} to {values[-1]:.3f}, every {steps.pop():.3f}"
    return ", ".join(f"{value:.3f}" for value in values)


def supply_rows(pins, layer):
    rows = []
    for name, pin in pins.items():
        if pin["use"] not in SUPPLY_USES:
            continue
        shapes = [shape[1:] for shape in pin["shapes"] if shape[0] == layer]
        if not shapes:
            raise TableError(f"supply pin {name} has no shape on {layer}")
        groups = {}
        for x1, y1, x2, y2 in shapes:
            vertical = (y2 - y1) >= (x2 - x1)
            if vertical:
                key = ("x", "y", round(x2 - x1, 3), y1, y2)
                centre = (x1 + x2) / 2
            else:
                key = ("y", "x", round(y2 - y1, 3), x1, x2)
                centre = (y1 + y2) / 2
            groups.setdefault(key, []).append(centre)
        for (across, along, strap_width, low, high), centres in sorted(groups.items(), key=lambda item: min(item[1])):
            rows.append((name, pin["use"].lower(), len(centres), f"{strap_width:.3f}",
                         f"{across} {spread(centres)}", f"{along} {low:.3f} to {high:.3f}"))
    if not rows:
        raise TableError("the abstract has no supply pins")
    return rows


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]


def count(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def document(name, size, pins, source, supply_layer, target):
    signals = signal_rows(pins, size)
    supplies = supply_rows(pins, supply_layer)
    total = sum(len(rows) for rows in signals.values())
    extents = {row[4] for rows in signals.values() for row in rows}

    text = [f".. Generated by scripts/pin_table.py from {source} with 'make {target}'. Do not edit.", ""]

    sentence = (f"The abstract of ``{name}`` is {size[0]:.3f} x {size[1]:.3f} um, with its origin at the "
                f"south-west corner of the die. It has {count(total, 'signal pin')} on the die edges.")
    if len(extents) == 1:
        along, depth = extents.pop()
        sentence += f" Each is a shape {along:.3f} um wide along its edge and {depth:.3f} um deep."
    sentence += " A position is the centre of the pin along its edge, from the south-west corner."
    text += [textwrap.fill(sentence, 118), ""]

    for edge in EDGES:
        rows = signals[edge]
        if not rows:
            text += [f"The {edge} edge holds no pins.", ""]
            continue
        text += [f"The {edge} edge holds {count(len(rows), 'pin')}, listed below from {EDGE_ORDER[edge]}.", ""]
        body = [(f"``{pin}``", direction, layer, f"{position:.3f}") for position, pin, direction, layer, _ in rows]
        text += table(["Pin", "Direction", "Layer", "Position (um)"], body) + [""]

    sentence = (f"The supply pins have the {supply_layer} shapes listed below, in groups of equal width and extent. "
                "A centre is across the shape and the extent along it.")
    text += [textwrap.fill(sentence, 118), ""]
    body = [(f"``{pin}``", use, shapes, width, centres, extent)
            for pin, use, shapes, width, centres, extent in supplies]
    text += table(["Pin", "Use", "Shapes", "Width (um)", "Centres (um)", "Extent (um)"], body)
    return "\n".join(text) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pin tables of a block's abstract, as reStructuredText")
    parser.add_argument("lef", type=Path, help="abstract of the block")
    parser.add_argument("--macro", help="macro to read, by default the first")
    parser.add_argument("--supply-layer", default="M9", help="layer of the supply pins' shapes")
    parser.add_argument("--out", type=Path, help="file to write, written only when complete")
    parser.add_argument("--target", default="pin-table", help="make target named in the header")
    arguments = parser.parse_args()

    try:
        name, size, pins = read_macro(arguments.lef, arguments.macro)
        text = document(name, size, pins, arguments.lef, arguments.supply_layer, arguments.target)
    except TableError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    if arguments.out:
        partial = arguments.out.with_name(arguments.out.name + ".partial")
        partial.write_text(text)
        partial.replace(arguments.out)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
