# Netlist preparation for simulation
import argparse
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
CELL_MASTER = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(L|SL)(\s)")
MODULE = re.compile(r"^\s*module\s+(\w+)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PORT_WIDTH = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def model_names(paths):
    names = set()
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = MODULE.match(line)
            if match:
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--scan-chains", type=int)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    models = model_names(args.models)
    modules = {}
    ports = {}
    dropped = 0
    renamed = 0
    spares = 0
    lines_out = []

    # Drop fill and tap cells, map cells onto the kit's models
    # The kit's behavioural models exist only for RVT, and every Vt behaves alike. Cells that
    # the project models itself keep their names.
    for netlist in args.netlists:
        path = Path(netlist)
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"FAIL no netlist {netlist}")
        print(f"reading {netlist}", flush=True)
        current = None
        for line in path.read_text().splitlines():
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                modules[current] = {}
                ports[current] = {}
            if PHYSICAL_ONLY.match(line):
                dropped += 1
                continue
            match = CELL_MASTER.match(line)
            if match and f"{match.group(2)}_ASAP7_75t_{match.group(3)}" not in models:
                line = CELL_MASTER.sub(r"\1\2_ASAP7_75t_R\4", line, count=1)
                renamed += 1
            if current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                    master = match.group(1)
                    # Spare flops are on no chain until a change uses them
                    if match.group(2).lstrip("\\").startswith("spare_"):
                        spares += 1
                    else:
                        modules[current][master] = modules[current].get(master, 0) + 1
                match = PORT_WIDTH.match(line)
                if match:
                    width = 1 if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
                    ports[current][match.group(4)] = width
            lines_out.append(line)
    print(f"dropped {dropped} fill and tap cells, mapped {renamed} cells onto the kit's models, "
          f"left {spares} spare cells out of the count", flush=True)

    if args.top not in modules:
        sys.exit(f"FAIL no module {args.top} in the netlists")

    # Count scan flops through the hierarchy
    def scan_flops(module):
        total = 0
        for master, count in modules[module].items():
            if master.startswith("SDFH"):
                total += count
            elif master in modules:
                total += count * scan_flops(master)
        return total

    flops = scan_flops(args.top)
    for module in modules:
        print(f"module {module}: {scan_flops(module)} scan flops", flush=True)

    # Check the scan ports against the expected chain count
    if args.scan_chains is not None:
        for port in ("scan_in", "scan_out"):
            width = ports[args.top].get(port)
            if width != args.scan_chains:
                sys.exit(f"FAIL {args.top}.{port} has {width} bits, {args.scan_chains} chains expected")
        print(f"{args.top}: {args.scan_chains} scan ports each way", flush=True)

    Path(args.out).write_text("\n".join(lines_out) + "\n")
    Path(args.out).with_suffix(".flops").write_text(f"{flops}\n")
    print(f"wrote {args.out} with {flops} scan flops under {args.top}", flush=True)


if __name__ == "__main__":
    main()
