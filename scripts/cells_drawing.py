#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cells_drawing.py : placed cells from a DEF, with named cells marked
# ---------------------------------------------------------------------------
"""Draws the die, the macros and every placed standard cell from a DEF, to
scale, as a PNG, with the cells whose names match a pattern in red and the
registers among them in blue."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

MACRO_SIZES = {"fakeram7_64x256": (33.25, 46.8), "fakeram_256x128": (16.72, 84.0)}
FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("def_file", type=Path)
parser.add_argument("picture", type=Path)
parser.add_argument("--mark", required=True, help="regular expression of the cell names to mark")
parser.add_argument("--title", default="")
parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
arguments = parser.parse_args()
mark = re.compile(arguments.mark)

# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
units = die = None
macros = []
cells = []
marked = []
with arguments.def_file.open() as handle:
    for line in handle:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [numbers[0] / units, numbers[1] / units, numbers[-2] / units, numbers[-1] / units]
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if not found or units is None:
            continue
        name, master = found.group(1).replace("\\", ""), found.group(2)
        x, y = int(found.group(3)) / units, int(found.group(4)) / units
        if master in MACRO_SIZES:
            macros.append((x, y, master))
        elif master.startswith(("FILLER", "TAPCELL")):
            continue
        elif mark.search(name):
            marked.append((x, y, master))
        else:
            cells.append((x, y))
if units is None or die is None or len(macros) != 10:
    sys.exit(f"cells_drawing: {arguments.def_file} gives no units, outline or ten macros")
if not marked:
    sys.exit(f"cells_drawing: no cell of {arguments.def_file} matches {arguments.mark}")

# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------
scale = arguments.scale
margin = 20
width = die[2] * scale + 2 * margin
height = die[3] * scale + 2 * margin + 50


def point(x, y):
    return margin + x * scale, margin + (die[3] - y) * scale


def rect(x1, y1, x2, y2, fill):
    left, top = point(x1, y2)
    return (f'<rect x="{left:.1f}" y="{top:.1f}" width="{max((x2 - x1) * scale, 1):.1f}" '
            f'height="{max((y2 - y1) * scale, 1):.1f}" fill="{fill}"/>')


shapes = [f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>',
          rect(0, 0, die[2], die[3], "#f4f4f4")]
for x, y, master in macros:
    size = MACRO_SIZES[master]
    shapes.append(rect(x, y, x + size[0], y + size[1], "#b0b0b0"))
for x, y in cells:
    shapes.append(rect(x, y, x + 0.5, y + 0.27, "#d0d0d0"))
registers = 0
for x, y, master in marked:
    register = master.startswith(("SDF", "DFF"))
    registers += register
    shapes.append(rect(x - 0.3, y - 0.3, x + 1.2, y + 0.6, "#0030d0" if register else "#d00000"))
shapes.append(f'<text x="{margin}" y="{height - 28:.0f}" font-size="14">{arguments.title} '
              f'die {die[2]:.3f} x {die[3]:.3f} um, {len(cells)} other cells grey, macros dark grey</text>')
shapes.append(f'<text x="{margin}" y="{height - 10:.0f}" font-size="14">marked: {len(marked) - registers} '
              f'cells red, {registers} registers blue</text>')

svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">'
       + "".join(shapes) + "</svg>")
source = arguments.picture.with_suffix(".svg")
source.write_text(svg)
subprocess.run(["convert", "-font", FONT, str(source), "+dither", "-colors", "32", f"PNG8:{arguments.picture}"], check=True)
source.unlink()
print(f"cells_drawing: {arguments.picture}, {len(marked)} marked cells of which {registers} registers")
