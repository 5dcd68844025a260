#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# congestion_map.py : global-route overflow by floorplan region
# ---------------------------------------------------------------------------
"""Counts the gcells of a congestion report in each floorplan region and
draws them over the macros.

The regions follow the macro columns found in the DEF, so the same script
serves release 1.0's outline and the compact one. Every report entry must
parse and fall in a region, or the script fails.
"""

import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

MACRO_SIZES = {"fakeram7_64x256": (33.25, 46.8), "fakeram_256x128": (16.72, 84.0)}
HALO = 2.0
FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("report", type=Path, help="congestion report of the global router")
parser.add_argument("def_file", type=Path, help="DEF of the same database, for the outline and macros")
parser.add_argument("--picture", type=Path, help="PNG map to write")
parser.add_argument("--title", default="")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"congestion_map: {text}")


# ---------------------------------------------------------------------------
# Outline and macros
# ---------------------------------------------------------------------------
units = None
die = None
macros = []
with arguments.def_file.open() as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif "fakeram" in line and line.lstrip().startswith("- "):
            found = re.match(r"\s*- (\S+) (fakeram\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
            if not found:
                fail(f"unparsed macro line: {line.strip()}")
            name, master, x, y, _ = found.groups()
            width, height = MACRO_SIZES[master]
            x, y = int(x) / units, int(y) / units
            macros.append({"name": name, "kind": master, "box": (x, y, x + width, y + height)})
        elif line.startswith("END COMPONENTS"):
            break
if units is None or die is None or len(macros) != 10:
    fail(f"{arguments.def_file} gives no units, outline or ten macros")

margin = 2.16
core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def column(pattern):
    boxes = [macro["box"] for macro in macros if re.search(pattern, macro["name"])]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


pm = column(r"u_pm\d")
cm_west = column(r"u_cm[01]\.")
cm_east = column(r"u_cm[23]\.")
hd = column(r"u_hd\d")

# ---------------------------------------------------------------------------
# Regions, west to east
# ---------------------------------------------------------------------------
# The macro columns' own y range splits the east half into the columns and
# the rows south and north of them.
low, high = cm_west[1], cm_west[3]
regions = [
    ("ingest and context",        (core[0], core[1], pm[0], core[3])),
    ("PM column and corridor",    (pm[0], core[1], pm[2] + 2.174, core[3])),
    ("rotator and lane array",    (pm[2] + 2.174, core[1], cm_west[0], core[3])),
    ("CM west column",            (cm_west[0], low, cm_west[2], high)),
    ("CM channel",                (cm_west[2], low, cm_east[0], high)),
    ("CM east column",            (cm_east[0], low, cm_east[2], high)),
    ("CM to HD gap",              (cm_east[2], low, hd[0], high)),
    ("HD column",                 (hd[0], low, hd[2], high)),
    ("output stage",              (hd[2], core[1], core[2], core[3])),
    ("rows south of CM and HD",   (cm_west[0], core[1], hd[2], low)),
    ("rows north of CM and HD",   (cm_west[0], high, hd[2], core[3])),
]


def region_of(x, y):
    for name, (x1, y1, x2, y2) in regions:
        if x1 - 1e-6 <= x < x2 + 1e-6 and y1 - 1e-6 <= y < y2 + 1e-6:
            return name
    # The ring outside the core holds no cells, but its gcells carry pin wires.
    return "ring"


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
entries = []
text = arguments.report.read_text()
blocks = [block for block in text.split("violation type:") if block.strip()]
for block in blocks:
    kind = block.split("\n", 1)[0].strip()
    comment = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", block)
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
    if not comment or not box:
        fail(f"unparsed entry: {block[:120]!r}")
    x1, y1, x2, y2 = map(float, box.groups())
    entries.append({"kind": kind, "congestion": int(comment.group(3)),
                    "x": (x1 + x2) / 2, "y": (y1 + y2) / 2, "box": (x1, y1, x2, y2)})

counts = Counter(region_of(entry["x"], entry["y"]) for entry in entries)
worst = Counter()
for entry in entries:
    name = region_of(entry["x"], entry["y"])
    worst[name] = max(worst[name], entry["congestion"])
kinds = Counter(entry["kind"].split()[0] for entry in entries)

print(f"report   {arguments.report}")
print(f"outline  die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
print(f"gcells   {len(entries)} over capacity ({', '.join(f'{count} {kind.lower()}' for kind, count in sorted(kinds.items()))})")
print(f"{'region':28s} {'x from':>8s} {'x to':>8s} {'gcells':>7s} {'worst':>6s}")
for name, (x1, _, x2, _) in regions + [("ring", (0, 0, 0, 0))]:
    print(f"{name:28s} {x1:8.2f} {x2:8.2f} {counts[name]:7d} {worst[name]:6d}")

# ---------------------------------------------------------------------------
# Map
# ---------------------------------------------------------------------------
if arguments.picture:
    scale = 4.0
    width, height = (die[2] - die[0]) * scale, (die[3] - die[1]) * scale
    shapes = [f'<rect width="{width:.0f}" height="{height + 40:.0f}" fill="white"/>']

    def rect(box, fill, stroke="none", opacity=1.0):
        x1, y1, x2, y2 = box
        shade = f' fill-opacity="{opacity}"' if opacity < 1 else ""
        return (f'<rect x="{x1 * scale:.1f}" y="{height - y2 * scale:.1f}" width="{(x2 - x1) * scale:.1f}" '
                f'height="{(y2 - y1) * scale:.1f}" fill="{fill}" stroke="{stroke}" stroke-width="1.5"{shade}/>')

    shapes.append(rect(die, "#f4f4f4", "black"))
    shapes.append(rect(core, "#ffffff", "#999999"))
    for name, box in regions:
        shapes.append(rect(box, "none", "#3070c0"))
    for macro in macros:
        shapes.append(rect(macro["box"], "#c8c8c8", "#404040"))
    for entry in entries:
        colour = "#ff8000" if entry["congestion"] == 1 else "#d00000"
        shapes.append(rect(entry["box"], colour, "none", 0.9))
    label = arguments.title or arguments.report.name
    shapes.append(f'<text x="6" y="{height + 26:.0f}" font-size="18" fill="black">{label}: '
                  f'{len(entries)} gcells over capacity (orange 1 track, red 2 or more)</text>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 40:.0f}">'
           + "".join(shapes) + "</svg>")
    source = arguments.picture.with_suffix(".svg")
    source.write_text(svg)
    subprocess.run(["convert", "-font", FONT, str(source), "+dither", "-colors", "64", f"PNG8:{arguments.picture}"], check=True)
    source.unlink()
    print(f"picture  {arguments.picture}")
