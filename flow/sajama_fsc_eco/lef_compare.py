#!/usr/bin/env python3
"""Abstract comparison"""

import difflib
import sys
from pathlib import Path

SHOWN = 6


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py LEF REFERENCE_LEF")
    paths = [Path(name) for name in sys.argv[1:]]
    print(f"comparing {paths[0]} with {paths[1]}", flush=True)

    # Read both abstracts
    missing = [str(path) for path in paths if not path.is_file() or path.stat().st_size == 0]
    if missing:
        print(f"FAIL  lef/inputs: missing or empty: {', '.join(missing)}")
        print("abstract comparison: 1 failed")
        return 1
    texts = [path.read_bytes() for path in paths]
    print(f"PASS  lef/inputs: {len(texts[0])} and {len(texts[1])} bytes")

    # Compare byte for byte
    # Both come from the same abstract script in one checkout, so even the writer's stamp line
    # must agree.
    if texts[0] == texts[1]:
        lines = texts[0].count(b"\n")
        pins = texts[0].count(b"\n  PIN ")
        print(f"PASS  lef/equal: identical byte for byte, {lines} lines, {pins} pins")
        print("abstract comparison: 0 failed")
        return 0
    ours, theirs = (text.decode(errors="replace").splitlines() for text in texts)
    changed = [line for line in difflib.unified_diff(theirs, ours, str(paths[1]), str(paths[0]), n=0, lineterm="")
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    comment_only = all(line[1:].lstrip().startswith("#") for line in changed)
    print(f"FAIL  lef/equal: {len(changed)} lines differ{' (comment lines only)' if comment_only else ''}, "
          f"{len(ours)} lines against {len(theirs)}")
    for line in changed[:SHOWN]:
        print(f"    {line}")
    print("abstract comparison: 1 failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
