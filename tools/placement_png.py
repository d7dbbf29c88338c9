#!/usr/bin/env python3
"""Draws the placement of a routed nextpnr-ecp5 design as a small PNG, one colour per unit."""
import argparse
import fnmatch
import json
import re
import struct
import sys
import zlib

# 5 x 7 glyphs, rows top to bottom; lower case is drawn as upper case
GLYPHS = {
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000", ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000", "-": "00000 00000 00000 11111 00000 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111", "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000", "[": "01110 01000 01000 01000 01000 01000 01110",
    "]": "01110 00010 00010 00010 00010 00010 01110", "/": "00000 00001 00010 00100 01000 10000 00000",
    ":": "00000 01100 01100 00000 01100 01100 00000", "%": "11000 11001 00010 00100 01000 10011 00011",
    "+": "00000 00100 00100 11111 00100 00100 00000", "=": "00000 00000 11111 00000 11111 00000 00000",
    "#": "01010 01010 11111 01010 11111 01010 01010", "*": "00000 00100 10101 01110 10101 00100 00000",
    ">": "01000 00100 00010 00001 00010 00100 01000", "'": "00100 00100 01000 00000 00000 00000 00000",
    "?": "01110 10001 00001 00010 00100 00000 00100",
}
# Kelly's colours of maximum contrast, without the greys
PALETTE = (
    "#0067a5", "#f38400", "#008856", "#be0032", "#875692", "#882d17", "#e68fac", "#a1caf1", "#8db600",
    "#604e97", "#f6a600", "#b3446c", "#2b3d26", "#dcd300", "#654522", "#f99379", "#c2b280", "#e25822",
)
BACKGROUND = "#ffffff"
EMPTY = "#e8e8e8"
INK = "#000000"
OTHER = "#7f7f7f"
UNNAMED = "(unnamed)"


class CheckError(Exception):
    pass


def colour(text):
    if not re.fullmatch(r"#[0-9a-fA-F]{6}", text):
        raise CheckError(f"colour {text} is not #rrggbb")
    return tuple(int(text[index:index + 2], 16) for index in (1, 3, 5))


def load_rules(path, items):
    rules = []
    if path:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise CheckError(f"{path}: {error}")
        for number, line in enumerate(lines, 1):
            # a line starting with # is a comment, a word like #1f77b4 at the end is a colour
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 2:
                raise CheckError(f"{path}:{number}: expected GLOB UNIT [#RRGGBB]")
            shade = None
            if re.fullmatch(r"#[0-9a-fA-F]{6}", words[-1]):
                shade = colour(words[-1])
                words = words[:-1]
            rules.append((words[0], " ".join(words[1:]), shade))
    for item in items:
        match = re.fullmatch(r"([^=]+)=([^#]+)(#[0-9a-fA-F]{6})?", item)
        if not match:
            raise CheckError(f"--unit {item}: expected GLOB=UNIT[#RRGGBB]")
        rules.append((match.group(1), match.group(2).strip(), colour(match.group(3)) if match.group(3) else None))
    return rules


def unit_of(name, rules, kind):
    for pattern, unit, _ in rules:
        if fnmatch.fnmatchcase(name, pattern):
            return unit
    # pads and their registers are named after the port, not the unit behind them
    if kind in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
        return "(I/O)"
    if name.startswith("$"):
        return UNNAMED
    if "." not in name:
        return "(top)"
    return re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])


def load_placement(path, rules, columns, rows):
    try:
        with open(path) as handle:
            routed = json.load(handle)
        modules = routed["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"{path}: {error}")
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one flattened module, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]
    if not cells:
        raise CheckError(f"{path}: no cells")
    tiles = {}
    totals = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            raise CheckError(f"{path}: cell {name} is not placed")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            raise CheckError(f"{path}: cell {name} has an unreadable BEL {bel}")
        x, y = int(match.group(1)), int(match.group(2))
        if x >= columns or y >= rows:
            raise CheckError(f"{path}: BEL {bel} lies outside the {columns} x {rows} grid")
        unit = unit_of(name, rules, cell["type"])
        counts = tiles.setdefault((x, y), {})
        counts[unit] = counts.get(unit, 0) + 1
        totals[unit] = totals.get(unit, 0) + 1
    return tiles, totals


