#!/usr/bin/env python3
"""Draw the placement of a routed mr_top, one colour per unit, as a small PNG."""
import argparse
import json
import re
import struct
import sys
import zlib

SCALE = 4
BACKGROUND = (24, 24, 24)

# Unit of a cell from its hierarchical name; the first match wins
UNITS = [
    (r"core\.engines\[0\]\.", "engine 0", (230, 80, 70)),
    (r"core\.engines\[1\]\.", "engine 1", (240, 160, 50)),
    (r"core\.engines\[2\]\.", "engine 2", (220, 220, 60)),
    (r"core\.engines\[3\]\.", "engine 3", (90, 200, 90)),
    (r"core\.engines\[4\]\.", "engine 4", (70, 190, 210)),
    (r"core\.engines\[5\]\.", "engine 5", (110, 120, 240)),
    (r"core\.sdram_a_controller\.", "SDRAM A controller", (200, 110, 220)),
    (r"core\.sdram_b_controller\.", "SDRAM B controller", (240, 130, 180)),
    (r"core\.arbiter\.", "memory arbiter", (150, 60, 20)),
    (r"core\.dma\.", "frame DMA", (40, 110, 60)),
    (r"core\.scheduler\.", "tile scheduler", (160, 40, 120)),
    (r"core\.markers\.", "host-marker writer", (60, 60, 150)),
    (r"core\.results\.", "result formatter", (20, 130, 140)),
    (r"core\.camera\.", "camera capture", (150, 150, 40)),
    (r"core\.(udp|mac|registers|management)\.", "network and registers", (250, 250, 180)),
    (r"core\.flash\.", "flash controller", (120, 70, 40)),
    (r"core\.", "other core logic", (200, 200, 200)),
    (r"", "top level", (255, 255, 255)),
    (None, "carry cells of no known unit", (110, 110, 110)),
]
UNKNOWN = len(UNITS) - 1
TOP = len(UNITS) - 2


def unit_of(name):
    for index, (pattern, _, _) in enumerate(UNITS):
        if pattern is not None and re.match(pattern, name):
            return index
    return TOP


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[y * width:(y + 1) * width] for channel in pixel)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="nextpnr --write JSON of the routed design")
    parser.add_argument("png")
    arguments = parser.parse_args()

    with open(arguments.routed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        print(f"placement_png: expected the one flat module nextpnr writes, found {len(modules)}")
        return 1
    module = next(iter(modules.values()))
    cells = module["cells"]

    # Cells the packer renamed (carry chains) are known by the nets they drive
    net_unit = {}
    for name, net in module.get("netnames", {}).items():
        unit = unit_of(name)
        for bit in net.get("bits", []):
            if isinstance(bit, int) and unit < net_unit.get(bit, TOP):
                net_unit[bit] = unit

    tiles = {}
    placed = 0
    counts = [0] * len(UNITS)
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            print(f"placement_png: cannot read bel '{bel}' of {name}")
            return 1
        x, y = int(match.group(1)), int(match.group(2))
        unit = unit_of(name)
        if unit == TOP and name.startswith("$nextpnr_"):
            unit = UNKNOWN
            for direction_bits in cell.get("connections", {}).values():
                for bit in direction_bits:
                    if isinstance(bit, int) and net_unit.get(bit, TOP) < TOP:
                        unit = min(unit, net_unit[bit])
        tiles.setdefault((x, y), [0] * len(UNITS))[unit] += 1
        counts[unit] += 1
        placed += 1
    if not placed:
        print(f"placement_png: no placed cell in {arguments.routed}")
        return 1

    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [BACKGROUND] * (width * height)
    for (x, y), members in tiles.items():
        known = [index for index in range(UNKNOWN) if members[index]]
        unit = max(known, key=lambda index: members[index]) if known else UNKNOWN
        colour = UNITS[unit][2]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[(y * SCALE + dy) * width + x * SCALE + dx] = colour
    write_png(arguments.png, width, height, pixels)

    print(f"{placed} placed cells in {len(tiles)} tiles of a {columns} x {rows} grid, drawn {width} x {height}")
    for (pattern, label, colour), count in zip(UNITS, counts):
        if count:
            print(f"  {label:20s} rgb{colour}  {count} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
