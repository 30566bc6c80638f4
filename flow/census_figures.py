#!/usr/bin/env python3
# Sign-off figures of a clock census

import json
import sys
from pathlib import Path

POWER = [
    ("total", "power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("leakage", "leakage_power_mw"),
]

SLACK = [
    ("setup SS", "setup_slack_func_SS_ns"),
    ("hold SS", "hold_slack_func_SS_ns"),
    ("setup FF", "setup_slack_func_FF_ns"),
    ("hold FF", "hold_slack_func_FF_ns"),
]


def fail(text):
    print(f"census: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: census_figures.py REPORT_JSON")
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"no sign-off report {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        fail(f"can't read the figures of {path}: {error}")

    # Look up each figure
    def figure(key):
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{path} has no figure {key}")
        return value

    names = POWER + SLACK + [("cells", "placed_cells"), ("IR drop", "ir_drop_pct")]
    values = {key: figure(key) for _, key in names}

    # Print power by group, then slack, cells and drop
    for label, key in POWER:
        print(f"power     {label:<16} {values[key]:9.3f} mW")
    for label, key in SLACK:
        print(f"slack     {label:<16} {values[key] * 1000:+9.1f} ps")
    print(f"cells     placed           {int(values['placed_cells']):9d}")
    print(f"IR drop   worst            {values['ir_drop_pct']:9.2f} %")


main()
