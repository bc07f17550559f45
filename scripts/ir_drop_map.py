# ============================================================================
# ir_drop_map.py: drop map of both rails as one PNG
# ============================================================================

import csv, struct, sys, zlib
ir_dir, out, supply, limit_mv = sys.argv[1], sys.argv[2], 0.7, 17.5
scale = 2                       # pixels per um
die_w, die_h = 254.394, 170.91
width, height = int(die_w * scale) + 1, int(die_h * scale) + 1
gap = 12

def colour(fraction):
    # blue (no drop) through green and yellow to red (at the limit); white above it
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 140)), (0.35, (20, 160, 200)), (0.6, (60, 190, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]

panels = []
import os
for net in [n for n in ("VDD", "VSS") if os.path.exists(f"{ir_dir}/{n}.voltage.csv")]:
    drop = [[None] * width for _ in range(height)]
    worst = (0.0, "")
    with open(f"{ir_dir}/{net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            mv = (supply - volts if net == "VDD" else volts) * 1000.0
            x = int(float(row["X location"]) * scale)
            y = height - 1 - int(float(row["Y location"]) * scale)
            if 0 <= x < width and 0 <= y < height and (drop[y][x] is None or mv > drop[y][x]):
                drop[y][x] = mv
            if mv > worst[0]:
                worst = (mv, row["Instance"])
    # close the gaps between rails, a few pixels at most
    for _ in range(3):
        filled = [row[:] for row in drop]
        for y in range(height):
            for x in range(width):
                if drop[y][x] is None:
                    near = [drop[j][i] for j, i in ((y - 1, x), (y + 1, x), (y, x - 1), (y, x + 1))
                            if 0 <= j < height and 0 <= i < width and drop[j][i] is not None]
                    if near:
                        filled[y][x] = max(near)
        drop = filled
    print(f"{net}: worst {worst[0]:.2f} mV ({100 * worst[0] / 700:.2f}%) at {worst[1]}")
    panels.append(drop)

legend = 16
total_w = len(panels) * width + (len(panels) - 1) * gap
total_h = height + gap + legend
rows = []
for y in range(total_h):
    line = bytearray()
    for x in range(total_w):
        pixel = (255, 255, 255)
        if y < height:
            panel = 0 if x < width else (1 if x >= width + gap else None)
            if panel is not None:
                value = panels[panel][y][x - panel * (width + gap)]
                pixel = (235, 235, 235) if value is None else colour(value / limit_mv)
        elif y >= height + gap:
            pixel = colour(min(1.0, x / (total_w - 1)))
        line += bytes(pixel)
    rows.append(b"\x00" + bytes(line))

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

with open(out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", total_w, total_h, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    handle.write(chunk(b"IEND", b""))
