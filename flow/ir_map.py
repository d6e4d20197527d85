import csv
import struct
import sys
import zlib

COLOURS = [(0, 0, 130), (0, 100, 255), (0, 215, 215), (250, 225, 0), (215, 0, 0)]
EMPTY = (215, 215, 215)
WIDTH = 320
ZOOM = 2
BAR = 12


def fail(message):
    print(f"IR MAP FAIL: {message}")
    sys.exit(1)


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(position), len(COLOURS) - 2)
    weight = position - index
    low, high = COLOURS[index], COLOURS[index + 1]
    return tuple(round(a + (b - a) * weight) for a, b in zip(low, high))


def write_png(path, pixels, source):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"tEXt", b"Software\x00flow/ir_map.py"))
        png.write(chunk(b"tEXt", b"Source\x00" + source.encode()))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


if len(sys.argv) != 6:
    fail("usage: ir_map.py VOLTAGE_CSV RAIL_V SUPPLY_V SCALE PNG")
voltage_file, png_file = sys.argv[1], sys.argv[5]
nominal, supply, scale = (float(argument) for argument in sys.argv[2:5])

# node voltages of the solver, one per cell supply pin
# the pad ring's cells sit next to the sources, so the map covers the core alone
nodes = []
try:
    with open(voltage_file, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{voltage_file} does not begin with the solver's header: {header}")
        for line, row in enumerate(reader, start=2):
            if row[:1] and row[0].startswith(("IO_", "u_pad_")):
                continue
            try:
                nodes.append((float(row[3]), float(row[4]), abs(float(row[5]) - nominal) * scale, row[0]))
            except (IndexError, ValueError):
                fail(f"{voltage_file} line {line} is not a node: {row}")
except OSError as error:
    fail(str(error))
if not nodes:
    fail(f"{voltage_file} holds no nodes")

x_min = min(node[0] for node in nodes)
x_max = max(node[0] for node in nodes)
y_min = min(node[1] for node in nodes)
y_max = max(node[1] for node in nodes)
worst = max(nodes, key=lambda node: node[2])
mean = sum(node[2] for node in nodes) / len(nodes)
if worst[2] <= 0.0:
    fail(f"{voltage_file} shows no drop at all")

# worst drop per pixel
step = max(x_max - x_min, y_max - y_min) / (WIDTH - 1)
columns = int((x_max - x_min) / step) + 1
rows = int((y_max - y_min) / step) + 1
drop = [[None] * columns for _ in range(rows)]
for x, y, value, _ in nodes:
    row = rows - 1 - int((y - y_min) / step)
    column = int((x - x_min) / step)
    if drop[row][column] is None or value > drop[row][column]:
        drop[row][column] = value

# a square of about 8 um spans two rows of cells, so nearly all empty squares lie on macros
pixels = []
for row in range(rows):
    line = [EMPTY if value is None else colour(value / worst[2]) for value in drop[row]]
    line += [(255, 255, 255)] * (BAR // 2) + [colour(1.0 - row / (rows - 1))] * BAR
    line = [pixel for pixel in line for _ in range(ZOOM)]
    pixels += [line] * ZOOM
write_png(png_file, pixels, f"{voltage_file}, drop times {scale}")

print(f"{voltage_file}: {len(nodes)} nodes, nominal {nominal} V, load scaled by {scale}")
print(f"worst drop {worst[2] * 1e3:.2f} mV ({100.0 * worst[2] / supply:.3f}% of {supply} V) at {worst[3]} "
      f"({worst[0]:.1f}, {worst[1]:.1f}), mean {mean * 1e3:.2f} mV")
print(f"{png_file}: {columns} x {rows} squares of {step:.2f} um, each the worst drop in it, colour scale 0 to "
      f"{worst[2] * 1e3:.2f} mV")
