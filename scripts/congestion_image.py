#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_image.py    Picture of the global routing congestion map
# ----------------------------------------------------------------------------

import struct
import sys
import zlib

# ----------------------------------------------------------------------------
# Colours by use of the fullest layer
# ----------------------------------------------------------------------------

SCALE = 3
MACRO = (90, 90, 90)


def colour(percent):
    if percent >= 100:
        return (255, 0, 255)
    if percent >= 90:
        return (255, 0, 0)
    if percent >= 75:
        return (255, 140, 0)
    if percent >= 50:
        return (230, 220, 0)
    if percent >= 25:
        return (40, 170, 60)
    return (10, 40, 90)


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def read_map(path):
    macros = []
    rows = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[0] == "grid":
                columns, height = int(words[1]), int(words[2])
            elif words[0] == "macro":
                macros.append(tuple(int(word) for word in words[1:5]))
            else:
                rows.append([int(word) for word in words])
    if len(rows) != height or any(len(row) != columns for row in rows):
        sys.exit(f"congestion_image: {path} does not hold a {columns} x {height} grid")
    return rows, macros


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_image.py MAP PNG")
    rows, macros = read_map(sys.argv[1])
    cells = [[colour(value) for value in row] for row in rows]

    # Macros block their layers whole, so they are drawn grey and not counted
    for x_low, y_low, x_high, y_high in macros:
        for y in range(y_low, y_high + 1):
            for x in range(x_low, x_high + 1):
                cells[y][x] = MACRO
                rows[y][x] = None

    # North up
    pixels = []
    for row in reversed(cells):
        line = [pixel for pixel in row for _ in range(SCALE)]
        pixels.extend([line] * SCALE)
    write_png(sys.argv[2], pixels)

    values = [value for row in rows for value in row if value is not None]
    counts = {limit: sum(value >= limit for value in values) for limit in (75, 90, 100)}
    total = len(values)
    print("congestion_image: " + ", ".join(
        f"{100.0 * count / total:.2f} % of gcells at {limit} % or more" for limit, count in counts.items()))


if __name__ == "__main__":
    main()
