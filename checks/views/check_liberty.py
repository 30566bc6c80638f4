#!/usr/bin/env python3
"""Top Liberty check"""

import os
import re
import shlex
import subprocess
import sys

TOLERANCE_SHARE = 0.01
TOLERANCE_PS = 2.0


def write_wrapper(lib_path, wrapper_path):
    """Write a module that instantiates the view's cell with every port brought out."""
    text = open(lib_path).read()
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    if not cell or cell.group(1) != "sajama_fsc":
        raise SystemExit(f"FAIL: {lib_path} has no cell sajama_fsc")
    ports = {}
    for name, body in re.findall(r'\bpin\s*\(\s*"([^"]+)"\s*\)\s*\{([^{}]*)', text):
        direction = re.search(r'direction\s*:\s*(\w+)', body)
        if not direction:
            raise SystemExit(f"FAIL: pin {name} has no direction")
        base, _, bit = name.partition("[")
        entry = ports.setdefault(base, [direction.group(1), set()])
        if bit:
            entry[1].add(int(bit.rstrip("]")))
    if not ports:
        raise SystemExit(f"FAIL: {lib_path} has no pins")
    declarations = []
    for base, (direction, bits) in sorted(ports.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {direction} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(ports))
    with open(wrapper_path, "w") as wrapper:
        wrapper.write("module sajama_fsc_wrapper (\n  " + ",\n  ".join(sorted(ports)) + "\n);\n")
        wrapper.write("\n".join(declarations) + "\n")
        wrapper.write(f"  sajama_fsc u_top (\n{connections}\n  );\nendmodule\n")
    print(f"wrapper: {len(ports)} ports of {lib_path}", flush=True)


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
        if len(fields) != 3:
            raise SystemExit(f"FAIL: unparsed line in {environment['ARC_RESULTS']}: {line.strip()}")
        arcs[(fields[0], fields[1])] = float(fields[2])
    if not arcs:
        raise SystemExit(f"FAIL: the {environment['ARC_SOURCE']} session measured no arcs")
    return arcs


def main():
    corner, lib_path, netlist, spef, tile_lib, tile_lef, work = sys.argv[1:8]
    command = shlex.split(os.environ["PNR"]) + ["checks/views/arcs.tcl"]
    os.makedirs(work, exist_ok=True)
    wrapper = os.path.join(work, "wrapper.v")
    write_wrapper(lib_path, wrapper)
    common = dict(os.environ, ARC_CORNER=corner)
    netlist_arcs = run_session(command, os.path.join(work, "netlist.log"), dict(
        common, ARC_SOURCE="netlist", ARC_NETLIST=netlist, ARC_SPEF=spef, ARC_TILE_LIB=tile_lib, ARC_TILE_LEF=tile_lef,
        ARC_RESULTS=os.path.join(work, "netlist.arcs")))
    model_arcs = run_session(command, os.path.join(work, "model.log"), dict(
        common, ARC_SOURCE="model", ARC_LIB=lib_path, ARC_WRAPPER=wrapper,
        ARC_RESULTS=os.path.join(work, "model.arcs")))

    # Compare each arc
    if set(netlist_arcs) != set(model_arcs):
        raise SystemExit(f"FAIL: the sessions measured different arcs: {sorted(set(netlist_arcs) ^ set(model_arcs))}")
    failures = 0
    print(f"{'arc':22} {'port':22} {'netlist':>9} {'model':>9} {'diff':>7} {'allowed':>7}")
    for key in sorted(netlist_arcs):
        netlist_value = netlist_arcs[key]
        model_value = model_arcs[key]
        difference = model_value - netlist_value
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * max(abs(netlist_value), abs(model_value)))
        verdict = "ok" if abs(difference) <= allowed else "FAIL"
        failures += verdict == "FAIL"
        print(f"{key[0]:22} {key[1]:22} {netlist_value:9.1f} {model_value:9.1f} {difference:+7.1f} {allowed:7.1f} {verdict}")
    if failures:
        print(f"FAIL: {failures} of {len(netlist_arcs)} arcs of {lib_path} differ from the netlist at {corner}")
        return 1
    print(f"PASS: {len(netlist_arcs)} arcs of {lib_path} match the netlist at {corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
