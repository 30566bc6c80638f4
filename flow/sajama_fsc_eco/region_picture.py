#!/usr/bin/env python3
"""ECO region picture."""

import argparse
import re
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--scale", type=float, default=16.0, help="pixels per um")
parser.add_argument("--png", required=True)
args = parser.parse_args()

# Read the cell sizes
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

# Read the placed cells
units = 1000.0
cells = []
in_components = False
for line in open(args.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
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
print(f"picture: {len(cells)} placed cells read")

# Draw the cells in the area
# Fill and taps are left out. The ECO's cells (the eco_ prefix and the bit-63 flops) are red.
x0, y0, x1, y1 = args.area
scale = args.scale
width = int((x1 - x0) * scale)
height = int((y1 - y0) * scale)
shapes = []
marked = 0
for name, master, x, y, orient in cells:
    if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    if x + cell_width < x0 or x > x1 or y + cell_height < y0 or y > y1:
        continue
    new = name.startswith("eco_") or re.search(r"(entry|output)_data\\?\[63\\?\]", name)
    colour = "#e02020" if new else "#7080a0"
    marked += 1 if new else 0
    left = (x - x0) * scale
    top = (y1 - y - cell_height) * scale
    shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{cell_width * scale:.1f}" '
                  f'height="{cell_height * scale:.1f}" fill="{colour}" stroke="#202020" stroke-width="0.5"/>')
svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">',
       f'<rect width="{width}" height="{height}" fill="#ffffff"/>'] + shapes + ["</svg>"]
svg_file = args.png[:-4] + ".svg"
with open(svg_file, "w") as out:
    out.write("\n".join(svg))
subprocess.run(["convert", svg_file, args.png], check=True)
print(f"picture: {len(shapes)} cells drawn, {marked} of them the ECO's, in {args.png}")
if marked == 0:
    raise SystemExit("picture: no ECO cell in the area")
