#!/usr/bin/env python3
"""Hold margin measurement."""

import argparse
import sys


def fail(message):
    sys.exit(f"hold margins: {message}")


# Read a stage's endpoint file: {corner: {endpoint: (slack, startpoint)}}
def read_stage_file(path):
    found = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            corner, endpoint, slack, start = fields
            try:
                value = float(slack)
            except ValueError:
                fail(f"{path}:{number}: slack {slack!r} is not a number")
            table = found.setdefault(corner, {})
            if endpoint not in table or value < table[endpoint][0]:
                table[endpoint] = (value, start)
    if not found:
        fail(f"{path} holds no endpoint")
    return found


# Read sign-off's hold slack of each endpoint from its timing facts, in ps
def read_signoff(path):
    found = {}
    worst = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3 and fields[1] == "min":
                worst = float(fields[2]) * 1000.0
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) != 7 or fields[2] not in ("hold", "output hold"):
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack {fields[4]!r} is not a number")
            endpoint = fields[5]
            if endpoint not in found or value < found[endpoint][0]:
                found[endpoint] = (value, fields[6])
    if not found:
        fail(f"{path} holds no hold slack")
    if worst is None:
        fail(f"{path} has no worst hold slack")
    least = min(value for value, _ in found.values())
    if abs(least - worst) > 0.01:
        fail(f"{path}: least endpoint slack {least:.3f} ps is not the worst {worst:.3f} ps")
    return found


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(round(fraction * (len(ordered) - 1)))))]


HEADER = f"{'count':>6s}  {'least':>7s} {'0.1%':>7s} {'1%':>7s} {'median':>7s} {'99%':>7s} {'99.9%':>7s} {'most':>7s}"


def spread(values):
    if not values:
        return f"{0:6d}"
    return (f"{len(values):6d}  {min(values):7.1f} {quantile(values, 0.001):7.1f} {quantile(values, 0.01):7.1f} "
            f"{quantile(values, 0.5):7.1f} {quantile(values, 0.99):7.1f} {quantile(values, 0.999):7.1f} "
            f"{max(values):7.1f}")


# Tell a scan input, a register's data input and an output port
def kind(endpoint, start):
    if endpoint.endswith("/SI"):
        return "scan shift"
    if "/" not in endpoint:
        return "output port"
    if "/" not in start:
        return "from an input port"
    return "register to register"


def print_groups(label, errors):
    every = [value for values in errors.values() for value in values]
    print(f"    {label:34s}{spread(every)}")
    for name in sorted(errors):
        print(f"      {name:32s}{spread(errors[name])}")
    return every


