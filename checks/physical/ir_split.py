# Static drop split between the tile and the top

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

TILE_LIMIT_PCT = 0.5
TOP_LIMIT_PCT = 2.5
TOTAL_LIMIT_PCT = 3.0
SRAM_MASTER = "fakeram_256x64"
SRAM_MW = 3.0
BUMP_PITCH_UM = 50.0
BUMP_SIZE_UM = 16.0

failed = 0


def verdict(ok, name, detail):
    global failed
    if not ok:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")


class Unreadable(Exception):
    pass


# Read the drop of each net from a sign-off report
# Each net is an item drop/NET whose text starts with the drop in percent; the figure ir_drop_pct
# is the worst of them and must agree.
def net_drops(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        left_out = " (the run left it out)" if "ir" in report.get("not_run", []) else ""
        raise Unreadable(f"{path} has no ir check{left_out}")
    if check.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{path}: the ir check ended as {check.get('status')!r}")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"\s*(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if not match:
            raise Unreadable(f"{path}: unparsed item {item.get('name')}: {item.get('text')!r}")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise Unreadable(f"{path}: the ir check names no net")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)) or not math.isclose(figure, max(drops.values()), rel_tol=1e-3, abs_tol=1e-4):
        raise Unreadable(f"{path}: ir_drop_pct {figure!r} is not the worst net's drop {max(drops.values())}")
    return drops, check.get("notes", [])


# Read a configuration with the files it includes
def configuration(path, root):
    data = tomllib.loads(Path(path).read_text())
    included = data.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merged = configuration(root / name, root)
        for key, value in merged.items():
            if isinstance(value, dict) and isinstance(data.get(key), dict):
                data[key] = {**value, **data[key]}
            else:
                data.setdefault(key, value)
    return data


# Read each net's feed points as layer, x and y
def points(table, source):
    found = {}
    for net, listed in table.get("sources", {}).items():
        rows = []
        for row in listed:
            if not (isinstance(row, list) and len(row) == 3 and isinstance(row[0], str)
                    and all(isinstance(value, (int, float)) for value in row[1:])):
                raise Unreadable(f"{source}: sources.{net} holds {row!r}, not [layer, x, y]")
            rows.append((row[0], round(row[1], 3), round(row[2], 3)))
        found[net] = rows
    return found


# Group a net's feed points into pads
# Points under one pad share its x and lie within the pad's size along the strap.
def pads(rows):
    groups = []
    for layer, x, y in sorted(rows, key=lambda row: (row[1], row[2])):
        if groups and groups[-1][0] == x and y - groups[-1][1][0] < BUMP_SIZE_UM:
            groups[-1][1].append(y)
        else:
            groups.append((x, [y]))
    return [(x, sum(ys) / len(ys), max(ys) - min(ys)) for x, ys in groups]


def on_grid(value, origin):
    steps = (value - origin) / BUMP_PITCH_UM
    return abs(steps - round(steps)) < 1e-4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--bumps", required=True)
    arguments = parser.parse_args()

    print(f"IR drop split: tile {arguments.tile_report}, top {arguments.top_report}")
    missing = [path for path in (arguments.tile_report, arguments.top_report, arguments.top_config, arguments.bumps)
               if not Path(path).is_file()]
    verdict(not missing, "inputs", f"missing: {', '.join(missing)}" if missing else "present")
    if missing:
        return

    # Judge each level and the sum
    try:
        tile, _ = net_drops(arguments.tile_report)
        top, top_notes = net_drops(arguments.top_report)
    except Unreadable as error:
        verdict(False, "reports", str(error))
        return
    for net, drop in sorted(tile.items()):
        verdict(drop <= TILE_LIMIT_PCT, f"tile/{net}", f"{drop:.3f}% (at most {TILE_LIMIT_PCT}%)")
    for net, drop in sorted(top.items()):
        verdict(drop <= TOP_LIMIT_PCT, f"top/{net}", f"{drop:.3f}% (at most {TOP_LIMIT_PCT}%)")
    verdict(set(tile) == set(top), "nets", f"tile {sorted(tile)}, top {sorted(top)}")
    for net in sorted(set(tile) & set(top)):
        total = tile[net] + top[net]
        verdict(total <= TOTAL_LIMIT_PCT, f"sum/{net}",
                f"{tile[net]:.3f}% + {top[net]:.3f}% = {total:.3f}% (at most {TOTAL_LIMIT_PCT}%)")

    # Check the SRAM power that the top assumes
    root = Path.cwd()
    try:
        config = configuration(Path(arguments.top_config), root)
        listed = points(config.get("power", {}), arguments.top_config)
        written = points(tomllib.loads(Path(arguments.bumps).read_text()), arguments.bumps)
    except (OSError, tomllib.TOMLDecodeError, Unreadable) as error:
        verdict(False, "sources", str(error))
        return
    sram = config.get("power", {}).get("macro_mw", {}).get(SRAM_MASTER)
    verdict(sram == SRAM_MW, "sram_power", f"{SRAM_MASTER} at {sram} mW (assumed {SRAM_MW} mW)")

    # Compare the configured sources with the grid stage's bump list
    for net in sorted(set(listed) | set(written)):
        ours, theirs = set(listed.get(net, [])), set(written.get(net, []))
        verdict(bool(ours) and ours == theirs, f"sources/{net}",
                f"{len(ours)} points in the configuration, {len(theirs)} in the bump list, "
                f"{len(ours - theirs)} only in the configuration, {len(theirs - ours)} only in the bump list")
    verdict(set(listed) == set(written) == set(top), "sources/nets",
            f"configuration {sorted(listed)}, bump list {sorted(written)}, drop reported on {sorted(top)}")

    # Check the pads against the bump array
    # Each rail's pads stand on a 50 um grid, the VSS pads a quarter pitch east and half a pitch
    # north of the VDD pads, each with its points on M9 under its 16 um.
    origin = None
    for net, x_shift, y_shift in (("VDD", 0.0, 0.0), ("VSS", 0.25, 0.5)):
        found = pads(written.get(net, []))
        if origin is None and found:
            origin = (found[0][0], found[0][1])
        layers = {layer for layer, _, _ in written.get(net, [])}
        off = [pad for pad in found if origin is None
               or not on_grid(pad[0], origin[0] + x_shift * BUMP_PITCH_UM)
               or not on_grid(pad[1], origin[1] + y_shift * BUMP_PITCH_UM)
               or pad[2] > BUMP_SIZE_UM]
        verdict(bool(found) and not off and layers == {"M9"}, f"bumps/{net}",
                f"{len(found)} pads on {sorted(layers)}, {len(off)} off the {BUMP_PITCH_UM:g} um grid or wider than "
                f"{BUMP_SIZE_UM:g} um" + (f", first ({off[0][0]:.3f}, {off[0][1]:.3f})" if off else ""))

    # Check that the top's drop was fed from these sources
    for net in sorted(top):
        count = len(written.get(net, []))
        fed = any(f"{net} at the {count} points of power.sources" in note for note in top_notes)
        verdict(fed, f"fed/{net}", f"the top's ir check {'names' if fed else 'does not name'} {count} source points")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        verdict(False, "run", f"stopped: {type(error).__name__}: {error}")
    print(f"IR drop split: {failed} failed")
    sys.exit(1 if failed else 0)
