#!/usr/bin/env python3
"""Output arc of a port in a Liberty view"""

import argparse
import re
import sys
from pathlib import Path


def group_body(text, start):
    """Return the text between the brace that opens at or after start and its match."""
    opening = text.find("{", start)
    if opening < 0:
        return None
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    return None


def output_arcs(text, port, clock):
    """List the clock-to-output arcs of a pin, each with its first cell_rise and cell_fall values."""
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)', text)
    if not match:
        return None
    body = group_body(text, match.end())
    if body is None:
        return None
    arcs = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
        arc = group_body(body, timing.end()) or ""
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
        if not related or related.group(1) != clock or not kind or kind.group(1) != "rising_edge":
            continue
        values = {}
        for table in ("cell_rise", "cell_fall"):
            found = re.search(table + r'\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*"\s*(-?[0-9.]+)', arc)
            if found:
                values[table] = float(found.group(1))
        arcs.append(values)
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True)
    parser.add_argument("--neighbour", required=True, help="a port whose arc is printed beside it")
    parser.add_argument("--clock", required=True)
    parser.add_argument("libs", nargs="+")
    arguments = parser.parse_args()
    failed = 0
    for name in arguments.libs:
        path = Path(name)
        label = f"arc/{path.name}"
        if not path.is_file() or path.stat().st_size == 0:
            print(f"FAIL  {label}: no view {path}")
            failed += 1
            continue
        print(f"reading {path}", flush=True)
        text = path.read_text(errors="replace")
        arcs = output_arcs(text, arguments.port, arguments.clock)
        neighbour = output_arcs(text, arguments.neighbour, arguments.clock) or []

        # Judge the port's arcs
        # Each needs both delay tables; the neighbour's first figures are printed for comparison.
        if arcs is None:
            ok, detail = False, f"no pin {arguments.port}"
        else:
            whole = [arc for arc in arcs if len(arc) == 2]
            ok = len(whole) > 0 and len(whole) == len(arcs)
            first = whole[0] if whole else {}
            near = neighbour[0] if neighbour and len(neighbour[0]) == 2 else {}
            detail = (f"{len(arcs)} rising_edge arcs from {arguments.clock} on {arguments.port}, "
                      f"{len(whole)} with cell_rise and cell_fall")
            if first:
                detail += f", first point rise {first['cell_rise']:.1f} fall {first['cell_fall']:.1f} ps"
            if near:
                detail += (f" ({arguments.neighbour}: {len(neighbour)} arcs, rise {near['cell_rise']:.1f} "
                           f"fall {near['cell_fall']:.1f} ps)")
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {label}: {detail}")
    print(f"output arc of {arguments.port}: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
