# ---------------------------------------------------------------------------
# congestion_map.py  Congestion map PNG from a tile dump
# ---------------------------------------------------------------------------

import struct
import sys
import zlib

# Tiles of the hottest-tile table, and of the map, in gcells; the map's
# pixels per map tile are chosen so that the map is about 800 pixels wide.
TILE     = 8
MAP_TILE = 4
MAP_WIDTH = 800

# Usage in percent to colour: blue below 50, through green and yellow to red at 100
STOPS = [
    (0.0,   (20, 30, 90)),
    (50.0,  (30, 120, 200)),
    (70.0,  (40, 180, 80)),
    (85.0,  (240, 210, 40)),
    (100.0, (220, 30, 30)),
]


def colour(value):
    if value >= STOPS[-1][0]:
        return STOPS[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = max(0.0, (value - low) / (high - low))
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return STOPS[0][1]


# A 5 x 7 pixel font for the map's scale and axis labels.
FONT = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "y": ["00000", "00000", "10001", "10001", "01111", "00001", "01110"],
    " ": ["00000"] * 7,
}
GLYPH = 2  # pixels per font dot


class Canvas:
    def __init__(self, width, height, background=(255, 255, 255)):
        self.width, self.height = width, height
        self.rows = [list(background) * width for _ in range(height)]

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = rgb

    def box(self, x0, y0, x1, y1, rgb):
        for y in range(max(0, y0), min(self.height, y1)):
            for x in range(max(0, x0), min(self.width, x1)):
                self.rows[y][3 * x:3 * x + 3] = rgb

    def frame(self, x0, y0, x1, y1, rgb, width=1):
        self.box(x0, y0, x1, y0 + width, rgb)
        self.box(x0, y1 - width, x1, y1, rgb)
        self.box(x0, y0, x0 + width, y1, rgb)
        self.box(x1 - width, y0, x1, y1, rgb)

    def text(self, x, y, string, rgb=(0, 0, 0)):
        for char in string:
            for row, bits in enumerate(FONT[char]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * GLYPH, y + row * GLYPH,
                                 x + (column + 1) * GLYPH, y + (row + 1) * GLYPH, rgb)
            x += 6 * GLYPH

    @staticmethod
    def text_width(string):
        return len(string) * 6 * GLYPH - GLYPH


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def read_grid(path):
    grid = {"layers": {}}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "die":
                grid["die"] = [int(value) for value in fields[1:5]]
            elif fields[0] == "gcell":
                grid["gcell"] = [int(value) for value in fields[1:3]]
            elif fields[0] == "layer":
                grid["layers"][fields[1]] = (fields[2], int(fields[3]))
            elif fields[0] == "macro":
                grid.setdefault("macros", []).append([int(value) for value in fields[1:5]])
            else:
                sys.exit("congestion_map: unparsed grid line: " + line.strip())
    if "die" not in grid or "gcell" not in grid or len(grid["layers"]) != 6:
        sys.exit("congestion_map: incomplete grid file " + path)
    return grid


