#!/usr/bin/env python3
# Static IR-drop map of a rail as a PNG

import argparse
import csv
import struct
import sys
import zlib


def fail(message):
    print(f"ir_map: FAIL {message}")
    sys.exit(1)


# Read the worst drop in each tile of the die
# A hardened block is one pin at its centre, and is drawn over its whole outline
def read_tiles(path, rail, supply, tile, blocks):
    tiles = {}
    width = height = 0.0
    rows = 0
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle)
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                fail(f"{path} has no column '{field}'")
        for record in reader:
            try:
                x = float(record["X location"])
                y = float(record["Y location"])
                voltage = float(record["Voltage"])
            except ValueError:
                fail(f"{path}: unreadable line {reader.line_num}")
            drop = supply - voltage if rail == "VDD" else voltage
            size = next((blocks[prefix] for prefix in blocks if record["Instance"].startswith(prefix)), None)
            if size:
                for column in range(int((x - size[0] / 2) // tile), int((x + size[0] / 2) // tile) + 1):
                    for row in range(int((y - size[1] / 2) // tile), int((y + size[1] / 2) // tile) + 1):
                        tiles[(column, row)] = max(tiles.get((column, row), 0.0), drop)
            else:
                key = (int(x // tile), int(y // tile))
                tiles[key] = max(tiles.get(key, 0.0), drop)
            width = max(width, x)
            height = max(height, y)
            rows += 1
    if rows == 0:
        fail(f"{path} holds no pins")
    return tiles, width, height, rows


# Map a drop to a colour from blue (none) through green and yellow to red (the limit)
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rail", action="append", required=True, help="RAIL=voltage.csv, one a rail, drawn top down")
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop drawn in full red, in % of the supply")
    parser.add_argument("--tile", type=float, default=2.0, help="tile edge in um")
    parser.add_argument("--block", action="append", default=[], help="PREFIX=WxH, instances drawn over their outline in um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    blocks = {}
    for entry in args.block:
        prefix, _, size = entry.partition("=")
        try:
            blocks[prefix] = tuple(float(value) for value in size.split("x"))
        except ValueError:
            fail(f"--block takes PREFIX=WxH, not '{entry}'")
        if len(blocks[prefix]) != 2:
            fail(f"--block takes PREFIX=WxH, not '{entry}'")

    panels = []
    for entry in args.rail:
        rail, _, path = entry.partition("=")
        if rail not in ("VDD", "VSS") or not path:
            fail(f"--rail takes VDD=FILE or VSS=FILE, not '{entry}'")
        print(f"ir_map: reading {rail} from {path}")
        tiles, width, height, rows = read_tiles(path, rail, args.supply, args.tile, blocks)
        worst = max(tiles.values())
        print(f"ir_map: {rail} {rows} pins, worst drop {1e3 * worst:.2f} mV ({100 * worst / args.supply:.2f}%)")
        panels.append((tiles, int(width // args.tile) + 1, int(height // args.tile) + 1))

    # Stack the panels with a white gap, north up
    gap = 4
    columns = max(panel[1] for panel in panels)
    rows = sum(panel[2] for panel in panels) + gap * (len(panels) - 1)
    limit = args.supply * args.limit_pct / 100
    pixels = []
    for index, (tiles, panel_columns, panel_rows) in enumerate(panels):
        if index:
            pixels += [(255, 255, 255)] * (columns * gap)
        for row in range(panel_rows - 1, -1, -1):
            for column in range(columns):
                drop = tiles.get((column, row))
                pixels.append((235, 235, 235) if drop is None else colour(drop / limit))
    write_png(args.output, pixels, columns, rows)
    print(f"ir_map: wrote {args.output}, {columns} x {rows} pixels, red at {args.limit_pct}%")


main()