def owner(counts):
    named = {unit: count for unit, count in counts.items() if unit != UNNAMED}
    pool = named or counts
    return max(sorted(pool), key=lambda unit: pool[unit])


def text_width(text):
    return 6 * len(text)


def draw_text(pixels, width, x, y, text, index):
    for character in text.upper():
        glyph = GLYPHS.get(character, GLYPHS["?"]).split()
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    pixels[(y + row) * width + x + column] = index
        x += 6


def write_png(path, width, height, pixels, palette):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = bytearray()
    for y in range(height):
        raw.append(0)
        raw.extend(pixels[y * width:(y + 1) * width])
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    plte = b"".join(bytes(entry) for entry in palette)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", plte) + \
        chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(data)
    return len(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--units", help="file of 'GLOB UNIT [#RRGGBB]' lines, first match wins")
    parser.add_argument("--unit", action="append", default=[], metavar="GLOB=UNIT[#RRGGBB]")
    parser.add_argument("--title", required=True, help="design and seed, printed above the legend")
    parser.add_argument("--columns", type=int, default=127, help="tile columns (X0 to X126 on LFE5U-85F)")
    parser.add_argument("--rows", type=int, default=96, help="tile rows (Y0 to Y95 on LFE5U-85F)")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    parser.add_argument("--limit", type=int, default=100000, help="largest PNG accepted, bytes")
    args = parser.parse_args()

    try:
        if not args.title.strip():
            raise CheckError("the title must name the design and the seed")
        rules = load_rules(args.units, args.unit)
        tiles, totals = load_placement(args.routed, rules, args.columns, args.rows)
    except CheckError as error:
        print(f"placement_png: {error}", file=sys.stderr)
        return 1

    # colours: given ones first, then the palette by unit size; the smallest units share grey
    fixed = {unit: shade for _, unit, shade in rules if shade}
    order = sorted(totals, key=lambda unit: (-totals[unit], unit))
    shades = dict(fixed)
    spare = [colour(entry) for entry in PALETTE if colour(entry) not in fixed.values()]
    merged = []
    for unit in order:
        if unit in shades:
            continue
        if spare:
            shades[unit] = spare.pop(0)
        else:
            shades[unit] = colour(OTHER)
            merged.append(unit)

    palette = [colour(BACKGROUND), colour(EMPTY), colour(INK)]
    index_of = {}
    for unit in order:
        if shades[unit] not in palette:
            palette.append(shades[unit])
        index_of[unit] = palette.index(shades[unit])

    width = args.columns * args.scale
    legend = [(unit, index_of[unit], f"{unit} {totals[unit]} ({100.0 * totals[unit] / sum(totals.values()):.1f}%)")
              for unit in order if unit not in merged]
    if merged:
        count = sum(totals[unit] for unit in merged)
        legend.append((None, palette.index(colour(OTHER)), f"{len(merged)} others {count}"))
    entry_width = max(text_width(label) for _, _, label in legend) + 16
    per_row = max(1, (width - 8) // entry_width)
    legend_rows = (len(legend) + per_row - 1) // per_row
    top = args.rows * args.scale
    height = top + 8 + 12 + legend_rows * 12 + 4
    pixels = bytearray(width * height)

    for y in range(args.rows):
        for x in range(args.columns):
            index = 1
            if (x, y) in tiles:
                index = index_of[owner(tiles[(x, y)])]
            for row in range(y * args.scale, (y + 1) * args.scale):
                start = row * width + x * args.scale
                pixels[start:start + args.scale] = bytes([index]) * args.scale

    cursor = top + 6
    draw_text(pixels, width, 4, cursor, args.title[:(width - 8) // 6], 2)
    cursor += 12
    for number, (_, index, label) in enumerate(legend):
        x = 4 + (number % per_row) * entry_width
        y = cursor + (number // per_row) * 12
        for row in range(y, y + 7):
            pixels[row * width + x:row * width + x + 10] = bytes([index]) * 10
        draw_text(pixels, width, x + 14, y, label, 2)

    size = write_png(args.output, width, height, pixels, palette)
    print(f"placement_png: {args.output}: {width} x {height} px, {size} bytes, "
          f"{len(tiles)} tiles used, {len(totals)} units")
    if size > args.limit:
        print(f"placement_png: {args.output} is larger than {args.limit} bytes", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
