# ---------------------------------------------------------------------------
# congestion_map.py  Congestion map PNG from a tile dump
# ---------------------------------------------------------------------------

import struct
import sys
import zlib

SCALE = 4
TILE  = 8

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
            else:
                sys.exit("congestion_map: unparsed grid line: " + line.strip())
    if "die" not in grid or "gcell" not in grid or len(grid["layers"]) != 6:
        sys.exit("congestion_map: incomplete grid file " + path)
    return grid


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: congestion_map.py OUT (reads OUT.grid and OUT.segments)")
    stem = sys.argv[1]
    grid = read_grid(stem + ".grid")
    x0, y0, x1, y1 = grid["die"]
    gcell_x, gcell_y = grid["gcell"]
    step_x, step_y = gcell_x * TILE, gcell_y * TILE
    columns = -(-(x1 - x0) // step_x)
    lines = -(-(y1 - y0) // step_y)

    # Nominal tracks of each direction in one tile
    capacity = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
    for direction, pitch in grid["layers"].values():
        across = step_y if direction == "HORIZONTAL" else step_x
        capacity[direction] += across / pitch
    demand = {direction: [[0] * columns for _ in range(lines)] for direction in capacity}

    # Each wire segment adds one track to every gcell that it runs through
    segments = 0
    with open(stem + ".segments") as source:
        for line in source:
            fields = line.split()
            if len(fields) != 6 or fields[2] != fields[5] or fields[2] not in grid["layers"]:
                continue
            ax, ay, bx, by = int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4])
            direction = grid["layers"][fields[2]][0]
            segments += 1
            if ay == by:
                for x in range(min(ax, bx), max(ax, bx) + 1, gcell_x):
                    demand[direction][(ay - y0) // step_y][(x - x0) // step_x] += 1
            else:
                for y in range(min(ay, by), max(ay, by) + 1, gcell_y):
                    demand[direction][(y - y0) // step_y][(ax - x0) // step_x] += 1
    if segments == 0:
        sys.exit("congestion_map: no wire segments in " + stem + ".segments")

    # Usage of the fuller direction, in percent of the nominal tracks
    usage = [[0.0] * columns for _ in range(lines)]
    tiles = []
    for j in range(lines):
        for i in range(columns):
            value = max(100.0 * demand[direction][j][i] / (capacity[direction] * TILE) for direction in capacity)
            usage[j][i] = value
            tiles.append((value, i, j))
    tiles.sort(reverse=True)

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

    rows = []
    for j in reversed(range(lines)):
        row = []
        for i in range(columns):
            row.extend(colour(usage[j][i]) * SCALE)
        rows.extend([row] * SCALE)
    write_png(stem + ".png", columns * SCALE, lines * SCALE, rows)
    print("congestion_map: %d segments, %d tiles, map in %s.png" % (segments, columns * lines, stem))


if __name__ == "__main__":
    main()
