#!/usr/bin/env python3
"""Spare cell picture."""

import argparse
import re
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
parser.add_argument("--title", default="")
parser.add_argument("--png", required=True)
args = parser.parse_args()

# Read the cell and macro sizes
sizes = {}
for lef in args.lef:
    master = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# Read the die and the placed cells
units = 1000.0
die = None
cells = []
in_components = False
for line in open(args.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    found = re.match(r"DIEAREA\s+(.*);", line)
    if found:
        points = [int(value) / units for value in re.findall(r"-?\d+", found.group(1))]
        xs, ys = points[0::2], points[1::2]
        die = (min(xs), min(ys), max(xs), max(ys))
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if not in_components:
        continue
    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
    if found:
        name, master, x, y, orient = found.groups()
        cells.append((name, master, int(x) / units, int(y) / units, orient))
if die is None or not cells:
    raise SystemExit("picture: no die area or no placed cell in " + args.def_file)
print(f"picture: {len(cells)} placed cells read", flush=True)

# Draw the cells, the macros' outlines and the spare clusters
# Fill and taps are left out. Spare cells are red, and each cluster gets a red box and its name.
x0, y0, x1, y1 = die
scale = args.scale
width = int((x1 - x0) * scale)
height = int((y1 - y0) * scale)
shapes = []
clusters = {}
missing = set()
for name, master, x, y, orient in cells:
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    if master not in sizes:
        missing.add(master)
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    left = (x - x0) * scale
    top = (y1 - y - cell_height) * scale
    spare = re.match(r"spare_(c\d+)_", name)
    if spare:
        box = clusters.setdefault(spare.group(1), [x, y, x + cell_width, y + cell_height])
        box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + cell_width), max(box[3], y + cell_height)]
        colour = "#e02020"
    elif cell_width > 5 and cell_height > 5:
        shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{cell_width * scale:.1f}" '
                      f'height="{cell_height * scale:.1f}" fill="#d8dce8" stroke="#404860" stroke-width="1"/>')
        continue
    else:
        colour = "#a8b0c0"
    shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{cell_width * scale:.1f}" '
                  f'height="{cell_height * scale:.1f}" fill="{colour}"/>')
if missing:
    raise SystemExit("picture: no LEF size for " + ", ".join(sorted(missing)))
margin = 1.5
for cluster, (cx0, cy0, cx1, cy1) in sorted(clusters.items()):
    left = (cx0 - margin - x0) * scale
    top = (y1 - cy1 - margin) * scale
    shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{(cx1 - cx0 + 2 * margin) * scale:.1f}" '
                  f'height="{(cy1 - cy0 + 2 * margin) * scale:.1f}" fill="none" stroke="#e02020" stroke-width="2"/>')
    shapes.append(f'<text x="{left:.1f}" y="{top - 2:.1f}" font-size="{max(10, 2.5 * scale):.0f}" '
                  f'fill="#b00000" font-family="DejaVu Sans">{cluster}</text>')
if args.title:
    shapes.append(f'<text x="6" y="{height - 8}" font-size="16" fill="#202020" font-family="DejaVu Sans">'
                  f'{args.title}</text>')
svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">',
       f'<rect width="{width}" height="{height}" fill="#ffffff"/>'] + shapes + ["</svg>"]
svg_file = args.png[:-4] + ".svg"
with open(svg_file, "w") as out:
    out.write("\n".join(svg))
subprocess.run(["convert", svg_file, args.png], check=True)
print(f"picture: {len(clusters)} spare clusters marked in {args.png}", flush=True)
if not clusters:
    raise SystemExit("picture: no spare cell in " + args.def_file)
