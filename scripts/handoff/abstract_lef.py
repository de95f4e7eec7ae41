#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# abstract_lef.py    Supply layer and keep-out opened in the dpin abstract
# -----------------------------------------------------------------------------

import argparse
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

OBS_SECTION = re.compile(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", re.S | re.M)
RECT_LINE   = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def obs_section(text):
    match = OBS_SECTION.search(text)
    if not match:
        raise ValueError("the abstract has no OBS section")
    return match


def open_layers(text, layers):
    """The abstract without the named layers in its OBS section."""
    match = obs_section(text)
    kept = []
    removed = set()
    layer = None
    for line in match.group(2).splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1].rstrip(";")
        if layer in layers:
            removed.add(layer)
            continue
        kept.append(line)
    missing = set(layers) - removed
    if missing:
        raise ValueError(f"the OBS section has no layer {', '.join(sorted(missing))}")
    return text[:match.start(2)] + "".join(kept) + text[match.end(2):]


# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

def database_units(text):
    match = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise ValueError("the abstract gives no DATABASE MICRONS")
    return int(match.group(1))


def outline(text, units):
    """The SIZE of the macro as a box in database units."""
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not match:
        raise ValueError("the abstract gives no SIZE")
    return (0, 0, round(float(match.group(1)) * units), round(float(match.group(2)) * units))


def micron_text(value, units):
    return f"{value / units:.6f}".rstrip("0").rstrip(".")


def cut_box(rect, box):
    """Rectangles that tile RECT less BOX: strips south and north of BOX, then west and east of it."""
    x0, y0, x1, y1 = rect
    cut_x0, cut_y0, cut_x1, cut_y1 = box
    if cut_x0 >= x1 or cut_x1 <= x0 or cut_y0 >= y1 or cut_y1 <= y0:
        return [rect]
    middle_y0, middle_y1 = max(y0, cut_y0), min(y1, cut_y1)
    pieces = [
        (x0, y0, x1, cut_y0),
        (x0, cut_y1, x1, y1),
        (x0, middle_y0, cut_x0, middle_y1),
        (cut_x1, middle_y0, x1, middle_y1),
    ]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def cut_keepout(text, keepout, layers):
    """The abstract with the keep-out box (um) taken out of the named layers' OBS rectangles."""
    units = database_units(text)
    box = tuple(round(value * units) for value in keepout)
    size = outline(text, units)
    if not (size[0] <= box[0] < box[2] <= size[2] and size[1] <= box[1] < box[3] <= size[3]):
        raise ValueError(f"the keep-out {' '.join(f'{value:g}' for value in keepout)} um "
                         f"is not a box inside the outline")
    match = obs_section(text)
    lines = []
    found = set()
    layer = None
    for line in match.group(2).splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1].rstrip(";")
            found.add(layer)
        elif layer in layers:
            rect = RECT_LINE.match(line)
            if not rect:
                raise ValueError(f"the OBS shape '{line.strip()}' on {layer} is not a plain RECT")
            indent = rect.group(1)
            corners = tuple(round(float(value) * units) for value in rect.groups()[1:])
            pieces = cut_box(corners, box)
            if pieces == [corners]:
                lines.append(line)
            else:
                lines.extend(f"{indent}RECT  {' '.join(micron_text(value, units) for value in piece)} ;\n"
                             for piece in pieces)
            continue
        lines.append(line)
    missing = set(layers) - found
    if missing:
        raise ValueError(f"the OBS section has no layer {', '.join(sorted(missing))}")
    return text[:match.start(2)] + "".join(lines) + text[match.end(2):]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Open layers and the keep-out in the OBS section of a LEF abstract")
    parser.add_argument("--open", nargs="+", default=["M9"], help="layers left out of OBS")
    parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="keep-out box (um), taken out of the OBS of the keep-out layers")
    parser.add_argument("--keepout-layers", nargs="+", default=SIGNAL_LAYERS,
                        help="layers left open over the keep-out")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.source) as handle:
            text = open_layers(handle.read(), arguments.open)
        text = cut_keepout(text, arguments.keepout, arguments.keepout_layers)
    except (OSError, ValueError) as error:
        print(f"abstract_lef: FAIL ({error})")
        return 1
    with open(arguments.target, "w") as handle:
        handle.write(text)
    x0, y0, x1, y1 = arguments.keepout
    print(f"abstract_lef: {' '.join(arguments.open)} left open, keep-out {x1 - x0:.3f} x {y1 - y0:.3f} um "
          f"left open on {' '.join(arguments.keepout_layers)} in {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
