#!/usr/bin/env python3
"""Top LEF check"""

import os
import shlex
import subprocess
import sys
from collections import Counter

BLOCKED_LAYERS = [f"M{index}" for index in range(1, 8)]
OPEN_LAYERS = ["M8", "M9", "Pad"]
EDGE_REACH = 0.2


def dump(command, environment, log):
    """List one source's pins and outline in a session of its own."""
    with open(log, "w") as log_file:
        try:
            result = subprocess.run(command, env=environment, stdout=log_file, stderr=subprocess.STDOUT,
                                    timeout=600)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"FAIL: listing timed out (log {log})")
    if result.returncode != 0:
        raise SystemExit(f"FAIL: listing exited {result.returncode} (log {log})")
    records = [line.split() for line in open(environment["LEF_DUMP"]) if line.strip()]
    for record in records:
        if record[0] not in ("size", "symmetry", "obs", "pin", "die"):
            raise SystemExit(f"FAIL: unparsed line in {environment['LEF_DUMP']}: {' '.join(record)}")
    return records


def inside(polygon, x, y):
    """Tell whether a point lies inside a rectilinear polygon."""
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1 and min(y0, y1) < y < max(y0, y1) and x < x0:
            crossings += 1
    return crossings % 2 == 1


def covered_cells(polygon, rectangles):
    """Split the plane at every edge, and return the cells that the rectangles cover and those inside."""
    xs = sorted({x for x, _ in polygon} | {value for r in rectangles for value in (r[0], r[2])})
    ys = sorted({y for _, y in polygon} | {value for r in rectangles for value in (r[1], r[3])})
    covered, within = set(), set()
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rectangles):
                covered.add((x0, y0))
            if inside(polygon, x, y):
                within.add((x0, y0))
    return covered, within


def edge_of(polygon, rectangle):
    """Name the die edge that a pin shape stands on, or 'area' for one inside."""
    x0, y0, x1, y1 = rectangle
    names = []
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by) and min(abs(x0 - ax), abs(x1 - ax)) <= EDGE_REACH:
            names.append(f"x={ax:.3f}")
        if ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx) and min(abs(y0 - ay), abs(y1 - ay)) <= EDGE_REACH:
            names.append(f"y={ay:.3f}")
    return names[0] if len(names) == 1 else "area" if not names else "corner"


def main():
    lef_path, database, work = sys.argv[1:4]
    command = shlex.split(os.environ["PNR"]) + ["checks/views/lef_dump.tcl"]
    os.makedirs(work, exist_ok=True)
    print(f"reading {lef_path} into an empty design", flush=True)
    lef_records = dump(command, dict(os.environ, LEF_FILE=lef_path, LEF_DUMP=os.path.join(work, "lef.txt")),
                       os.path.join(work, "lef.log"))
    print(f"reading {database}", flush=True)
    database_records = dump(command, dict(os.environ, LEF_DATABASE=database, LEF_DUMP=os.path.join(work, "database.txt")),
                            os.path.join(work, "database.log"))
    faults = []

    # Compare the pins
    lef_pins = Counter((r[1], r[2], *map(float, r[3:7])) for r in lef_records if r[0] == "pin")
    database_pins = Counter((r[1], r[2], *map(float, r[3:7])) for r in database_records if r[0] == "pin")
    if not database_pins:
        faults.append("the database lists no pins")
    for shape in sorted((lef_pins - database_pins).elements()):
        faults.append(f"pin shape in the LEF only: {shape}")
    for shape in sorted((database_pins - lef_pins).elements()):
        faults.append(f"pin shape in the database only: {shape}")
    print(f"pins: {len({shape[0] for shape in lef_pins})} in the LEF with {sum(lef_pins.values())} shapes, "
          f"{len({shape[0] for shape in database_pins})} in the database with {sum(database_pins.values())}")

    # Compare the outline
    die = [r for r in database_records if r[0] == "die"]
    size = [r for r in lef_records if r[0] == "size"]
    if len(die) != 1 or len(size) != 1:
        raise SystemExit("FAIL: the listings lack the die polygon or the LEF's size")
    values = list(map(float, die[0][1:]))
    polygon = list(zip(values[0::2], values[1::2]))
    box = (max(x for x, _ in polygon), max(y for _, y in polygon))
    if (float(size[0][1]), float(size[0][2])) != box or min(min(point) for point in polygon) != 0:
        faults.append(f"LEF size {size[0][1]} x {size[0][2]} against the die's box {box[0]:.3f} x {box[1]:.3f}")
    print(f"outline: die polygon of {len(polygon)} corners in a {box[0]:.3f} x {box[1]:.3f} box, "
          f"LEF size {size[0][1]} x {size[0][2]}")

    # Hold the obstructions to the die polygon
    obstructions = {}
    for r in lef_records:
        if r[0] == "obs":
            obstructions.setdefault(r[1], []).append(tuple(map(float, r[2:6])))
    for layer in BLOCKED_LAYERS:
        covered, within = covered_cells(polygon, obstructions.get(layer, []))
        if covered != within:
            faults.append(f"{layer} obstructions differ from the die polygon in {len(covered ^ within)} cells")
    for layer in OPEN_LAYERS:
        if layer in obstructions:
            faults.append(f"{layer} is obstructed, and must stay open for the chip's power")
    for layer, rectangles in sorted(obstructions.items()):
        covered, within = covered_cells(polygon, rectangles)
        if covered - within:
            faults.append(f"{layer} obstructions reach outside the die polygon (the notch)")
    print(f"obstructions: {', '.join(sorted(obstructions))}")

    # Report the edge of each pin
    edges = Counter()
    for name, layer, *rectangle in lef_pins:
        edges[(edge_of(polygon, rectangle), layer, name in ("VDD", "VSS"))] += 1
    for (edge, layer, supply), count in sorted(edges.items()):
        print(f"edge {edge:12} {layer}: {count} {'supply' if supply else 'signal'} shapes")
        if edge in ("area", "corner") and not supply:
            faults.append(f"{count} signal pin shapes on {layer} do not stand on one edge")
    symmetry = [r for r in lef_records if r[0] == "symmetry"]
    print(f"symmetry: {' '.join(symmetry[0][1:]) if symmetry else 'none'}")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL: {len(faults)} differences between {lef_path} and {database}")
        return 1
    print(f"PASS: {lef_path} matches {database}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
