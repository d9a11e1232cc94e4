# ---------------------------------------------------------------------------
# heatmap_png.py
# Congestion map picture from a dumped heat map
# ---------------------------------------------------------------------------

import csv
import struct
import sys
import zlib

source, picture, microns_per_pixel = sys.argv[1], sys.argv[2], float(sys.argv[3])

# ---- bins -----------------------------------------------------------------
bins = []
with open(source) as channel:
    rows = csv.reader(channel)
    header = next(rows)
    if header[:4] != ["x0", "y0", "x1", "y1"]:
        sys.exit(f"heatmap: unexpected header {header}")
    for row in rows:
        x0, y0, x1, y1, value = map(float, row)
        bins.append((x0, y0, x1, y1, value))
if not bins:
    sys.exit(f"heatmap: no bins in {source}")

width_um = max(b[2] for b in bins)
height_um = max(b[3] for b in bins)
width = int(width_um / microns_per_pixel) + 1
height = int(height_um / microns_per_pixel) + 1

# ---- colours --------------------------------------------------------------
# Blue below half the capacity, through green and yellow to red at 100%,
# and magenta beyond it.
def colour(value):
    if value > 100:
        return (255, 0, 255)
    stops = [(0, (0, 0, 128)), (50, (0, 160, 0)), (75, (230, 230, 0)), (100, (230, 0, 0))]
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (max(value, v0) - v0) / (v1 - v0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]

pixels = [[(0, 0, 0)] * width for _ in range(height)]
for x0, y0, x1, y1, value in bins:
    c = colour(value)
    for row in range(int(y0 / microns_per_pixel), min(height, int(y1 / microns_per_pixel) + 1)):
        line = pixels[height - 1 - row]
        for column in range(int(x0 / microns_per_pixel), min(width, int(x1 / microns_per_pixel) + 1)):
            line[column] = c

# ---- PNG ------------------------------------------------------------------
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

raw = b"".join(b"\x00" + bytes(v for pixel in line for v in pixel) for line in pixels)
with open(picture, "wb") as channel:
    channel.write(b"\x89PNG\r\n\x1a\n")
    channel.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    channel.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    channel.write(chunk(b"IEND", b""))

# ---- summary --------------------------------------------------------------
values = sorted(b[4] for b in bins)
over = {limit: sum(v > limit for v in values) for limit in (80, 90, 100)}
print(f"heatmap: {len(values)} bins, median {values[len(values) // 2]:.1f}%, "
      f"max {values[-1]:.1f}%, over 80% {over[80]}, over 90% {over[90]}, over 100% {over[100]}")
