#!/usr/bin/env python3
import csv
import subprocess
import sys

source, target, nominal = sys.argv[1], sys.argv[2], float(sys.argv[3])
points = []
with open(source) as handle:
    for row in csv.DictReader(handle):
        points.append((float(row["X location"]), float(row["Y location"]), abs(nominal - float(row["Voltage"]))))
if not points:
    sys.exit(f"ir_map: no points in {source}")

# GRID
# The worst drop of each bin, scaled from 0 (blue) to the largest drop (red)
width = 280
x_max = max(point[0] for point in points)
y_max = max(point[1] for point in points)
height = round(width * y_max / x_max)
grid = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column = min(width - 1, int(x / x_max * width))
    row = min(height - 1, int((1 - y / y_max) * height))
    if grid[row][column] is None or drop > grid[row][column]:
        grid[row][column] = drop
worst = max(point[2] for point in points)

pixels = bytearray()
for row in grid:
    for drop in row:
        if drop is None:
            pixels += bytes((40, 40, 40))
        else:
            level = drop / worst if worst > 0 else 0.0
            pixels += bytes((int(255 * level), 0, int(255 * (1 - level))))
header = f"P6 {width} {height} 255\n".encode()
subprocess.run(["convert", "ppm:-", target], input=header + bytes(pixels), check=True)
print(f"ir_map: worst drop {worst * 1000:.2f} mV ({100 * worst / nominal:.2f}% of {nominal} V), {len(points)} points")
