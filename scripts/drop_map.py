#!/usr/bin/env python3
"""Drop map of one supply net from the sign-off's static analysis (ir/NET.voltage.csv) as a PNG."""
import argparse
import csv
import struct
import sys
import zlib

import numpy


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
parser.add_argument("png")
parser.add_argument("--supply", type=float, default=1.2, help="nominal VDD in volts")
parser.add_argument("--ground", action="store_true", help="the net is a ground net")
parser.add_argument("--bin-um", type=float, default=4.0)
parser.add_argument("--scale-mv", type=float, default=0.0, help="drop at full red; the worst drop when 0")
arguments = parser.parse_args()

points = []
with open(arguments.voltages) as file:
    for row in csv.DictReader(file):
        volts = float(row["Voltage"])
        drop = volts if arguments.ground else arguments.supply - volts
        points.append((float(row["X location"]), float(row["Y location"]), drop * 1000.0))
if not points:
    sys.exit(f"drop-map: no voltages in {arguments.voltages}")

data = numpy.array(points)
columns = int(data[:, 0].max() / arguments.bin_um) + 1
rows = int(data[:, 1].max() / arguments.bin_um) + 1
grid = numpy.full((rows, columns), -1.0)
for x, y, drop in data:
    row = int(y / arguments.bin_um)
    column = int(x / arguments.bin_um)
    grid[row, column] = max(grid[row, column], drop)

# blue at no drop through green and yellow to red at the scale; black where no cell pin lies
scale = arguments.scale_mv or data[:, 2].max()
level = numpy.clip(grid / scale, 0.0, 1.0)
stops = numpy.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 220, 0], [220, 0, 0]], dtype=float)
position = level * (len(stops) - 1)
lower = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
fraction = (position - lower)[..., None]
pixels = stops[lower] * (1 - fraction) + stops[lower + 1] * fraction
pixels[grid < 0] = 0
write_png(arguments.png, pixels[::-1])

worst = data[data[:, 2].argmax()]
print(f"drop-map: worst {worst[2]:.3f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) um, full red at {scale:.3f} mV, "
      f"{rows} x {columns} bins of {arguments.bin_um} um")
