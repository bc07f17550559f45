# ============================================================================
# ir_drop_map.py: labelled drop map of both rails as one PNG
# ============================================================================

# Usage: python3 scripts/ir_drop_map.py IR_FOLDER OUT.png [RUN]
# IR_FOLDER is a sign-off run's ir folder (NET.voltage.csv). The map is
# drawn here and ImageMagick's convert writes the titles and scale.
import csv, os, struct, subprocess, sys, tempfile, zlib
ir_dir, out = sys.argv[1], sys.argv[2]
run = sys.argv[3] if len(sys.argv) > 3 else ""
supply, limit_mv = 0.7, 17.5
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
    panels.append((net, worst[0], drop))
if len(panels) != 2:
    sys.exit(f"ir_drop_map: expected VDD and VSS voltage files in {ir_dir}, found {len(panels)}")

# Canvas
# A title band above the panels and the colour scale below them.
title = 26
bar_top, bar_height, margin = title + height + 14, 16, 60
total_w = 2 * width + gap
total_h = bar_top + bar_height + 48
ticks = [round(limit_mv * step / 5, 2) for step in range(6)]
tick_x = [margin + round((total_w - 2 * margin - 1) * mv / limit_mv) for mv in ticks]
rows = []
for y in range(total_h):
    line = bytearray()
    for x in range(total_w):
        pixel = (255, 255, 255)
        if title <= y < title + height:
            panel = 0 if x < width else (1 if x >= width + gap else None)
            if panel is not None:
                value = panels[panel][2][y - title][x - panel * (width + gap)]
                pixel = (235, 235, 235) if value is None else colour(value / limit_mv)
        elif bar_top <= y < bar_top + bar_height and margin <= x < total_w - margin:
            pixel = colour((x - margin) / (total_w - 2 * margin - 1))
        elif bar_top + bar_height <= y < bar_top + bar_height + 5 and x in tick_x:
            pixel = (0, 0, 0)
        line += bytes(pixel)
    rows.append(b"\x00" + bytes(line))

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

raw = tempfile.NamedTemporaryFile(suffix=".png", delete=False)
with raw:
    raw.write(b"\x89PNG\r\n\x1a\n")
    raw.write(chunk(b"IHDR", struct.pack(">IIBBBBB", total_w, total_h, 8, 2, 0, 0, 0)))
    raw.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    raw.write(chunk(b"IEND", b""))

# Titles and scale
source = f", run {run}" if run else ""
labels = []
for panel, (net, worst, _) in enumerate(panels):
    text = f"{net} rail static drop{source}: worst {worst:.1f} mV ({100 * worst / (supply * 1000):.2f}%)"
    labels += ["-annotate", f"+{panel * (width + gap) + 4}+{title - 8}", text]
for mv, x in zip(ticks, tick_x):
    text = f"{mv:g} mV ({100 * mv / (supply * 1000):.1f}%)"
    labels += ["-annotate", f"+{max(0, min(total_w - 110, x - 45))}+{bar_top + bar_height + 20}", text]
labels += ["-annotate", f"+{margin}+{total_h - 6}",
           f"Drop in mV and percent of {supply} V. Grey areas hold no cell (SRAMs), and white marks a drop over the {limit_mv:g} mV limit."]
command = ["convert", raw.name, "-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "black",
           *labels, out]
try:
    subprocess.run(command, check=True)
finally:
    os.unlink(raw.name)
