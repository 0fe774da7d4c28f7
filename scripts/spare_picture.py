import struct
import sys
import zlib

WIDTH = 1600
MARGIN = 10

# PALETTE
WHITE, CORE, LIGHT, MEDIUM, DARK, MACRO, MACRO_EDGE, CHANNEL, MAIN, FIFO, OUTLINE = range(11)
COLOURS = [
    (255, 255, 255), (244, 244, 244), (214, 214, 214), (170, 170, 170), (120, 120, 120),
    (150, 180, 220), (60, 90, 140), (250, 236, 150), (220, 30, 30), (240, 140, 0), (0, 0, 0),
]

# 3 x 5 glyphs for cluster labels, a row a string
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    "m": ["000", "110", "111", "101", "101"], "f": ["011", "100", "110", "100", "100"],
}
SCALE = 2


def read_layout(path):
    layout = {"die": None, "core": None, "macro": [], "channel": [], "cell": [], "cluster": []}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind in ("die", "core") and len(fields) == 5:
                    layout[kind] = [float(value) for value in fields[1:]]
                elif kind in ("macro", "channel") and len(fields) == 5:
                    layout[kind].append([float(value) for value in fields[1:]])
                elif kind == "cell" and len(fields) == 3:
                    layout[kind].append([float(value) for value in fields[1:]])
                elif kind == "cluster" and len(fields) == 6:
                    layout[kind].append([fields[1]] + [float(value) for value in fields[2:]])
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"spare_picture: {path} line {number} not read: {line.strip()}")
    if layout["die"] is None or layout["core"] is None or not layout["cluster"]:
        sys.exit(f"spare_picture: {path} needs a die, a core and at least one cluster")
    return layout


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: python3 scripts/spare_picture.py LAYOUT.txt PICTURE.png")
    layout = read_layout(sys.argv[1])
    x0, y0, x1, y1 = layout["die"]
    scale = (WIDTH - 2 * MARGIN) / (x1 - x0)
    height = int((y1 - y0) * scale) + 2 * MARGIN
    pixels = [bytearray(WIDTH) for _ in range(height)]

    def column(x):
        return min(WIDTH - 1, max(0, int(MARGIN + (x - x0) * scale)))

    def row(y):
        return min(height - 1, max(0, int(height - MARGIN - (y - y0) * scale)))

    def fill(box, colour, least=0):
        left, right = column(box[0]), column(box[2])
        top, bottom = row(box[3]), row(box[1])
        if right - left < least:
            middle = (left + right) // 2
            left, right = middle - least // 2, middle + least // 2
        if bottom - top < least:
            middle = (top + bottom) // 2
            top, bottom = middle - least // 2, middle + least // 2
        left, top, right, bottom = max(0, left), max(0, top), min(WIDTH - 1, right), min(height - 1, bottom)
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                pixels[y][x] = colour
        return left, top, right, bottom

    def frame(left, top, right, bottom, colour):
        for x in range(left, right + 1):
            pixels[top][x] = colour
            pixels[bottom][x] = colour
        for y in range(top, bottom + 1):
            pixels[y][left] = colour
            pixels[y][right] = colour

    def text(x, y, label, colour):
        for glyph in label:
            for line, bits in enumerate(GLYPHS.get(glyph, ["000"] * 5)):
                for place, bit in enumerate(bits):
                    if bit == "1":
                        for dy in range(SCALE):
                            for dx in range(SCALE):
                                px, py = x + place * SCALE + dx, y + line * SCALE + dy
                                if 0 <= px < WIDTH and 0 <= py < height:
                                    pixels[py][px] = colour
            x += 4 * SCALE

    # LAYOUT
    fill(layout["core"], CORE)
    for box in layout["channel"]:
        fill(box, CHANNEL)
    # cells counted on blocks of 4 x 4 pixels, about 8 um on a side
    density = {}
    for x, y in layout["cell"]:
        key = (column(x) // 4, row(y) // 4)
        density[key] = density.get(key, 0) + 1
    for (x, y), count in density.items():
        shade = LIGHT if count < 3 else MEDIUM if count < 6 else DARK
        for line in pixels[4 * y:4 * y + 4]:
            line[4 * x:4 * x + 4] = bytes([shade]) * len(line[4 * x:4 * x + 4])
    for box in layout["macro"]:
        frame(*fill(box, MACRO), MACRO_EDGE)
    frame(column(x0), row(y1), column(x1), row(y0), OUTLINE)

    # CLUSTERS
    # A cluster is a few um tall, so its mark is at least 7 pixels on a side.
    for label, *box in layout["cluster"]:
        colour = FIFO if label.startswith("f") else MAIN
        left, top, right, bottom = fill(box, colour, 7)
        frame(left, top, right, bottom, OUTLINE)
        width = len(label) * 4 * SCALE
        text_x = min(max(0, left + (right - left) // 2 - width // 2), WIDTH - width)
        text_y = top - 6 * SCALE if top >= 6 * SCALE else bottom + 2
        for y in range(max(0, text_y - 1), min(height, text_y + 5 * SCALE + 1)):
            for x in range(max(0, text_x - 1), min(WIDTH, text_x + width - SCALE + 1)):
                pixels[y][x] = WHITE
        text(text_x, text_y, label, OUTLINE)

    # PNG, palette colour
    raw = b"".join(b"\x00" + bytes(line) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 3, 0, 0, 0))
    png += chunk(b"PLTE", b"".join(bytes(colour) for colour in COLOURS))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    with open(sys.argv[2], "wb") as channel:
        channel.write(png)


if __name__ == "__main__":
    main()
