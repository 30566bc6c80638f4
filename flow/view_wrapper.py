#!/usr/bin/env python3
"""Wrapper of a Liberty view"""

import re
import sys


def write_wrapper(lib_path, wrapper_path, cell_name):
    """Write a module that instantiates the view's cell with every port brought out."""
    text = open(lib_path).read()
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    if not cell or cell.group(1) != cell_name:
        raise SystemExit(f"FAIL: {lib_path} has no cell {cell_name}")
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
        wrapper.write(f"module {cell_name}_wrapper (\n  " + ",\n  ".join(sorted(ports)) + "\n);\n")
        wrapper.write("\n".join(declarations) + "\n")
        wrapper.write(f"  {cell_name} u_view (\n{connections}\n  );\nendmodule\n")
    print(f"wrapper: {len(ports)} ports of {lib_path}", flush=True)


if __name__ == "__main__":
    write_wrapper(sys.argv[1], sys.argv[2], sys.argv[3])
