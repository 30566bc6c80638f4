#!/usr/bin/env python3
"""Setup and hold padding of a timing view"""

import math
import re
import sys


TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}


def read_arcs(path, point):
    """Read one point's arcs as {(kind, transition, port): (clock, value)}."""
    arcs = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"FAIL: unparsed line in {path}: {line.strip()}")
        if fields[0] == point:
            arcs[(fields[1], fields[2], fields[3])] = (fields[4], float(fields[5]))
    if not arcs:
        raise SystemExit(f"FAIL: {path} has no arcs at {point}")
    return arcs


def pin_span(text, port):
    """Return the start and end of a pin's group."""
    start = text.find(f'\n    pin("{port}") {{')
    if start < 0:
        raise SystemExit(f"FAIL: the view has no pin {port}")
    end = text.find('\n    pin("', start + 1)
    return start, (end if end >= 0 else len(text))


def pad_table(group, table, padding):
    """Add the padding to every value of one constraint table in a timing group."""
    match = re.search(table + r'\(\w+\)\s*\{\s*values\((.*?)\);', group, re.S)
    if not match:
        raise SystemExit(f"FAIL: no {table} table in the group")

    def raise_value(number):
        return f"{float(number.group(0)) + padding:.2f}"

    values = re.sub(r'-?\d+(\.\d+)?(e-?\d+)?', raise_value, match.group(1))
    return group[:match.start(1)] + values + group[match.end(1):]


def main():
    raw_path, netlist_path, model_path, out_path, point = sys.argv[1:6]
    kinds = sys.argv[6].split(",") if len(sys.argv) > 6 else ["setup"]
    if not set(kinds) <= set(TIMING_TYPES):
        raise SystemExit(f"FAIL: unknown arc kinds {kinds}")
    netlist = read_arcs(netlist_path, point)
    model = read_arcs(model_path, point)
    text = open(raw_path).read()

    # Raise each constraint arc that the view gives earlier than the netlist
    padded = []
    for key in sorted(netlist):
        kind, transition, port = key
        if kind not in kinds or key not in model:
            continue
        clock, netlist_value = netlist[key]
        padding = math.ceil(round((netlist_value - model[key][1]) * 100, 6)) / 100
        if padding <= 0:
            continue
        start, end = pin_span(text, port)
        pin = text[start:end]
        timing_type = TIMING_TYPES[kind]
        groups = [group for group in re.finditer(r'timing\(\) \{.*?\n      \}', pin, re.S)
                  if f'related_pin : "{clock}";' in group.group(0) and f'timing_type : {timing_type};' in group.group(0)]
        if len(groups) != 1:
            raise SystemExit(f"FAIL: {port} has {len(groups)} {kind} groups on {clock}")
        group = groups[0]
        new_group = pad_table(group.group(0), f"{transition}_constraint", padding)
        text = text[:start] + pin[:group.start()] + new_group + pin[group.end():] + text[end:]
        padded.append((padding, kind, port, transition, netlist_value, model[key][1]))

    # Say so in the view
    counts = " and ".join(f"{kind} of {sum(1 for entry in padded if entry[1] == kind)}" for kind in kinds)
    largest = max((entry[0] for entry in padded), default=0.0)
    note = (f"/* {counts[0].upper() + counts[1:]} port arcs raised to the routed netlist's timing at "
            f"{point} ps clock and data slews, by at most {largest:.2f} ps (flow/view_pad.py). */\n")
    header = text.index("{\n") + 2
    text = text[:header] + "  " + note + text[header:]
    with open(out_path, "w") as out:
        out.write(text)
    for padding, kind, port, transition, netlist_value, model_value in sorted(padded, reverse=True)[:10]:
        print(f"padded {kind} {transition:4} {port:22} netlist {netlist_value:9.2f} view {model_value:9.2f} +{padding:.2f}")
    print(f"{out_path}: {counts} arcs raised, by at most {largest:.2f} ps")


if __name__ == "__main__":
    main()
