#!/usr/bin/env python3
"""Compares the pins of two LEF abstracts: names, order, directions, uses and shapes."""

import argparse
import re
import sys
from pathlib import Path


def pins(path):
    """Each PIN block of the macro, in order, as its name and its lines without blank space."""
    text = Path(path).read_text()
    blocks = re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not blocks:
        raise SystemExit(f"lef_pins: FAIL: {path}: no PIN block")
    return [(name, [" ".join(line.split()) for line in body.splitlines() if line.strip()]) for name, body in blocks]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("lef")
    options = parser.parse_args()
    reference = pins(options.reference)
    lef = pins(options.lef)

    misses = []
    if [name for name, _ in reference] != [name for name, _ in lef]:
        misses.append("pin names or order differ")
    for (name, body), (_, other) in zip(reference, lef):
        if body != other:
            misses.append(f"pin {name} differs")
    for miss in misses[:20]:
        print(f"lef_pins: {miss}")
    if misses:
        print(f"lef_pins: FAIL: {len(misses)} differences between {options.reference} and {options.lef}")
        return 1
    shapes = sum(sum(line.startswith("RECT") for line in body) for _, body in lef)
    print(f"lef_pins: PASS: {len(lef)} pins with {shapes} shapes equal to {options.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
