#!/usr/bin/env python3
"""Scan chain lengths"""

import argparse
import re
import sys
from pathlib import Path

# Chain lines of the scan shift check and of the floorplan rule check
PATTERNS = [
    re.compile(r"^chain (\d+): (PASS|FAIL) length (\d+)"),
    re.compile(r"^(PASS|FAIL)  chain/(\d+): (\d+) flops"),
]


def read_chains(path):
    """Return each chain's verdicts and lengths as found in a log."""
    found = {}
    for line in path.read_text(errors="replace").splitlines():
        for pattern in PATTERNS:
            match = pattern.match(line)
            if not match:
                continue
            groups = match.groups()
            chain, verdict = (groups[0], groups[1]) if groups[1] in ("PASS", "FAIL") else (groups[1], groups[0])
            found.setdefault(int(chain), []).append((verdict, int(groups[2])))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("expected", nargs="+", help="CHAIN:LENGTH")
    arguments = parser.parse_args()
    expected = {}
    for item in arguments.expected:
        chain, length = item.split(":")
        expected[int(chain)] = int(length)
    log = Path(arguments.log)
    print(f"chain lengths in {log}: {len(expected)} chains, {sum(expected.values())} flops expected", flush=True)
    failed = 0

    # Read the log
    found = read_chains(log) if log.is_file() else {}
    if not found:
        print(f"FAIL  lengths/inputs: {'no chain line in' if log.is_file() else 'no log'} {log}")
        print("chain lengths: 1 failed")
        return 1

    # Judge each chain
    for chain in sorted(set(expected) | set(found)):
        seen = found.get(chain, [])
        if chain not in expected:
            detail, ok = f"{len(seen)} lines for a chain that is not expected", False
        elif len(seen) != 1:
            detail, ok = f"{len(seen)} lines, one expected", False
        else:
            verdict, length = seen[0]
            ok = verdict == "PASS" and length == expected[chain]
            detail = f"{length} flops ({expected[chain]} expected), check {verdict}"
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  length/{chain}: {detail}")
    total = sum(length for lines in found.values() for _, length in lines)
    print(f"{'PASS' if total == sum(expected.values()) else 'FAIL'}  lengths/total: {total} flops on "
          f"{len(found)} chains ({sum(expected.values())} expected)")
    failed += total != sum(expected.values())
    print(f"chain lengths: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
