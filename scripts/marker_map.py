"""Picture of where a detailed router's violation markers lie.

    python3 scripts/marker_map.py REPORT DEF LEF PNG

REPORT is the router's DRC report (detailed_route -output_drc), DEF a placed
or routed database of the level written as DEF (for the die and the hardened
blocks' places), LEF the blocks' abstract (for their sizes). The PNG shows
the die at 2 px per um: block outlines in grey, and each 2 um bin shaded
from yellow (one marker) to dark red (40 or more). Plain Python: zlib writes
the PNG.
"""
import re
import struct
import sys
import zlib

SCALE = 2  # pixels per um
BIN = 2.0  # um
FULL = 40  # markers for the darkest shade


def read_blocks(def_text, lef_text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text).groups()]
    sizes = {name: (float(w), float(h)) for name, w, h in
             re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef_text, re.S)}
    blocks = []
    for master, x, y, orient in re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", def_text):
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        blocks.append((int(x) / units, int(y) / units, w, h))
    if not blocks:
        sys.exit("marker_map: no block of the LEF is placed in the DEF")
    return die, blocks


def read_markers(report_text):
    boxes = re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", report_text)
    if not boxes:
        sys.exit("marker_map: the report holds no marker")
    return [((float(a) + float(c)) / 2, (float(b) + float(d)) / 2) for a, b, c, d in boxes]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    report, def_file, lef_file, png = sys.argv[1:5]
    die, blocks = read_blocks(open(def_file).read(), open(lef_file).read())
    markers = read_markers(open(report).read())
    x0, y0, x1, y1 = die
    width, height = int((x1 - x0) * SCALE) + 1, int((y1 - y0) * SCALE) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            row = height - 1 - py
            pixels[row][3 * px:3 * px + 3] = colour

    counts = {}
    for x, y in markers:
        key = (int((x - x0) // BIN), int((y - y0) // BIN))
        counts[key] = counts.get(key, 0) + 1
    for (bx, by), n in counts.items():
        share = min(1.0, n / FULL)
        colour = [255 - int(115 * share), int(230 * (1 - share)), int(60 * (1 - share))]
        for px in range(int(bx * BIN * SCALE), int((bx + 1) * BIN * SCALE)):
            for py in range(int(by * BIN * SCALE), int((by + 1) * BIN * SCALE)):
                put(px, py, colour)
    grey = [120, 120, 120]
    for bx, by, w, h in blocks:
        left, bottom = int((bx - x0) * SCALE), int((by - y0) * SCALE)
        right, top = int((bx + w - x0) * SCALE), int((by + h - y0) * SCALE)
        for px in range(left, right + 1):
            put(px, bottom, grey)
            put(px, top, grey)
        for py in range(bottom, top + 1):
            put(left, py, grey)
            put(right, py, grey)
    for px in range(width):
        put(px, 0, [0, 0, 0])
        put(px, height - 1, [0, 0, 0])
    for py in range(height):
        put(0, py, [0, 0, 0])
        put(width - 1, py, [0, 0, 0])
    write_png(png, width, height, pixels)
    print(f"marker_map: {len(markers)} markers in {len(counts)} bins, {len(blocks)} blocks, {png}")


if __name__ == "__main__":
    main()
