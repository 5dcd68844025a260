#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan_drawing.py : floorplan drawing from a DEF and a region table
# ---------------------------------------------------------------------------
"""Draws the die, the core, the macros with their pin sides, the regions of
a region table and the pin groups of each edge, to scale, as a PNG."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

MACRO_SIZES = {"fakeram7_64x256": (33.25, 46.8), "fakeram_256x128": (16.72, 84.0)}
FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"
LABELS = {
    "1_ingest": "", "2_pm": "", "3_lanes": "rotator and lanes",
    "4b_channel": "", "5_gap": "", "6_hd": "", "7_output": "",
    "8s_south": "rows south", "8n_north": "rows north",
}

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("def_file", type=Path)
parser.add_argument("regions", type=Path, help="region table (name x0 x1 y0 y1 in die um)")
parser.add_argument("picture", type=Path)
parser.add_argument("--title", default="")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"floorplan_drawing: {text}")


# ---------------------------------------------------------------------------
# DEF: outline, macros and pins
# ---------------------------------------------------------------------------
units = die = None
macros = []
pins = defaultdict(list)
section = None
pin_name = None
with arguments.def_file.open() as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = numbers[:2] + numbers[2:4]
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith("fakeram"):
            found = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", line)
            if not found:
                fail(f"unparsed macro line: {line.strip()}")
            width, height = MACRO_SIZES[words[2]]
            x, y = int(found.group(1)) / units, int(found.group(2)) / units
            macros.append((words[1], found.group(3), (x, y, x + width, y + height)))
        elif section == "PINS" and words[0] == "-":
            pin_name = words[1]
        elif section == "PINS" and ("PLACED" in words or "FIXED" in words) and pin_name:
            found = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            if not found:
                fail(f"unparsed pin line: {line.strip()}")
            pins[re.sub(r"\[\d+\]$", "", pin_name)].append((int(found.group(1)) / units, int(found.group(2)) / units))
            pin_name = None
if units is None or die is None or len(macros) != 10:
    fail(f"{arguments.def_file} gives no units, outline or ten macros")

regions = []
for line in arguments.regions.read_text().splitlines()[1:]:
    if not line.strip():
        continue
    name, *numbers = line.split()
    if len(numbers) != 4:
        fail(f"unparsed region line: {line}")
    regions.append((name, *map(float, numbers)))

# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------
scale = 4.0
margin = 60
width, height = die[2] * scale + 2 * margin + 200, die[3] * scale + 2 * margin + 40


def point(x, y):
    return margin + x * scale, margin + (die[3] - y) * scale


def rect(x1, y1, x2, y2, fill, stroke, dash=False):
    left, top = point(x1, y2)
    style = ' stroke-dasharray="6,4"' if dash else ""
    return (f'<rect x="{left:.1f}" y="{top:.1f}" width="{(x2 - x1) * scale:.1f}" height="{(y2 - y1) * scale:.1f}" '
            f'fill="{fill}" stroke="{stroke}" stroke-width="1.5"{style}/>')


def text(x, y, value, size=13):
    left, top = point(x, y)
    return f'<text x="{left:.1f}" y="{top:.1f}" font-size="{size}" text-anchor="middle">{value}</text>'


shapes = [f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>',
          rect(0, 0, die[2], die[3], "#f0f0f0", "black"),
          rect(2.16, 2.16, die[2] - 2.16, die[3] - 2.16, "white", "#808080")]
for name, x1, x2, y1, y2 in regions:
    if name.startswith(("3w", "8_rows", "4_cm")):
        continue
    shapes.append(rect(x1, y1, x2, y2, "#e8f0ff", "#3070c0", dash=True))
    label = LABELS.get(name, name)
    if label:
        shapes.append(text((x1 + x2) / 2, (y1 + y2) / 2, label))
for name, orient, (x1, y1, x2, y2) in macros:
    shapes.append(rect(x1, y1, x2, y2, "#c8c8c8", "#303030"))
    short = re.search(r"u_(pm|cm|hd)(\d)", name)
    shapes.append(text((x1 + x2) / 2, (y1 + y2) / 2, f"{short.group(1).upper()}{short.group(2)} {orient}"))
    # Pin side: west at R0, east when mirrored
    pin_x = x1 if orient in ("N", "R0") else x2
    shapes.append(rect(pin_x - 0.4, y1, pin_x + 0.4, y2, "#d00000", "#d00000"))

for group, places in sorted(pins.items()):
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    if group.startswith(("VDD", "VSS")):
        continue
    if min(ys) <= 0.5 or max(ys) >= die[3] - 0.5:
        edge_y = 0 if min(ys) <= 0.5 else die[3]
        shapes.append(rect(min(xs), edge_y - 0.8, max(xs) + 0.1, edge_y + 0.8, "#20a020", "#20a020"))
    else:
        edge_x = 0 if min(xs) <= 0.5 else die[2]
        shapes.append(rect(edge_x - 0.8, min(ys), edge_x + 0.8, max(ys) + 0.1, "#20a020", "#20a020"))
shapes.append(f'<text x="{margin}" y="{height - 30:.0f}" font-size="15">{arguments.title} '
              f'die {die[2]:.3f} x {die[3]:.3f} um, ingest rows west of the PM column, output rows east of HD</text>')
shapes.append(f'<text x="{margin}" y="{height - 10:.0f}" font-size="15">'
              f'macro pin sides red, port groups green (LLR west, pass_in south and pass_out north over PM, '
              f'stream, register port and scan east)</text>')

svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">'
       + "".join(shapes) + "</svg>")
source = arguments.picture.with_suffix(".svg")
source.write_text(svg)
subprocess.run(["convert", "-font", FONT, str(source), "+dither", "-colors", "32", f"PNG8:{arguments.picture}"], check=True)
source.unlink()
print(f"floorplan_drawing: {arguments.picture}")
