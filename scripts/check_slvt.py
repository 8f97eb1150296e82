#!/usr/bin/env python3
"""SLVT share of the standard cells in a placed DEF."""

import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(\s+\+.*)?;\s*$")
HEADER = re.compile(r"^COMPONENTS\s+(\d+)\s*;\s*$")


def fail(message):
    print(f"check_slvt: FAIL: {message}")
    sys.exit(1)


def read_components(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    masters = []
    expected = None
    inside = False
    for number, line in enumerate(lines, 1):
        if not inside:
            header = HEADER.match(line)
            if header:
                expected = int(header.group(1))
                inside = True
            continue
        if line.strip() == "END COMPONENTS":
            break
        match = COMPONENT.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line in COMPONENTS: {line.strip()}")
        masters.append(match.group(2))
    else:
        fail(f"{path}: no complete COMPONENTS section")
    if len(masters) != expected:
        fail(f"{path}: COMPONENTS says {expected}, found {len(masters)}")
    return masters


def main():
    if len(sys.argv) != 2:
        fail("usage: check_slvt.py PLACED.def")
    path = sys.argv[1]
    print(f"check_slvt: reading {path}")
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    macros = 0
    for master in read_components(path):
        if master.startswith("fakeram"):
            macros += 1
            continue
        kind = CELL.match(master)
        if not kind:
            fail(f"cell {master} is neither a kit cell nor a known macro")
        if PHYSICAL.match(master):
            physical += 1
            continue
        counts[kind.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        fail(f"{path} holds no standard cells")
    share = 100.0 * counts["SL"] / total
    print(f"check_slvt: {total} logic cells (taps, fill and decap left out: {physical}; macros: {macros})")
    print(f"check_slvt: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    print(f"check_slvt: SLVT share {share:.1f}%, limit {LIMIT_PCT:.0f}%")
    if share > LIMIT_PCT:
        fail(f"SLVT share {share:.1f}% is over {LIMIT_PCT:.0f}%")
    print("check_slvt: PASS")


if __name__ == "__main__":
    main()
