#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF, or in the block built of a top and its partition."""

import argparse
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(\s+\+.*)?;\s*$")
HEADER = re.compile(r"^COMPONENTS\s+(\d+)\s*;\s*$")
DESIGN = re.compile(r"^DESIGN\s+(\S+)\s*;\s*$")


def fail(message):
    print(f"check_slvt: FAIL: {message}")
    sys.exit(1)


def read_components(path):
    """The design's name and the master of each component"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    design = None
    masters = []
    expected = None
    inside = False
    for number, line in enumerate(lines, 1):
        if not inside:
            name = DESIGN.match(line)
            if name:
                design = name.group(1)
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
    if design is None:
        fail(f"{path}: no DESIGN line ahead of COMPONENTS")
    if len(masters) != expected:
        fail(f"{path}: COMPONENTS says {expected}, found {len(masters)}")
    return design, masters


def count_cells(path, partition=None):
    """Logic cells by threshold voltage, and the instances of the partition named"""
    design, masters = read_components(path)
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    macros = 0
    partitions = 0
    for master in masters:
        if master.startswith("fakeram"):
            macros += 1
            continue
        if partition is not None and master == partition:
            partitions += 1
            continue
        kind = CELL.match(master)
        if not kind:
            fail(f"{path}: cell {master} is neither a kit cell nor a known macro")
        if PHYSICAL.match(master):
            physical += 1
            continue
        counts[kind.group(1)] += 1
    if sum(counts.values()) == 0:
        fail(f"{path} holds no standard cells")
    print(f"check_slvt: {path}: design {design}, {sum(counts.values())} logic cells "
          f"(taps, fill and decap left out: {physical}; macros: {macros}"
          + (f"; {partition} instances: {partitions})" if partition is not None else ")"))
    return design, counts, partitions


def report(name, counts):
    """Print one share; true if it is within the limit"""
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total
    print(f"check_slvt: {name}: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, "
          f"SLVT share {share:.2f}%, limit {LIMIT_PCT:.0f}%")
    if share > LIMIT_PCT:
        print(f"check_slvt: MISS: {name}: SLVT share {share:.2f}% is over {LIMIT_PCT:.0f}%")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", help="one level's DEF")
    parser.add_argument("--top", help="the top's routed DEF")
    parser.add_argument("--partition", help="the partition's routed DEF, placed in the top as its instances")
    args = parser.parse_args()
    if args.def_file and (args.top or args.partition):
        fail("give one DEF, or --top and --partition")
    if not args.def_file and not (args.top and args.partition):
        fail("give one DEF, or --top and --partition")

    if args.def_file:
        print(f"check_slvt: reading {args.def_file}")
        _, counts, _ = count_cells(args.def_file)
        within = report("cells", counts)
    else:
        partition, part_counts, _ = count_cells(args.partition)
        _, spine_counts, instances = count_cells(args.top, partition)
        if instances == 0:
            fail(f"{args.top} places no instance of {partition}")
        block_counts = {kind: spine_counts[kind] + instances * part_counts[kind] for kind in spine_counts}
        within = report("partition", part_counts)
        within = report("spine", spine_counts) and within
        within = report(f"block (spine and {instances} partitions)", block_counts) and within
    if not within:
        fail(f"an SLVT share is over {LIMIT_PCT:.0f}%")
    print("check_slvt: PASS")


if __name__ == "__main__":
    main()