def main():
    parser = argparse.ArgumentParser(description="Set each stage's view of hold against sign-off's.")
    parser.add_argument("--level", required=True, help="level name for the headings")
    parser.add_argument("--signoff", nargs="+", required=True, metavar="STA_TSV",
                        help="sign-off's timing facts of each mode at the corner")
    parser.add_argument("--corner", default="FF", help="corner of the stage files to compare")
    parser.add_argument("--stage", nargs=4, action="append", default=[],
                        metavar=("NAME", "BEFORE", "AFTER", "MARGIN"),
                        help="a stage's endpoint files before and after its repair, and its margin in ps "
                             "(empty for none); stages in flow order")
    parser.add_argument("--window", type=float, default=25.0,
                        help="endpoints under this slack, in ps, in the stage's view or sign-off's, are measured")
    parser.add_argument("--flat", nargs=3, action="append", default=[], metavar=("MODE", "ALONE", "FLAT"),
                        help="a mode's endpoint files of the tile alone and of the flat top")
    args = parser.parse_args()

    # Read sign-off's slack, the worse of the modes
    signoff = {}
    for path in args.signoff:
        for endpoint, entry in read_signoff(path).items():
            if endpoint not in signoff or entry[0] < signoff[endpoint][0]:
                signoff[endpoint] = entry
    print(f"{args.level}: sign-off hold slack of {len(signoff)} endpoints at {args.corner}, worse of "
          f"{len(args.signoff)} modes, least {min(v for v, _ in signoff.values()):.1f} ps")

    # Read every stage
    stages = []
    for name, before_path, after_path, margin_text in args.stage:
        before = read_stage_file(before_path)
        after = read_stage_file(after_path)
        for table, path in ((before, before_path), (after, after_path)):
            if args.corner not in table:
                fail(f"{path} has no {args.corner} corner")
        margin = float(margin_text) if margin_text else None
        stages.append((name, before, after, margin))

    # Measure each stage's view
    for position, (name, before, after, margin) in enumerate(stages):
        print()
        print(f"{args.level}, stage {name}: hold margin {'none' if margin is None else f'{margin:.1f} ps'}")
        least_before = {}
        for table in before.values():
            for endpoint, (value, _) in table.items():
                least_before[endpoint] = min(value, least_before.get(endpoint, value))
        if margin is not None:
            repaired = [e for e, value in least_before.items() if value < margin]
            cost = [e for e in repaired if least_before[e] >= 0.0]
            print(f"  endpoints under the margin before the repair: {len(repaired)}, "
                  f"of them {len(cost)} not under zero, which the margin alone sends to repair")
        misses = [e for e, value in least_before.items() if value < 0.0]
        print(f"  endpoints under zero before the repair: {len(misses)}")

        # Endpoints that no later stage's repair moved
        moved = set()
        for _, later_before, later_after, _ in stages[position + 1:]:
            for corner, table in later_after.items():
                for endpoint, (value, _) in table.items():
                    earlier = later_before.get(corner, {}).get(endpoint)
                    if earlier is None or abs(earlier[0] - value) > 0.5:
                        moved.add(endpoint)
        view = after[args.corner]
        window = [e for e, (value, _) in view.items()
                  if e in signoff and (value < args.window or signoff[e][0] < args.window)]
        if not window:
            print(f"  no endpoint under {args.window:.0f} ps in either view, so there is no error to measure")
            continue
        errors = {}
        kept = {}
        for endpoint in window:
            value, start = view[endpoint]
            error = value - signoff[endpoint][0]
            errors.setdefault(kind(endpoint, start), []).append(error)
            if endpoint not in moved:
                kept.setdefault(kind(endpoint, start), []).append(error)
        print(f"  stage's {args.corner} slack at the end of the stage less sign-off's, ps, "
              f"endpoints under {args.window:.0f} ps in either view:")
        print(f"    {'':34s}{HEADER}")
        print_groups("all", errors)
        every = print_groups("that no later repair moved", kept)
        if every:
            print(f"  least and largest error, unmoved endpoints: {min(every):.1f} and {max(every):.1f} ps")
        else:
            print("  every endpoint in the window was moved by a later repair")

    # Set the tile alone against the flat top
    for mode, alone_path, flat_path in args.flat:
        alone = read_stage_file(alone_path)
        flat = read_stage_file(flat_path)
        if len(alone) != 1 or len(flat) != 1:
            fail(f"{alone_path} and {flat_path} must hold one corner each")
        alone = next(iter(alone.values()))
        flat = next(iter(flat.values()))
        groups = {}
        near = {}
        instances = set()
        least_flat = None
        for endpoint, (value, start) in flat.items():
            if "/" not in endpoint:
                continue
            instance, inner = endpoint.split("/", 1)
            if inner not in alone or not start.startswith(instance + "/"):
                continue
            instances.add(instance)
            alone_value, alone_start = alone[inner]
            if "/" not in alone_start:
                continue
            loss = alone_value - value
            groups.setdefault(kind(inner, alone_start), []).append(loss)
            if alone_value < args.window or value < args.window:
                near.setdefault(kind(inner, alone_start), []).append(loss)
            least_flat = value if least_flat is None else min(least_flat, value)
        if not groups:
            fail(f"no tile-internal endpoint found in {flat_path}")
        internal = [value for value, start in alone.values() if "/" in start]
        print()
        print(f"{args.level}, mode {mode}: hold slack in the tile alone less in the flat top, ps, "
              f"tile-internal paths of {len(instances)} instances")
        print(f"    {'':34s}{HEADER}")
        every = print_groups("all", groups)
        close = print_groups(f"under {args.window:.0f} ps in either scope", near)
        print(f"  most taken by the flat top: {max(every):.1f} ps over every endpoint, "
              f"{max(close) if close else 0.0:.1f} ps under {args.window:.0f} ps; least tile-internal slack "
              f"alone {min(internal):.1f} ps, in the flat top {least_flat:.1f} ps")


if __name__ == "__main__":
    main()