def tile_usage(grid, demand, tile):
    """Usage of the fuller direction in percent of its nominal tracks, per tile
    of tile x tile gcells; rows from the die's bottom edge."""
    x0, y0, x1, y1 = grid["die"]
    gcell_x, gcell_y = grid["gcell"]
    step_x, step_y = gcell_x * tile, gcell_y * tile
    columns = -(-(x1 - x0) // step_x)
    lines = -(-(y1 - y0) // step_y)
    # Nominal tracks of each direction in one gcell
    capacity = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
    for direction, pitch in grid["layers"].values():
        across = gcell_y if direction == "HORIZONTAL" else gcell_x
        capacity[direction] += across / pitch
    sums = {direction: [[0] * columns for _ in range(lines)] for direction in capacity}
    for direction, cells in demand.items():
        for (gx, gy), count in cells.items():
            sums[direction][gy // tile][gx // tile] += count
    usage = [[0.0] * columns for _ in range(lines)]
    for j in range(lines):
        for i in range(columns):
            usage[j][i] = max(100.0 * sums[direction][j][i] / (capacity[direction] * tile * tile)
                              for direction in capacity)
    return usage, step_x, step_y


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: congestion_map.py OUT (reads OUT.grid and OUT.segments)")
    stem = sys.argv[1]
    grid = read_grid(stem + ".grid")
    x0, y0, x1, y1 = grid["die"]
    gcell_x, gcell_y = grid["gcell"]

    # Each wire segment adds one track to every gcell that it runs through
    demand = {"HORIZONTAL": {}, "VERTICAL": {}}
    segments = 0
    with open(stem + ".segments") as source:
        for line in source:
            fields = line.split()
            if len(fields) != 6 or fields[2] != fields[5] or fields[2] not in grid["layers"]:
                continue
            ax, ay, bx, by = int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4])
            direction = grid["layers"][fields[2]][0]
            cells = demand[direction]
            segments += 1
            if ay == by:
                gy = (ay - y0) // gcell_y
                for x in range(min(ax, bx), max(ax, bx) + 1, gcell_x):
                    key = ((x - x0) // gcell_x, gy)
                    cells[key] = cells.get(key, 0) + 1
            else:
                gx = (ax - x0) // gcell_x
                for y in range(min(ay, by), max(ay, by) + 1, gcell_y):
                    key = (gx, (y - y0) // gcell_y)
                    cells[key] = cells.get(key, 0) + 1
    if segments == 0:
        sys.exit("congestion_map: no wire segments in " + stem + ".segments")

    usage, step_x, step_y = tile_usage(grid, demand, TILE)
    lines, columns = len(usage), len(usage[0])
    tiles = sorted(((usage[j][i], i, j) for j in range(lines) for i in range(columns)), reverse=True)
    with open(stem + ".txt", "a") as report:
        report.write("\nHottest tiles of %.2f x %.2f um (%d x %d), usage of the fuller direction\n"
                     "against its nominal tracks, blockages not subtracted\n\n"
                     % (step_x / 1000.0, step_y / 1000.0, columns, lines))
        report.write("%-4s %-34s %8s\n" % ("Rank", "Tile (um)", "Usage %"))
        for rank, (value, i, j) in enumerate(tiles[:10], 1):
            box = "(%.1f, %.1f) (%.1f, %.1f)" % ((x0 + i * step_x) / 1000.0, (y0 + j * step_y) / 1000.0,
                                                  min(x1, x0 + (i + 1) * step_x) / 1000.0,
                                                  min(y1, y0 + (j + 1) * step_y) / 1000.0)
            report.write("%-4d %-34s %8.1f\n" % (rank, box, value))

    # The map: finer tiles, macro outlines in white, an axis in um on the
    # left and bottom edges, and the colour scale below.
    usage, step_x, step_y = tile_usage(grid, demand, MAP_TILE)
    lines, columns = len(usage), len(usage[0])
    scale = max(1, MAP_WIDTH // columns)
    left, top, gap = 50, 26, 34
    map_w, map_h = columns * scale, lines * scale
    canvas = Canvas(left + map_w + 20, top + map_h + gap + 60)
    for j in range(lines):
        for i in range(columns):
            y = top + (lines - 1 - j) * scale
            canvas.box(left + i * scale, y, left + (i + 1) * scale, y + scale, colour(usage[j][i]))
    um_x = map_w / ((x1 - x0) / 1000.0)
    um_y = map_h / ((y1 - y0) / 1000.0)
    for mx0, my0, mx1, my1 in grid.get("macros", []):
        px0 = left + round((mx0 - x0) / 1000.0 * um_x)
        px1 = left + round((mx1 - x0) / 1000.0 * um_x)
        py0 = top + map_h - round((my1 - y0) / 1000.0 * um_y)
        py1 = top + map_h - round((my0 - y0) / 1000.0 * um_y)
        canvas.frame(px0, py0, px1, py1, (255, 255, 255), 2)
    canvas.frame(left - 1, top - 1, left + map_w + 1, top + map_h + 1, (0, 0, 0))
    for value in range(0, int((x1 - x0) / 1000.0) + 1, 50):
        px = left + round(value * um_x)
        canvas.box(px, top + map_h + 1, px + 1, top + map_h + 6, (0, 0, 0))
        label = str(value)
        canvas.text(px - Canvas.text_width(label) // 2, top + map_h + 9, label)
    canvas.text(left + map_w - Canvas.text_width("x um"), top + map_h + 9 + 16, "x um")
    for value in range(0, int((y1 - y0) / 1000.0) + 1, 50):
        py = top + map_h - round(value * um_y)
        canvas.box(left - 6, py, left - 1, py + 1, (0, 0, 0))
        label = str(value)
        canvas.text(left - 9 - Canvas.text_width(label), py - 7, label)
    canvas.text(2, 4, "y um")
    # Colour scale: 0 to 110 % along 400 pixels, labelled at the colour stops
    bar_x, bar_y, bar_w = left, top + map_h + gap + 14, 400
    for k in range(bar_w):
        canvas.box(bar_x + k, bar_y, bar_x + k + 1, bar_y + 14, colour(110.0 * k / bar_w))
    for value in [0] + [int(stop) for stop, _ in STOPS[1:]]:
        px = bar_x + round(bar_w * value / 110.0)
        canvas.box(px, bar_y + 14, px + 1, bar_y + 19, (0, 0, 0))
        canvas.text(px - Canvas.text_width(str(value)) // 2, bar_y + 22, str(value))
    canvas.text(bar_x + bar_w + 12, bar_y + 1, "%")
    write_png(stem + ".png", canvas.width, canvas.height, canvas.rows)
    print("congestion_map: %d segments, %d map tiles of %.2f um, map of %d x %d pixels in %s.png"
          % (segments, columns * lines, step_x / 1000.0, canvas.width, canvas.height, stem))


if __name__ == "__main__":
    main()
