#!/usr/bin/env python3
"""Liberty check of a level"""

import argparse
import os
import shlex
import subprocess
import sys

sys.path.insert(0, "flow")
from view_wrapper import write_wrapper  # noqa: E402

TOLERANCE_SHARE = 0.01
TOLERANCE_PS = 2.0
PAD_ROUNDING_PS = 0.005
POINTS = ["20/20", "40/80"]
KINDS = ["setup", "hold", "clock_to_output_max", "clock_to_output_min"]


# Arcs left out of each view
# A view is written from its level's functional constraints. The top's make setup from the scan
# inputs and hold from the reset inputs false paths. The tile's have no false path, and its view
# keeps the shift arcs of scan_in and scan_en since the enable is freed.
LEFT_OUT = {
    "sajama_fsc": [("setup", "scan_in"), ("hold", "rst_n"), ("hold", "ring_rst_n")],
    "blend_tile": [],
}


def left_out(level, kind, port):
    """Tell whether the level's view leaves out an arc of a port or of any bit of a bus."""
    return any(kind == left_kind and (port == name or port.startswith(name + "["))
               for left_kind, name in LEFT_OUT[level])


def run_session(command, log, environment):
    """Run one timing session and return its arcs."""
    print(f"timing the {environment['ARC_SOURCE']} at {environment['ARC_CORNER']}", flush=True)
    with open(log, "w") as log_file:
        try:
            result = subprocess.run(command, env=environment, stdout=log_file, stderr=subprocess.STDOUT,
                                    timeout=1800)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"FAIL: the {environment['ARC_SOURCE']} session timed out (log {log})")
    if result.returncode != 0:
        raise SystemExit(f"FAIL: the {environment['ARC_SOURCE']} session exited {result.returncode} (log {log})")
    arcs = {}
    for line in open(environment["ARC_RESULTS"]):
        fields = line.split()
        if len(fields) != 6 or fields[0] not in POINTS or fields[1] not in KINDS:
            raise SystemExit(f"FAIL: unparsed line in {environment['ARC_RESULTS']}: {line.strip()}")
        arcs[tuple(fields[:4])] = (fields[4], float(fields[5]))
    for point in POINTS:
        for kind in KINDS:
            if not any(key[0] == point and key[1] == kind for key in arcs):
                raise SystemExit(f"FAIL: the {environment['ARC_SOURCE']} session measured no {kind} arc at {point}")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEFT_OUT))
    parser.add_argument("corner", choices=["SS", "TT", "FF"])
    parser.add_argument("lib_path")
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("work")
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--pad-point", choices=POINTS)
    arguments = parser.parse_args()
    level, corner, lib_path, work = arguments.level, arguments.corner, arguments.lib_path, arguments.work
    command = shlex.split(os.environ["PNR"]) + ["flow/common/port_arcs.tcl"]
    os.makedirs(work, exist_ok=True)
    wrapper = os.path.join(work, "wrapper.v")
    write_wrapper(lib_path, wrapper, level)
    common = dict(os.environ, ARC_SETTINGS=f"flow/{level}/arc_settings.tcl", ARC_CORNER=corner,
                  ARC_POINTS=" ".join(POINTS))
    netlist_arcs = run_session(command, os.path.join(work, "netlist.log"), dict(
        common, ARC_SOURCE="netlist", ARC_NETLIST=arguments.netlist, ARC_SPEF=arguments.spef,
        ARC_MACRO_LEFS=" ".join(arguments.macro_lef), ARC_MACRO_LIBS=" ".join(arguments.macro_lib),
        ARC_RESULTS=os.path.join(work, "netlist.arcs")))
    model_arcs = run_session(command, os.path.join(work, "model.log"), dict(
        common, ARC_SOURCE="model", ARC_LIB=lib_path, ARC_WRAPPER=wrapper,
        ARC_RESULTS=os.path.join(work, "model.arcs")))

    # Match the arcs
    failures = []
    for key in sorted(set(netlist_arcs) | set(model_arcs)):
        point, kind, transition, port = key
        expected = not left_out(level, kind, port)
        if key in model_arcs and not expected:
            failures.append(f"{kind} {transition} {port} at {point}: in the view, though its constraints leave it out")
        elif key not in model_arcs and expected:
            failures.append(f"{kind} {transition} {port} at {point}: timed in the netlist, missing from the view")
        elif key not in netlist_arcs and key in model_arcs:
            failures.append(f"{kind} {transition} {port} at {point}: in the view, no such path in the netlist")

    # Compare each arc
    # A difference counts against the larger of the tolerances, and both signs fail. At the point
    # where the view's setup was padded, a setup arc earlier than the netlist's fails as well.
    print(f"{'point':6} {'arc':20} {'arcs':>5} {'largest difference':>30}")
    compared = 0
    for point in POINTS:
        for kind in KINDS:
            keys = [key for key in netlist_arcs if key[:2] == (point, kind) and key in model_arcs
                    and not left_out(level, kind, key[3])]
            worst = (0.0, None)
            for key in keys:
                (netlist_clock, netlist_value), (model_clock, model_value) = netlist_arcs[key], model_arcs[key]
                difference = model_value - netlist_value
                allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * max(abs(netlist_value), abs(model_value)))
                if netlist_clock != model_clock:
                    failures.append(f"{kind} {key[2]} {key[3]} at {point}: on {netlist_clock} in the netlist, "
                                    f"{model_clock} in the view")
                if abs(difference) > allowed:
                    failures.append(f"{kind} {key[2]} {key[3]} at {point}: netlist {netlist_value:.1f}, "
                                    f"view {model_value:.1f}, difference {difference:+.1f} ps, allowed {allowed:.1f}")
                elif kind == "setup" and point == arguments.pad_point and difference < -PAD_ROUNDING_PS:
                    failures.append(f"setup {key[2]} {key[3]} at {point}: netlist {netlist_value:.3f}, "
                                    f"view {model_value:.3f}, early by {-difference:.3f} ps where it is padded")
                if abs(difference) >= abs(worst[0]):
                    worst = (difference, key)
            compared += len(keys)
            where = f"{worst[1][2]} {worst[1][3]}" if worst[1] else "none"
            print(f"{point:6} {kind:20} {len(keys):5} {worst[0]:+8.2f} ps ({where})")
    for failure in failures:
        print(f"  fail {failure}")
    if failures:
        print(f"FAIL: {len(failures)} of {compared} arcs of {lib_path} differ from the netlist at {corner}")
        return 1
    print(f"PASS: {compared} arcs of {lib_path} match the netlist at {corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
